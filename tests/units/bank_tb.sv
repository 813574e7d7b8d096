// ---------------------------------------------------------------------------
// bank_tb.sv : accumulator bank against model vectors
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module bank_tb #(
    parameter string CASES = "tests/cases/search"
);

    localparam int UPDATES = 3000;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4.07 clk = !clk;

    logic [51:0] update_words [UPDATES];
    logic [75:0] expected_words [512];

    logic               update_valid = 1'b0;
    logic        [8:0]  update_address = '0;
    logic               update_ramp = 1'b0;
    logic signed [15:0] update_i = '0;
    logic signed [15:0] update_q = '0;
    logic               update_first = 1'b0;
    logic               sweep_read = 1'b0;
    logic        [8:0]  sweep_address = '0;
    logic        [63:0] sweep_data;
    logic               sweep_data_valid;
    logic               busy;

    accumulator_bank dut (.*);

    int errors = 0;
    int forwards = 0;
    int same_word_pairs = 0;

    always @(posedge clk) begin
        if (dut.capture_valid && dut.forward) begin
            forwards++;
        end
    end

    int case_file;

    initial begin
        int expected_count;
        int returned;
        logic [8:0] previous_address;
        int previous_gap;

        // a missing case file must fail the run
        case_file = $fopen({CASES, "/bank_updates.hex"}, "r");
        if (case_file == 0) begin
            $display("FAIL bank_tb: cannot open %s/bank_updates.hex", CASES);
            $finish;
        end
        $fclose(case_file);
        $readmemh({CASES, "/bank_updates.hex"}, update_words);
        // unused entries keep all ones, which no address line can hold
        for (int index = 0; index < 512; index++) begin
            expected_words[index] = '1;
        end
        $readmemh({CASES, "/bank_words.hex"}, expected_words);

        // inputs change on the falling edge, away from the sampling edge
        repeat (4) @(negedge clk);
        rst_n <= 1'b1;
        repeat (4) @(negedge clk);

        // updates, spaced as the vectors say
        previous_address = '1;
        previous_gap = 0;
        for (int index = 0; index < UPDATES; index++) begin
            logic [51:0] word;
            int gap;
            word = update_words[index];
            gap  = int'(word[51:48]);
            if (word[40:32] == previous_address && previous_gap == 2) begin
                same_word_pairs++;
            end
            previous_address = word[40:32];
            previous_gap     = gap;
            update_valid   <= 1'b1;
            update_first   <= word[45];
            update_ramp    <= word[44];
            update_address <= word[40:32];
            update_i       <= word[31:16];
            update_q       <= word[15:0];
            @(negedge clk);
            update_valid <= 1'b0;
            repeat (gap - 1) @(negedge clk);
        end
        do @(negedge clk); while (busy);

        // sweep read of every touched word
        expected_count = 0;
        returned = 0;
        for (int index = 0; index < 512; index++) begin
            if (expected_words[index] === '1) begin
                continue;
            end
            expected_count++;
        end
        for (int index = 0; index < 512; index++) begin
            logic [75:0] entry;
            entry = expected_words[index];
            if (entry === '1) begin
                continue;
            end
            sweep_read    <= 1'b1;
            sweep_address <= entry[72:64];
            @(negedge clk);
            sweep_read <= 1'b0;
            do @(negedge clk); while (!sweep_data_valid);
            returned++;
            if (sweep_data !== entry[63:0]) begin
                if (errors < 10) begin
                    $display("ERROR word %0d: got %016h expected %016h", entry[72:64], sweep_data, entry[63:0]);
                end
                errors++;
            end
        end

        $display("bank_tb: %0d updates, %0d same-word pairs two cycles apart, %0d forwarded, %0d words checked",
                 UPDATES, same_word_pairs, forwards, returned);
        if (forwards == 0 || returned != expected_count || returned == 0) begin
            $display("ERROR forwarding or sweep not exercised");
            errors++;
        end
        if (errors == 0) begin
            $display("PASS bank_tb");
        end else begin
            $display("FAIL bank_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
