// deliberate test bug: forwarding removed, the bank proof and bank_tb must fail on this copy
// ---------------------------------------------------------------------------
// accumulator_bank.sv : read-modify-write bank of coherent sums
// ---------------------------------------------------------------------------
module accumulator_bank (
    input  logic               clk,
    input  logic               rst_n,

    input  logic               update_valid,
    input  logic        [8:0]  update_address,
    input  logic               update_ramp,
    input  logic signed [15:0] update_i,
    input  logic signed [15:0] update_q,
    input  logic               update_first,

    input  logic               sweep_read,
    input  logic        [8:0]  sweep_address,
    output logic        [63:0] sweep_data,
    output logic               sweep_data_valid,

    output logic               busy
);

    function automatic logic signed [15:0] saturated_sum(input logic signed [15:0] left,
                                                          input logic signed [15:0] right);
        logic signed [16:0] total;
        total = 17'(left) + 17'(right);
        if (total > 17'sd32767) begin
            saturated_sum = 16'sh7FFF;
        end else if (total < -17'sd32768) begin
            saturated_sum = 16'sh8000;
        end else begin
            saturated_sum = total[15:0];
        end
    endfunction

    // -----------------------------------------------------------------------
    // SRAM port
    // -----------------------------------------------------------------------
    // The crossbar's bank registers drive the macro inputs directly. Reads
    // fall on even slots and writes on odd ones, because the crossbar spaces
    // the updates of a bank by two cycles. The sweep runs only while no
    // update is in flight.
    logic        sweep_request;
    logic [8:0]  sweep_request_address;
    logic        write_valid;
    logic [8:0]  write_address;
    logic [63:0] write_data;
    logic        sram_enable;
    logic [8:0]  sram_address;
    logic [63:0] sram_read_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_request         <= 1'b0;
            sweep_request_address <= '0;
        end else begin
            sweep_request <= sweep_read;
            if (sweep_read) begin
                sweep_request_address <= sweep_address;
            end
        end
    end

    assign sram_enable  = update_valid || write_valid || sweep_request;
    assign sram_address = write_valid ? write_address : (update_valid ? update_address : sweep_request_address);

    sram_512x64 memory (
        .clk        (clk),
        .enable     (sram_enable),
        .write      (write_valid),
        .address    (sram_address),
        .write_data (write_data),
        .read_data  (sram_read_data)
    );

    // -----------------------------------------------------------------------
    // Read stage
    // -----------------------------------------------------------------------
    logic               read_valid;
    logic        [8:0]  read_address;
    logic               read_ramp;
    logic signed [15:0] read_i;
    logic signed [15:0] read_q;
    logic               read_first;
    logic               read_sweep;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid   <= 1'b0;
            read_address <= '0;
            read_ramp    <= 1'b0;
            read_i       <= '0;
            read_q       <= '0;
            read_first   <= 1'b0;
            read_sweep   <= 1'b0;
        end else begin
            read_valid <= update_valid;
            if (update_valid) begin
                read_address <= update_address;
                read_ramp    <= update_ramp;
                read_i       <= update_i;
                read_q       <= update_q;
                read_first   <= update_first;
            end
            read_sweep <= sweep_request;
        end
    end

    // -----------------------------------------------------------------------
    // Capture registers
    // -----------------------------------------------------------------------
    // Nothing but wire may sit between the macro output and read_word, since
    // the macro's clock-to-output leaves under a nanosecond of the period.
    logic [63:0]        read_word;
    logic               capture_valid;
    logic [8:0]         capture_address;
    logic               capture_ramp;
    logic signed [15:0] capture_i;
    logic signed [15:0] capture_q;
    logic               capture_first;
    logic               capture_sweep;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_word       <= '0;
            capture_valid   <= 1'b0;
            capture_address <= '0;
            capture_ramp    <= 1'b0;
            capture_i       <= '0;
            capture_q       <= '0;
            capture_first   <= 1'b0;
            capture_sweep   <= 1'b0;
        end else begin
            read_word       <= sram_read_data;
            capture_valid   <= read_valid;
            capture_address <= read_address;
            capture_ramp    <= read_ramp;
            capture_i       <= read_i;
            capture_q       <= read_q;
            capture_first   <= read_first;
            capture_sweep   <= read_sweep;
        end
    end

    assign sweep_data       = read_word;
    assign sweep_data_valid = capture_sweep;

    // -----------------------------------------------------------------------
    // Add, saturate and forward
    // -----------------------------------------------------------------------
    // An update read two cycles after one to the same word saw the old word,
    // because that write lands one edge after its read. It takes the sum
    // still held in write_data instead.
    logic               written_valid;
    logic               forward;
    logic [63:0]        base_word;
    logic signed [15:0] old_i;
    logic signed [15:0] old_q;
    logic signed [15:0] new_i;
    logic signed [15:0] new_q;
    logic [63:0]        merged_word;

    assign forward     = 1'b0;
    assign base_word   = forward ? write_data : read_word;
    assign old_i       = capture_ramp ? base_word[47:32] : base_word[15:0];
    assign old_q       = capture_ramp ? base_word[63:48] : base_word[31:16];
    assign new_i       = capture_first ? capture_i : saturated_sum(old_i, capture_i);
    assign new_q       = capture_first ? capture_q : saturated_sum(old_q, capture_q);
    assign merged_word = capture_ramp ? {new_q, new_i, base_word[31:0]} : {base_word[63:32], new_q, new_i};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid   <= 1'b0;
            write_address <= '0;
            write_data    <= '0;
            written_valid <= 1'b0;
        end else begin
            write_valid   <= capture_valid;
            written_valid <= write_valid;
            if (capture_valid) begin
                write_address <= capture_address;
                write_data    <= merged_word;
            end
        end
    end

    assign busy = update_valid || read_valid || capture_valid || write_valid;

    // -----------------------------------------------------------------------
    // Schedule checks
    // -----------------------------------------------------------------------
    logic [1:0] edges_since_reset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            edges_since_reset <= '0;
        end else if (edges_since_reset != 2'd3) begin
            edges_since_reset <= edges_since_reset + 2'd1;
        end
    end

    // The read edge of an update is the edge that samples update_valid, and
    // its write follows three edges later, inside the five-cycle bound.
    // The clock is gated, so a reset can fall between two edges that the
    // bank sees: the checks wait for three edges after each reset.
    always @(posedge clk) begin
        if (edges_since_reset == 2'd3) begin
            if ($past(update_valid, 3)) begin
                update_written : assert (write_valid && (write_address == $past(update_address, 3)));
            end
            read_slot_free : assert (!(update_valid && write_valid));
            sweep_alone : assert (!(sweep_request && (update_valid || read_valid || capture_valid || write_valid)));
        end
    end

endmodule
