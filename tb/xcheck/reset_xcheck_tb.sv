// ---------------------------------------------------------------------------
// reset_xcheck_tb.sv : no unknown output after reset
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module reset_xcheck_tb;

    localparam real CLK_PERIOD     = 8.14;
    localparam real HCLK_PERIOD    = 20.833;
    localparam real RST_N_LENGTH   = 100.0;
    localparam int  HRESETN_CYCLES = 2;
    localparam real FIRST_CHECK    = 1.0;
    localparam int  QUIET_CYCLES   = 400;
    localparam int  SAMPLE_LATENCY = 6;
    localparam int  REPORT_LIMIT   = 10;

    logic        clk             = 1'b0;
    logic        hclk            = 1'b0;
    logic        rst_n           = 1'b0;
    logic        hresetn         = 1'b0;
    logic        sample_in_valid = 1'b0;
    logic        hsel            = 1'b0;
    logic [11:0] haddr           = 12'd0;
    logic [1:0]  htrans          = 2'd0;
    logic [2:0]  hsize           = 3'd0;
    logic        hready          = 1'b0;

    wire  [11:0] sample_out_i;
    wire  [11:0] sample_out_q;
    wire         sample_out_valid;
    wire  [31:0] hrdata;
    wire         hreadyout;
    wire         hresp;
    wire         irq;
    wire         result_valid;
    wire  [31:0] result_data;
    wire  [7:0]  scan_out;

    always #(CLK_PERIOD / 2.0) clk = ~clk;
    always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

    ntn_sync_engine dut (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .hclk                  (hclk),
        .hresetn               (hresetn),
        .sample_in_i           (12'd0),
        .sample_in_q           (12'd0),
        .sample_in_valid       (sample_in_valid),
        .sample_out_i          (sample_out_i),
        .sample_out_q          (sample_out_q),
        .sample_out_valid      (sample_out_valid),
        .hsel                  (hsel),
        .haddr                 (haddr),
        .htrans                (htrans),
        .hwrite                (1'b0),
        .hsize                 (hsize),
        .hwdata                (32'd0),
        .hready                (hready),
        .hrdata                (hrdata),
        .hreadyout             (hreadyout),
        .hresp                 (hresp),
        .irq                   (irq),
        .result_valid          (result_valid),
        .result_data           (result_data),
        .result_ready          (1'b0),
        .timer_frame_strobe    (1'b0),
        .timer_subframe_strobe (1'b0),
        .gnss_epoch_strobe     (1'b0),
        .gnss_time_tag         (24'd0),
        .scan_en               (1'b0),
        .test_mode             (1'b0),
        .scan_in               (8'd0),
        .scan_out              (scan_out)
    );

    // =========================================================================
    // Resets at their minimum lengths
    // =========================================================================
    initial begin
        #(RST_N_LENGTH);
        rst_n = 1'b1;
    end

    // released 1 ns after an hclk edge, as a bus reset controller would
    initial begin
        #(HRESETN_CYCLES * HCLK_PERIOD);
        @(posedge hclk);
        #1.0;
        hresetn = 1'b1;
    end

    // =========================================================================
    // Output checks on both falling edges
    // =========================================================================
    logic checking = 1'b0;
    logic quiet    = 1'b0;
    int   checks   = 0;
    int   unknowns = 0;
    int   misses   = 0;

    task automatic miss(input string message);
        misses++;
        if (misses <= REPORT_LIMIT) begin
            $display("reset_xcheck_tb: %9.3f ns %s", $realtime, message);
        end
    endtask

    // narrow ports come zero-extended, so only their own bits can be unknown
    task automatic check_port(input string name, input logic [31:0] value);
        if ($isunknown(value)) begin
            unknowns++;
            if (unknowns <= REPORT_LIMIT) begin
                $display("reset_xcheck_tb: %9.3f ns %-16s = %h", $realtime, name, value);
            end
        end
    endtask

    task automatic check_value(input string name, input logic value, input logic expected);
        if (value !== expected) begin
            miss($sformatf("%-16s = %b, expected %b", name, value, expected));
        end
    endtask

    task automatic check_outputs;
        checks++;

        // control outputs
        check_port("hreadyout",        {31'd0, hreadyout});
        check_port("hresp",            {31'd0, hresp});
        check_port("irq",              {31'd0, irq});
        check_port("result_valid",     {31'd0, result_valid});
        check_port("sample_out_valid", {31'd0, sample_out_valid});

        // data outputs
        check_port("sample_out_i",     {20'd0, sample_out_i});
        check_port("sample_out_q",     {20'd0, sample_out_q});
        check_port("hrdata",           hrdata);
        check_port("result_data",      result_data);
        check_port("scan_out",         {24'd0, scan_out});

        // values while nothing is given
        if (quiet) begin
            check_value("hreadyout",        hreadyout,        1'b1);
            check_value("hresp",            hresp,            1'b0);
            check_value("irq",              irq,              1'b0);
            check_value("result_valid",     result_valid,     1'b0);
            check_value("sample_out_valid", sample_out_valid, 1'b0);
        end
    endtask

    always @(negedge clk) begin
        if (checking) begin
            check_outputs();
        end
    end

    always @(negedge hclk) begin
        if (checking) begin
            check_outputs();
        end
    end

    // =========================================================================
    // Probes after the quiet window
    // =========================================================================
    // A netlist whose registers never clock keeps every output at its reset
    // value and would pass the window. One sample and two register reads
    // show that both domains run and that the resets were released.
    task automatic read_register(input logic [11:0] address, input logic [31:0] expected);
        logic [31:0] data;
        int          waits;

        @(posedge hclk);
        #1.0;
        hsel   = 1'b1;
        hready = 1'b1;
        haddr  = address;
        htrans = 2'b10;
        hsize  = 3'b010;
        @(posedge hclk);
        #1.0;
        hsel   = 1'b0;
        htrans = 2'b00;

        waits = 0;
        do begin
            @(negedge hclk);
            data = hrdata;
            waits++;
        end while (hreadyout !== 1'b1 && waits < 16);

        if (hreadyout !== 1'b1 || hresp !== 1'b0 || data !== expected) begin
            miss($sformatf("read 0x%03h = %h, hresp %b, after %0d waits, expected %h",
                           address, data, hresp, waits - 1, expected));
        end
    endtask

    task automatic send_sample;
        int latency;

        @(posedge clk);
        #1.0;
        sample_in_valid = 1'b1;
        @(posedge clk);
        #1.0;
        sample_in_valid = 1'b0;

        latency = 0;
        while (sample_out_valid !== 1'b1 && latency < 4 * SAMPLE_LATENCY) begin
            @(posedge clk);
            #1.0;
            latency++;
        end
        if (latency != SAMPLE_LATENCY) begin
            miss($sformatf("sample_out_valid after %0d edges, expected %0d", latency, SAMPLE_LATENCY));
        end
    endtask

    // =========================================================================
    // Run
    // =========================================================================
    // The first check comes before any clock edge, when the resets alone
    // must define every output. A register without reset whose input is
    // already known is caught only there, because one edge repairs it.
    initial begin
        #(FIRST_CHECK);
        checking = 1'b1;
        quiet    = 1'b1;
        check_outputs();
        wait (rst_n && hresetn);
        repeat (QUIET_CYCLES) @(posedge clk);
        quiet = 1'b0;

        read_register(12'h010, 32'h00000000);
        read_register(12'h000, 32'h4E540100);
        send_sample();
        repeat (4) @(posedge clk);
        checking = 1'b0;

        if (checks > 0 && unknowns == 0 && misses == 0) begin
            $display("reset_xcheck_tb: PASS (%0d checks of 10 ports, 0 unknown, from %.1f ns to %0d clk cycles after release, probes answered)",
                     checks, FIRST_CHECK, QUIET_CYCLES);
        end else begin
            $display("reset_xcheck_tb: FAIL (%0d checks of 10 ports, %0d unknown, %0d wrong values or probes)", checks, unknowns, misses);
        end
        $finish;
    end

endmodule
