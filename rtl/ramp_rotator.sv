// ---------------------------------------------------------------------------
// ramp_rotator.sv : two ramp phases per correlation, bank updates
// ---------------------------------------------------------------------------
module ramp_rotator (
    input  logic               clk,
    input  logic               rst_n,

    input  logic               correlation_valid,
    input  logic signed [15:0] correlation_i,
    input  logic signed [15:0] correlation_q,
    input  logic        [8:0]  correlation_cell,
    input  logic        [1:0]  correlation_shift,

    input  logic        [2:0]  capture_index,
    input  logic signed [15:0] ramp_rate0,
    input  logic signed [15:0] ramp_rate1,

    output logic               update_valid,
    output logic        [2:0]  update_bank,
    output logic        [8:0]  update_address,
    output logic               update_ramp,
    output logic signed [15:0] update_i,
    output logic signed [15:0] update_q,
    output logic               update_first,
    output logic               busy
);

    localparam int UPDATE_SHIFT = 8;

    // -----------------------------------------------------------------------
    // Ramp phases of this capture
    // -----------------------------------------------------------------------
    // The capture index and the rates are held for the whole search, so the
    // two registered stages below settle long before the first correlation.
    logic        [5:0]  square;
    logic signed [22:0] ramp_product0;
    logic signed [22:0] ramp_product1;
    logic        [9:0]  phase0;
    logic        [9:0]  phase1;

    assign square         = 6'(capture_index * capture_index);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ramp_product0 <= '0;
            ramp_product1 <= '0;
            phase0        <= '0;
            phase1        <= '0;
            update_first  <= 1'b0;
        end else begin
            ramp_product0 <= ramp_rate0 * $signed({1'b0, square});
            ramp_product1 <= ramp_rate1 * $signed({1'b0, square});
            phase0        <= 10'((ramp_product0 + 23'sd32) >>> 6);
            phase1        <= 10'((ramp_product1 + 23'sd32) >>> 6);
            update_first  <= capture_index < 3'd2;
        end
    end

    // -----------------------------------------------------------------------
    // Entry register and operation counter
    // -----------------------------------------------------------------------
    // Four operations per entry: ramp 0 real, ramp 0 imaginary, ramp 1 real,
    // ramp 1 imaginary. The table is addressed one cycle ahead of each.
    logic signed [15:0] entry_i;
    logic signed [15:0] entry_q;
    logic        [8:0]  entry_cell;
    logic        [2:0]  entry_bank;
    logic               operation_valid;
    logic        [1:0]  operation;
    logic               table_ramp;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_i         <= '0;
            entry_q         <= '0;
            entry_cell      <= '0;
            entry_bank      <= '0;
            operation_valid <= 1'b0;
            operation       <= '0;
        end else begin
            if (correlation_valid) begin
                entry_i         <= correlation_i;
                entry_q         <= correlation_q;
                entry_cell      <= correlation_cell;
                entry_bank      <= 3'({correlation_shift, 1'b0} - capture_index);
                operation_valid <= 1'b1;
                operation       <= '0;
            end else if (operation_valid) begin
                operation       <= operation + 2'd1;
                operation_valid <= operation != 2'd3;
            end
        end
    end

    assign table_ramp = operation_valid && ((operation == 2'd1) || (operation == 2'd2));

    logic signed [11:0] cosine;
    logic signed [11:0] sine;

    sine_cosine_table phase_table (
        .clk    (clk),
        .phase  (table_ramp ? phase1 : phase0),
        .cosine (cosine),
        .sine   (sine)
    );

    // -----------------------------------------------------------------------
    // Half products
    // -----------------------------------------------------------------------
    // Real parts take i*cos and q*sin, imaginary parts i*sin and q*cos. Each
    // 16x8 product is split at coefficient bit 4 over two stages.
    logic signed [7:0]  coefficient_i;
    logic signed [7:0]  coefficient_q;
    logic signed [20:0] product_i_low;
    logic signed [20:0] product_i_high;
    logic signed [20:0] product_q_low;
    logic signed [20:0] product_q_high;
    logic               product_valid;
    logic               product_imaginary;
    logic               product_ramp;

    logic signed [7:0]  cosine_short;
    logic signed [7:0]  sine_short;

    assign cosine_short  = 8'(cosine >>> 4);
    assign sine_short    = 8'(sine >>> 4);
    assign coefficient_i = operation[0] ? sine_short : cosine_short;
    assign coefficient_q = operation[0] ? cosine_short : sine_short;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_i_low     <= '0;
            product_i_high    <= '0;
            product_q_low     <= '0;
            product_q_high    <= '0;
            product_valid     <= 1'b0;
            product_imaginary <= 1'b0;
            product_ramp      <= 1'b0;
        end else begin
            product_i_low     <= entry_i * $signed({1'b0, coefficient_i[3:0]});
            product_i_high    <= entry_i * $signed(coefficient_i[7:4]);
            product_q_low     <= entry_q * $signed({1'b0, coefficient_q[3:0]});
            product_q_high    <= entry_q * $signed(coefficient_q[7:4]);
            product_valid     <= operation_valid;
            product_imaginary <= operation[0];
            product_ramp      <= operation[1];
        end
    end

    // -----------------------------------------------------------------------
    // Complex sum
    // -----------------------------------------------------------------------
    logic signed [24:0] full_i;
    logic signed [24:0] full_q;
    logic signed [24:0] sum;
    logic               sum_valid;
    logic               sum_imaginary;
    logic               sum_ramp;

    assign full_i = 25'(product_i_low) + (25'(product_i_high) <<< 4);
    assign full_q = 25'(product_q_low) + (25'(product_q_high) <<< 4);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum           <= '0;
            sum_valid     <= 1'b0;
            sum_imaginary <= 1'b0;
            sum_ramp      <= 1'b0;
        end else begin
            sum           <= product_imaginary ? full_i + full_q : full_i - full_q;
            sum_valid     <= product_valid;
            sum_imaginary <= product_imaginary;
            sum_ramp      <= product_ramp;
        end
    end

    // -----------------------------------------------------------------------
    // Rounding to 16 bits and update register
    // -----------------------------------------------------------------------
    logic signed [16:0] rounded;
    logic signed [15:0] limited;
    logic signed [15:0] real_part;

    assign rounded = 17'((sum + 25'sd128) >>> UPDATE_SHIFT);
    assign limited = (rounded > 17'sd32767) ? 16'sh7FFF : (rounded < -17'sd32768) ? 16'sh8000 : rounded[15:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            real_part      <= '0;
            update_valid   <= 1'b0;
            update_bank    <= '0;
            update_address <= '0;
            update_ramp    <= 1'b0;
            update_i       <= '0;
            update_q       <= '0;
        end else begin
            update_valid <= sum_valid && sum_imaginary;
            if (sum_valid && !sum_imaginary) begin
                real_part <= limited;
            end
            if (sum_valid && sum_imaginary) begin
                update_i    <= real_part;
                update_q    <= limited;
                update_ramp <= sum_ramp;
            end
            // cell and bank are taken with ramp 0, before the next entry lands
            if (sum_valid && sum_imaginary && !sum_ramp) begin
                update_bank    <= entry_bank;
                update_address <= entry_cell;
            end
        end
    end

    assign busy = operation_valid || product_valid || sum_valid || update_valid;

endmodule
