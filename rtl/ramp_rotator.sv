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
    // Drain DFT
    // -----------------------------------------------------------------------
    // The lanes drain the residue sums H_r of a cell, r = 0..3, and the shift
    // correlations are A_k = sum_r (+j)^(k r) H_r. The four sums of a cell
    // are copied to a work set when H_3 arrives, so the next cell can land
    // while A_0..A_3 leave one every four cycles.
    logic signed [15:0] group_i [3];
    logic signed [15:0] group_q [3];
    logic signed [15:0] work_i  [4];
    logic signed [15:0] work_q  [4];
    logic        [8:0]  work_cell;
    logic               dft_active;
    logic        [1:0]  dft_phase;
    logic        [1:0]  dft_shift;
    logic               dft_emit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int r = 0; r < 3; r++) begin
                group_i[r] <= '0;
                group_q[r] <= '0;
            end
            for (int r = 0; r < 4; r++) begin
                work_i[r] <= '0;
                work_q[r] <= '0;
            end
            work_cell  <= '0;
            dft_active <= 1'b0;
            dft_phase  <= '0;
            dft_shift  <= '0;
        end else begin
            if (correlation_valid && (correlation_shift != 2'd3)) begin
                group_i[correlation_shift] <= correlation_i;
                group_q[correlation_shift] <= correlation_q;
            end

            if (correlation_valid && (correlation_shift == 2'd3)) begin
                for (int r = 0; r < 3; r++) begin
                    work_i[r] <= group_i[r];
                    work_q[r] <= group_q[r];
                end
                work_i[3]  <= correlation_i;
                work_q[3]  <= correlation_q;
                work_cell  <= correlation_cell;
                dft_active <= 1'b1;
                dft_phase  <= '0;
                dft_shift  <= '0;
            end else if (dft_active) begin
                dft_phase <= dft_phase + 2'd1;
                if (dft_phase == 2'd3) begin
                    dft_shift  <= dft_shift + 2'd1;
                    dft_active <= dft_shift != 2'd3;
                end
            end
        end
    end

    // Two rotated pairs are summed at phase 0 and added at phase 1, so the
    // four-input sum spans two cycles.
    logic signed [16:0] pair_low_i;
    logic signed [16:0] pair_low_q;
    logic signed [16:0] pair_high_i;
    logic signed [16:0] pair_high_q;
    logic signed [17:0] dft_i;
    logic signed [17:0] dft_q;

    function automatic logic signed [33:0] rotated_pair(input logic signed [15:0] first_i,
                                                        input logic signed [15:0] first_q,
                                                        input logic        [1:0]  first_turns,
                                                        input logic signed [15:0] second_i,
                                                        input logic signed [15:0] second_q,
                                                        input logic        [1:0]  second_turns);
        logic signed [16:0] total_i;
        logic signed [16:0] total_q;
        case (first_turns)
            2'd0 : begin
                total_i = 17'(first_i);
                total_q = 17'(first_q);
            end
            2'd1 : begin
                total_i = -17'(first_q);
                total_q = 17'(first_i);
            end
            2'd2 : begin
                total_i = -17'(first_i);
                total_q = -17'(first_q);
            end
            default : begin
                total_i = 17'(first_q);
                total_q = -17'(first_i);
            end
        endcase
        case (second_turns)
            2'd0 : begin
                total_i = total_i + 17'(second_i);
                total_q = total_q + 17'(second_q);
            end
            2'd1 : begin
                total_i = total_i - 17'(second_q);
                total_q = total_q + 17'(second_i);
            end
            2'd2 : begin
                total_i = total_i - 17'(second_i);
                total_q = total_q - 17'(second_q);
            end
            default : begin
                total_i = total_i + 17'(second_q);
                total_q = total_q - 17'(second_i);
            end
        endcase
        rotated_pair = {total_i, total_q};
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_low_i  <= '0;
            pair_low_q  <= '0;
            pair_high_i <= '0;
            pair_high_q <= '0;
        end else if (dft_active && (dft_phase == 2'd0)) begin
            {pair_low_i, pair_low_q}   <= rotated_pair(work_i[0], work_q[0], 2'd0,
                                                       work_i[1], work_q[1], dft_shift);
            {pair_high_i, pair_high_q} <= rotated_pair(work_i[2], work_q[2], 2'(dft_shift * 2'd2),
                                                       work_i[3], work_q[3], 2'(dft_shift * 2'd3));
        end
    end

    assign dft_emit = dft_active && (dft_phase == 2'd1);
    assign dft_i    = 18'(pair_low_i) + 18'(pair_high_i);
    assign dft_q    = 18'(pair_low_q) + 18'(pair_high_q);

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
            if (dft_emit) begin
                entry_i         <= 16'(dft_i >>> 2);
                entry_q         <= 16'(dft_q >>> 2);
                entry_cell      <= work_cell;
                entry_bank      <= 3'({dft_shift, 1'b0} - capture_index);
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

    assign busy = dft_active || operation_valid || product_valid || sum_valid || update_valid;

endmodule
