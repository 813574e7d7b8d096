// ---------------------------------------------------------------------------
// top_smoke_tb.sv : one window through the linked top
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module top_smoke_tb;

    localparam int LANES = 6;

    logic        clk = 1'b0;
    logic        hclk = 1'b0;
    logic        rst_n = 1'b0;
    logic        hresetn = 1'b0;
    logic [11:0] sample_in_i = '0;
    logic [11:0] sample_in_q = '0;
    logic        sample_in_valid = 1'b0;
    logic [11:0] sample_out_i;
    logic [11:0] sample_out_q;
    logic        sample_out_valid;
    logic        hsel = 1'b0;
    logic [11:0] haddr = '0;
    logic [1:0]  htrans = '0;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'd2;
    logic [31:0] hwdata = '0;
    logic        hready;
    logic [31:0] hrdata;
    logic        hreadyout;
    logic        hresp;
    logic        irq;
    logic        result_valid;
    logic [31:0] result_data;
    logic        result_ready = 1'b1;
    logic        timer_frame_strobe = 1'b0;
    logic        timer_subframe_strobe = 1'b0;
    logic        gnss_epoch_strobe = 1'b0;
    logic [23:0] gnss_time_tag = 24'd1000;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;

    assign hready = hreadyout;

    ntn_sync_engine #(.LANES(LANES)) dut (.*);

    always #4.069 clk = ~clk;

    initial begin
        #3.1;
        forever #10.4165 hclk = ~hclk;
    end

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("FAIL %0t %s", $time, message);
    endtask

    // -----------------------------------------------------------------------
    // AHB-Lite master
    // -----------------------------------------------------------------------
    logic [31:0] last_read;

    task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
        @(posedge hclk);
        #1;
        hsel   = 1'b1;
        htrans = 2'b10;
        hwrite = write;
        haddr  = address;
        @(posedge hclk);
        #1;
        hsel   = 1'b0;
        htrans = 2'b00;
        hwdata = data;
        forever begin
            @(negedge hclk);
            last_read = hrdata;
            if (hreadyout) break;
        end
        if (hresp) fail($sformatf("ERROR on %03x", address));
        @(posedge hclk);
        #1;
    endtask

    // -----------------------------------------------------------------------
    // Stimulus: shortened frames, samples every 16 cycles in subframe 9
    // -----------------------------------------------------------------------
    task automatic next_edge();
        @(posedge clk);
        #1;
    endtask

    logic timer_enable = 1'b0;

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
                            sample_in_i     = 12'($urandom_range(0, 400)) - 12'd200;
                            sample_in_q     = 12'($urandom_range(0, 400)) - 12'd200;
                            next_edge();
                            sample_in_valid = 1'b0;
                            repeat (15) next_edge();
                        end
                        repeat (40) next_edge();
                    end else begin
                        repeat ((subframe == 8 ? 4200 : 1200) - 1) next_edge();
                    end
                end
            end
        end
    end

    initial begin
        forever begin
            repeat (20000) next_edge();
            gnss_epoch_strobe = 1'b1;
            gnss_time_tag     = gnss_time_tag + 24'd1;
            next_edge();
            gnss_epoch_strobe = 1'b0;
        end
    end

    // -----------------------------------------------------------------------
    // Result stream
    // -----------------------------------------------------------------------
    int completions = 0;
    int peaks = 0;
    int peak_words = 0;
    int strobe_edge = 0;
    int clk_edges = 0;

    always @(posedge clk) clk_edges++;

    always @(negedge clk) begin
        if (result_valid && result_ready) begin
            if (peak_words == 1) begin
                $display("peak metric %0d", result_data);
                peak_words = 0;
            end else if (result_data[31:28] == 4'd1) begin
                if (result_data[27:25] != 3'(completions % 8)) fail($sformatf("capture %0d out of order", result_data[27:25]));
                if (result_data[15:0] > 16'(70200 / LANES)) fail($sformatf("search took %0d cycles", result_data[15:0]));
                $display("completion capture %0d cycles %0d", result_data[27:25], result_data[15:0]);
                completions++;
            end else if (result_data[31:28] == 4'd2) begin
                $display("peak cell %0d offset %0d ramp %0d", result_data[8:0], result_data[11:9], result_data[12]);
                peaks++;
                peak_words = 1;
            end else begin
                fail($sformatf("unknown record %08x", result_data));
            end
        end
        if ($isunknown({result_valid, sample_out_valid, hreadyout, hresp, irq})) fail("unknown control output");
    end

    initial begin
        repeat (4) @(posedge hclk);
        #1;
        rst_n   = 1'b1;
        hresetn = 1'b1;
        repeat (4) @(posedge hclk);

        transfer(1'b1, 12'h100, 32'd4_000_000);
        transfer(1'b1, 12'h104, 32'd5_000_000);
        transfer(1'b1, 12'h108, 32'd3_000_000);
        transfer(1'b1, 12'h10C, 32'(-7000 * 1024));
        transfer(1'b1, 12'h110, 32'(1000 * 1024));
        transfer(1'b1, 12'h114, 32'(2000 * 1024));
        transfer(1'b1, 12'h128, 32'd3_900_000);
        transfer(1'b1, 12'h12C, 32'd4_900_000);
        transfer(1'b1, 12'h130, 32'd2_900_000);
        transfer(1'b1, 12'h134, 32'd2_000_000_000);
        transfer(1'b1, 12'h138, 32'h0010_0000);
        transfer(1'b1, 12'h008, 32'h4);
        transfer(1'b1, 12'h018, 32'h7);
        transfer(1'b1, 12'h008, 32'h1);
        timer_enable = 1'b1;

        fork
            wait (peaks == 1);
            begin
                #20ms;
                fail("no peak record");
            end
        join_any
        timer_enable = 1'b0;
        repeat (50) @(posedge hclk);

        transfer(1'b0, 12'h010, 32'd0);
        $display("STATUS %08x", last_read);
        transfer(1'b0, 12'h01C, 32'd0);
        $display("SEARCH_CYCLES %0d", last_read);
        transfer(1'b0, 12'h028, 32'd0);
        $display("NCO_FREQ_HI %08x", last_read);
        if (!irq) fail("irq low after the window");
        if (completions != 8) fail($sformatf("%0d completion records", completions));

        $display("top_smoke_tb: %0d errors", errors);
        if (errors != 0) $fatal(1, "top_smoke_tb FAILED");
        $display("top_smoke_tb PASSED");
        $finish;
    end

endmodule
