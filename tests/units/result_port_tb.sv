// ---------------------------------------------------------------------------
// result_port_tb.sv : result queue order, stall and overflow
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module result_port_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        completion_push = 1'b0;
    logic [2:0]  completion_capture = '0;
    logic [15:0] completion_cycles = '0;
    logic        peak_push = 1'b0;
    logic [8:0]  peak_cell = '0;
    logic [2:0]  peak_offset = '0;
    logic        peak_ramp = 1'b0;
    logic [31:0] peak_metric = '0;
    logic        result_valid;
    logic [31:0] result_data;
    logic        result_ready = 1'b0;
    logic        overflow_event;

    result_port dut (.*);

    always #4.069 clk = ~clk;

    // -----------------------------------------------------------------------
    // Reference queue
    // -----------------------------------------------------------------------
    logic [31:0] expected [$];
    int          errors        = 0;
    int          words_out     = 0;
    int          drops_model   = 0;
    int          drops_seen    = 0;
    int          overflow_due  = 0;
    logic        held_valid    = 1'b0;
    logic [31:0] held_data     = '0;

    task automatic fail(input string message);
        errors++;
        $display("FAIL %0t %s", $time, message);
    endtask

    // model update at each edge, before the DUT registers change
    always @(posedge clk) begin
        automatic int free = 4 - expected.size();
        automatic bit completion_in = 1'b0;
        automatic bit drop = 1'b0;

        if (rst_n) begin
            // stall rule
            if (held_valid && !result_valid) fail("valid fell while stalled");
            if (held_valid && result_data != held_data) fail("data changed while stalled");

            if (result_valid) begin
                if (expected.size() == 0) begin
                    fail("word with empty model");
                end else if (result_data != expected[0]) begin
                    fail($sformatf("word %08x expected %08x", result_data, expected[0]));
                end
            end else if (expected.size() != 0) begin
                fail("queue not empty but valid low");
            end

            if (overflow_due != 0 && !overflow_event) fail("missing overflow event");
            if (overflow_due == 0 && overflow_event) fail("spurious overflow event");
            if (overflow_event) drops_seen++;
            overflow_due = 0;

            // pop first, free space counted before it
            if (result_valid && result_ready) begin
                void'(expected.pop_front());
                words_out++;
            end

            if (completion_push) begin
                if (free >= 1) begin
                    expected.push_back({4'd1, completion_capture, 9'd0, completion_cycles});
                    completion_in = 1'b1;
                end else begin
                    drop = 1'b1;
                end
            end
            if (peak_push) begin
                if (free - int'(completion_in) >= 2) begin
                    expected.push_back({4'd2, 15'd0, peak_ramp, peak_offset, peak_cell});
                    expected.push_back(peak_metric);
                end else begin
                    drop = 1'b1;
                end
            end
            if (drop) begin
                drops_model++;
                overflow_due = 1;
            end

            held_valid = result_valid & ~result_ready;
            held_data  = result_data;
        end
    end

    // -----------------------------------------------------------------------
    // Stimulus
    // -----------------------------------------------------------------------
    task automatic push_completion(input int capture, input int cycles);
        completion_push    <= 1'b1;
        completion_capture <= 3'(capture);
        completion_cycles  <= 16'(cycles);
        @(posedge clk);
        completion_push <= 1'b0;
    endtask

    task automatic push_peak(input int cell_id, input int seed);
        peak_push   <= 1'b1;
        peak_cell   <= 9'(cell_id);
        peak_offset <= 3'(seed);
        peak_ramp   <= seed[3];
        peak_metric <= 32'(seed * 32'h9E37_79B9);
        @(posedge clk);
        peak_push <= 1'b0;
    endtask

    initial begin
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        @(posedge clk);

        // Stall for longer than a window (8 frames of 1,228,800 cycles) with
        // one completion per frame and a peak record at the end. The first
        // four words are kept, every later record is dropped whole.
        result_ready <= 1'b0;
        for (int frame = 0; frame < 8; frame++) begin
            repeat (1228800 - 1) @(posedge clk);
            push_completion(frame, 1000 + frame);
        end
        push_peak(17, 5);
        repeat (100) @(posedge clk);
        if (drops_seen != 5) fail($sformatf("stall drops %0d, expected 5", drops_seen));
        result_ready <= 1'b1;
        repeat (10) @(posedge clk);
        if (words_out != 4) fail($sformatf("words out %0d, expected 4", words_out));

        // three words queued, a peak record does not fit and is dropped whole
        result_ready <= 1'b0;
        push_completion(3, 1);
        push_completion(4, 2);
        push_completion(5, 3);
        push_peak(100, 2);
        push_completion(6, 4);
        repeat (20) @(posedge clk);
        result_ready <= 1'b1;
        repeat (10) @(posedge clk);

        // both records in one cycle
        completion_push <= 1'b1;
        peak_push       <= 1'b1;
        @(posedge clk);
        completion_push <= 1'b0;
        peak_push       <= 1'b0;
        repeat (10) @(posedge clk);

        // random traffic
        for (int step = 0; step < 20000; step++) begin
            result_ready    <= ($urandom_range(0, 3) != 0);
            completion_push <= ($urandom_range(0, 5) == 0);
            peak_push       <= ($urandom_range(0, 7) == 0);
            completion_capture <= 3'($urandom);
            completion_cycles  <= 16'($urandom);
            peak_cell          <= 9'($urandom);
            peak_offset        <= 3'($urandom);
            peak_ramp          <= 1'($urandom);
            peak_metric        <= $urandom;
            @(posedge clk);
        end
        completion_push <= 1'b0;
        peak_push       <= 1'b0;
        result_ready    <= 1'b1;
        repeat (10) @(posedge clk);
        if (expected.size() != 0) fail("words left in the model");
        if (drops_model != drops_seen) fail("drop counts differ");

        $display("result_port_tb: %0d words, %0d drops, %0d errors", words_out, drops_seen, errors);
        if (errors != 0) $fatal(1, "result_port_tb FAILED");
        $display("result_port_tb PASSED");
        $finish;
    end

endmodule
