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
    input  logic signed [10:0] broadcast_i,
    input  logic signed [10:0] broadcast_q,
    input  logic signed [11:0] broadcast_sum,

    input  logic               drain_shift,
    input  logic signed [15:0] chain_in_i,
    input  logic signed [15:0] chain_in_q,
    output logic signed [15:0] chain_out_i,
    output logic signed [15:0] chain_out_q
);

    localparam int GROUP_WIDTH = 17;

    // ZC table, phases 0..65: {C, S - C, S + C} with amplitude 7.
    // Rows are printed by model/ntnmodel/search.py (zc_table_rtl_lines).
    function automatic logic [13:0] zc_entry(input logic [6:0] index);
        case (index)
            7'd0   : zc_entry = {4'h7, 5'h19, 5'h07};
            7'd1   : zc_entry = {4'h7, 5'h19, 5'h07};
            7'd2   : zc_entry = {4'h7, 5'h1A, 5'h08};
            7'd3   : zc_entry = {4'h7, 5'h1A, 5'h08};
            7'd4   : zc_entry = {4'h7, 5'h1A, 5'h08};
            7'd5   : zc_entry = {4'h7, 5'h1B, 5'h09};
            7'd6   : zc_entry = {4'h7, 5'h1B, 5'h09};
            7'd7   : zc_entry = {4'h7, 5'h1B, 5'h09};
            7'd8   : zc_entry = {4'h6, 5'h1D, 5'h09};
            7'd9   : zc_entry = {4'h6, 5'h1D, 5'h09};
            7'd10  : zc_entry = {4'h6, 5'h1D, 5'h09};
            7'd11  : zc_entry = {4'h6, 5'h1E, 5'h0A};
            7'd12  : zc_entry = {4'h6, 5'h1E, 5'h0A};
            7'd13  : zc_entry = {4'h6, 5'h1E, 5'h0A};
            7'd14  : zc_entry = {4'h5, 5'h1F, 5'h09};
            7'd15  : zc_entry = {4'h5, 5'h00, 5'h0A};
            7'd16  : zc_entry = {4'h5, 5'h00, 5'h0A};
            7'd17  : zc_entry = {4'h5, 5'h00, 5'h0A};
            7'd18  : zc_entry = {4'h5, 5'h00, 5'h0A};
            7'd19  : zc_entry = {4'h4, 5'h02, 5'h0A};
            7'd20  : zc_entry = {4'h4, 5'h02, 5'h0A};
            7'd21  : zc_entry = {4'h4, 5'h02, 5'h0A};
            7'd22  : zc_entry = {4'h3, 5'h03, 5'h09};
            7'd23  : zc_entry = {4'h3, 5'h03, 5'h09};
            7'd24  : zc_entry = {4'h3, 5'h03, 5'h09};
            7'd25  : zc_entry = {4'h3, 5'h04, 5'h0A};
            7'd26  : zc_entry = {4'h2, 5'h05, 5'h09};
            7'd27  : zc_entry = {4'h2, 5'h05, 5'h09};
            7'd28  : zc_entry = {4'h2, 5'h05, 5'h09};
            7'd29  : zc_entry = {4'h1, 5'h06, 5'h08};
            7'd30  : zc_entry = {4'h1, 5'h06, 5'h08};
            7'd31  : zc_entry = {4'h1, 5'h06, 5'h08};
            7'd32  : zc_entry = {4'h0, 5'h07, 5'h07};
            7'd33  : zc_entry = {4'h0, 5'h07, 5'h07};
            7'd34  : zc_entry = {4'h0, 5'h07, 5'h07};
            7'd35  : zc_entry = {4'hF, 5'h08, 5'h06};
            7'd36  : zc_entry = {4'hF, 5'h08, 5'h06};
            7'd37  : zc_entry = {4'hF, 5'h08, 5'h06};
            7'd38  : zc_entry = {4'hE, 5'h09, 5'h05};
            7'd39  : zc_entry = {4'hE, 5'h09, 5'h05};
            7'd40  : zc_entry = {4'hE, 5'h09, 5'h05};
            7'd41  : zc_entry = {4'hD, 5'h09, 5'h03};
            7'd42  : zc_entry = {4'hD, 5'h09, 5'h03};
            7'd43  : zc_entry = {4'hD, 5'h09, 5'h03};
            7'd44  : zc_entry = {4'hC, 5'h0A, 5'h02};
            7'd45  : zc_entry = {4'hC, 5'h0A, 5'h02};
            7'd46  : zc_entry = {4'hC, 5'h0A, 5'h02};
            7'd47  : zc_entry = {4'hC, 5'h09, 5'h01};
            7'd48  : zc_entry = {4'hB, 5'h0A, 5'h00};
            7'd49  : zc_entry = {4'hB, 5'h0A, 5'h00};
            7'd50  : zc_entry = {4'hB, 5'h0A, 5'h00};
            7'd51  : zc_entry = {4'hB, 5'h09, 5'h1F};
            7'd52  : zc_entry = {4'hA, 5'h0A, 5'h1E};
            7'd53  : zc_entry = {4'hA, 5'h0A, 5'h1E};
            7'd54  : zc_entry = {4'hA, 5'h0A, 5'h1E};
            7'd55  : zc_entry = {4'hA, 5'h09, 5'h1D};
            7'd56  : zc_entry = {4'hA, 5'h09, 5'h1D};
            7'd57  : zc_entry = {4'hA, 5'h09, 5'h1D};
            7'd58  : zc_entry = {4'h9, 5'h09, 5'h1B};
            7'd59  : zc_entry = {4'h9, 5'h09, 5'h1B};
            7'd60  : zc_entry = {4'h9, 5'h09, 5'h1B};
            7'd61  : zc_entry = {4'h9, 5'h08, 5'h1A};
            7'd62  : zc_entry = {4'h9, 5'h08, 5'h1A};
            7'd63  : zc_entry = {4'h9, 5'h08, 5'h1A};
            7'd64  : zc_entry = {4'h9, 5'h08, 5'h1A};
            7'd65  : zc_entry = {4'h9, 5'h07, 5'h19};
            default : zc_entry = 14'h0;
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
    logic       [13:0] entry;

    assign fold         = phase > 8'd65;
    assign folded_phase = fold ? 7'(8'd131 - phase) : phase[6:0];
    assign entry        = zc_entry(folded_phase);

    logic signed [3:0]  coefficient_c;
    logic signed [4:0]  coefficient_a;
    logic signed [4:0]  coefficient_b;
    logic               fold_2;
    logic               sign_2;
    logic               early_2;
    logic        [2:0]  first_history;
    logic               last_2;
    logic signed [10:0] data_a;
    logic signed [10:0] data_b;
    logic signed [11:0] data_sum;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coefficient_c <= '0;
            coefficient_a <= '0;
            coefficient_b <= '0;
            fold_2        <= 1'b0;
            sign_2        <= 1'b0;
            early_2       <= 1'b0;
            first_history <= '0;
            last_2        <= 1'b0;
            data_a        <= '0;
            data_b        <= '0;
            data_sum      <= '0;
        end else begin
            coefficient_c <= entry[13:10];
            coefficient_a <= fold ? entry[4:0] : entry[9:5];
            coefficient_b <= fold ? entry[9:5] : entry[4:0];
            fold_2        <= fold;
            sign_2        <= ^(index_1 & row_mask);
            early_2       <= first_1 || (first_history != 3'd0);
            first_history <= {first_history[1:0], first_1};
            last_2        <= last_1;
            data_a        <= broadcast_i;
            data_b        <= broadcast_q;
            data_sum      <= broadcast_sum;
        end
    end

    // -----------------------------------------------------------------------
    // Three-multiplier product
    // -----------------------------------------------------------------------
    logic signed [15:0] product_k1;
    logic signed [15:0] product_m2;
    logic signed [15:0] product_m3;
    logic               fold_3;
    logic               sign_3;
    logic               early_3;
    logic               last_3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_k1 <= '0;
            product_m2 <= '0;
            product_m3 <= '0;
            fold_3     <= 1'b0;
            sign_3     <= 1'b0;
            early_3    <= 1'b0;
            last_3     <= 1'b0;
        end else begin
            product_k1 <= data_sum * coefficient_c;
            product_m2 <= data_a * coefficient_a;
            product_m3 <= data_b * coefficient_b;
            fold_3     <= fold_2;
            sign_3     <= sign_2;
            early_3    <= early_2;
            last_3     <= last_2;
        end
    end

    // -----------------------------------------------------------------------
    // Product sums, truncated, with b_q(n)
    // -----------------------------------------------------------------------
    logic signed [15:0] sum_x;
    logic signed [15:0] sum_y;
    logic signed [11:0] term_x;
    logic signed [11:0] term_y;
    logic               negate_4;
    logic               early_4;
    logic               last_4;

    assign sum_x = fold_3 ? 16'(product_k1 + product_m3) : 16'(product_k1 - product_m3);
    assign sum_y = fold_3 ? 16'(product_k1 - product_m2) : 16'(product_k1 + product_m2);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            term_x   <= '0;
            term_y   <= '0;
            negate_4 <= 1'b0;
            early_4  <= 1'b0;
            last_4   <= 1'b0;
        end else begin
            term_x   <= 12'(sum_x >>> 3);
            term_y   <= 12'(sum_y >>> 3);
            negate_4 <= sign_3;
            early_4  <= early_3;
            last_4   <= last_3;
        end
    end

    // -----------------------------------------------------------------------
    // Residue sums G_r, r = n mod 4
    // -----------------------------------------------------------------------
    // One adder pair serves all four shifts: group[0] takes the new term and
    // the four sums circulate, so the sum of residue n mod 4 is back at
    // group[3] when term n + 4 arrives. The shift rotations (+j)^(k n) are
    // applied by the drain DFT in the ramp rotator.
    logic signed [GROUP_WIDTH-1:0] group_i [4];
    logic signed [GROUP_WIDTH-1:0] group_q [4];
    logic signed [GROUP_WIDTH-1:0] base_i;
    logic signed [GROUP_WIDTH-1:0] base_q;
    logic signed [11:0]            flipped_x;
    logic signed [11:0]            flipped_y;
    logic                          last_5;

    assign base_i    = early_4 ? '0 : group_i[3];
    assign base_q    = early_4 ? '0 : group_q[3];
    assign flipped_x = term_x ^ {12{negate_4}};
    assign flipped_y = term_y ^ {12{negate_4}};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int r = 0; r < 4; r++) begin
                group_i[r] <= '0;
                group_q[r] <= '0;
            end
            last_5 <= 1'b0;
        end else begin
            group_i[0] <= base_i + GROUP_WIDTH'(flipped_x) + GROUP_WIDTH'(negate_4);
            group_q[0] <= base_q + GROUP_WIDTH'(flipped_y) + GROUP_WIDTH'(negate_4);
            for (int r = 1; r < 4; r++) begin
                group_i[r] <= group_i[r-1];
                group_q[r] <= group_q[r-1];
            end
            last_5 <= last_4;
        end
    end

    // -----------------------------------------------------------------------
    // Holding registers and drain chain
    // -----------------------------------------------------------------------
    // After term 131 the sums sit in reverse residue order, G_3 at group[0].
    logic               shift_enable;
    logic signed [15:0] hold_i [4];
    logic signed [15:0] hold_q [4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_enable <= 1'b0;
            for (int r = 0; r < 4; r++) begin
                hold_i[r] <= '0;
                hold_q[r] <= '0;
            end
        end else begin
            shift_enable <= drain_shift;
            if (last_5) begin
                for (int r = 0; r < 4; r++) begin
                    hold_i[r] <= group_i[3-r][GROUP_WIDTH-1:1];
                    hold_q[r] <= group_q[3-r][GROUP_WIDTH-1:1];
                end
            end else if (shift_enable) begin
                for (int r = 0; r < 3; r++) begin
                    hold_i[r] <= hold_i[r+1];
                    hold_q[r] <= hold_q[r+1];
                end
                hold_i[3] <= chain_in_i;
                hold_q[3] <= chain_in_q;
            end
        end
    end

    assign chain_out_i = hold_i[0];
    assign chain_out_q = hold_q[0];

endmodule
