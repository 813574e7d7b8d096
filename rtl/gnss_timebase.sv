// ---------------------------------------------------------------------------
// gnss_timebase.sv : GNSS epoch tag and cycle count
// ---------------------------------------------------------------------------
module gnss_timebase (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        gnss_epoch_strobe,
    input  logic [23:0] gnss_time_tag,
    output logic [23:0] epoch_tag,
    output logic [31:0] cycles_since_epoch,
    output logic        epoch_update,
    output logic        time_valid
);

    logic        strobe_reg;
    logic [23:0] tag_reg;

    // port registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe_reg <= 1'b0;
            tag_reg    <= 24'd0;
        end else begin
            strobe_reg <= gnss_epoch_strobe;
            tag_reg    <= gnss_time_tag;
        end
    end

    // The count is 0 in the cycle after the registered strobe, so it equals
    // the distance between the two port edges that sampled the epoch strobe
    // and a strobe registered the same way (the subframe 8 strobe).
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            epoch_tag          <= 24'd0;
            cycles_since_epoch <= 32'd0;
            epoch_update       <= 1'b0;
            time_valid         <= 1'b0;
        end else begin
            epoch_update <= strobe_reg;
            if (strobe_reg) begin
                epoch_tag          <= tag_reg;
                cycles_since_epoch <= 32'd0;
                time_valid         <= 1'b1;
            end else if (cycles_since_epoch != 32'hFFFF_FFFF) begin
                cycles_since_epoch <= cycles_since_epoch + 32'd1;
            end
        end
    end

endmodule
