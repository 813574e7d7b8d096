// ---------------------------------------------------------------------------
// tb_sine_cosine_table.sv : exhaustive table check against the model
// ---------------------------------------------------------------------------
module tb_sine_cosine_table;

    logic               clk;
    logic [9:0]         phase;
    logic signed [11:0] cosine;
    logic signed [11:0] sine;

    sine_cosine_table dut (
        .clk    (clk),
        .phase  (phase),
        .cosine (cosine),
        .sine   (sine)
    );

    string  case_file;
    string  line;
    integer file;
    integer entry;
    integer expected_cosine;
    integer expected_sine;
    integer checked;
    integer errors;

    initial begin
        clk     = 1'b0;
        checked = 0;
        errors  = 0;
        if (!$value$plusargs("case=%s", case_file)) begin
            $fatal(1, "FAIL no +case= given");
        end
        file = $fopen(case_file, "r");
        if (file == 0) begin
            $fatal(1, "FAIL cannot open %s", case_file);
        end
        while ($fgets(line, file) != 0) begin
            if (line.len() > 0 && line[0] != "#") begin
                void'($sscanf(line, "%d %h %h", entry, expected_cosine, expected_sine));
                phase = entry[9:0];
                #1 clk = 1'b1;
                #1 clk = 1'b0;
                if (cosine !== expected_cosine[11:0] || sine !== expected_sine[11:0]) begin
                    errors = errors + 1;
                    $display("phase %0d: cosine %0d sine %0d, expected %03h %03h", entry, cosine, sine,
                             expected_cosine[11:0], expected_sine[11:0]);
                end
                checked = checked + 1;
            end
        end
        $fclose(file);
        if (checked != 1024 || errors != 0) begin
            $fatal(1, "FAIL sine_cosine_table: %0d checked, %0d errors", checked, errors);
        end
        $display("PASS sine_cosine_table: %0d phases", checked);
        $finish;
    end

endmodule
