// ---------------------------------------------------------------------------
// clock_gate.sv : latch-based clock gate with scan enable
// ---------------------------------------------------------------------------
module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_en,
    output logic gated_clk
);

    sg13g2_slgcp_1 gate (
        .GCLK (gated_clk),
        .GATE (enable),
        .CLK  (clk),
        .SCE  (scan_en)
    );

endmodule
