// ---------------------------------------------------------------------------
// subcarrier_extractor.sv : half-bin DFT of the NSSS symbols
// ---------------------------------------------------------------------------
module subcarrier_extractor (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [11:0] rotated_i,
    input  logic [11:0] rotated_q,
    input  logic        rotated_valid,
    input  logic        rotated_first,
    input  logic        capture_enable,
    output logic        re_write_enable,
    output logic [7:0]  re_write_address,
    output logic [31:0] re_write_data,
    output logic        extract_done,
    output logic        extract_busy
);

    localparam logic [3:0] FIRST_SYMBOL = 4'd3;
    localparam logic [3:0] LAST_SYMBOL  = 4'd13;
    localparam logic [7:0] LAST_ADDRESS = 8'd131;

    // -----------------------------------------------------------------------
    // Symbol timing
    // -----------------------------------------------------------------------
    logic       capturing;
    logic [3:0] symbol;
    logic [3:0] prefix_count;
    logic [6:0] window_time;
    logic [7:0] twiddle_base;
    logic       restart;
    logic       abort;
    logic       counting;
    logic [3:0] prefix_length;
    logic       in_prefix;
    logic       symbol_end;
    logic       mac_start;

    assign restart       = rotated_valid & rotated_first;
    assign abort         = restart & capturing;
    assign counting      = rotated_valid & capturing & ~restart;
    assign prefix_length = (symbol == 4'd0 || symbol == 4'd7) ? 4'd10 : 4'd9;
    assign in_prefix     = prefix_count != prefix_length;
    assign symbol_end    = window_time == 7'd127;
    assign mac_start     = counting & ~in_prefix & (symbol >= FIRST_SYMBOL);

    // Sample 0 of a subframe is the first prefix sample of symbol 0, so a
    // restart leaves the counters one sample into that prefix.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capturing    <= 1'b0;
            symbol       <= '0;
            prefix_count <= '0;
            window_time  <= '0;
            twiddle_base <= '0;
        end else if (restart) begin
            capturing    <= capture_enable;
            symbol       <= '0;
            prefix_count <= 4'd1;
            window_time  <= '0;
            twiddle_base <= '0;
        end else if (counting) begin
            if (in_prefix) begin
                prefix_count <= prefix_count + 4'd1;
            end else if (symbol_end) begin
                capturing    <= symbol != LAST_SYMBOL;
                symbol       <= symbol + 4'd1;
                prefix_count <= '0;
                window_time  <= '0;
                twiddle_base <= '0;
            end else begin
                window_time  <= window_time + 7'd1;
                twiddle_base <= twiddle_base + 8'd11;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Twiddle issue, twelve bins per sample
    // -----------------------------------------------------------------------
    // Bin k of time t takes phase (11 - 2k) * t in steps of 2*pi/256.
    logic       issuing;
    logic [3:0] issue_count;
    logic [7:0] issue_phase;
    logic [6:0] issue_time;
    logic       issue_clear;
    logic       issue_last;
    logic       issue_final;

    assign issue_final = issue_count == 4'd11;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issuing     <= 1'b0;
            issue_count <= '0;
            issue_phase <= '0;
            issue_time  <= '0;
            issue_clear <= 1'b0;
            issue_last  <= 1'b0;
        end else if (abort) begin
            issuing     <= 1'b0;
        end else if (mac_start) begin
            issuing     <= 1'b1;
            issue_count <= '0;
            issue_phase <= twiddle_base;
            issue_time  <= window_time;
            issue_clear <= window_time == 7'd0;
            issue_last  <= symbol_end;
        end else if (issuing) begin
            issuing     <= ~issue_final;
            issue_count <= issue_count + 4'd1;
            issue_phase <= issue_phase - {issue_time, 1'b0};
        end
    end

    // -----------------------------------------------------------------------
    // Bin tags along the multiplier pipeline
    // -----------------------------------------------------------------------
    logic [4:1] tag_valid;
    logic [4:1] tag_clear;
    logic [4:1] tag_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= '0;
            tag_clear <= '0;
            tag_last  <= '0;
        end else begin
            tag_valid <= {tag_valid[3:1], issuing} & {4{~abort}};
            tag_clear <= {tag_clear[3:1], issue_clear};
            tag_last  <= {tag_last[3:1], issue_last & issue_final};
        end
    end

    // -----------------------------------------------------------------------
    // Stage 1: twiddle lookup
    // -----------------------------------------------------------------------
    logic signed [11:0] cosine;
    logic signed [11:0] sine;

    sine_cosine_table table_lookup (
        .clk    (clk),
        .phase  ({issue_phase, 2'b00}),
        .cosine (cosine),
        .sine   (sine)
    );

    // -----------------------------------------------------------------------
    // Stages 2 to 4: complex multiply, rounded to 13 bits
    // -----------------------------------------------------------------------
    // The rotator holds its output until the next sample, at least 16 cycles
    // later, so the sample is used without a local copy.
    logic signed [12:0] bin_i;
    logic signed [12:0] bin_q;

    complex_multiplier twiddle_multiply (
        .clk       (clk),
        .rst_n     (rst_n),
        .sample_i  (rotated_i),
        .sample_q  (rotated_q),
        .cosine    (cosine),
        .sine      (sine),
        .product_i (bin_i),
        .product_q (bin_q)
    );

    // -----------------------------------------------------------------------
    // Stage 5: accumulator ring
    // -----------------------------------------------------------------------
    // Twelve sums circulate through one adder. Time 0 of a symbol overwrites,
    // so the ring never needs clearing. Readout rotates the ring once.
    logic signed [19:0] ring_i [12];
    logic signed [19:0] ring_q [12];
    logic signed [19:0] addend_i;
    logic signed [19:0] addend_q;
    logic               readout_active;
    logic [3:0]         readout_count;
    logic               ring_shift;

    assign addend_i   = tag_clear[4] ? 20'sd0 : ring_i[0];
    assign addend_q   = tag_clear[4] ? 20'sd0 : ring_q[0];
    assign ring_shift = tag_valid[4] | readout_active;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < 12; index++) begin
                ring_i[index] <= '0;
                ring_q[index] <= '0;
            end
        end else if (ring_shift) begin
            for (int index = 0; index < 11; index++) begin
                ring_i[index] <= ring_i[index + 1];
                ring_q[index] <= ring_q[index + 1];
            end
            ring_i[11] <= addend_i + 20'(bin_i);
            ring_q[11] <= addend_q + 20'(bin_q);
        end
    end

    // -----------------------------------------------------------------------
    // Readout to the RE buffer
    // -----------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            readout_active <= 1'b0;
            readout_count  <= '0;
        end else if (abort) begin
            readout_active <= 1'b0;
        end else if (tag_valid[4] & tag_last[4]) begin
            readout_active <= 1'b1;
            readout_count  <= '0;
        end else if (readout_active) begin
            readout_active <= readout_count != 4'd11;
            readout_count  <= readout_count + 4'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            re_write_enable  <= 1'b0;
            re_write_address <= '0;
            re_write_data    <= '0;
            extract_done     <= 1'b0;
        end else begin
            re_write_enable <= readout_active & ~abort;
            extract_done    <= re_write_enable & (re_write_address == LAST_ADDRESS);
            if (abort) begin
                re_write_address <= '0;
            end else if (re_write_enable) begin
                re_write_address <= (re_write_address == LAST_ADDRESS) ? 8'd0 : re_write_address + 8'd1;
            end
            if (readout_active) begin
                re_write_data <= {ring_q[0][19:4] + 16'(ring_q[0][3]), ring_i[0][19:4] + 16'(ring_i[0][3])};
            end
        end
    end

    // Busy covers the done cycle, so a clock gate enabled by it lets the pulse end.
    assign extract_busy = capturing | issuing | (|tag_valid) | readout_active | re_write_enable | extract_done;

    // -----------------------------------------------------------------------
    // Assertions
    // -----------------------------------------------------------------------
    issue_before_next_sample : assert property (@(posedge clk) !(mac_start && issuing));
    readout_apart_from_bins  : assert property (@(posedge clk) !(tag_valid[4] && readout_active));

endmodule
