// ---------------------------------------------------------------------------
// capture_sequencer.sv : frame tracking, windows and clk-side crossings
// ---------------------------------------------------------------------------
module capture_sequencer (
    input  logic              clk,
    input  logic              rst_n,

    // timer and sample ports
    input  logic              timer_frame_strobe,
    input  logic              timer_subframe_strobe,
    input  logic              sample_in_valid,

    // GNSS time base
    input  logic              time_valid,
    input  logic              epoch_update,
    input  logic [23:0]       epoch_tag,

    // predictor and NCO
    output logic              predictor_start,
    input  logic              predictor_busy,
    input  logic              predictor_done,
    input  logic [47:0]       nco_frequency,
    input  logic [23:0]       nco_rate,
    output logic              nco_load_request,
    output logic [14:0][31:0] configuration,

    // extractor and search
    output logic              capture_enable,
    input  logic              extract_done,
    input  logic              extract_busy,
    output logic              write_select,
    output logic              search_start,
    output logic [2:0]        capture_index,
    input  logic              search_done,
    input  logic              pipeline_busy,

    // sweep
    output logic              sweep_start,
    input  logic              sweep_busy,
    input  logic              peak_valid,
    input  logic [8:0]        peak_cell,
    input  logic [2:0]        peak_offset,
    input  logic              peak_ramp,
    input  logic [31:0]       peak_metric,

    // result port
    output logic              completion_push,
    output logic [2:0]        completion_capture,
    output logic [15:0]       completion_cycles,
    output logic              peak_push,
    output logic [8:0]        peak_push_cell,
    output logic [2:0]        peak_push_offset,
    output logic              peak_push_ramp,
    output logic [31:0]       peak_push_metric,
    input  logic              overflow_event,

    // clock gate enables
    output logic              lane_clock_enable,
    output logic              ramp_clock_enable,
    output logic [7:0]        bank_clock_enable,
    output logic              predictor_clock_enable,
    output logic              extractor_clock_enable,

    // hclk domain side
    input  logic              hresetn,
    input  logic              continuous,
    input  logic              command_toggle,
    input  logic              command_start,
    input  logic              command_stop,
    output logic              command_ack_toggle,
    input  logic [14:0][31:0] staged,
    input  logic              commit_toggle,
    output logic              commit_ack_toggle,
    output logic              config_valid,
    output logic              running,
    output logic              searching,
    output logic              report_toggle,
    output logic [4:0]        report_flags,
    output logic [2:0]        report_capture,
    output logic [15:0]       report_cycles,
    output logic [8:0]        report_peak_cell,
    output logic [2:0]        report_peak_offset,
    output logic              report_peak_ramp,
    output logic [31:0]       report_peak_metric,
    output logic [47:0]       report_nco_frequency,
    output logic [23:0]       report_nco_rate,
    output logic [23:0]       report_gnss_tag,
    input  logic              report_ack_toggle
);

    localparam logic [10:0] SUBFRAME_SAMPLES = 11'd1920;
    localparam logic [15:0] CYCLES_LIMIT     = 16'hFFFF;
    localparam int          ENABLE_DELAY     = 5;

    localparam int FLAG_COMPLETION = 0;
    localparam int FLAG_PEAK       = 1;
    localparam int FLAG_NCO        = 2;
    localparam int FLAG_GNSS       = 3;
    localparam int FLAG_OVERFLOW   = 4;

    // -----------------------------------------------------------------------
    // Crossing receivers
    // -----------------------------------------------------------------------
    logic hclk_running_sync;
    logic hclk_reset_seen;
    logic continuous_sync;
    logic command_arrived;
    logic commit_arrived;
    logic report_acked;

    // no reset, so it tracks hresetn through a reset of clk
    sync_bit #(.RESET_VALUE(1'b0)) hclk_reset_synchronizer (
        .clk      (clk),
        .rst_n    (1'b1),
        .data_in  (hresetn),
        .data_out (hclk_running_sync)
    );

    assign hclk_reset_seen = ~hclk_running_sync;

    sync_bit #(.RESET_VALUE(1'b0)) continuous_synchronizer (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (continuous),
        .data_out (continuous_sync)
    );

    toggle_sync command_receiver (
        .clk       (clk),
        .rst_n     (rst_n),
        .far_reset (hclk_reset_seen),
        .toggle_in (command_toggle),
        .pulse_out (command_arrived)
    );

    toggle_sync commit_receiver (
        .clk       (clk),
        .rst_n     (rst_n),
        .far_reset (hclk_reset_seen),
        .toggle_in (commit_toggle),
        .pulse_out (commit_arrived)
    );

    toggle_sync report_ack_receiver (
        .clk       (clk),
        .rst_n     (rst_n),
        .far_reset (hclk_reset_seen),
        .toggle_in (report_ack_toggle),
        .pulse_out (report_acked)
    );

    // -----------------------------------------------------------------------
    // Timer strobes and subframe count
    // -----------------------------------------------------------------------
    logic       frame_reg;
    logic       subframe_reg;
    logic       sample_reg;
    logic       frame_seen;
    logic [3:0] subframe_number;
    logic       new_subframe;
    logic       subframe8_start;
    logic       subframe9_start;
    logic       subframe9_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_reg    <= 1'b0;
            subframe_reg <= 1'b0;
            sample_reg   <= 1'b0;
        end else begin
            frame_reg    <= timer_frame_strobe;
            subframe_reg <= timer_subframe_strobe;
            sample_reg   <= sample_in_valid;
        end
    end

    assign new_subframe    = subframe_reg | frame_reg;
    assign subframe8_start = subframe_reg & ~frame_reg & frame_seen & (subframe_number == 4'd7);
    assign subframe9_start = subframe_reg & ~frame_reg & frame_seen & (subframe_number == 4'd8);
    assign subframe9_end   = new_subframe & frame_seen & (subframe_number == 4'd9);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_seen      <= 1'b0;
            subframe_number <= 4'd0;
        end else if (frame_reg) begin
            frame_seen      <= 1'b1;
            subframe_number <= 4'd0;
        end else if (subframe_reg && subframe_number != 4'd15) begin
            subframe_number <= subframe_number + 4'd1;
        end
    end

    // samples of subframe 9, a sample in the strobe cycle opens the subframe
    logic [10:0] sample_count;
    logic        samples_complete;

    assign samples_complete = sample_count == SUBFRAME_SAMPLES;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_count <= 11'd0;
        end else if (subframe9_start) begin
            sample_count <= {10'd0, sample_reg};
        end else if (sample_reg && subframe_number == 4'd9 && !new_subframe && !samples_complete) begin
            sample_count <= sample_count + 11'd1;
        end
    end

    // -----------------------------------------------------------------------
    // Commands
    // -----------------------------------------------------------------------
    logic stop_now;
    logic start_now;

    assign stop_now  = hclk_reset_seen | (command_arrived & command_stop);
    assign start_now = command_arrived & command_start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_ack_toggle <= 1'b0;
        end else if (hclk_reset_seen) begin
            command_ack_toggle <= 1'b0;
        end else if (command_arrived) begin
            command_ack_toggle <= ~command_ack_toggle;
        end
    end

    // -----------------------------------------------------------------------
    // Configuration shadow
    // -----------------------------------------------------------------------
    logic commit_waiting;
    logic copy_now;

    // The predictor reads the set during its whole run, so the copy waits
    // for it and never meets a start pulse.
    assign copy_now = commit_waiting & ~predictor_busy & ~predictor_start & ~hclk_reset_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_waiting    <= 1'b0;
            commit_ack_toggle <= 1'b0;
            config_valid      <= 1'b0;
            configuration     <= '0;
        end else if (hclk_reset_seen) begin
            commit_waiting    <= 1'b0;
            commit_ack_toggle <= 1'b0;
            config_valid      <= 1'b0;
        end else if (copy_now) begin
            commit_waiting    <= 1'b0;
            commit_ack_toggle <= ~commit_ack_toggle;
            config_valid      <= 1'b1;
            configuration     <= staged;
        end else if (commit_arrived) begin
            commit_waiting <= 1'b1;
        end
    end

    // -----------------------------------------------------------------------
    // Prediction and NCO load
    // -----------------------------------------------------------------------
    logic prediction_ready;
    logic port_subframe9;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            predictor_start  <= 1'b0;
            prediction_ready <= 1'b0;
        end else begin
            predictor_start <= subframe8_start & config_valid & time_valid & ~predictor_busy;
            if (predictor_start) begin
                prediction_ready <= 1'b0;
            end else if (predictor_done) begin
                prediction_ready <= 1'b1;
            end else if (nco_load_request) begin
                prediction_ready <= 1'b0;
            end
        end
    end

    // The request is taken from the port strobe itself so that the rotator
    // arms its load before a sample that comes with the strobe. A run whose
    // set was invalidated meanwhile is not loaded.
    assign port_subframe9   = timer_subframe_strobe & ~timer_frame_strobe & frame_seen & (subframe_number == 4'd8);
    assign nco_load_request = port_subframe9 & prediction_ready & config_valid;

    // -----------------------------------------------------------------------
    // Window control
    // -----------------------------------------------------------------------
    typedef enum logic [1:0] {
        WINDOW_IDLE,
        WINDOW_ACTIVE,
        WINDOW_FINISH
    } window_state_t;

    window_state_t window_state;
    logic [2:0]    window_frame;
    logic          frame_captured;
    logic          capturing;
    logic          capture_complete;
    logic          capture_lost;
    logic          frame_done;
    logic          window_allowed;
    logic          sweep_running;
    logic          peak_taken;
    logic          search_pending;
    logic          search_active;
    logic [2:0]    search_capture;

    assign capture_complete = subframe9_end & capturing & samples_complete;
    assign capture_lost     = subframe9_end & capturing & ~samples_complete;
    assign frame_done       = frame_captured | capture_complete;
    assign window_allowed   = frame_reg & running & config_valid & time_valid & ~sweep_busy & ~sweep_running & ~stop_now;
    assign peak_taken       = peak_valid & sweep_running & (window_state == WINDOW_FINISH);

    // A short subframe 9, or a frame without a complete capture, breaks the
    // frame numbering of the window, so the window is dropped and a new one
    // may start at the same frame strobe.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_state   <= WINDOW_IDLE;
            window_frame   <= 3'd0;
            frame_captured <= 1'b0;
            capturing      <= 1'b0;
            running        <= 1'b0;
            sweep_start    <= 1'b0;
            sweep_running  <= 1'b0;
        end else begin
            sweep_start <= 1'b0;

            if (subframe9_end) begin
                capturing <= 1'b0;
            end

            if (capture_complete) begin
                frame_captured <= 1'b1;
            end

            if (peak_valid) begin
                sweep_running <= 1'b0;
            end

            case (window_state)
                WINDOW_IDLE: begin
                    if (window_allowed) begin
                        window_state   <= WINDOW_ACTIVE;
                        window_frame   <= 3'd0;
                        frame_captured <= 1'b0;
                    end
                end

                WINDOW_ACTIVE: begin
                    if (subframe9_start) begin
                        capturing <= 1'b1;
                    end
                    if (capture_complete && window_frame == 3'd7) begin
                        window_state <= WINDOW_FINISH;
                    end else if (capture_lost || (frame_reg && !frame_done)) begin
                        window_state <= WINDOW_IDLE;
                        if (window_allowed) begin
                            window_state   <= WINDOW_ACTIVE;
                            window_frame   <= 3'd0;
                            frame_captured <= 1'b0;
                        end
                    end else if (frame_reg) begin
                        window_frame   <= window_frame + 3'd1;
                        frame_captured <= 1'b0;
                    end
                end

                WINDOW_FINISH: begin
                    if (search_done && search_active && search_capture == 3'd7) begin
                        sweep_start   <= 1'b1;
                        sweep_running <= 1'b1;
                    end
                    if (peak_taken) begin
                        window_state <= WINDOW_IDLE;
                        if (!continuous_sync) begin
                            running <= 1'b0;
                        end
                    end
                end

                default: begin
                    window_state <= WINDOW_IDLE;
                end
            endcase

            // STOP, then START, of one command
            if (stop_now) begin
                window_state <= WINDOW_IDLE;
                capturing    <= 1'b0;
                running      <= 1'b0;
            end
            if (start_now) begin
                running <= 1'b1;
            end
        end
    end

    // capture enable follows the rotator delay
    logic [ENABLE_DELAY:1] capture_delay;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_delay <= '0;
        end else begin
            capture_delay <= {capture_delay[ENABLE_DELAY-1:1], capturing};
        end
    end

    assign capture_enable = capture_delay[ENABLE_DELAY];

    // -----------------------------------------------------------------------
    // Search launch and cycle count
    // -----------------------------------------------------------------------
    logic        extract_seen;
    logic        launch;
    logic        counting;
    logic [15:0] cycle_count;

    logic        next_pending;
    logic        next_active;

    assign launch = search_pending & (extract_seen | extract_done);

    assign next_pending = capture_complete | (search_pending & ~launch);
    assign next_active  = launch | (search_active & ~search_done);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            extract_seen   <= 1'b0;
            search_pending <= 1'b0;
            search_active  <= 1'b0;
            searching      <= 1'b0;
            search_start   <= 1'b0;
            search_capture <= 3'd0;
            write_select   <= 1'b0;
        end else begin
            search_start <= launch;

            // STATUS.SEARCHING leaves from a register, so that the hclk
            // synchronizer never samples a glitch of the OR
            searching <= next_pending | next_active;

            if (subframe9_start || launch) begin
                extract_seen <= 1'b0;
            end else if (extract_done) begin
                extract_seen <= 1'b1;
            end

            if (capture_complete) begin
                search_pending <= 1'b1;
                search_capture <= window_frame;
            end else if (launch) begin
                search_pending <= 1'b0;
                write_select   <= ~write_select;
            end

            if (launch) begin
                search_active <= 1'b1;
            end else if (search_done) begin
                search_active <= 1'b0;
            end
        end
    end

    // The count runs from the port edge that took the strobe ending
    // subframe 9. The last bank write is the edge that closes the last cycle
    // with the pipeline busy, and search_done follows it by a few cycles, so
    // that edge is marked while counting.
    logic [15:0] write_mark;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counting    <= 1'b0;
            cycle_count <= 16'd0;
            write_mark  <= 16'd0;
        end else if (capture_complete) begin
            counting    <= 1'b1;
            cycle_count <= 16'd1;
            write_mark  <= 16'd0;
        end else if (counting) begin
            if (cycle_count != CYCLES_LIMIT) begin
                cycle_count <= cycle_count + 16'd1;
            end
            if (pipeline_busy) begin
                write_mark <= (cycle_count == CYCLES_LIMIT) ? CYCLES_LIMIT : cycle_count + 16'd1;
            end
            if (search_done) begin
                counting <= 1'b0;
            end
        end
    end

    assign capture_index      = search_capture;
    assign completion_push    = search_done & search_active;
    assign completion_capture = search_capture;
    assign completion_cycles  = write_mark;

    // -----------------------------------------------------------------------
    // Peak record
    // -----------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_push        <= 1'b0;
            peak_push_cell   <= 9'd0;
            peak_push_offset <= 3'd0;
            peak_push_ramp   <= 1'b0;
            peak_push_metric <= 32'd0;
        end else begin
            peak_push <= peak_taken;
            if (peak_taken) begin
                peak_push_cell   <= peak_cell;
                peak_push_offset <= peak_offset;
                peak_push_ramp   <= peak_ramp;
                peak_push_metric <= peak_metric;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Report channel
    // -----------------------------------------------------------------------
    logic [4:0] report_events;
    logic [4:0] report_pending;
    logic       report_busy;
    logic       report_send;

    assign report_events[FLAG_COMPLETION] = completion_push;
    assign report_events[FLAG_PEAK]       = peak_push;
    assign report_events[FLAG_NCO]        = predictor_done;
    assign report_events[FLAG_GNSS]       = epoch_update;
    assign report_events[FLAG_OVERFLOW]   = overflow_event;

    // Sources hold their values after an event, so the fields are read when
    // the transfer starts and then stay put until the acknowledge.
    assign report_send = ~report_busy & (report_pending != 5'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            report_pending       <= 5'd0;
            report_busy          <= 1'b0;
            report_toggle        <= 1'b0;
            report_flags         <= 5'd0;
            report_capture       <= 3'd0;
            report_cycles        <= 16'd0;
            report_peak_cell     <= 9'd0;
            report_peak_offset   <= 3'd0;
            report_peak_ramp     <= 1'b0;
            report_peak_metric   <= 32'd0;
            report_nco_frequency <= 48'd0;
            report_nco_rate      <= 24'd0;
            report_gnss_tag      <= 24'd0;
        end else if (hclk_reset_seen) begin
            report_pending <= 5'd0;
            report_busy    <= 1'b0;
            report_toggle  <= 1'b0;
        end else begin
            if (report_send) begin
                report_pending       <= report_events;
                report_busy          <= 1'b1;
                report_toggle        <= ~report_toggle;
                report_flags         <= report_pending;
                report_capture       <= completion_capture;
                report_cycles        <= completion_cycles;
                report_peak_cell     <= peak_push_cell;
                report_peak_offset   <= peak_push_offset;
                report_peak_ramp     <= peak_push_ramp;
                report_peak_metric   <= peak_push_metric;
                report_nco_frequency <= nco_frequency;
                report_nco_rate      <= nco_rate;
                report_gnss_tag      <= epoch_tag;
            end else begin
                report_pending <= report_pending | report_events;
                if (report_acked) begin
                    report_busy <= 1'b0;
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Clock gate enables
    // -----------------------------------------------------------------------
    logic search_tail;
    logic sweep_tail;
    logic search_clocks;
    logic sweep_clocks;

    // one extra edge after done lets the gated pipelines clear their valids
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_tail <= 1'b0;
            sweep_tail  <= 1'b0;
        end else begin
            search_tail <= search_done;
            sweep_tail  <= sweep_busy;
        end
    end

    assign search_clocks = search_start | search_active | search_tail;
    assign sweep_clocks  = sweep_start | sweep_busy | sweep_tail;

    assign lane_clock_enable      = search_clocks;
    assign ramp_clock_enable      = search_clocks;
    assign predictor_clock_enable = predictor_start | predictor_busy | predictor_done;
    assign extractor_clock_enable = capturing | capture_enable | extract_busy | extract_done;

    // capture m updates only the banks of its own parity
    always_comb begin
        for (int bank = 0; bank < 8; bank++) begin
            bank_clock_enable[bank] = (search_clocks & (search_capture[0] == bank[0])) | sweep_clocks;
        end
    end

endmodule
