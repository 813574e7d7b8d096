// ---------------------------------------------------------------------------
// sg13g2_slgcp_1.v : behavioural clock gate for simulation
// ---------------------------------------------------------------------------
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg enable_latch;

    // transparent while CLK is low
    always @(CLK or GATE or SCE)
        if (!CLK)
            enable_latch <= GATE | SCE;

    assign GCLK = CLK & enable_latch;

endmodule
