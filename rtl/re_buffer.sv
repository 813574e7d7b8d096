// ---------------------------------------------------------------------------
// re_buffer.sv : ping-pong pair of RE memories
// ---------------------------------------------------------------------------
module re_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        write_select,
    input  logic        re_write_enable,
    input  logic [7:0]  re_write_address,
    input  logic [31:0] re_write_data,
    input  logic        read_enable,
    input  logic [7:0]  read_address,
    output logic [31:0] read_data
);

    // -----------------------------------------------------------------------
    // Memory ports
    // -----------------------------------------------------------------------
    // Memory b takes writes when write_select is 1, memory a otherwise.
    // Reads go to the other one.
    logic        enable_a;
    logic        enable_b;
    logic        write_a;
    logic        write_b;
    logic [7:0]  address_a;
    logic [7:0]  address_b;
    logic [31:0] memory_data_a;
    logic [31:0] memory_data_b;

    assign enable_a  = write_select ? read_enable : re_write_enable;
    assign enable_b  = write_select ? re_write_enable : read_enable;
    assign write_a   = ~write_select;
    assign write_b   = write_select;
    assign address_a = write_select ? read_address : re_write_address;
    assign address_b = write_select ? re_write_address : read_address;

    sram_256x32 memory_a (
        .clk        (clk),
        .enable     (enable_a),
        .write      (write_a),
        .address    (address_a),
        .write_data (re_write_data),
        .read_data  (memory_data_a)
    );

    sram_256x32 memory_b (
        .clk        (clk),
        .enable     (enable_b),
        .write      (write_b),
        .address    (address_b),
        .write_data (re_write_data),
        .read_data  (memory_data_b)
    );

    // -----------------------------------------------------------------------
    // Capture registers
    // -----------------------------------------------------------------------
    // Each memory output goes straight into its own register because of the
    // macro's clock-to-output time. The select follows the read by two edges.
    logic [31:0] captured_a;
    logic [31:0] captured_b;
    logic        read_from_b;
    logic        captured_from_b;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            captured_a      <= '0;
            captured_b      <= '0;
            read_from_b     <= 1'b0;
            captured_from_b <= 1'b0;
        end else begin
            captured_a      <= memory_data_a;
            captured_b      <= memory_data_b;
            captured_from_b <= read_from_b;
            if (read_enable) begin
                read_from_b <= ~write_select;
            end
        end
    end

    assign read_data = captured_from_b ? captured_b : captured_a;

endmodule
