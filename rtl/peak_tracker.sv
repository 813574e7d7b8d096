// ---------------------------------------------------------------------------
// peak_tracker.sv : bank sweep and strongest hypothesis
// ---------------------------------------------------------------------------
module peak_tracker (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             sweep_start,

    output logic [7:0]       sweep_read,
    output logic [8:0]       sweep_address,
    input  logic [7:0][63:0] bank_sweep_data,
    input  logic [7:0]       bank_sweep_valid,

    output logic             peak_valid,
    output logic [8:0]       peak_cell,
    output logic [2:0]       peak_offset,
    output logic             peak_ramp,
    output logic [31:0]      peak_metric,
    output logic             sweep_busy
);

    localparam int LAST_WORD = 503;

    // -----------------------------------------------------------------------
    // Read issue, one word every four cycles
    // -----------------------------------------------------------------------
    logic       start_request;
    logic       issuing;
    logic [1:0] issue_phase;
    logic [2:0] issue_bank;
    logic [8:0] issue_word;
    logic [2:0] returning_bank;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_request  <= 1'b0;
            issuing        <= 1'b0;
            issue_phase    <= '0;
            issue_bank     <= '0;
            issue_word     <= '0;
            sweep_read     <= '0;
            sweep_address  <= '0;
            returning_bank <= '0;
        end else begin
            start_request <= sweep_start;
            sweep_read    <= '0;

            if (start_request && !sweep_busy) begin
                issuing     <= 1'b1;
                issue_phase <= '0;
                issue_bank  <= '0;
                issue_word  <= '0;
            end else if (issuing) begin
                issue_phase <= issue_phase + 2'd1;
                if (issue_phase == 2'd0) begin
                    sweep_read     <= 8'(1 << issue_bank);
                    sweep_address  <= issue_word;
                    returning_bank <= issue_bank;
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
    // The select is a local register loaded with each read, because a word
    // returns before the next read leaves.
    logic [63:0] selected_data;
    logic [63:0] return_word;
    logic        return_valid;
    logic        bank_valid_any;

    assign selected_data  = bank_sweep_data[returning_bank];
    assign bank_valid_any = bank_sweep_valid != 8'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return_word  <= '0;
            return_valid <= 1'b0;
        end else begin
            return_valid <= bank_valid_any;
            if (bank_valid_any) begin
                return_word <= selected_data;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Squares, one field per cycle: ramp 0 I and Q, then ramp 1 I and Q.
    // The first field is taken in the cycle the word arrives.
    // -----------------------------------------------------------------------
    logic        [1:0]  next_field;
    logic               field_valid;
    logic        [1:0]  field;
    logic signed [15:0] value;
    logic signed [24:0] square_low;
    logic signed [24:0] square_high;
    logic               square_odd;
    logic               square_valid;

    assign field = return_valid ? 2'd0 : next_field;

    always_comb begin
        case (field)
            2'd0    : value = return_word[15:0];
            2'd1    : value = return_word[31:16];
            2'd2    : value = return_word[47:32];
            default : value = return_word[63:48];
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_field   <= '0;
            field_valid  <= 1'b0;
            square_low   <= '0;
            square_high  <= '0;
            square_odd   <= 1'b0;
            square_valid <= 1'b0;
        end else begin
            if (return_valid) begin
                next_field  <= 2'd1;
                field_valid <= 1'b1;
            end else if (field_valid) begin
                next_field  <= next_field + 2'd1;
                field_valid <= next_field != 2'd3;
            end
            square_low   <= value * $signed({1'b0, value[7:0]});
            square_high  <= value * $signed(value[15:8]);
            square_odd   <= field[0];
            square_valid <= field_valid || return_valid;
        end
    end

    // -----------------------------------------------------------------------
    // Metric
    // -----------------------------------------------------------------------
    logic [31:0] square;
    logic        square_ready;
    logic        square_second;
    logic [31:0] first_square;
    logic [31:0] metric;
    logic        metric_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square        <= '0;
            square_ready  <= 1'b0;
            square_second <= 1'b0;
            first_square  <= '0;
            metric        <= '0;
            metric_valid  <= 1'b0;
        end else begin
            square        <= 32'(square_low) + (32'(square_high) << 8);
            square_ready  <= square_valid;
            square_second <= square_odd;
            metric_valid  <= square_ready && square_second;
            if (square_ready && !square_second) begin
                first_square <= square;
            end
            if (square_ready && square_second) begin
                metric <= first_square + square;
            end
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
