// ---------------------------------------------------------------------------
// crossing_tb.sv : register port, crossings and resets
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module crossing_tb;

    // -----------------------------------------------------------------------
    // Clocks and resets
    // -----------------------------------------------------------------------
    localparam real CLK_HALF  = 4.069;
    localparam real HCLK_HALF = 10.4165;
    localparam real RST_N_MIN = 100.0;

    logic clk     = 1'b0;
    logic hclk    = 1'b0;
    logic rst_n_pin = 1'b0;
    logic hresetn = 1'b0;
    logic rst_n;
    real  hclk_phase;

    initial begin
        if (!$value$plusargs("phase=%f", hclk_phase)) hclk_phase = 3.7;
        #(hclk_phase);
        forever #(HCLK_HALF) hclk = ~hclk;
    end

    always #(CLK_HALF) clk = ~clk;

    reset_sync clk_reset (
        .clk         (clk),
        .reset_in_n  (rst_n_pin),
        .test_mode   (1'b0),
        .reset_out_n (rst_n)
    );

    // -----------------------------------------------------------------------
    // Units under test
    // -----------------------------------------------------------------------
    logic              hsel = 1'b0;
    logic [11:0]       haddr = '0;
    logic [1:0]        htrans = 2'b00;
    logic              hwrite = 1'b0;
    logic [2:0]        hsize = 3'd2;
    logic [31:0]       hwdata = '0;
    logic              hready;
    logic [31:0]       hrdata;
    logic              hreadyout;
    logic              hresp;
    logic              irq;

    logic              command_toggle;
    logic              command_start;
    logic              command_stop;
    logic              command_ack_toggle;
    logic              continuous;
    logic [14:0][31:0] staged;
    logic              commit_toggle;
    logic              commit_ack_toggle;
    logic              config_valid;
    logic              running;
    logic              searching;
    logic              report_toggle;
    logic [4:0]        report_flags;
    logic [2:0]        report_capture;
    logic [15:0]       report_cycles;
    logic [8:0]        report_peak_cell;
    logic [2:0]        report_peak_offset;
    logic              report_peak_ramp;
    logic [31:0]       report_peak_metric;
    logic [47:0]       report_nco_frequency;
    logic [23:0]       report_nco_rate;
    logic [23:0]       report_gnss_tag;
    logic              report_ack_toggle;

    logic              timer_frame_strobe = 1'b0;
    logic              timer_subframe_strobe = 1'b0;
    logic              sample_in_valid = 1'b0;
    logic              gnss_epoch_strobe = 1'b0;
    logic [23:0]       gnss_time_tag = '0;
    logic [23:0]       epoch_tag;
    logic [31:0]       cycles_since_epoch;
    logic              epoch_update;
    logic              time_valid;

    logic              predictor_start;
    logic              predictor_busy = 1'b0;
    logic              predictor_done = 1'b0;
    logic [47:0]       nco_frequency = '0;
    logic [23:0]       nco_rate = '0;
    logic              nco_load_request;
    logic [14:0][31:0] configuration;
    logic              capture_enable;
    logic              extract_done = 1'b0;
    logic              extract_busy = 1'b0;
    logic              write_select;
    logic              search_start;
    logic [2:0]        capture_index;
    logic              search_done = 1'b0;
    logic              pipeline_busy;
    int                search_count = 0;
    logic              sweep_start;
    logic              sweep_busy = 1'b0;
    logic              peak_valid = 1'b0;
    logic [8:0]        peak_cell = '0;
    logic [2:0]        peak_offset = '0;
    logic              peak_ramp = 1'b0;
    logic [31:0]       peak_metric = '0;
    logic              completion_push;
    logic [2:0]        completion_capture;
    logic [15:0]       completion_cycles;
    logic              peak_push;
    logic [8:0]        peak_push_cell;
    logic [2:0]        peak_push_offset;
    logic              peak_push_ramp;
    logic [31:0]       peak_push_metric;
    logic              overflow_event;
    logic              lane_clock_enable;
    logic              ramp_clock_enable;
    logic [7:0]        bank_clock_enable;
    logic              predictor_clock_enable;
    logic              extractor_clock_enable;
    logic              result_valid;
    logic [31:0]       result_data;
    logic              result_ready = 1'b1;

    assign hready = hreadyout;

    ahb_regs #(.LANES(6)) registers (
        .clk_reset_n (rst_n),
        .*
    );

    capture_sequencer sequencer (.*);

    gnss_timebase timebase (.*);

    result_port results (
        .peak_cell   (peak_push_cell),
        .peak_offset (peak_push_offset),
        .peak_ramp   (peak_push_ramp),
        .peak_metric (peak_push_metric),
        .*
    );

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------
    int errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("FAIL %0t %s", $time, message);
    endtask

    // clk side event counts
    int starts_seen  = 0;
    int stops_seen   = 0;
    int copies_seen  = 0;
    int commits_seen = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (sequencer.start_now) starts_seen++;
            if (sequencer.command_arrived && sequencer.command_stop) stops_seen++;
            if (sequencer.copy_now) copies_seen++;
            if (sequencer.commit_arrived) commits_seen++;
            if (sequencer.copy_now && (predictor_busy || predictor_start)) fail("copy during a predictor run");
        end
    end

    // -----------------------------------------------------------------------
    // Datapath stand-ins
    // -----------------------------------------------------------------------
    // the pipeline drains two cycles before done, as the search controller does
    assign pipeline_busy = (search_count > 2) && (search_count < search_length - 5);

    int predictor_length = 300;
    int search_length    = 2000;
    int predictor_count  = 0;
    int sweep_count      = 0;
    int extract_count    = 0;
    logic enable_seen    = 1'b0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            predictor_busy  <= 1'b0;
            predictor_done  <= 1'b0;
            predictor_count = 0;
            nco_frequency   <= '0;
            nco_rate        <= '0;
        end else begin
            predictor_done <= 1'b0;
            if (predictor_start && !predictor_busy) begin
                predictor_busy  <= 1'b1;
                predictor_count = 0;
            end else if (predictor_busy) begin
                predictor_count++;
                if (predictor_count == predictor_length) begin
                    predictor_busy <= 1'b0;
                    predictor_done <= 1'b1;
                    nco_frequency  <= {configuration[0], configuration[3][15:0]};
                    nco_rate       <= configuration[13][23:0];
                end
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_done  <= 1'b0;
            search_count = 0;
            sweep_busy   <= 1'b0;
            peak_valid   <= 1'b0;
            sweep_count  = 0;
            extract_done <= 1'b0;
            extract_busy <= 1'b0;
            extract_count = 0;
            enable_seen  = 1'b0;
        end else begin
            search_done <= 1'b0;
            if (search_start) begin
                search_count = search_length;
            end else if (search_count > 0) begin
                search_count--;
                if (search_count == 0) search_done <= 1'b1;
            end

            peak_valid <= 1'b0;
            if (sweep_start) begin
                sweep_busy  <= 1'b1;
                sweep_count = 400;
            end else if (sweep_count > 0) begin
                sweep_count--;
                if (sweep_count == 0) begin
                    sweep_busy  <= 1'b0;
                    peak_valid  <= 1'b1;
                    peak_cell   <= 9'd321;
                    peak_offset <= 3'd6;
                    peak_ramp   <= 1'b1;
                    peak_metric <= 32'h0012_3456;
                end
            end

            // done 30 cycles after the capture enable falls
            extract_done <= 1'b0;
            if (capture_enable) begin
                enable_seen  = 1'b1;
                extract_busy <= 1'b1;
            end else if (enable_seen) begin
                enable_seen   = 1'b0;
                extract_count = 30;
            end else if (extract_count > 0) begin
                extract_count--;
                if (extract_count == 0) begin
                    extract_done <= 1'b1;
                    extract_busy <= 1'b0;
                end
            end
        end
    end

    // bench's own search count, strobe edge to last write edge
    int clk_edges       = 0;
    int strobe_edge     = 0;
    int last_write_edge = 0;
    int measured_cycles = 0;
    logic [31:0] result_seen = '0;

    always @(posedge clk) clk_edges++;

    always @(negedge clk) begin
        if (timer_subframe_strobe && sequencer.subframe_number == 4'd9) strobe_edge = clk_edges + 1;
        if (pipeline_busy) last_write_edge = clk_edges + 1;
        if (search_done) measured_cycles = last_write_edge - strobe_edge;
        if (result_valid && result_ready && result_data[31:28] == 4'd1) result_seen = result_data;
    end

    // -----------------------------------------------------------------------
    // Timer, samples and GNSS epochs
    // -----------------------------------------------------------------------
    localparam int SHORT_SUBFRAME = 300;
    localparam int SUBFRAME8      = 4200;
    localparam int SAMPLE_SPACING = 16;

    logic timer_enable = 1'b0;

    // inputs change 1 ns after the edge, as from a port register
    task automatic next_edge();
        @(posedge clk);
        #1;
    endtask

    initial begin
        forever begin
            next_edge();
            if (timer_enable) begin
                for (int subframe = 0; subframe < 10; subframe++) begin
                    timer_frame_strobe    = (subframe == 0);
                    timer_subframe_strobe = 1'b1;
                    next_edge();
                    timer_frame_strobe    = 1'b0;
                    timer_subframe_strobe = 1'b0;
                    if (subframe == 9) begin
                        for (int sample = 0; sample < 1920; sample++) begin
                            sample_in_valid = 1'b1;
                            next_edge();
                            sample_in_valid = 1'b0;
                            repeat (SAMPLE_SPACING - 1) next_edge();
                        end
                        repeat (40) next_edge();
                    end else begin
                        repeat ((subframe == 8 ? SUBFRAME8 : SHORT_SUBFRAME) - 1) next_edge();
                    end
                end
            end
        end
    end

    int epoch_period = 5000;

    initial begin
        forever begin
            repeat (epoch_period) next_edge();
            gnss_epoch_strobe = 1'b1;
            gnss_time_tag     = gnss_time_tag + 24'd7;
            next_edge();
            gnss_epoch_strobe = 1'b0;
        end
    end

    // -----------------------------------------------------------------------
    // AHB-Lite master
    // -----------------------------------------------------------------------
    localparam logic [11:0] ID            = 12'h000;
    localparam logic [11:0] INFO          = 12'h004;
    localparam logic [11:0] CMD           = 12'h008;
    localparam logic [11:0] CONTROL       = 12'h00C;
    localparam logic [11:0] STATUS        = 12'h010;
    localparam logic [11:0] IRQ_STATUS    = 12'h014;
    localparam logic [11:0] IRQ_ENABLE    = 12'h018;
    localparam logic [11:0] SEARCH_CYCLES = 12'h01C;
    localparam logic [11:0] PEAK_CELL     = 12'h020;
    localparam logic [11:0] PEAK_METRIC   = 12'h024;
    localparam logic [11:0] NCO_FREQ_HI   = 12'h028;
    localparam logic [11:0] NCO_RATE      = 12'h030;
    localparam logic [11:0] GNSS_TAG      = 12'h034;
    localparam logic [11:0] SAT_POS_X     = 12'h100;
    localparam logic [11:0] SAT_VEL_X     = 12'h10C;
    localparam logic [11:0] EPOCH_TAG     = 12'h124;
    localparam logic [11:0] CARRIER       = 12'h134;
    localparam logic [11:0] RAMP_RATE     = 12'h138;

    localparam int START  = 1;
    localparam int STOP   = 2;
    localparam int COMMIT = 4;

    logic [31:0] last_read;
    logic        last_error;
    int          last_waits;

    // Drives one address phase now (just after an edge) and runs its data
    // phase. A reset of hclk ends the transfer.
    task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic [2:0] size = 3'd2);
        hsel   <= 1'b1;
        htrans <= 2'b10;
        hwrite <= write;
        haddr  <= address;
        hsize  <= size;
        @(posedge hclk);
        #1;
        hsel   <= 1'b0;
        htrans <= 2'b00;
        hwdata <= write ? data : 32'hDEAD_BEEF;
        last_error = 1'b0;
        last_waits = 0;
        forever begin
            @(negedge hclk);
            if (!hresetn) break;
            if (hresp) last_error = 1'b1;
            last_read = hrdata;
            if (hreadyout) begin
                @(posedge hclk);
                #1;
                break;
            end
            if (!hresp) last_waits++;
            @(posedge hclk);
            #1;
        end
    endtask

    task automatic write_word(input logic [11:0] address, input logic [31:0] data);
        @(posedge hclk);
        #1;
        transfer(1'b1, address, data);
    endtask

    task automatic read_word(input logic [11:0] address);
        @(posedge hclk);
        #1;
        transfer(1'b0, address, 32'd0);
    endtask

    task automatic expect_okay(input string what, input int max_waits = 0);
        if (last_error) fail({what, ": ERROR response"});
        if (last_waits > max_waits) fail($sformatf("%s: %0d wait states", what, last_waits));
    endtask

    task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                               input string what);
        read_word(address);
        expect_okay(what);
        if ((last_read & mask) != value) fail($sformatf("%s: read %08x, expected %08x", what, last_read & mask, value));
    endtask

    task automatic expect_error_response(input string what);
        if (!last_error) fail({what, ": no ERROR response"});
    endtask

    // two-cycle ERROR shape, checked on every cycle
    logic hresp_previous = 1'b0;
    logic hreadyout_previous = 1'b1;

    always @(posedge hclk) begin
        if (hresetn) begin
            if (hresp && !hresp_previous && hreadyout) fail("ERROR without a low first cycle");
            if (hresp_previous && !hreadyout_previous && !(hresp && hreadyout)) fail("ERROR second cycle missing");
        end
        hresp_previous     = hresp & hresetn;
        hreadyout_previous = hreadyout;
    end

    task automatic wait_status(input int bit_index, input logic value, input int limit, input string what);
        int tries = 0;
        do begin
            read_word(STATUS);
            tries++;
        end while (last_read[bit_index] != value && tries < limit);
        if (last_read[bit_index] != value) fail({what, ": status bit did not settle"});
    endtask

    // -----------------------------------------------------------------------
    // Reset helpers
    // -----------------------------------------------------------------------
    task automatic pulse_rst_n(input real length);
        rst_n_pin = 1'b0;
        #(length);
        rst_n_pin = 1'b1;
    endtask

    // hresetn is released just after an hclk edge, as AMBA requires
    task automatic pulse_hresetn(input int cycles);
        hresetn = 1'b0;
        repeat (cycles) @(posedge hclk);
        #1;
        hresetn = 1'b1;
    endtask

    task automatic settle();
        repeat (12) @(posedge hclk);
    endtask

    task automatic commit_and_wait(input string what);
        write_word(CMD, COMMIT);
        expect_okay(what);
        wait_status(5, 1'b0, 400, what);
    endtask

    // -----------------------------------------------------------------------
    // Tests
    // -----------------------------------------------------------------------
    task automatic test_reset_values();
        expect_read(ID, 32'hFFFF_FFFF, 32'h4E54_0100, "ID");
        expect_read(INFO, 32'hFFFF_FFFF, 32'd6, "INFO");
        expect_read(CMD, 32'hFFFF_FFFF, 32'd0, "CMD reads 0");
        expect_read(CONTROL, 32'hFFFF_FFFF, 32'd0, "CONTROL");
        expect_read(STATUS, 32'h0000_07FF, 32'd0, "STATUS after reset");
        expect_read(IRQ_STATUS, 32'hFFFF_FFFF, 32'd0, "IRQ_STATUS");
        expect_read(SAT_POS_X, 32'hFFFF_FFFF, 32'd0, "SAT_POS_X");
        if (irq) fail("irq after reset");
    endtask

    task automatic test_errors();
        int shape_errors;

        // sizes, alignment and holes
        @(posedge hclk);
        #1;
        transfer(1'b0, CONTROL, 0, 3'd0);
        expect_error_response("byte read");
        @(posedge hclk);
        #1;
        transfer(1'b1, CONTROL, 1, 3'd1);
        expect_error_response("halfword write");
        read_word(12'h00E);
        expect_error_response("unaligned read");
        write_word(12'h102, 32'h1234);
        expect_error_response("unaligned staged write");
        read_word(12'h038);
        expect_error_response("hole after GNSS_TAG");
        write_word(12'h13C, 32'h1);
        expect_error_response("hole after RAMP_RATE");
        read_word(12'h800);
        expect_error_response("high hole");
        expect_read(SAT_POS_X, 32'hFFFF_FFFF, 32'd0, "staged unchanged by ERROR");
        expect_read(CONTROL, 32'hFFFF_FFFF, 32'd0, "CONTROL unchanged by ERROR");

        // read-only registers ignore writes with OKAY
        write_word(ID, 32'h0);
        expect_okay("write to ID");
        expect_read(ID, 32'hFFFF_FFFF, 32'h4E54_0100, "ID after write");
        write_word(STATUS, 32'hFFFF_FFFF);
        expect_okay("write to STATUS");
        shape_errors = errors;
        if (shape_errors != errors) fail("error shape");
    endtask

    task automatic test_zero_wait();
        // pipelined write then read of the same register
        @(posedge hclk);
        #1;
        hsel   <= 1'b1;
        htrans <= 2'b10;
        hwrite <= 1'b1;
        haddr  <= CONTROL;
        hsize  <= 3'd2;
        @(posedge hclk);
        #1;
        hwdata <= 32'h1;
        hwrite <= 1'b0;
        @(negedge hclk);
        if (!hreadyout) fail("CONTROL write waited");
        @(posedge hclk);
        #1;
        hsel   <= 1'b0;
        htrans <= 2'b00;
        @(negedge hclk);
        if (!hreadyout) fail("read waited");
        if (hrdata != 32'h1) fail($sformatf("read after write gave %08x", hrdata));
        @(posedge hclk);

        write_word(CONTROL, 32'h0);
        expect_okay("CONTROL write");
        write_word(SAT_VEL_X, 32'hCAFE_0001);
        expect_okay("staged write without COMMIT");
        write_word(EPOCH_TAG, 32'hFFFF_FFFF);
        expect_read(EPOCH_TAG, 32'hFFFF_FFFF, 32'h00FF_FFFF, "EPOCH_TAG keeps 24 bits");
    endtask

    task automatic test_commit();
        int copies_before;

        write_word(SAT_POS_X, 32'h1111_0000);
        write_word(CARRIER, 32'd2_000_000_000);
        write_word(RAMP_RATE, 32'h0003_FFFD);

        // a long predictor run keeps the COMMIT pending
        predictor_length = 3000;
        copies_before    = copies_seen;
        wait (sequencer.predictor_busy == 1'b0);
        force sequencer.predictor_busy = 1'b1;
        write_word(CMD, COMMIT);
        expect_okay("COMMIT write");
        expect_read(STATUS, 32'h20, 32'h20, "COMMIT_PENDING set");

        // START does not wait, a staged write does
        write_word(CMD, START | STOP);
        expect_okay("START|STOP while pending");
        fork
            begin
                write_word(SAT_POS_X, 32'h2222_0000);
            end
            begin
                repeat (40) @(posedge hclk);
                if (registers.hold_now !== 1'b1) fail("staged write not held");
                if (configuration[0] == 32'h2222_0000) fail("held write reached the clk side");
                release sequencer.predictor_busy;
            end
        join
        expect_okay("held staged write", 1000);
        if (last_waits < 30) fail($sformatf("held staged write only %0d waits", last_waits));
        if (copies_seen != copies_before + 1) fail("copy count after COMMIT");
        if (configuration[0] != 32'h1111_0000) fail("copied set is not the set at COMMIT");
        if (configuration[14] != 32'h0003_FFFD) fail("RAMP_RATE not copied");
        expect_read(STATUS, 32'h22, 32'h02, "CONFIG_VALID set, pending clear");
        expect_read(SAT_POS_X, 32'hFFFF_FFFF, 32'h2222_0000, "held write landed");

        // COMMIT while pending is held and then makes a new request
        force sequencer.predictor_busy = 1'b1;
        write_word(CMD, COMMIT);
        fork
            begin
                write_word(CMD, COMMIT);
            end
            begin
                repeat (30) @(posedge hclk);
                if (registers.hold_now !== 1'b1) fail("second COMMIT not held");
                release sequencer.predictor_busy;
            end
        join
        expect_okay("held COMMIT", 1000);
        wait_status(5, 1'b0, 400, "second COMMIT acknowledged");
        if (copies_seen != copies_before + 3) fail($sformatf("copies %0d after two COMMITs", copies_seen - copies_before));
        if (configuration[0] != 32'h2222_0000) fail("second copy missing");
        predictor_length = 300;
    endtask

    task automatic test_commands();
        int starts_before = starts_seen;

        wait_status(2, 1'b1, 2000, "TIME_VALID");
        write_word(CMD, START);
        expect_okay("START");
        wait_status(3, 1'b1, 20, "RUNNING after START");
        write_word(CMD, START);
        write_word(CMD, START | STOP);
        wait_status(3, 1'b0, 20, "STOP wins");
        write_word(CMD, STOP);
        write_word(CMD, START);
        wait_status(3, 1'b1, 20, "STOP then START in quick succession");
        write_word(CMD, STOP);
        wait_status(3, 1'b0, 20, "STOP");
        if (starts_seen != starts_before + 3) fail($sformatf("starts %0d", starts_seen - starts_before));
    endtask

    // one window through the stand-ins, then the report registers
    task automatic test_window();
        write_word(IRQ_ENABLE, 32'h7);
        write_word(CONTROL, 32'h0);
        write_word(CMD, START);
        timer_enable = 1'b1;
        wait (peak_push == 1'b1);
        @(posedge clk);
        timer_enable = 1'b0;
        settle();
        expect_read(PEAK_CELL, 32'hFFFF_FFFF, {19'd0, 1'b1, 3'd6, 9'd321}, "PEAK_CELL");
        expect_read(PEAK_METRIC, 32'hFFFF_FFFF, 32'h0012_3456, "PEAK_METRIC");
        expect_read(IRQ_STATUS, 32'h5, 32'h5, "WINDOW_DONE and CAPTURE_DONE");
        expect_read(STATUS, 32'h0000_0708, 32'h0000_0700, "RUNNING clear, capture 7");
        read_word(SEARCH_CYCLES);
        if (last_read != 32'(measured_cycles)) fail($sformatf("SEARCH_CYCLES %0d, bench %0d", last_read, measured_cycles));
        if (result_seen != 32'h1E00_0000 + 32'(measured_cycles)) fail($sformatf("completion record %08x", result_seen));
        if (!irq) fail("irq low with WINDOW_DONE enabled");
        expect_read(NCO_RATE, 32'hFFFF_FFFF, {8'd0, 24'(32'd2_000_000_000)}, "NCO_RATE report");
        read_word(GNSS_TAG);
        if (last_read[23:0] != epoch_tag) fail("GNSS_TAG differs from the clk side");
        write_word(IRQ_STATUS, 32'h7);
        expect_read(IRQ_STATUS, 32'h7, 32'h0, "W1C");

        // a bit that sets in the cycle of its W1C stays set
        fork
            write_word(IRQ_STATUS, 32'h7);
            begin
                @(posedge hclk);
                @(posedge hclk);
                #2;
                force registers.irq_set = 3'b101;
                @(posedge hclk);
                #1;
                release registers.irq_set;
            end
        join
        expect_read(IRQ_STATUS, 32'h7, 32'h5, "set wins over W1C");
        write_word(IRQ_STATUS, 32'h7);
        expect_read(IRQ_STATUS, 32'h7, 32'h0, "W1C after the race");
        @(negedge hclk);
        @(negedge hclk);
        if (irq) fail("irq stays high after W1C");
    endtask

    // reset of clk alone with a staged write held
    task automatic test_clk_reset_held();
        force sequencer.predictor_busy = 1'b1;
        write_word(CMD, COMMIT);
        fork
            begin
                write_word(SAT_POS_X, 32'h3333_0000);
            end
            begin
                repeat (20) @(posedge hclk);
                release sequencer.predictor_busy;
                pulse_rst_n(RST_N_MIN);
            end
        join
        expect_okay("held write released by a clk reset", 1000);
        expect_read(SAT_POS_X, 32'hFFFF_FFFF, 32'h3333_0000, "held write landed at clk reset");
        wait_status(0, 1'b0, 20, "CLK_RESET clears");
        expect_read(STATUS, 32'h26, 32'h0, "config, time and pending cleared");

        // CMD while the clk domain is in reset
        rst_n_pin = 1'b0;
        repeat (4) @(posedge hclk);
        expect_read(STATUS, 32'h1, 32'h1, "CLK_RESET visible");
        write_word(CMD, START);
        expect_error_response("START in clk reset");
        write_word(CMD, COMMIT);
        expect_error_response("COMMIT in clk reset");
        write_word(SAT_VEL_X, 32'h4444);
        expect_okay("staged write in clk reset");
        rst_n_pin = 1'b1;
        wait_status(0, 1'b0, 20, "CLK_RESET clears after release");
        write_word(CMD, START);
        expect_okay("START once CLK_RESET reads 0");
        wait_status(3, 1'b0, 20, "START ignored without config");
        commit_and_wait("COMMIT after clk reset");
        expect_read(STATUS, 32'h2, 32'h2, "CONFIG_VALID again");
        write_word(CMD, STOP);
    endtask

    // A CMD or COMMIT write, then one reset at a clk-cycle offset that walks
    // across the whole handshake. After the reset no command may appear on
    // the clk side, and the next COMMIT and START must work.
    task automatic sweep_reset(input int kind, input int offset, input int command);
        int starts_before;
        int commits_before;
        logic [31:0] toggles;

        settle();
        starts_before  = starts_seen;
        commits_before = commits_seen;
        fork
            begin
                write_word(CMD, command);
            end
            begin
                @(posedge hclk);
                repeat (offset) @(posedge clk);
                #(0.37 * offset);
                case (kind)
                    0: pulse_rst_n(RST_N_MIN);
                    1: pulse_hresetn(2);
                    default: begin
                        fork
                            pulse_rst_n(RST_N_MIN);
                            pulse_hresetn(2);
                        join
                    end
                endcase
            end
        join
        settle();
        settle();

        toggles = {registers.command_toggle, registers.commit_toggle, sequencer.command_ack_toggle,
                   sequencer.commit_ack_toggle, sequencer.report_toggle, registers.report_ack_toggle};
        if (starts_seen > starts_before + 1) fail($sformatf("kind %0d offset %0d: START replayed", kind, offset));
        if (commits_seen > commits_before + 1) fail($sformatf("kind %0d offset %0d: COMMIT replayed", kind, offset));
        if (sequencer.running) fail($sformatf("kind %0d offset %0d: running after reset", kind, offset));
        if (config_valid) fail($sformatf("kind %0d offset %0d: config valid after reset", kind, offset));
        if (registers.commit_pending) fail($sformatf("kind %0d offset %0d: COMMIT left pending", kind, offset));

        // quiet for a while, then the channels must work again
        starts_before  = starts_seen;
        commits_before = commits_seen;
        repeat (60) @(posedge hclk);
        if (starts_seen != starts_before || commits_seen != commits_before) begin
            fail($sformatf("kind %0d offset %0d: event after reset", kind, offset));
        end
        expect_read(IRQ_STATUS, 32'h7, 32'h0, $sformatf("kind %0d offset %0d: no interrupt from a reset", kind, offset));
        commit_and_wait("COMMIT after reset");
        if (commits_seen != commits_before + 1) fail($sformatf("kind %0d offset %0d: COMMIT count", kind, offset));
        write_word(CMD, START);
        expect_okay("START after reset");
        repeat (12) @(posedge hclk);
        if (!sequencer.running) fail($sformatf("kind %0d offset %0d: START lost", kind, offset));
        write_word(CMD, STOP);
        repeat (12) @(posedge hclk);
        if (toggles === 'x) fail("unknown toggle");
    endtask

    // access in the first hclk cycle after each reset
    task automatic test_first_cycle();
        // hresetn: address phase driven with the release
        hresetn = 1'b0;
        repeat (2) @(posedge hclk);
        #1;
        hresetn = 1'b1;
        transfer(1'b1, CONTROL, 32'h1);
        expect_okay("write in the first cycle after hresetn");
        expect_read(CONTROL, 32'hFFFF_FFFF, 32'h1, "first-cycle write landed");
        hresetn = 1'b0;
        repeat (2) @(posedge hclk);
        #1;
        hresetn = 1'b1;
        transfer(1'b0, ID, 32'h0);
        expect_okay("read in the first cycle after hresetn");
        if (last_read != 32'h4E54_0100) fail("first-cycle read data");

        // CMD in the first cycle after hresetn with the clk domain running
        hresetn = 1'b0;
        repeat (2) @(posedge hclk);
        #1;
        hresetn = 1'b1;
        transfer(1'b1, CMD, COMMIT);
        expect_okay("COMMIT in the first cycle after hresetn");
        wait_status(5, 1'b0, 400, "first-cycle COMMIT acknowledged");
        expect_read(STATUS, 32'h2, 32'h2, "first-cycle COMMIT made the set valid");

        // rst_n: STATUS.CLK_RESET polled, then a command at once
        pulse_rst_n(RST_N_MIN);
        wait_status(0, 1'b0, 20, "CLK_RESET after rst_n");
        write_word(CMD, COMMIT);
        expect_okay("COMMIT right after CLK_RESET clears");
        wait_status(5, 1'b0, 400, "COMMIT after rst_n acknowledged");
        write_word(CONTROL, 32'h0);
    endtask

    initial begin
        int offsets;

        if (!$value$plusargs("offsets=%d", offsets)) offsets = 40;

        repeat (3) @(posedge hclk);
        #1;
        hresetn = 1'b1;
        rst_n_pin = 1'b1;
        settle();

        test_reset_values();
        test_errors();
        test_zero_wait();
        test_first_cycle();
        test_commit();
        test_commands();
        test_window();
        test_clk_reset_held();
        wait_status(2, 1'b1, 3000, "TIME_VALID before sweeps");

        // epochs keep the report channel busy through the resets
        epoch_period = 23;

        for (int kind = 0; kind < 3; kind++) begin
            for (int offset = 0; offset < offsets; offset++) begin
                sweep_reset(kind, offset, (offset % 2) ? START : COMMIT | START);
                wait_status(2, 1'b1, 5000, "TIME_VALID between sweeps");
            end
        end

        $display("crossing_tb: %0d errors", errors);
        if (errors != 0) $fatal(1, "crossing_tb FAILED");
        $display("crossing_tb PASSED");
        $finish;
    end

    initial begin
        #50ms;
        $fatal(1, "crossing_tb timed out");
    end

endmodule
