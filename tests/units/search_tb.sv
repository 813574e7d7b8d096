// ---------------------------------------------------------------------------
// search_tb.sv : search datapath against model vectors
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module search_tb #(
    parameter int    LANES = 4,
    parameter string CASES = "tests/cases/search"
);

    localparam int CAPTURES       = 8;
    localparam int RES            = 132;
    localparam int UPDATES        = 504 * 4 * 2;
    localparam int SWEEP_WORDS    = 8 * 504;
    localparam int BUDGET         = 70200 / LANES;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4.07 clk = !clk;

    // -----------------------------------------------------------------------
    // Vectors
    // -----------------------------------------------------------------------
    logic [31:0] res_words    [CAPTURES * RES];
    logic [15:0] rates        [2];
    logic [47:0] update_words [CAPTURES * UPDATES];
    logic [63:0] sweep_words  [SWEEP_WORDS];
    logic [31:0] peak_words   [4];
    logic [15:0] cycle_words  [5];

    // -----------------------------------------------------------------------
    // Design
    // -----------------------------------------------------------------------
    logic               search_start = 1'b0;
    logic        [2:0]  capture_index = '0;
    logic               read_enable;
    logic        [7:0]  read_address;
    logic        [31:0] read_data;
    logic               broadcast_first;
    logic               broadcast_last;
    logic        [6:0]  broadcast_index;
    logic        [6:0]  broadcast_base_root;
    logic        [1:0]  broadcast_base_row;
    logic signed [10:0] broadcast_i;
    logic signed [10:0] broadcast_q;
    logic signed [11:0] broadcast_sum;
    logic               drain_shift;
    logic               correlation_valid;
    logic        [8:0]  correlation_cell;
    logic        [1:0]  correlation_shift;
    logic               pipeline_busy;
    logic               search_done;
    logic               search_busy;

    search_controller #(.LANES(LANES)) controller (.*);

    logic signed [15:0] chain_i [LANES + 1];
    logic signed [15:0] chain_q [LANES + 1];

    assign chain_i[LANES] = '0;
    assign chain_q[LANES] = '0;

    for (genvar lane = 0; lane < LANES; lane++) begin : lanes
        correlator_lane #(.LANE_INDEX(lane)) correlator (
            .clk                 (clk),
            .rst_n               (rst_n),
            .broadcast_first     (broadcast_first),
            .broadcast_last      (broadcast_last),
            .broadcast_index     (broadcast_index),
            .broadcast_base_root (broadcast_base_root),
            .broadcast_base_row  (broadcast_base_row),
            .broadcast_i         (broadcast_i),
            .broadcast_q         (broadcast_q),
            .broadcast_sum       (broadcast_sum),
            .drain_shift         (drain_shift),
            .chain_in_i          (chain_i[lane + 1]),
            .chain_in_q          (chain_q[lane + 1]),
            .chain_out_i         (chain_i[lane]),
            .chain_out_q         (chain_q[lane])
        );
    end

    logic               update_valid;
    logic        [2:0]  update_bank;
    logic        [8:0]  update_address;
    logic               update_ramp;
    logic signed [15:0] update_i;
    logic signed [15:0] update_q;
    logic               update_first;
    logic               rotator_busy;

    ramp_rotator rotator (
        .clk               (clk),
        .rst_n             (rst_n),
        .correlation_valid (correlation_valid),
        .correlation_i     (chain_i[0]),
        .correlation_q     (chain_q[0]),
        .correlation_cell  (correlation_cell),
        .correlation_shift (correlation_shift),
        .capture_index     (capture_index),
        .ramp_rate0        (rates[0]),
        .ramp_rate1        (rates[1]),
        .update_valid      (update_valid),
        .update_bank       (update_bank),
        .update_address    (update_address),
        .update_ramp       (update_ramp),
        .update_i          (update_i),
        .update_q          (update_q),
        .update_first      (update_first),
        .busy              (rotator_busy)
    );

    logic [7:0]       bank_valid;
    logic [7:0][8:0]  bank_address;
    logic [7:0]       bank_ramp;
    logic [7:0][15:0] bank_i;
    logic [7:0][15:0] bank_q;
    logic [7:0]       bank_first;
    logic             crossbar_busy;

    bank_crossbar crossbar (
        .clk            (clk),
        .rst_n          (rst_n),
        .update_valid   (update_valid),
        .update_bank    (update_bank),
        .update_address (update_address),
        .update_ramp    (update_ramp),
        .update_i       (update_i),
        .update_q       (update_q),
        .update_first   (update_first),
        .bank_valid     (bank_valid),
        .bank_address   (bank_address),
        .bank_ramp      (bank_ramp),
        .bank_i         (bank_i),
        .bank_q         (bank_q),
        .bank_first     (bank_first),
        .busy           (crossbar_busy)
    );

    logic             sweep_start = 1'b0;
    logic [7:0]       sweep_read;
    logic [8:0]       sweep_address;
    logic [7:0][63:0] bank_sweep_data;
    logic [7:0]       bank_sweep_valid;
    logic [7:0]       bank_busy;
    logic             peak_valid;
    logic [8:0]       peak_cell;
    logic [2:0]       peak_offset;
    logic             peak_ramp;
    logic [31:0]      peak_metric;
    logic             sweep_busy;

    logic [7:0] bank_write;

    for (genvar bank = 0; bank < 8; bank++) begin : banks
        assign bank_write[bank] = accumulator.write_valid;

        accumulator_bank accumulator (
            .clk              (clk),
            .rst_n            (rst_n),
            .update_valid     (bank_valid[bank]),
            .update_address   (bank_address[bank]),
            .update_ramp      (bank_ramp[bank]),
            .update_i         (bank_i[bank]),
            .update_q         (bank_q[bank]),
            .update_first     (bank_first[bank]),
            .sweep_read       (sweep_read[bank]),
            .sweep_address    (sweep_address),
            .sweep_data       (bank_sweep_data[bank]),
            .sweep_data_valid (bank_sweep_valid[bank]),
            .busy             (bank_busy[bank])
        );
    end

    assign pipeline_busy = rotator_busy || crossbar_busy || (bank_busy != 8'd0);

    peak_tracker tracker (.*);

    // -----------------------------------------------------------------------
    // RE buffer, data two edges after the read edge
    // -----------------------------------------------------------------------
    logic [31:0] buffer_out;
    int          buffer_base = 0;

    always_ff @(posedge clk) begin
        if (read_enable) begin
            buffer_out <= res_words[buffer_base + int'(read_address)];
        end
        read_data <= buffer_out;
    end

    // -----------------------------------------------------------------------
    // Checkers
    // -----------------------------------------------------------------------
    int errors = 0;
    int update_count = 0;
    int sweep_count = 0;
    int cycle = 0;
    int start_cycle = 0;
    int last_write_cycle = 0;
    int done_cycle = 0;

    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always @(posedge clk) begin
        if (update_valid) begin
            logic [47:0] expected;
            logic [47:0] seen;
            expected = update_words[update_count];
            seen     = {update_first, update_ramp, update_bank, update_address, update_i, update_q};
            if (seen !== expected) begin
                if (errors < 10) begin
                    $display("ERROR update %0d: got %012h expected %012h", update_count, seen, expected);
                end
                errors++;
            end
            update_count++;
        end

        // edge counts: the edge that samples search_start to the write edge
        if (search_start) begin
            start_cycle = cycle;
        end
        if (bank_write != 8'd0) begin
            last_write_cycle = cycle;
        end
        if (search_done) begin
            done_cycle = cycle;
        end

        if (bank_sweep_valid != 8'd0) begin
            logic [63:0] word;
            word = '0;
            for (int bank = 0; bank < 8; bank++) begin
                if (bank_sweep_valid[bank]) begin
                    word = bank_sweep_data[bank];
                end
            end
            if (word !== sweep_words[sweep_count]) begin
                if (errors < 10) begin
                    $display("ERROR sweep word %0d: got %016h expected %016h", sweep_count, word, sweep_words[sweep_count]);
                end
                errors++;
            end
            sweep_count++;
        end
    end

    // -----------------------------------------------------------------------
    // Window
    // -----------------------------------------------------------------------
    int case_file;

    initial begin
        // a missing case file must fail the run
        case_file = $fopen({CASES, "/window_res.hex"}, "r");
        if (case_file == 0) begin
            $display("FAIL search_tb: cannot open %s/window_res.hex", CASES);
            $finish;
        end
        $fclose(case_file);
        $readmemh({CASES, "/window_res.hex"}, res_words);
        $readmemh({CASES, "/window_rates.hex"}, rates);
        $readmemh({CASES, "/window_updates.hex"}, update_words);
        $readmemh({CASES, "/window_sweep.hex"}, sweep_words);
        $readmemh({CASES, "/window_peak.hex"}, peak_words);
        $readmemh({CASES, "/window_cycles.hex"}, cycle_words);

        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (4) @(posedge clk);

        for (int capture = 0; capture < CAPTURES; capture++) begin
            int cycles;
            capture_index <= 3'(capture);
            buffer_base   <= capture * RES;
            repeat (4) @(posedge clk);
            search_start <= 1'b1;
            @(posedge clk);
            search_start <= 1'b0;
            @(posedge clk iff search_done);
            @(posedge clk);
            cycles = last_write_cycle - start_cycle;
            $display("capture %0d: search cycles %0d, search_done %0d cycles after the last write, updates %0d", capture, cycles, done_cycle - last_write_cycle, update_count);
            if (capture == 0) begin
                $display("FIGURE search_cycles_lanes%0d %0d", LANES, cycles);
            end
            if (cycles != int'(cycle_words[LANES - 4])) begin
                $display("ERROR capture %0d took %0d cycles, the model gives %0d", capture, cycles, cycle_words[LANES - 4]);
                errors++;
            end
            if (cycles > BUDGET) begin
                $display("ERROR capture %0d took %0d cycles, bound %0d", capture, cycles, BUDGET);
                errors++;
            end
            if (update_count != (capture + 1) * UPDATES) begin
                $display("ERROR capture %0d: %0d updates, expected %0d", capture, update_count, (capture + 1) * UPDATES);
                errors++;
            end
        end

        sweep_start <= 1'b1;
        @(posedge clk);
        sweep_start <= 1'b0;
        start_cycle = cycle;
        @(posedge clk iff peak_valid);
        $display("sweep cycles %0d", cycle - start_cycle);
        $display("peak cell %0d offset %0d ramp %0d metric %0d", peak_cell, peak_offset, peak_ramp, peak_metric);
        if ({peak_cell, peak_offset, peak_ramp, peak_metric} !== {peak_words[0][8:0], peak_words[1][2:0], peak_words[2][0], peak_words[3]}) begin
            $display("ERROR peak differs from the model: cell %0d offset %0d ramp %0d metric %0d",
                     peak_words[0], peak_words[1], peak_words[2], peak_words[3]);
            errors++;
        end
        if (sweep_count != SWEEP_WORDS) begin
            $display("ERROR %0d sweep words, expected %0d", sweep_count, SWEEP_WORDS);
            errors++;
        end

        if (errors == 0) begin
            $display("PASS search_tb LANES=%0d", LANES);
        end else begin
            $display("FAIL search_tb LANES=%0d: %0d errors", LANES, errors);
        end
        $finish;
    end

    initial begin
        #50ms;
        $display("FAIL search_tb: timeout");
        $finish;
    end

endmodule
