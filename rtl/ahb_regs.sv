// ---------------------------------------------------------------------------
// ahb_regs.sv : AHB-Lite register slave and hclk crossings
// ---------------------------------------------------------------------------
module ahb_regs #(
    parameter int LANES = 6
) (
    input  logic              hclk,
    input  logic              hresetn,

    // AHB-Lite slave
    input  logic              hsel,
    input  logic [11:0]       haddr,
    /* verilator lint_off UNUSEDSIGNAL */
    // htrans[0] only separates SEQ from NONSEQ, which this slave treats alike
    input  logic [1:0]        htrans,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic              hwrite,
    input  logic [2:0]        hsize,
    input  logic [31:0]       hwdata,
    input  logic              hready,
    output logic [31:0]       hrdata,
    output logic              hreadyout,
    output logic              hresp,
    output logic              irq,

    // clk domain reset and status levels
    input  logic              clk_reset_n,
    input  logic              config_valid,
    input  logic              time_valid,
    input  logic              running,
    input  logic              searching,

    // commands
    output logic              command_toggle,
    output logic              command_start,
    output logic              command_stop,
    input  logic              command_ack_toggle,

    // staged set and COMMIT
    output logic              continuous,
    output logic [14:0][31:0] staged,
    output logic              commit_toggle,
    input  logic              commit_ack_toggle,

    // reports from the clk domain
    input  logic              report_toggle,
    input  logic [4:0]        report_flags,
    input  logic [2:0]        report_capture,
    input  logic [15:0]       report_cycles,
    input  logic [8:0]        report_peak_cell,
    input  logic [2:0]        report_peak_offset,
    input  logic              report_peak_ramp,
    input  logic [31:0]       report_peak_metric,
    input  logic [47:0]       report_nco_frequency,
    input  logic [23:0]       report_nco_rate,
    input  logic [23:0]       report_gnss_tag,
    output logic              report_ack_toggle
);

    // -----------------------------------------------------------------------
    // Register indices and report flags
    // -----------------------------------------------------------------------
    localparam logic [4:0] INDEX_ID            = 5'd0;
    localparam logic [4:0] INDEX_INFO          = 5'd1;
    localparam logic [4:0] INDEX_CMD           = 5'd2;
    localparam logic [4:0] INDEX_CONTROL       = 5'd3;
    localparam logic [4:0] INDEX_STATUS        = 5'd4;
    localparam logic [4:0] INDEX_IRQ_STATUS    = 5'd5;
    localparam logic [4:0] INDEX_IRQ_ENABLE    = 5'd6;
    localparam logic [4:0] INDEX_SEARCH_CYCLES = 5'd7;
    localparam logic [4:0] INDEX_PEAK_CELL     = 5'd8;
    localparam logic [4:0] INDEX_PEAK_METRIC   = 5'd9;
    localparam logic [4:0] INDEX_NCO_FREQ_HI   = 5'd10;
    localparam logic [4:0] INDEX_NCO_FREQ_LO   = 5'd11;
    localparam logic [4:0] INDEX_NCO_RATE      = 5'd12;
    localparam logic [4:0] INDEX_GNSS_TAG      = 5'd13;
    localparam logic [4:0] LAST_PLAIN          = 5'd13;
    localparam logic [3:0] LAST_STAGED         = 4'd14;
    localparam int         STAGED_EPOCH_TAG    = 9;

    localparam int FLAG_COMPLETION = 0;
    localparam int FLAG_PEAK       = 1;
    localparam int FLAG_NCO        = 2;
    localparam int FLAG_GNSS       = 3;
    localparam int FLAG_OVERFLOW   = 4;

    localparam int IRQ_WINDOW_DONE     = 0;
    localparam int IRQ_RESULT_OVERFLOW = 1;
    localparam int IRQ_CAPTURE_DONE    = 2;

    // -----------------------------------------------------------------------
    // Crossing receivers
    // -----------------------------------------------------------------------
    logic clk_running_sync;
    logic clk_reset_seen;
    logic config_valid_sync;
    logic time_valid_sync;
    logic running_sync;
    logic searching_sync;
    logic command_ack;
    logic commit_ack;
    logic report_arrived;

    // Left without a reset so that it keeps tracking the clk domain through
    // an hclk reset, and a CMD write in the first cycle after it is judged
    // correctly.
    sync_bit #(.RESET_VALUE(1'b0)) clk_reset_synchronizer (
        .clk      (hclk),
        .rst_n    (1'b1),
        .data_in  (clk_reset_n),
        .data_out (clk_running_sync)
    );

    assign clk_reset_seen = ~clk_running_sync;

    sync_bit #(.RESET_VALUE(1'b0)) config_valid_synchronizer (
        .clk      (hclk),
        .rst_n    (hresetn),
        .data_in  (config_valid),
        .data_out (config_valid_sync)
    );

    sync_bit #(.RESET_VALUE(1'b0)) time_valid_synchronizer (
        .clk      (hclk),
        .rst_n    (hresetn),
        .data_in  (time_valid),
        .data_out (time_valid_sync)
    );

    sync_bit #(.RESET_VALUE(1'b0)) running_synchronizer (
        .clk      (hclk),
        .rst_n    (hresetn),
        .data_in  (running),
        .data_out (running_sync)
    );

    sync_bit #(.RESET_VALUE(1'b0)) searching_synchronizer (
        .clk      (hclk),
        .rst_n    (hresetn),
        .data_in  (searching),
        .data_out (searching_sync)
    );

    toggle_sync command_ack_receiver (
        .clk       (hclk),
        .rst_n     (hresetn),
        .far_reset (clk_reset_seen),
        .toggle_in (command_ack_toggle),
        .pulse_out (command_ack)
    );

    toggle_sync commit_ack_receiver (
        .clk       (hclk),
        .rst_n     (hresetn),
        .far_reset (clk_reset_seen),
        .toggle_in (commit_ack_toggle),
        .pulse_out (commit_ack)
    );

    toggle_sync report_receiver (
        .clk       (hclk),
        .rst_n     (hresetn),
        .far_reset (clk_reset_seen),
        .toggle_in (report_toggle),
        .pulse_out (report_arrived)
    );

    // -----------------------------------------------------------------------
    // Address phase
    // -----------------------------------------------------------------------
    logic       transfer_taken;
    logic       address_plain;
    logic       address_staged;
    logic       address_bad;
    logic [4:0] address_index;

    logic       data_valid;
    logic       data_write;
    logic       data_bad;
    logic [4:0] data_index;
    logic       error_second;

    assign transfer_taken = hsel & hready & htrans[1];
    assign address_plain  = (haddr[11:6] == 6'b000000) & ({1'b0, haddr[5:2]} <= LAST_PLAIN);
    assign address_staged = (haddr[11:6] == 6'b000100) & (haddr[5:2] <= LAST_STAGED);
    assign address_index  = {address_staged, haddr[5:2]};
    assign address_bad    = (hsize != 3'd2) | (haddr[1:0] != 2'b00) | ~(address_plain | address_staged);

    // -----------------------------------------------------------------------
    // Data phase response
    // -----------------------------------------------------------------------
    logic data_is_cmd;
    logic data_is_staged;
    logic commit_pending;
    logic error_now;
    logic hold_now;
    logic write_done;

    assign data_is_cmd    = data_index == INDEX_CMD;
    assign data_is_staged = data_index[4];

    // The held decision takes hwdata[2] straight to hreadyout, because a CMD
    // write without COMMIT must not wait. All other terms are hclk registers.
    assign error_now  = data_valid & (data_bad | (data_write & data_is_cmd & clk_reset_seen));
    assign hold_now   = data_valid & data_write & commit_pending & (data_is_staged | (data_is_cmd & hwdata[2]));
    assign write_done = data_valid & data_write & ~error_now & ~hold_now;

    assign hreadyout = ~(error_now | hold_now);
    assign hresp     = error_now | error_second;

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            data_valid   <= 1'b0;
            data_write   <= 1'b0;
            data_bad     <= 1'b0;
            data_index   <= 5'd0;
            error_second <= 1'b0;
        end else begin
            error_second <= error_now;
            if (hreadyout) begin
                data_valid <= transfer_taken;
                data_write <= hwrite;
                data_bad   <= address_bad;
                data_index <= address_index;
            end else if (error_now) begin
                data_valid <= 1'b0;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Write strobes
    // -----------------------------------------------------------------------
    logic        write_cmd;
    logic        write_control;
    logic        write_irq_status;
    logic        write_irq_enable;
    logic        write_staged;
    logic        issue_start;
    logic        issue_stop;
    logic        issue_commit;

    assign write_cmd        = write_done & data_is_cmd;
    assign write_control    = write_done & (data_index == INDEX_CONTROL);
    assign write_irq_status = write_done & (data_index == INDEX_IRQ_STATUS);
    assign write_irq_enable = write_done & (data_index == INDEX_IRQ_ENABLE);
    assign write_staged     = write_done & data_is_staged;

    assign issue_stop   = write_cmd & hwdata[1];
    assign issue_start  = write_cmd & hwdata[0] & ~hwdata[1];
    assign issue_commit = write_cmd & hwdata[2];

    // -----------------------------------------------------------------------
    // Staged set and CONTROL
    // -----------------------------------------------------------------------
    logic [31:0] staged_write_data;

    // EPOCH_TAG keeps 24 bits
    assign staged_write_data = (data_index[3:0] == 4'(STAGED_EPOCH_TAG)) ? {8'd0, hwdata[23:0]} : hwdata;

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            staged     <= '0;
            continuous <= 1'b0;
        end else begin
            if (write_staged) begin
                staged[data_index[3:0]] <= staged_write_data;
            end
            if (write_control) begin
                continuous <= hwdata[0];
            end
        end
    end

    // -----------------------------------------------------------------------
    // Command channel
    // -----------------------------------------------------------------------
    logic pending_start;
    logic pending_stop;
    logic command_busy;
    logic command_send;

    // A pending STOP followed by START is sent as both bits, and the clk side
    // applies STOP first, so the order of the two writes is kept.
    assign command_send = ~command_busy & (pending_start | pending_stop);

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            pending_start  <= 1'b0;
            pending_stop   <= 1'b0;
            command_busy   <= 1'b0;
            command_toggle <= 1'b0;
            command_start  <= 1'b0;
            command_stop   <= 1'b0;
        end else if (clk_reset_seen) begin
            pending_start  <= 1'b0;
            pending_stop   <= 1'b0;
            command_busy   <= 1'b0;
            command_toggle <= 1'b0;
            command_start  <= 1'b0;
            command_stop   <= 1'b0;
        end else begin
            if (command_send) begin
                command_toggle <= ~command_toggle;
                command_start  <= pending_start;
                command_stop   <= pending_stop;
                command_busy   <= 1'b1;
            end else if (command_ack) begin
                command_busy <= 1'b0;
            end

            if (issue_stop) begin
                pending_stop  <= 1'b1;
                pending_start <= 1'b0;
            end else if (issue_start) begin
                pending_stop  <= pending_stop & ~command_send;
                pending_start <= 1'b1;
            end else if (command_send) begin
                pending_stop  <= 1'b0;
                pending_start <= 1'b0;
            end
        end
    end

    // -----------------------------------------------------------------------
    // COMMIT channel
    // -----------------------------------------------------------------------
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            commit_pending <= 1'b0;
            commit_toggle  <= 1'b0;
        end else if (clk_reset_seen) begin
            commit_pending <= 1'b0;
            commit_toggle  <= 1'b0;
        end else if (issue_commit) begin
            commit_pending <= 1'b1;
            commit_toggle  <= ~commit_toggle;
        end else if (commit_ack) begin
            commit_pending <= 1'b0;
        end
    end

    // -----------------------------------------------------------------------
    // Report channel
    // -----------------------------------------------------------------------
    logic [15:0] search_cycles;
    logic [2:0]  last_capture;
    logic [12:0] peak_cell;
    logic [31:0] peak_metric;
    logic [47:0] nco_frequency;
    logic [23:0] nco_rate;
    logic [23:0] gnss_tag;

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            report_ack_toggle <= 1'b0;
        end else if (clk_reset_seen) begin
            report_ack_toggle <= 1'b0;
        end else if (report_arrived) begin
            report_ack_toggle <= ~report_ack_toggle;
        end
    end

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            search_cycles <= 16'd0;
            last_capture  <= 3'd0;
            peak_cell     <= 13'd0;
            peak_metric   <= 32'd0;
            nco_frequency <= 48'd0;
            nco_rate      <= 24'd0;
            gnss_tag      <= 24'd0;
        end else if (report_arrived) begin
            if (report_flags[FLAG_COMPLETION]) begin
                search_cycles <= report_cycles;
                last_capture  <= report_capture;
            end
            if (report_flags[FLAG_PEAK]) begin
                peak_cell   <= {report_peak_ramp, report_peak_offset, report_peak_cell};
                peak_metric <= report_peak_metric;
            end
            if (report_flags[FLAG_NCO]) begin
                nco_frequency <= report_nco_frequency;
                nco_rate      <= report_nco_rate;
            end
            if (report_flags[FLAG_GNSS]) begin
                gnss_tag <= report_gnss_tag;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Interrupt
    // -----------------------------------------------------------------------
    logic [2:0] irq_status;
    logic [2:0] irq_enable;
    logic [2:0] irq_set;
    logic [2:0] irq_clear;
    logic [2:0] irq_status_next;
    logic [2:0] irq_enable_next;

    assign irq_set[IRQ_WINDOW_DONE]     = report_arrived & report_flags[FLAG_PEAK];
    assign irq_set[IRQ_RESULT_OVERFLOW] = report_arrived & report_flags[FLAG_OVERFLOW];
    assign irq_set[IRQ_CAPTURE_DONE]    = report_arrived & report_flags[FLAG_COMPLETION];

    assign irq_clear       = write_irq_status ? hwdata[2:0] : 3'd0;
    assign irq_status_next = (irq_status & ~irq_clear) | irq_set;
    assign irq_enable_next = write_irq_enable ? hwdata[2:0] : irq_enable;

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            irq_status <= 3'd0;
            irq_enable <= 3'd0;
            irq        <= 1'b0;
        end else begin
            irq_status <= irq_status_next;
            irq_enable <= irq_enable_next;
            irq        <= |(irq_status_next & irq_enable_next);
        end
    end

    // -----------------------------------------------------------------------
    // Read data
    // -----------------------------------------------------------------------
    logic [31:0] status_word;
    logic [31:0] read_word;

    assign status_word = {21'd0,
                          last_capture,
                          1'b0,
                          irq_status[IRQ_RESULT_OVERFLOW],
                          commit_pending,
                          searching_sync,
                          running_sync,
                          time_valid_sync,
                          config_valid_sync,
                          clk_reset_seen};

    always_comb begin
        read_word = 32'd0;
        if (data_is_staged) begin
            read_word = staged[data_index[3:0]];
        end else begin
            case (data_index)
                INDEX_ID:            read_word = 32'h4E54_0100;
                INDEX_INFO:          read_word = 32'(LANES);
                INDEX_CONTROL:       read_word = {31'd0, continuous};
                INDEX_STATUS:        read_word = status_word;
                INDEX_IRQ_STATUS:    read_word = {29'd0, irq_status};
                INDEX_IRQ_ENABLE:    read_word = {29'd0, irq_enable};
                INDEX_SEARCH_CYCLES: read_word = {16'd0, search_cycles};
                INDEX_PEAK_CELL:     read_word = {19'd0, peak_cell};
                INDEX_PEAK_METRIC:   read_word = peak_metric;
                INDEX_NCO_FREQ_HI:   read_word = nco_frequency[47:16];
                INDEX_NCO_FREQ_LO:   read_word = {16'd0, nco_frequency[15:0]};
                INDEX_NCO_RATE:      read_word = {8'd0, nco_rate};
                INDEX_GNSS_TAG:      read_word = {8'd0, gnss_tag};
                default:             read_word = 32'd0;
            endcase
        end
    end

    assign hrdata = (data_valid & ~data_write) ? read_word : 32'd0;

endmodule
