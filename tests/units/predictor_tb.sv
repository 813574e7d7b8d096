// ---------------------------------------------------------------------------
// predictor_tb.sv : Doppler predictor against the fixed-point model
// ---------------------------------------------------------------------------

module predictor_tb;

  localparam int CYCLE_LIMIT = 2000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [31:0] sat_position [3];
  logic [31:0] sat_velocity [3];
  logic [31:0] sat_acceleration [3];
  logic [31:0] ue_position [3];
  logic [23:0] epoch_tag;
  logic [31:0] carrier;
  logic [23:0] gnss_tag;
  logic [31:0] gnss_cycles;
  logic        done;
  logic        busy;
  logic [47:0] nco_frequency;
  logic [23:0] nco_rate;

  always #4.069 clk = !clk;

  doppler_predictor dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (start),
    .sat_position_x     (sat_position[0]),
    .sat_position_y     (sat_position[1]),
    .sat_position_z     (sat_position[2]),
    .sat_velocity_x     (sat_velocity[0]),
    .sat_velocity_y     (sat_velocity[1]),
    .sat_velocity_z     (sat_velocity[2]),
    .sat_acceleration_x (sat_acceleration[0]),
    .sat_acceleration_y (sat_acceleration[1]),
    .sat_acceleration_z (sat_acceleration[2]),
    .epoch_tag          (epoch_tag),
    .ue_position_x      (ue_position[0]),
    .ue_position_y      (ue_position[1]),
    .ue_position_z      (ue_position[2]),
    .carrier            (carrier),
    .gnss_tag           (gnss_tag),
    .gnss_cycles        (gnss_cycles),
    .done               (done),
    .busy               (busy),
    .nco_frequency      (nco_frequency),
    .nco_rate           (nco_rate)
  );

  // =========================================================================
  // Checks outside the runs
  // =========================================================================

  logic [47:0] held_frequency;
  logic [23:0] held_rate;
  int          errors = 0;
  int          hold_errors = 0;

  always @(posedge clk) begin
    if (rst_n && !done && (nco_frequency !== held_frequency || nco_rate !== held_rate)) begin
      $display("FAIL words changed without done");
      hold_errors <= hold_errors + 1;
    end
    if (rst_n && done && busy) begin
      $display("FAIL busy with done");
      hold_errors <= hold_errors + 1;
    end
    held_frequency <= nco_frequency;
    held_rate      <= nco_rate;
  end

  // =========================================================================
  // Vectors
  // =========================================================================

  initial begin
    string       path;
    string       line;
    int          file;
    int          fields;
    static int   cases = 0;
    int          cycles;
    static int   worst_cycles = 0;
    logic [47:0] expected_frequency;
    logic [23:0] expected_rate;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/predictor/vectors.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $fatal(1);
    end

    foreach (sat_position[i]) begin
      sat_position[i]     = '0;
      sat_velocity[i]     = '0;
      sat_acceleration[i] = '0;
      ue_position[i]      = '0;
    end
    epoch_tag   = '0;
    carrier     = '0;
    gnss_tag    = '0;
    gnss_cycles = '0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                       sat_position[0], sat_position[1], sat_position[2],
                       sat_velocity[0], sat_velocity[1], sat_velocity[2],
                       sat_acceleration[0], sat_acceleration[1], sat_acceleration[2],
                       epoch_tag, ue_position[0], ue_position[1], ue_position[2],
                       carrier, gnss_tag, gnss_cycles, expected_frequency, expected_rate);
      if (fields != 18) begin
        $display("FAIL malformed vector line %0d: %s", cases + 1, line);
        $fatal(1);
      end

      // start pulse, then disturb the time inputs to prove they were captured
      @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start       = 1'b0;
      gnss_tag    = gnss_tag ^ 24'h5A5A5A;
      gnss_cycles = ~gnss_cycles;
      cycles      = 0;

      // a second start while busy must be ignored
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      cycles++;

      while (!done && cycles <= CYCLE_LIMIT) begin
        @(negedge clk);
        cycles++;
      end
      if (!done) begin
        $display("FAIL case %0d: no done within %0d cycles", cases, CYCLE_LIMIT);
        errors++;
      end else if (nco_frequency !== expected_frequency || nco_rate !== expected_rate) begin
        $display("FAIL case %0d: F %h R %h, model F %h R %h", cases, nco_frequency, nco_rate,
                 expected_frequency, expected_rate);
        errors++;
      end
      if (cycles > worst_cycles) begin
        worst_cycles = cycles;
      end
      cases++;
      repeat (3) @(negedge clk);
    end
    $fclose(file);

    errors += hold_errors;
    if (cases == 0) begin
      $display("FAIL no vectors in %s", path);
      errors++;
    end
    $display("FIGURE predictor_cycles %0d", worst_cycles);
    if (errors == 0) begin
      $display("PASS %0d cases, done at most %0d edges after the edge that took start", cases, worst_cycles);
    end else begin
      $display("FAIL %0d errors in %0d cases", errors, cases);
    end
    $finish;
  end

endmodule
