// ---------------------------------------------------------------------------
// search_controller.sv : pass sequencing, RE broadcast and drain
// ---------------------------------------------------------------------------
module search_controller #(
    parameter int LANES = 6
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               search_start,

    output logic               read_enable,
    output logic        [7:0]  read_address,
    input  logic        [31:0] read_data,

    output logic               broadcast_first,
    output logic               broadcast_last,
    output logic        [6:0]  broadcast_index,
    output logic        [6:0]  broadcast_base_root,
    output logic        [1:0]  broadcast_base_row,
    output logic signed [10:0] broadcast_i,
    output logic signed [10:0] broadcast_q,
    output logic signed [11:0] broadcast_sum,

    output logic               drain_shift,
    output logic               correlation_valid,
    output logic        [8:0]  correlation_cell,
    output logic        [1:0]  correlation_shift,

    input  logic               pipeline_busy,
    output logic               search_done,
    output logic               search_busy
);

    localparam int CELLS       = 504;
    localparam int LAST_INDEX  = 131;
    localparam int DRAIN_DELAY = 5;

    // -----------------------------------------------------------------------
    // Start and RE reads
    // -----------------------------------------------------------------------
    logic       start_request;
    logic       running;
    logic [7:0] index;
    logic [8:0] pass_cell;
    logic [6:0] pass_root;
    logic [1:0] pass_row;
    logic       pass_end;
    logic       final_pass;
    logic [7:0] next_root;

    assign pass_end   = running && (index == 8'(LAST_INDEX));
    assign final_pass = (10'(pass_cell) + 10'(LANES)) >= 10'(CELLS);
    assign next_root  = 8'(pass_root) + 8'(LANES);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_request <= 1'b0;
            running       <= 1'b0;
            index         <= '0;
            pass_cell     <= '0;
            pass_root     <= '0;
            pass_row      <= '0;
        end else begin
            start_request <= search_start;

            if (start_request && !search_busy) begin
                running   <= 1'b1;
                index     <= '0;
                pass_cell <= '0;
                pass_root <= '0;
                pass_row  <= '0;
            end else if (pass_end) begin
                index     <= '0;
                pass_cell <= pass_cell + 9'(LANES);
                if (next_root >= 8'd126) begin
                    pass_root <= 7'(next_root - 8'd126);
                    pass_row  <= pass_row + 2'd1;
                end else begin
                    pass_root <= next_root[6:0];
                end
                if (final_pass) begin
                    running <= 1'b0;
                end
            end else if (running) begin
                index <= index + 8'd1;
            end
        end
    end

    assign read_enable  = running;
    assign read_address = index;

    // -----------------------------------------------------------------------
    // Broadcast tags, two cycles ahead of the data
    // -----------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            broadcast_first     <= 1'b0;
            broadcast_last      <= 1'b0;
            broadcast_index     <= '0;
            broadcast_base_root <= '0;
            broadcast_base_row  <= '0;
        end else begin
            broadcast_first     <= running && (index == 8'd0);
            broadcast_last      <= pass_end;
            broadcast_index     <= index[6:0];
            broadcast_base_root <= pass_root;
            broadcast_base_row  <= pass_row;
        end
    end

    // -----------------------------------------------------------------------
    // Broadcast data, RE rounded to 11 bits
    // -----------------------------------------------------------------------
    logic signed [11:0] rounded_i;
    logic signed [11:0] rounded_q;
    logic signed [10:0] limited_i;
    logic signed [10:0] limited_q;

    assign rounded_i = 12'((17'($signed(read_data[15:0])) + 17'sd16) >>> 5);
    assign rounded_q = 12'((17'($signed(read_data[31:16])) + 17'sd16) >>> 5);
    assign limited_i = (rounded_i > 12'sd1023) ? 11'sd1023 : rounded_i[10:0];
    assign limited_q = (rounded_q > 12'sd1023) ? 11'sd1023 : rounded_q[10:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            broadcast_i   <= '0;
            broadcast_q   <= '0;
            broadcast_sum <= '0;
        end else begin
            broadcast_i   <= limited_i;
            broadcast_q   <= limited_q;
            broadcast_sum <= 12'(limited_i) + 12'(limited_q);
        end
    end

    // -----------------------------------------------------------------------
    // Drain of the holding registers
    // -----------------------------------------------------------------------
    // One entry every four cycles: the shift leaves the controller one cycle
    // before the entry's tag and moves the chain after the rotator took it.
    logic [2:0] drain_delay;
    logic [1:0] drain_phase;
    logic [5:0] drain_count;
    logic [8:0] drain_cell;
    logic [1:0] drain_shift_index;
    logic       drain_final;
    logic       finishing;
    logic [1:0] finish_delay;
    logic       busy_seen;
    logic [9:0] cells_left;
    logic [5:0] entries;

    assign cells_left = 10'(CELLS) - 10'(pass_cell);
    assign entries    = (cells_left < 10'(LANES)) ? 6'(cells_left * 10'd4) : 6'(LANES * 4);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_delay       <= '0;
            drain_phase       <= '0;
            drain_count       <= '0;
            drain_cell        <= '0;
            drain_shift_index <= '0;
            drain_final       <= 1'b0;
            drain_shift       <= 1'b0;
            correlation_valid <= 1'b0;
            correlation_cell  <= '0;
            correlation_shift <= '0;
            finishing         <= 1'b0;
            finish_delay      <= '0;
            busy_seen         <= 1'b0;
            search_done       <= 1'b0;
            search_busy       <= 1'b0;
        end else begin
            drain_shift       <= 1'b0;
            correlation_valid <= 1'b0;
            search_done       <= 1'b0;
            busy_seen         <= pipeline_busy;

            if (start_request && !search_busy) begin
                search_busy <= 1'b1;
            end

            if (pass_end) begin
                drain_delay       <= 3'(DRAIN_DELAY);
                drain_phase       <= '0;
                drain_count       <= entries;
                drain_cell        <= pass_cell;
                drain_shift_index <= '0;
                drain_final       <= final_pass;
            end else if (drain_delay != 3'd0) begin
                drain_delay <= drain_delay - 3'd1;
            end else if (drain_count != 6'd0) begin
                drain_phase <= drain_phase + 2'd1;
                if (drain_phase == 2'd0) begin
                    drain_shift <= 1'b1;
                end
                if (drain_phase == 2'd1) begin
                    correlation_valid <= 1'b1;
                    correlation_cell  <= drain_cell;
                    correlation_shift <= drain_shift_index;
                    drain_shift_index <= drain_shift_index + 2'd1;
                    drain_count       <= drain_count - 6'd1;
                    if (drain_shift_index == 2'd3) begin
                        drain_cell <= drain_cell + 9'd1;
                    end
                    if ((drain_count == 6'd1) && drain_final) begin
                        finishing    <= 1'b1;
                        finish_delay <= 2'd3;
                        drain_final  <= 1'b0;
                    end
                end
            end

            // end of search, once the last update has left the pipeline
            if (finishing) begin
                if (finish_delay != 2'd0) begin
                    finish_delay <= finish_delay - 2'd1;
                end else if (!busy_seen) begin
                    finishing   <= 1'b0;
                    search_done <= 1'b1;
                    search_busy <= 1'b0;
                end
            end
        end
    end

endmodule
