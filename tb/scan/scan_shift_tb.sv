// ---------------------------------------------------------------------------
// scan_shift_tb.sv : shift test of every scan chain
// ---------------------------------------------------------------------------
module scan_shift_tb;

    localparam int  CHAINS     = 8;
    localparam int  MAX_CYCLES = 8192;
    localparam time PERIOD     = 50ns;

    logic        clk;
    logic        hclk;
    logic [7:0]  scan_in;
    wire  [7:0]  scan_out;
    wire  [11:0] sample_out_i;
    wire  [11:0] sample_out_q;
    wire         sample_out_valid;
    wire  [31:0] hrdata;
    wire         hreadyout;
    wire         hresp;
    wire         irq;
    wire         result_valid;
    wire  [31:0] result_data;

    ntn_sync_engine engine (
        .clk                   (clk),
        .rst_n                 (1'b1),
        .hclk                  (hclk),
        .hresetn               (1'b1),
        .sample_in_i           (12'd0),
        .sample_in_q           (12'd0),
        .sample_in_valid       (1'b0),
        .sample_out_i          (sample_out_i),
        .sample_out_q          (sample_out_q),
        .sample_out_valid      (sample_out_valid),
        .hsel                  (1'b0),
        .haddr                 (12'd0),
        .htrans                (2'd0),
        .hwrite                (1'b0),
        .hsize                 (3'd0),
        .hwdata                (32'd0),
        .hready                (1'b1),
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
        .scan_en               (1'b1),
        .test_mode             (1'b1),
        .scan_in               (scan_in),
        .scan_out              (scan_out)
    );

    // Expected lengths and clocks come from the stitching report
    int   length   [CHAINS];
    logic on_hclk  [CHAINS];
    logic pattern  [CHAINS][MAX_CYCLES];
    int   checked  [CHAINS];
    int   mismatch [CHAINS];
    int   cycles;
    int   seed;

    // =========================================================================
    // Pattern
    // =========================================================================
    initial begin
        clk     = 1'b0;
        hclk    = 1'b0;
        scan_in = '0;
        seed    = 1;
        void'($value$plusargs("seed=%d", seed));
        cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            string name;
            name = $sformatf("length%0d=%%d", chain);
            if (!$value$plusargs(name, length[chain])) begin
                $fatal(1, "scan_shift_tb: no +length%0d", chain);
            end
            on_hclk[chain] = (chain == 7);
            checked[chain]  = 0;
            mismatch[chain] = 0;
            if (length[chain] + 256 > cycles) begin
                cycles = length[chain] + 256;
            end
        end
        if (cycles > MAX_CYCLES) begin
            $fatal(1, "scan_shift_tb: chains longer than %0d", MAX_CYCLES - 256);
        end
        void'($urandom(seed));
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int cycle = 0; cycle < cycles; cycle++) begin
                pattern[chain][cycle] = 1'($urandom);
            end
        end
    end

    // =========================================================================
    // Shift on each clock
    // =========================================================================
    // A bit driven ahead of edge t must be seen on scan_out ahead of edge
    // t + length, so scan_out is compared before each edge and scan_in is
    // changed after it.
    task automatic shift(input logic domain_hclk);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (on_hclk[chain] == domain_hclk) begin
                    if (cycle >= length[chain]) begin
                        checked[chain]++;
                        if (scan_out[chain] !== pattern[chain][cycle - length[chain]]) begin
                            mismatch[chain]++;
                        end
                    end
                    scan_in[chain] = pattern[chain][cycle];
                end
            end
            #(PERIOD / 2);
            if (domain_hclk) begin
                hclk = 1'b1;
            end else begin
                clk = 1'b1;
            end
            #(PERIOD / 2);
            if (domain_hclk) begin
                hclk = 1'b0;
            end else begin
                clk = 1'b0;
            end
        end
    endtask

    // hclk runs a quarter period behind clk
    initial begin
        #1ns;
        fork
            shift(1'b0);
            begin
                #(PERIOD / 4);
                shift(1'b1);
            end
        join

        // Results
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan_shift: chain %0d on %s, length %0d, %0d bits checked, %0d mismatches",
                     chain, on_hclk[chain] ? "hclk" : "clk", length[chain], checked[chain], mismatch[chain]);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatch[chain] != 0 || checked[chain] < 256) begin
                $fatal(1, "scan_shift: FAIL");
            end
        end
        $display("scan_shift: PASS");
        $finish;
    end

endmodule
