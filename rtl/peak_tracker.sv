// ---------------------------------------------------------------------------
// peak_tracker.sv : bank sweep and strongest hypothesis
// ---------------------------------------------------------------------------
module peak_tracker (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   sweep_start,

    output logic        [7:0]      sweep_read,
    output logic        [8:0]      sweep_address,
    input  logic        [7:0][63:0] bank_sweep_data,
    input  logic        [7:0]      bank_sweep_valid,

    output logic                   peak_valid,
    output logic        [8:0]      peak_cell,
    output logic        [2:0]      peak_offset,
    output logic                   peak_ramp,
    output logic        [31:0]     peak_metric,
    output logic                   sweep_busy
);

    localparam int LAST_WORD = 503;

    // -----------------------------------------------------------------------
    // Read issue, one word every two cycles
    // -----------------------------------------------------------------------
    logic       start_request;
    logic       issuing;
    logic       issue_phase;
    logic [2:0] issue_bank;
    logic [8:0] issue_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_request <= 1'b0;
            issuing       <= 1'b0;
            issue_phase   <= 1'b0;
            issue_bank    <= '0;
            issue_word    <= '0;
            sweep_read    <= '0;
            sweep_address <= '0;
        end else begin
            start_request <= sweep_start;
            sweep_read    <= '0;

            if (start_request && !sweep_busy) begin
                issuing     <= 1'b1;
                issue_phase <= 1'b0;
                issue_bank  <= '0;
                issue_word  <= '0;
            end else if (issuing) begin
                issue_phase <= !issue_phase;
                if (!issue_phase) begin
                    sweep_read    <= 8'(1 << issue_bank);
                    sweep_address <= issue_word;
                    if (issue_word == 9'(LAST_WORD)) begin
                        issue_word <= '0;
                        issue_bank <= issue_bank + 3'd1;
                        if (issue_bank == 3'd7) begin
                            issuing <= 1'b0;
                        end
                    end else begin
                        issue_word <= issue_word + 9'd1;
                    end
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Return bus
    // -----------------------------------------------------------------------
    logic [63:0] selected_data;
    logic [63:0] return_word;
    logic        return_valid;

    always_comb begin
        selected_data = '0;
        for (int bank = 0; bank < 8; bank++) begin
            selected_data = selected_data | (bank_sweep_valid[bank] ? bank_sweep_data[bank] : 64'd0);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return_word  <= '0;
            return_valid <= 1'b0;
        end else begin
            return_valid <= bank_sweep_valid != 8'd0;
            if (bank_sweep_valid != 8'd0) begin
                return_word <= selected_data;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Squares, ramp 0 then ramp 1 of each word
    // -----------------------------------------------------------------------
    logic               square_ramp;
    logic               square_pending;
    logic signed [15:0] value_i;
    logic signed [15:0] value_q;
    logic signed [24:0] square_i_low;
    logic signed [24:0] square_i_high;
    logic signed [24:0] square_q_low;
    logic signed [24:0] square_q_high;
    logic               square_valid;

    assign square_ramp = square_pending;
    assign value_i     = square_ramp ? return_word[47:32] : return_word[15:0];
    assign value_q     = square_ramp ? return_word[63:48] : return_word[31:16];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square_pending <= 1'b0;
            square_i_low   <= '0;
            square_i_high  <= '0;
            square_q_low   <= '0;
            square_q_high  <= '0;
            square_valid   <= 1'b0;
        end else begin
            square_pending <= return_valid;
            square_valid   <= return_valid || square_pending;
            square_i_low   <= value_i * $signed({1'b0, value_i[7:0]});
            square_i_high  <= value_i * $signed(value_i[15:8]);
            square_q_low   <= value_q * $signed({1'b0, value_q[7:0]});
            square_q_high  <= value_q * $signed(value_q[15:8]);
        end
    end

    // -----------------------------------------------------------------------
    // Metric
    // -----------------------------------------------------------------------
    logic [31:0] metric;
    logic        metric_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            metric       <= '0;
            metric_valid <= 1'b0;
        end else begin
            metric_valid <= square_valid;
            metric       <= 32'(square_i_low) + (32'(square_i_high) << 8) + 32'(square_q_low) + (32'(square_q_high) << 8);
        end
    end

    // -----------------------------------------------------------------------
    // Maximum in sweep order, first maximum wins
    // -----------------------------------------------------------------------
    logic       best_valid;
    logic [8:0] compare_cell;
    logic [2:0] compare_offset;
    logic       compare_ramp;
    logic       compare_last;

    assign compare_last = (compare_offset == 3'd7) && (compare_cell == 9'(LAST_WORD)) && compare_ramp;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_valid     <= 1'b0;
            compare_cell   <= '0;
            compare_offset <= '0;
            compare_ramp   <= 1'b0;
            peak_valid     <= 1'b0;
            peak_cell      <= '0;
            peak_offset    <= '0;
            peak_ramp      <= 1'b0;
            peak_metric    <= '0;
            sweep_busy     <= 1'b0;
        end else begin
            peak_valid <= 1'b0;

            if (start_request && !sweep_busy) begin
                sweep_busy     <= 1'b1;
                best_valid     <= 1'b0;
                compare_cell   <= '0;
                compare_offset <= '0;
                compare_ramp   <= 1'b0;
            end else if (metric_valid) begin
                if (!best_valid || (metric > peak_metric)) begin
                    best_valid  <= 1'b1;
                    peak_cell   <= compare_cell;
                    peak_offset <= compare_offset;
                    peak_ramp   <= compare_ramp;
                    peak_metric <= metric;
                end
                compare_ramp <= !compare_ramp;
                if (compare_ramp) begin
                    if (compare_cell == 9'(LAST_WORD)) begin
                        compare_cell   <= '0;
                        compare_offset <= compare_offset + 3'd1;
                    end else begin
                        compare_cell <= compare_cell + 9'd1;
                    end
                end
                if (compare_last) begin
                    peak_valid <= 1'b1;
                    sweep_busy <= 1'b0;
                end
            end
        end
    end

endmodule
