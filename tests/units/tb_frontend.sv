// ---------------------------------------------------------------------------
// tb_frontend.sv : rotator, extractor and RE buffer against the model
// ---------------------------------------------------------------------------
module tb_frontend;

    localparam int LATENCY     = 6;
    localparam int WRITE_LIMIT = 40;

    logic        clk;
    logic        rst_n;
    logic [11:0] sample_in_i;
    logic [11:0] sample_in_q;
    logic        sample_in_valid;
    logic        subframe_strobe;
    logic        nco_load_request;
    logic [47:0] nco_frequency;
    logic [23:0] nco_rate;
    logic [11:0] sample_out_i;
    logic [11:0] sample_out_q;
    logic        sample_out_valid;
    logic [11:0] rotated_i;
    logic [11:0] rotated_q;
    logic        rotated_valid;
    logic        rotated_first;
    logic        capture_enable;
    logic        re_write_enable;
    logic [7:0]  re_write_address;
    logic [31:0] re_write_data;
    logic        extract_done;
    logic        extract_busy;
    logic        write_select;
    logic        read_enable;
    logic [7:0]  read_address;
    logic [31:0] read_data;

    // -----------------------------------------------------------------------
    // Units under test
    // -----------------------------------------------------------------------
    precomp_rotator rotator (
        .clk              (clk),
        .rst_n            (rst_n),
        .sample_in_i      (sample_in_i),
        .sample_in_q      (sample_in_q),
        .sample_in_valid  (sample_in_valid),
        .subframe_strobe  (subframe_strobe),
        .nco_load_request (nco_load_request),
        .nco_frequency    (nco_frequency),
        .nco_rate         (nco_rate),
        .sample_out_i     (sample_out_i),
        .sample_out_q     (sample_out_q),
        .sample_out_valid (sample_out_valid),
        .rotated_i        (rotated_i),
        .rotated_q        (rotated_q),
        .rotated_valid    (rotated_valid),
        .rotated_first    (rotated_first)
    );

    subcarrier_extractor extractor (
        .clk              (clk),
        .rst_n            (rst_n),
        .rotated_i        (rotated_i),
        .rotated_q        (rotated_q),
        .rotated_valid    (rotated_valid),
        .rotated_first    (rotated_first),
        .capture_enable   (capture_enable),
        .re_write_enable  (re_write_enable),
        .re_write_address (re_write_address),
        .re_write_data    (re_write_data),
        .extract_done     (extract_done),
        .extract_busy     (extract_busy)
    );

    re_buffer buffer (
        .clk              (clk),
        .rst_n            (rst_n),
        .write_select     (write_select),
        .re_write_enable  (re_write_enable),
        .re_write_address (re_write_address),
        .re_write_data    (re_write_data),
        .read_enable      (read_enable),
        .read_address     (read_address),
        .read_data        (read_data)
    );

    initial begin
        clk = 1'b0;
        forever #4 clk = ~clk;
    end

    // -----------------------------------------------------------------------
    // Vector files
    // -----------------------------------------------------------------------
    integer errors;
    integer error_limit;

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 20) begin
            $display("ERROR %s", message);
        end
    endtask

    task automatic next_line(input integer file, output string line, output bit found);
        found = 1'b0;
        line  = "";
        while (file != 0 && !found) begin
            if ($fgets(line, file) == 0) begin
                break;
            end
            found = line.len() > 1 && line[0] != "#";
        end
    endtask

    string  case_name;
    string  line;
    integer stimulus_file;
    integer expect_file;
    integer write_file;

    // next stimulus event
    bit          have_event;
    integer      event_cycle;
    integer      event_reset;
    integer      event_valid;
    logic [11:0] event_i;
    logic [11:0] event_q;
    integer      event_strobe;
    integer      event_request;
    integer      event_capture;
    logic [47:0] event_frequency;
    logic [23:0] event_rate;
    integer      last_event_cycle;

    // next expected output
    bit          have_expect;
    integer      expect_cycle;
    logic [11:0] expect_i;
    logic [11:0] expect_q;
    integer      expect_first;

    // next expected write
    bit          have_write;
    integer      write_address;
    logic [31:0] write_word;
    integer      captures_expected;
    string       keyword;

    task automatic read_event();
        next_line(stimulus_file, line, have_event);
        if (have_event) begin
            void'($sscanf(line, "%d %d %d %h %h %d %d %d %h %h", event_cycle, event_reset, event_valid,
                          event_i, event_q, event_strobe, event_request, event_capture,
                          event_frequency, event_rate));
            last_event_cycle = event_cycle;
        end
    endtask

    task automatic read_expect();
        next_line(expect_file, line, have_expect);
        if (have_expect) begin
            void'($sscanf(line, "%d %h %h %d", expect_cycle, expect_i, expect_q, expect_first));
        end
    endtask

    task automatic read_write();
        next_line(write_file, line, have_write);
        if (have_write) begin
            void'($sscanf(line, "%d %h", write_address, write_word));
        end
    endtask

    // -----------------------------------------------------------------------
    // Run
    // -----------------------------------------------------------------------
    integer      cycle;
    integer      input_cycles [$];
    integer      output_count;
    integer      write_count;
    integer      done_count;
    integer      sample_index;
    integer      last_sample_cycle;
    integer      write_distance;
    integer      worst_write_distance;
    logic [11:0] held_i;
    logic [11:0] held_q;
    bit          last_write_seen;
    bit          done_seen;
    logic [31:0] written [132];
    logic [31:0] readback [132];
    bit          reading;
    integer      read_index;
    bit          read_issued;
    integer      read_issued_address;
    integer      readback_count;

    initial begin
        errors               = 0;
        output_count         = 0;
        write_count          = 0;
        done_count           = 0;
        sample_index         = -1;
        last_sample_cycle    = 0;
        worst_write_distance = 0;
        held_i               = '0;
        held_q               = '0;
        last_write_seen      = 1'b0;
        done_seen            = 1'b0;
        reading              = 1'b0;
        read_index           = 0;
        read_issued          = 1'b0;
        readback_count       = 0;
        captures_expected    = 0;
        last_event_cycle     = 0;
        for (int index = 0; index < 132; index++) begin
            written[index] = '0;
        end

        if (!$value$plusargs("case=%s", case_name)) begin
            $fatal(1, "FAIL no +case= given");
        end
        if (!$value$plusargs("error_limit=%d", error_limit)) begin
            error_limit = 100;
        end
        stimulus_file = $fopen({case_name, ".stim"}, "r");
        expect_file   = $fopen({case_name, ".expect"}, "r");
        write_file    = $fopen({case_name, ".re"}, "r");
        if (stimulus_file == 0 || expect_file == 0) begin
            $fatal(1, "FAIL cannot open %s.stim or .expect", case_name);
        end
        if (write_file != 0) begin
            next_line(write_file, line, have_write);
            void'($sscanf(line, "%s %d", keyword, captures_expected));
            if (keyword != "captures") begin
                $fatal(1, "FAIL %s.re has no captures line", case_name);
            end
        end
        read_event();
        read_expect();
        read_write();

        rst_n            = 1'b0;
        sample_in_i      = '0;
        sample_in_q      = '0;
        sample_in_valid  = 1'b0;
        subframe_strobe  = 1'b0;
        nco_load_request = 1'b0;
        nco_frequency    = '0;
        nco_rate         = '0;
        capture_enable   = 1'b0;
        write_select     = 1'b0;
        read_enable      = 1'b0;
        read_address     = '0;
        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;

        cycle = 0;
        while ((have_event || have_expect || reading || read_issued || cycle < last_event_cycle + 200) && errors < error_limit) begin

            // drive the inputs that edge `cycle` samples
            rst_n            = 1'b1;
            sample_in_valid  = 1'b0;
            subframe_strobe  = 1'b0;
            nco_load_request = 1'b0;
            if (have_event && event_cycle < cycle) begin
                $fatal(1, "FAIL stimulus line for cycle %0d out of order", event_cycle);
            end
            if (have_event && event_cycle == cycle) begin
                rst_n            = event_reset == 0;
                sample_in_valid  = event_valid != 0;
                sample_in_i      = event_i;
                sample_in_q      = event_q;
                subframe_strobe  = event_strobe != 0;
                nco_load_request = event_request != 0;
                capture_enable   = event_capture != 0;
                nco_frequency    = event_frequency;
                nco_rate         = event_rate;
                read_event();
            end
            if (!rst_n) begin
                input_cycles.delete();
                held_i = '0;
                held_q = '0;
            end
            if (subframe_strobe) begin
                sample_index = -1;
            end
            if (sample_in_valid && rst_n) begin
                input_cycles.push_back(cycle);
                sample_index = sample_index + 1;
                if (sample_index == 1919) begin
                    last_sample_cycle = cycle;
                end
            end
            read_enable = reading;
            if (reading) begin
                read_address = read_index[7:0];
            end

            @(posedge clk);
            #1;

            // read-back of the buffer filled by the last capture
            if (read_issued) begin
                if (read_data !== readback[read_issued_address]) begin
                    fail($sformatf("cycle %0d read of RE %0d gave %08h, written %08h", cycle,
                                   read_issued_address, read_data, readback[read_issued_address]));
                end
                readback_count = readback_count + 1;
            end
            read_issued         = reading;
            read_issued_address = read_index;
            if (reading) begin
                read_index = read_index + 1;
                reading    = read_index < 132;
            end

            // rotator outputs
            if (have_expect && expect_cycle < cycle) begin
                fail($sformatf("cycle %0d expected output of cycle %0d never came", cycle, expect_cycle));
                read_expect();
            end
            if (rotated_valid !== sample_out_valid || rotated_i !== sample_out_i || rotated_q !== sample_out_q) begin
                fail($sformatf("cycle %0d extractor copy differs from the sample port", cycle));
            end
            if (sample_out_valid) begin
                output_count = output_count + 1;
                if (input_cycles.size() == 0) begin
                    fail($sformatf("cycle %0d output without an input", cycle));
                end else if (cycle - input_cycles[0] != LATENCY) begin
                    fail($sformatf("cycle %0d latency %0d", cycle, cycle - input_cycles[0]));
                end
                if (input_cycles.size() != 0) begin
                    void'(input_cycles.pop_front());
                end
                if (!have_expect || expect_cycle != cycle) begin
                    fail($sformatf("cycle %0d unexpected output", cycle));
                end else begin
                    if (sample_out_i !== expect_i || sample_out_q !== expect_q || rotated_first !== (expect_first != 0)) begin
                        fail($sformatf("cycle %0d output %03h %03h first %0d, expected %03h %03h first %0d", cycle,
                                       sample_out_i, sample_out_q, rotated_first, expect_i, expect_q, expect_first));
                    end
                    read_expect();
                end
                held_i = sample_out_i;
                held_q = sample_out_q;
            end else begin
                if (have_expect && expect_cycle == cycle) begin
                    fail($sformatf("cycle %0d missing output", cycle));
                    read_expect();
                end
                if (sample_out_i !== held_i || sample_out_q !== held_q || rotated_first !== 1'b0) begin
                    fail($sformatf("cycle %0d outputs changed without valid", cycle));
                end
            end

            // RE writes
            if (re_write_enable) begin
                write_count = write_count + 1;
                if (!have_write) begin
                    fail($sformatf("cycle %0d unexpected write to %0d", cycle, re_write_address));
                end else begin
                    if (re_write_address != write_address[7:0] || re_write_data !== write_word) begin
                        fail($sformatf("cycle %0d write %0d %08h, expected %0d %08h", cycle, re_write_address,
                                       re_write_data, write_address, write_word));
                    end
                    read_write();
                end
                if (re_write_address < 132) begin
                    written[re_write_address] = re_write_data;
                end
            end

            // completion
            if (extract_done) begin
                if (!last_write_seen) begin
                    fail($sformatf("cycle %0d done without the write of RE 131 before it", cycle));
                end
                if (done_seen) begin
                    fail($sformatf("cycle %0d done longer than one cycle", cycle));
                end
                if (!extract_busy) begin
                    fail($sformatf("cycle %0d done without busy", cycle));
                end
                done_count     = done_count + 1;
                write_distance = cycle - last_sample_cycle;
                if (write_distance > worst_write_distance) begin
                    worst_write_distance = write_distance;
                end
                if (write_distance > WRITE_LIMIT) begin
                    fail($sformatf("cycle %0d last write %0d cycles after the last sample", cycle, write_distance));
                end
                for (int index = 0; index < 132; index++) begin
                    readback[index] = written[index];
                end
                write_select = ~write_select;
                reading      = 1'b1;
                read_index   = 0;
            end else if (last_write_seen) begin
                fail($sformatf("cycle %0d no done after the write of RE 131", cycle));
            end
            last_write_seen = re_write_enable && re_write_address == 8'd131;
            done_seen       = extract_done;

            cycle = cycle + 1;
        end

        if (have_write) begin
            fail("expected writes left over");
        end
        if (done_count != captures_expected) begin
            fail($sformatf("%0d completions, expected %0d", done_count, captures_expected));
        end
        if (readback_count != 132 * captures_expected) begin
            fail($sformatf("%0d words read back, expected %0d", readback_count, 132 * captures_expected));
        end
        if (extract_busy) begin
            fail("extractor still busy at the end");
        end
        if (errors != 0) begin
            $fatal(1, "FAIL %s: %0d errors", case_name, errors);
        end
        $display("FIGURE sample_latency_cycles %0d", LATENCY);
        if (captures_expected != 0) begin
            $display("FIGURE last_write_after_last_sample %0d", worst_write_distance);
        end
        $display("PASS %s: %0d samples, %0d writes, %0d completions, %0d words read back", case_name,
                 output_count, write_count, done_count, readback_count);
        $finish;
    end

endmodule
