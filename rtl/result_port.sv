// ---------------------------------------------------------------------------
// result_port.sv : four-word result queue with valid/ready
// ---------------------------------------------------------------------------
module result_port (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        completion_push,
    input  logic [2:0]  completion_capture,
    input  logic [15:0] completion_cycles,

    input  logic        peak_push,
    input  logic [8:0]  peak_cell,
    input  logic [2:0]  peak_offset,
    input  logic        peak_ramp,
    input  logic [31:0] peak_metric,

    output logic        result_valid,
    output logic [31:0] result_data,
    input  logic        result_ready,
    output logic        overflow_event
);

    localparam int DEPTH = 4;

    logic [31:0] slot      [DEPTH];
    logic [2:0]  count;
    logic [31:0] completion_word;
    logic [31:0] peak_word;
    logic        pop;
    logic        completion_fits;
    logic        peak_fits;
    logic [2:0]  base;
    logic [2:0]  peak_base;
    logic [2:0]  count_next;
    logic [31:0] slot_next [DEPTH];

    // record words
    assign completion_word = {4'd1, completion_capture, 9'd0, completion_cycles};
    assign peak_word       = {4'd2, 15'd0, peak_ramp, peak_offset, peak_cell};

    // Free space is counted before the word that leaves in the same cycle,
    // so a record is never split between a full queue and its drain.
    assign pop             = result_valid & result_ready;
    assign completion_fits = completion_push & (count <= 3'd3);
    assign peak_fits       = peak_push & ((count + {2'd0, completion_fits}) <= 3'd2);

    assign base       = count - {2'd0, pop};
    assign peak_base  = base + {2'd0, completion_fits};
    assign count_next = peak_base + {peak_fits, 1'b0};

    // shift, then append
    always_comb begin
        for (int index = 0; index < DEPTH; index++) begin
            if (pop && index < DEPTH - 1) begin
                slot_next[index] = slot[index + 1];
            end else if (pop) begin
                slot_next[index] = 32'd0;
            end else begin
                slot_next[index] = slot[index];
            end

            if (completion_fits && base == 3'(index)) begin
                slot_next[index] = completion_word;
            end

            if (peak_fits && peak_base == 3'(index)) begin
                slot_next[index] = peak_word;
            end

            if (peak_fits && peak_base + 3'd1 == 3'(index)) begin
                slot_next[index] = peak_metric;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < DEPTH; index++) begin
                slot[index] <= 32'd0;
            end
            count          <= 3'd0;
            result_valid   <= 1'b0;
            overflow_event <= 1'b0;
        end else begin
            for (int index = 0; index < DEPTH; index++) begin
                slot[index] <= slot_next[index];
            end
            count          <= count_next;
            result_valid   <= count_next != 3'd0;
            overflow_event <= (completion_push & ~completion_fits) | (peak_push & ~peak_fits);
        end
    end

    assign result_data = slot[0];

endmodule
