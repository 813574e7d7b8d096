// ---------------------------------------------------------------------------
// correlator_lane.sv : NSSS correlation of one cell over four shifts
// ---------------------------------------------------------------------------
module correlator_lane #(
    parameter int LANE_INDEX = 0
) (
    input  logic               clk,
    input  logic               rst_n,

    input  logic               broadcast_first,
    input  logic               broadcast_last,
    input  logic        [6:0]  broadcast_index,
    input  logic        [6:0]  broadcast_base_root,
    input  logic        [1:0]  broadcast_base_row,
    input  logic signed [11:0] broadcast_i,
    input  logic signed [11:0] broadcast_q,
    input  logic signed [12:0] broadcast_sum,

    input  logic               drain_shift,
    input  logic signed [15:0] chain_in_i,
    input  logic signed [15:0] chain_in_q,
    output logic signed [15:0] chain_out_i,
    output logic signed [15:0] chain_out_q
);

    localparam int ACCUMULATOR_WIDTH = 19;

    // ZC table, phases 0..65: {C, S - C, S + C} with amplitude 15.
    // Rows are printed by model/ntnmodel/search.py (zc_table_rtl_lines).
    function automatic logic [16:0] zc_entry(input logic [6:0] index);
        case (index)
            7'd0   : zc_entry = {5'h0F, 6'h31, 6'h0F};
            7'd1   : zc_entry = {5'h0F, 6'h32, 6'h10};
            7'd2   : zc_entry = {5'h0F, 6'h32, 6'h10};
            7'd3   : zc_entry = {5'h0F, 6'h33, 6'h11};
            7'd4   : zc_entry = {5'h0F, 6'h34, 6'h12};
            7'd5   : zc_entry = {5'h0F, 6'h35, 6'h13};
            7'd6   : zc_entry = {5'h0E, 6'h36, 6'h12};
            7'd7   : zc_entry = {5'h0E, 6'h37, 6'h13};
            7'd8   : zc_entry = {5'h0E, 6'h38, 6'h14};
            7'd9   : zc_entry = {5'h0E, 6'h38, 6'h14};
            7'd10  : zc_entry = {5'h0D, 6'h3A, 6'h14};
            7'd11  : zc_entry = {5'h0D, 6'h3B, 6'h15};
            7'd12  : zc_entry = {5'h0D, 6'h3B, 6'h15};
            7'd13  : zc_entry = {5'h0C, 6'h3D, 6'h15};
            7'd14  : zc_entry = {5'h0C, 6'h3D, 6'h15};
            7'd15  : zc_entry = {5'h0B, 6'h3F, 6'h15};
            7'd16  : zc_entry = {5'h0B, 6'h3F, 6'h15};
            7'd17  : zc_entry = {5'h0A, 6'h01, 6'h15};
            7'd18  : zc_entry = {5'h0A, 6'h01, 6'h15};
            7'd19  : zc_entry = {5'h09, 6'h03, 6'h15};
            7'd20  : zc_entry = {5'h09, 6'h03, 6'h15};
            7'd21  : zc_entry = {5'h08, 6'h05, 6'h15};
            7'd22  : zc_entry = {5'h07, 6'h06, 6'h14};
            7'd23  : zc_entry = {5'h07, 6'h06, 6'h14};
            7'd24  : zc_entry = {5'h06, 6'h08, 6'h14};
            7'd25  : zc_entry = {5'h05, 6'h09, 6'h13};
            7'd26  : zc_entry = {5'h05, 6'h09, 6'h13};
            7'd27  : zc_entry = {5'h04, 6'h0A, 6'h12};
            7'd28  : zc_entry = {5'h03, 6'h0C, 6'h12};
            7'd29  : zc_entry = {5'h03, 6'h0C, 6'h12};
            7'd30  : zc_entry = {5'h02, 6'h0D, 6'h11};
            7'd31  : zc_entry = {5'h01, 6'h0E, 6'h10};
            7'd32  : zc_entry = {5'h01, 6'h0E, 6'h10};
            7'd33  : zc_entry = {5'h00, 6'h0F, 6'h0F};
            7'd34  : zc_entry = {5'h1F, 6'h10, 6'h0E};
            7'd35  : zc_entry = {5'h1E, 6'h11, 6'h0D};
            7'd36  : zc_entry = {5'h1E, 6'h11, 6'h0D};
            7'd37  : zc_entry = {5'h1D, 6'h12, 6'h0C};
            7'd38  : zc_entry = {5'h1C, 6'h13, 6'h0B};
            7'd39  : zc_entry = {5'h1C, 6'h12, 6'h0A};
            7'd40  : zc_entry = {5'h1B, 6'h13, 6'h09};
            7'd41  : zc_entry = {5'h1A, 6'h14, 6'h08};
            7'd42  : zc_entry = {5'h1A, 6'h14, 6'h08};
            7'd43  : zc_entry = {5'h19, 6'h14, 6'h06};
            7'd44  : zc_entry = {5'h18, 6'h15, 6'h05};
            7'd45  : zc_entry = {5'h18, 6'h14, 6'h04};
            7'd46  : zc_entry = {5'h17, 6'h15, 6'h03};
            7'd47  : zc_entry = {5'h17, 6'h15, 6'h03};
            7'd48  : zc_entry = {5'h16, 6'h15, 6'h01};
            7'd49  : zc_entry = {5'h15, 6'h16, 6'h00};
            7'd50  : zc_entry = {5'h15, 6'h15, 6'h3F};
            7'd51  : zc_entry = {5'h14, 6'h16, 6'h3E};
            7'd52  : zc_entry = {5'h14, 6'h15, 6'h3D};
            7'd53  : zc_entry = {5'h14, 6'h14, 6'h3C};
            7'd54  : zc_entry = {5'h13, 6'h15, 6'h3B};
            7'd55  : zc_entry = {5'h13, 6'h14, 6'h3A};
            7'd56  : zc_entry = {5'h13, 6'h14, 6'h3A};
            7'd57  : zc_entry = {5'h12, 6'h14, 6'h38};
            7'd58  : zc_entry = {5'h12, 6'h13, 6'h37};
            7'd59  : zc_entry = {5'h12, 6'h13, 6'h37};
            7'd60  : zc_entry = {5'h12, 6'h12, 6'h36};
            7'd61  : zc_entry = {5'h11, 6'h12, 6'h34};
            7'd62  : zc_entry = {5'h11, 6'h12, 6'h34};
            7'd63  : zc_entry = {5'h11, 6'h11, 6'h33};
            7'd64  : zc_entry = {5'h11, 6'h10, 6'h32};
            7'd65  : zc_entry = {5'h11, 6'h0F, 6'h31};
            default : zc_entry = 17'h0;
        endcase
    endfunction

    // Hadamard rows of b_q(m), TS 36.211 Table 10.2.7.2.1-1
    function automatic logic [6:0] hadamard_mask(input logic [1:0] row);
        case (row)
            2'd0    : hadamard_mask = 7'd0;
            2'd1    : hadamard_mask = 7'd31;
            2'd2    : hadamard_mask = 7'd63;
            default : hadamard_mask = 7'd127;
        endcase
    endfunction

    // -----------------------------------------------------------------------
    // Tag register
    // -----------------------------------------------------------------------
    logic       tag_first;
    logic       tag_last;
    logic [6:0] tag_index;
    logic [6:0] tag_root;
    logic [1:0] tag_row;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_first <= 1'b0;
            tag_last  <= 1'b0;
            tag_index <= '0;
            tag_root  <= '0;
            tag_row   <= '0;
        end else begin
            tag_first <= broadcast_first;
            tag_last  <= broadcast_last;
            tag_index <= broadcast_index;
            tag_root  <= broadcast_base_root;
            tag_row   <= broadcast_base_row;
        end
    end

    // -----------------------------------------------------------------------
    // Root and row of this lane's cell
    // -----------------------------------------------------------------------
    logic [7:0] root_sum;
    logic       root_wrap;
    logic [7:0] lane_root;
    logic [1:0] lane_row;

    assign root_sum  = {1'b0, tag_root} + 8'(LANE_INDEX);
    assign root_wrap = root_sum >= 8'd126;
    assign lane_root = (root_wrap ? root_sum - 8'd126 : root_sum) + 8'd3;
    assign lane_row  = tag_row + {1'b0, root_wrap};

    // -----------------------------------------------------------------------
    // ZC phase recursion
    // -----------------------------------------------------------------------
    logic [7:0] root;
    logic [6:0] row_mask;
    logic [7:0] phase;
    logic [7:0] step;
    logic [8:0] phase_sum;
    logic [8:0] step_sum;
    logic [6:0] index_1;
    logic       first_1;
    logic       last_1;

    assign phase_sum = {1'b0, phase} + {1'b0, step};
    assign step_sum  = {1'b0, step} + {1'b0, root};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            root     <= '0;
            row_mask <= '0;
            phase    <= '0;
            step     <= '0;
            index_1  <= '0;
            first_1  <= 1'b0;
            last_1   <= 1'b0;
        end else begin
            if (tag_first) begin
                root     <= lane_root;
                row_mask <= hadamard_mask(lane_row);
                phase    <= '0;
                step     <= lane_root;
            end else begin
                phase <= (phase_sum >= 9'd131) ? 8'(phase_sum - 9'd131) : phase_sum[7:0];
                step  <= (step_sum >= 9'd131) ? 8'(step_sum - 9'd131) : step_sum[7:0];
            end
            index_1 <= tag_index;
            first_1 <= tag_first;
            last_1  <= tag_last;
        end
    end

    // -----------------------------------------------------------------------
    // Table lookup, Hadamard sign, data register
    // -----------------------------------------------------------------------
    logic              fold;
    logic        [6:0] folded_phase;
    logic       [16:0] entry;

    assign fold         = phase > 8'd65;
    assign folded_phase = fold ? 7'(8'd131 - phase) : phase[6:0];
    assign entry        = zc_entry(folded_phase);

    logic signed [4:0]  coefficient_c;
    logic signed [5:0]  coefficient_a;
    logic signed [5:0]  coefficient_b;
    logic               fold_2;
    logic               sign_2;
    logic        [1:0]  quarter_2;
    logic               first_2;
    logic               last_2;
    logic signed [11:0] data_a;
    logic signed [11:0] data_b;
    logic signed [12:0] data_sum;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coefficient_c <= '0;
            coefficient_a <= '0;
            coefficient_b <= '0;
            fold_2        <= 1'b0;
            sign_2        <= 1'b0;
            quarter_2     <= '0;
            first_2       <= 1'b0;
            last_2        <= 1'b0;
            data_a        <= '0;
            data_b        <= '0;
            data_sum      <= '0;
        end else begin
            coefficient_c <= entry[16:12];
            coefficient_a <= fold ? entry[5:0] : entry[11:6];
            coefficient_b <= fold ? entry[11:6] : entry[5:0];
            fold_2        <= fold;
            sign_2        <= ^(index_1 & row_mask);
            quarter_2     <= index_1[1:0];
            first_2       <= first_1;
            last_2        <= last_1;
            data_a        <= broadcast_i;
            data_b        <= broadcast_q;
            data_sum      <= broadcast_sum;
        end
    end

    // -----------------------------------------------------------------------
    // Three-multiplier product
    // -----------------------------------------------------------------------
    logic signed [17:0] product_k1;
    logic signed [17:0] product_m2;
    logic signed [17:0] product_m3;
    logic               fold_3;
    logic               sign_3;
    logic        [1:0]  quarter_3;
    logic               first_3;
    logic               last_3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_k1 <= '0;
            product_m2 <= '0;
            product_m3 <= '0;
            fold_3     <= 1'b0;
            sign_3     <= 1'b0;
            quarter_3  <= '0;
            first_3    <= 1'b0;
            last_3     <= 1'b0;
        end else begin
            product_k1 <= data_sum * coefficient_c;
            product_m2 <= data_a * coefficient_a;
            product_m3 <= data_b * coefficient_b;
            fold_3     <= fold_2;
            sign_3     <= sign_2;
            quarter_3  <= quarter_2;
            first_3    <= first_2;
            last_3     <= last_2;
        end
    end

    // -----------------------------------------------------------------------
    // Product sums, truncated
    // -----------------------------------------------------------------------
    logic signed [16:0] sum_x;
    logic signed [16:0] sum_y;
    logic signed [11:0] term_x;
    logic signed [11:0] term_y;
    logic               sign_4;
    logic        [1:0]  quarter_4;
    logic               first_4;
    logic               last_4;

    assign sum_x = fold_3 ? 17'(product_k1 + product_m3) : 17'(product_k1 - product_m3);
    assign sum_y = fold_3 ? 17'(product_k1 - product_m2) : 17'(product_k1 + product_m2);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            term_x    <= '0;
            term_y    <= '0;
            sign_4    <= 1'b0;
            quarter_4 <= '0;
            first_4   <= 1'b0;
            last_4    <= 1'b0;
        end else begin
            term_x    <= 12'(sum_x >>> 5);
            term_y    <= 12'(sum_y >>> 5);
            sign_4    <= sign_3;
            quarter_4 <= quarter_3;
            first_4   <= first_3;
            last_4    <= last_3;
        end
    end

    // -----------------------------------------------------------------------
    // Shift accumulators, term times b_q(n) (+j)^(k n)
    // -----------------------------------------------------------------------
    logic signed [ACCUMULATOR_WIDTH-1:0] accumulator_i [4];
    logic signed [ACCUMULATOR_WIDTH-1:0] accumulator_q [4];
    logic                                last_5;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 4; k++) begin
                accumulator_i[k] <= '0;
                accumulator_q[k] <= '0;
            end
            last_5 <= 1'b0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                logic        [1:0]                   turns;
                logic                                swap;
                logic                                negate_i;
                logic                                negate_q;
                logic signed [11:0]                  operand_i;
                logic signed [11:0]                  operand_q;
                logic signed [11:0]                  flipped_i;
                logic signed [11:0]                  flipped_q;
                logic signed [ACCUMULATOR_WIDTH-1:0] base_i;
                logic signed [ACCUMULATOR_WIDTH-1:0] base_q;

                turns     = 2'(k * quarter_4);
                swap      = turns[0];
                negate_i  = turns[1] ^ turns[0] ^ sign_4;
                negate_q  = turns[1] ^ sign_4;
                operand_i = swap ? term_y : term_x;
                operand_q = swap ? term_x : term_y;
                base_i    = first_4 ? '0 : accumulator_i[k];
                base_q    = first_4 ? '0 : accumulator_q[k];
                flipped_i = operand_i ^ {12{negate_i}};
                flipped_q = operand_q ^ {12{negate_q}};

                accumulator_i[k] <= base_i + ACCUMULATOR_WIDTH'(flipped_i) + ACCUMULATOR_WIDTH'(negate_i);
                accumulator_q[k] <= base_q + ACCUMULATOR_WIDTH'(flipped_q) + ACCUMULATOR_WIDTH'(negate_q);
            end
            last_5 <= last_4;
        end
    end

    // -----------------------------------------------------------------------
    // Holding registers and drain chain
    // -----------------------------------------------------------------------
    logic               shift_enable;
    logic signed [15:0] hold_i [4];
    logic signed [15:0] hold_q [4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_enable <= 1'b0;
            for (int k = 0; k < 4; k++) begin
                hold_i[k] <= '0;
                hold_q[k] <= '0;
            end
        end else begin
            shift_enable <= drain_shift;
            if (last_5) begin
                for (int k = 0; k < 4; k++) begin
                    hold_i[k] <= accumulator_i[k][ACCUMULATOR_WIDTH-1:3];
                    hold_q[k] <= accumulator_q[k][ACCUMULATOR_WIDTH-1:3];
                end
            end else if (shift_enable) begin
                for (int k = 0; k < 3; k++) begin
                    hold_i[k] <= hold_i[k+1];
                    hold_q[k] <= hold_q[k+1];
                end
                hold_i[3] <= chain_in_i;
                hold_q[3] <= chain_in_q;
            end
        end
    end

    assign chain_out_i = hold_i[0];
    assign chain_out_q = hold_q[0];

endmodule
