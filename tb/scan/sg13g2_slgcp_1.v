// ---------------------------------------------------------------------------
// sg13g2_slgcp_1.v : clock gate model for netlist simulation
// ---------------------------------------------------------------------------
// Yosys read_liberty leaves out integrated clock gates, so this stands in
// for the kit cell: enable latched while CLK is low, scan enable forces it.
module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  CLK,
    input  SCE
);

    reg enable_latched;

    always @(*) begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
