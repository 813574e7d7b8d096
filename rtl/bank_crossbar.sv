// ---------------------------------------------------------------------------
// bank_crossbar.sv : pipelined routing of updates to the banks
// ---------------------------------------------------------------------------
module bank_crossbar (
    input  logic                    clk,
    input  logic                    rst_n,

    input  logic                    update_valid,
    input  logic        [2:0]       update_bank,
    input  logic        [8:0]       update_address,
    input  logic                    update_ramp,
    input  logic signed [15:0]      update_i,
    input  logic signed [15:0]      update_q,
    input  logic                    update_first,

    output logic        [7:0]       bank_valid,
    output logic        [7:0][8:0]  bank_address,
    output logic        [7:0]       bank_ramp,
    output logic        [7:0][15:0] bank_i,
    output logic        [7:0][15:0] bank_q,
    output logic        [7:0]       bank_first,
    output logic                    busy
);

    // -----------------------------------------------------------------------
    // Root stage
    // -----------------------------------------------------------------------
    logic        [7:0]  root_select;
    logic        [8:0]  root_address;
    logic               root_ramp;
    logic        [15:0] root_i;
    logic        [15:0] root_q;
    logic               root_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            root_select  <= '0;
            root_address <= '0;
            root_ramp    <= 1'b0;
            root_i       <= '0;
            root_q       <= '0;
            root_first   <= 1'b0;
        end else begin
            root_select <= update_valid ? 8'(1 << update_bank) : 8'd0;
            if (update_valid) begin
                root_address <= update_address;
                root_ramp    <= update_ramp;
                root_i       <= update_i;
                root_q       <= update_q;
                root_first   <= update_first;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Bank stage, one register set per bank column
    // -----------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_valid   <= '0;
            bank_address <= '0;
            bank_ramp    <= '0;
            bank_i       <= '0;
            bank_q       <= '0;
            bank_first   <= '0;
        end else begin
            bank_valid <= root_select;
            for (int bank = 0; bank < 8; bank++) begin
                if (root_select[bank]) begin
                    bank_address[bank] <= root_address;
                    bank_ramp[bank]    <= root_ramp;
                    bank_i[bank]       <= root_i;
                    bank_q[bank]       <= root_q;
                    bank_first[bank]   <= root_first;
                end
            end
        end
    end

    assign busy = (root_select != 8'd0) || (bank_valid != 8'd0);

endmodule
