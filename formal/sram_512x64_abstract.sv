// ---------------------------------------------------------------------------
// sram_512x64_abstract.sv : one-word memory model for the bank proof
// ---------------------------------------------------------------------------
// Stands in for sram_512x64 in the proof only. The word at tracked_address
// is stored, and a read of any other word returns free data, so the proof
// covers all 512 addresses without a 512-word state.
module sram_512x64 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [8:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    logic [8:0]  tracked_address;
    logic [63:0] tracked_word;
    logic [63:0] other_word;

    // tracked_address keeps its free initial value, and other_word is left
    // undriven so that setundef -anyseq makes it a free input
    always_ff @(posedge clk) begin
        tracked_address <= tracked_address;
        if (enable && write && (address == tracked_address)) begin
            tracked_word <= write_data;
        end
        if (enable && !write) begin
            read_data <= (address == tracked_address) ? tracked_word : other_word;
        end
    end

endmodule
