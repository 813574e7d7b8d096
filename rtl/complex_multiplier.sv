// ---------------------------------------------------------------------------
// complex_multiplier.sv : pipelined complex multiply with rounding
// ---------------------------------------------------------------------------
module complex_multiplier (
    input  logic               clk,
    input  logic               rst_n,
    input  logic signed [11:0] sample_i,
    input  logic signed [11:0] sample_q,
    input  logic signed [11:0] cosine,
    input  logic signed [11:0] sine,
    output logic signed [12:0] product_i,
    output logic signed [12:0] product_q
);

    // -----------------------------------------------------------------------
    // Stage 1: partial products, table value split at bit 6
    // -----------------------------------------------------------------------
    logic signed [5:0]  cosine_high;
    logic signed [6:0]  cosine_low;
    logic signed [5:0]  sine_high;
    logic signed [6:0]  sine_low;
    logic signed [17:0] partial_ic_high;
    logic signed [17:0] partial_ic_low;
    logic signed [17:0] partial_qs_high;
    logic signed [17:0] partial_qs_low;
    logic signed [17:0] partial_is_high;
    logic signed [17:0] partial_is_low;
    logic signed [17:0] partial_qc_high;
    logic signed [17:0] partial_qc_low;

    assign cosine_high = cosine[11:6];
    assign cosine_low  = {1'b0, cosine[5:0]};
    assign sine_high   = sine[11:6];
    assign sine_low    = {1'b0, sine[5:0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_ic_high <= '0;
            partial_ic_low  <= '0;
            partial_qs_high <= '0;
            partial_qs_low  <= '0;
            partial_is_high <= '0;
            partial_is_low  <= '0;
            partial_qc_high <= '0;
            partial_qc_low  <= '0;
        end else begin
            partial_ic_high <= 18'(sample_i * cosine_high);
            partial_ic_low  <= 18'(sample_i * cosine_low);
            partial_qs_high <= 18'(sample_q * sine_high);
            partial_qs_low  <= 18'(sample_q * sine_low);
            partial_is_high <= 18'(sample_i * sine_high);
            partial_is_low  <= 18'(sample_i * sine_low);
            partial_qc_high <= 18'(sample_q * cosine_high);
            partial_qc_low  <= 18'(sample_q * cosine_low);
        end
    end

    // -----------------------------------------------------------------------
    // Stage 2: full products
    // -----------------------------------------------------------------------
    logic signed [22:0] product_ic;
    logic signed [22:0] product_qs;
    logic signed [22:0] product_is;
    logic signed [22:0] product_qc;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_ic <= '0;
            product_qs <= '0;
            product_is <= '0;
            product_qc <= '0;
        end else begin
            product_ic <= 23'(partial_ic_high * 64 + partial_ic_low);
            product_qs <= 23'(partial_qs_high * 64 + partial_qs_low);
            product_is <= 23'(partial_is_high * 64 + partial_is_low);
            product_qc <= 23'(partial_qc_high * 64 + partial_qc_low);
        end
    end

    // -----------------------------------------------------------------------
    // Stage 3: complex sum, rounded half up to 13 bits
    // -----------------------------------------------------------------------
    // Only bits 23:11 are kept, the rest feeds the rounding carry.
    // verilator lint_off UNUSEDSIGNAL
    logic signed [23:0] sum_i;
    logic signed [23:0] sum_q;
    // verilator lint_on UNUSEDSIGNAL

    assign sum_i = 24'(product_ic - product_qs + 24'sd1024);
    assign sum_q = 24'(product_is + product_qc + 24'sd1024);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_i <= '0;
            product_q <= '0;
        end else begin
            product_i <= sum_i[23:11];
            product_q <= sum_q[23:11];
        end
    end

endmodule
