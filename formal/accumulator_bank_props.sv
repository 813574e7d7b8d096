// ---------------------------------------------------------------------------
// accumulator_bank_props.sv : forwarding and write bound of one bank
// ---------------------------------------------------------------------------
// The proof follows one word, chosen freely among all 512 addresses and held
// for the run. Updates of every address arrive on even slots, as the
// crossbar issues them; the sweep port stays idle. Reset is asserted in the
// first cycle only.
module accumulator_bank_props (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               update_valid,
    input  logic        [8:0]  update_address,
    input  logic               update_ramp,
    input  logic signed [15:0] update_i,
    input  logic signed [15:0] update_q,
    input  logic               update_first
);

    logic [63:0] sweep_data;
    logic        sweep_data_valid;
    logic        busy;

    accumulator_bank dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .update_valid     (update_valid),
        .update_address   (update_address),
        .update_ramp      (update_ramp),
        .update_i         (update_i),
        .update_q         (update_q),
        .update_first     (update_first),
        .sweep_read       (1'b0),
        .sweep_address    (9'd0),
        .sweep_data       (sweep_data),
        .sweep_data_valid (sweep_data_valid),
        .busy             (busy)
    );

    // -----------------------------------------------------------------------
    // Reference update rule
    // -----------------------------------------------------------------------
    function automatic logic [15:0] add_limited(input logic [15:0] left, input logic [15:0] right);
        logic signed [16:0] total;
        total = $signed({left[15], left}) + $signed({right[15], right});
        if (total > 17'sd32767) begin
            add_limited = 16'h7FFF;
        end else if (total < -17'sd32768) begin
            add_limited = 16'h8000;
        end else begin
            add_limited = total[15:0];
        end
    endfunction

    function automatic logic [63:0] updated(input logic [63:0] word, input logic ramp, input logic first,
                                            input logic [15:0] value_i, input logic [15:0] value_q);
        logic [15:0] fields [4];
        for (int index = 0; index < 4; index++) begin
            fields[index] = word[16 * index +: 16];
        end
        if (first) begin
            fields[2 * ramp]     = value_i;
            fields[2 * ramp + 1] = value_q;
        end else begin
            fields[2 * ramp]     = add_limited(fields[2 * ramp], value_i);
            fields[2 * ramp + 1] = add_limited(fields[2 * ramp + 1], value_q);
        end
        updated = {fields[3], fields[2], fields[1], fields[0]};
    endfunction

    // -----------------------------------------------------------------------
    // Environment
    // -----------------------------------------------------------------------
    logic       started = 1'b0;
    logic       slot = 1'b0;
    logic [8:0] tracked;

    assign tracked = dut.memory.tracked_address;

    always_ff @(posedge clk) begin
        started <= 1'b1;
        slot    <= !slot;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end else begin
            assume (rst_n);
        end
        if (slot) begin
            assume (!update_valid);
        end
    end

    // -----------------------------------------------------------------------
    // Reference of the tracked word
    // -----------------------------------------------------------------------
    // reference holds every update issued so far, and written holds those
    // that have reached the memory. The pipe follows each tracked update to
    // its write, three edges after its read.
    logic        tracked_update;
    logic [63:0] reference;
    logic [63:0] next_reference;
    logic [63:0] written;
    logic [2:0]  pipe_valid;
    logic [63:0] pipe_word [3];

    assign tracked_update = rst_n && update_valid && (update_address == tracked);
    assign next_reference = updated(reference, update_ramp, update_first, update_i, update_q);

    always_ff @(posedge clk) begin
        if (!started) begin
            reference <= dut.memory.tracked_word;
            written   <= dut.memory.tracked_word;
            pipe_valid <= '0;
        end else begin
            if (tracked_update) begin
                reference <= next_reference;
            end
            pipe_valid   <= {pipe_valid[1:0], tracked_update};
            pipe_word[0] <= next_reference;
            pipe_word[1] <= pipe_word[0];
            pipe_word[2] <= pipe_word[1];
            if (pipe_valid[2]) begin
                written <= pipe_word[2];
            end
        end
    end

    // -----------------------------------------------------------------------
    // Claims
    // -----------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (started && rst_n) begin
            if (pipe_valid[2]) begin
                sum_written : assert (dut.write_valid && (dut.write_address == tracked) && (dut.write_data == pipe_word[2]));
            end
            memory_holds_sum : assert (dut.memory.tracked_word == written);
            if (pipe_valid == 3'b000) begin
                settled : assert (written == reference);
            end
        end
    end

endmodule
