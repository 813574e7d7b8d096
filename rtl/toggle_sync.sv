// ---------------------------------------------------------------------------
// toggle_sync.sv : toggle to pulse crossing with far-reset mask
// ---------------------------------------------------------------------------
module toggle_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic far_reset,
    input  logic toggle_in,
    output logic pulse_out
);

    logic first_stage;
    logic second_stage;
    logic delay_stage;
    logic edge_stage;

    // The far toggle drops to 0 when the far domain resets. The extra delay
    // stage keeps that edge one cycle behind the far reset synchronizer, so
    // far_reset is already high when it would reach the edge detector.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_stage  <= 1'b0;
            second_stage <= 1'b0;
            delay_stage  <= 1'b0;
            edge_stage   <= 1'b0;
        end else if (far_reset) begin
            first_stage  <= 1'b0;
            second_stage <= 1'b0;
            delay_stage  <= 1'b0;
            edge_stage   <= 1'b0;
        end else begin
            first_stage  <= toggle_in;
            second_stage <= first_stage;
            delay_stage  <= second_stage;
            edge_stage   <= delay_stage;
        end
    end

    assign pulse_out = (delay_stage ^ edge_stage) & ~far_reset;

endmodule
