// ---------------------------------------------------------------------------
// ntn_sync_engine_tb.sv : self-checking top-level testbench
// ---------------------------------------------------------------------------

module ntn_sync_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  // =========================================================================
  // Run options
  // =========================================================================

  string       test_name   = "workload";
  int unsigned seed        = 1;
  real         clk_period  = 8.138;
  real         hclk_period = 20.833;
  real         hclk_offset = 0.0;
  int unsigned random_state = 0;

  // =========================================================================
  // Clocks and resets
  // =========================================================================

  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;


  // =========================================================================
  // Engine and bench units
  // =========================================================================

  logic [11:0] sample_in_i;
  logic [11:0] sample_in_q;
  logic        sample_in_valid;
  logic [11:0] sample_out_i;
  logic [11:0] sample_out_q;
  logic        sample_out_valid;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic        result_valid;
  logic [31:0] result_data;
  logic        result_ready;
  logic        timer_frame_strobe    = 1'b0;
  logic        timer_subframe_strobe = 1'b0;
  logic        gnss_epoch_strobe     = 1'b0;
  logic [23:0] gnss_time_tag         = '0;
  logic        test_mode             = 1'b0;
  logic [7:0]  scan_out;

  ntn_sync_engine dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .hclk                  (hclk),
    .hresetn               (hresetn),
    .sample_in_i           (sample_in_i),
    .sample_in_q           (sample_in_q),
    .sample_in_valid       (sample_in_valid),
    .sample_out_i          (sample_out_i),
    .sample_out_q          (sample_out_q),
    .sample_out_valid      (sample_out_valid),
    .hsel                  (hsel),
    .haddr                 (haddr),
    .htrans                (htrans),
    .hwrite                (hwrite),
    .hsize                 (hsize),
    .hwdata                (hwdata),
    .hready                (hready),
    .hrdata                (hrdata),
    .hreadyout             (hreadyout),
    .hresp                 (hresp),
    .irq                   (irq),
    .result_valid          (result_valid),
    .result_data           (result_data),
    .result_ready          (result_ready),
    .timer_frame_strobe    (timer_frame_strobe),
    .timer_subframe_strobe (timer_subframe_strobe),
    .gnss_epoch_strobe     (gnss_epoch_strobe),
    .gnss_time_tag         (gnss_time_tag),
    .scan_en               (1'b0),
    .test_mode             (test_mode),
    .scan_in               (8'h00),
    .scan_out              (scan_out)
  );

  ahb_master ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  result_consumer results (
    .rst_n        (rst_n),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_ready (result_ready)
  );

  sample_port samples (
    .rst_n            (rst_n),
    .sample_in_i      (sample_in_i),
    .sample_in_q      (sample_in_q),
    .sample_in_valid  (sample_in_valid),
    .sample_out_i     (sample_out_i),
    .sample_out_q     (sample_out_q),
    .sample_out_valid (sample_out_valid)
  );

  case_files cases ();

  // =========================================================================
  // Shared state
  // =========================================================================

  typedef struct packed {
    logic [2:0]  capture;
    logic [15:0] cycles;
    longint      measured;
    logic        measured_valid;
    logic        after_idle;
    longint      seen_cycle;
  } completion_t;

  typedef struct packed {
    longint      ready_cycle;
    int          index;
  } request_t;

  int          lanes = 4;
  bit          lanes_known = 1'b0;

  // stream position, kept by every strobe and sample
  int          subframe_index = -1;
  int          subframe9_samples = 0;
  int          sf8_count = 0;
  bit          prediction_pending = 1'b0;
  longint      last_sf9_end_cycle = -1;
  longint      last_sf9_sample_cycle = -1;
  longint      sf9_end_history[$];
  longint      sf9_count_history[$];
  int          sf9_end_count = 0;

  // completion records and the search relation
  completion_t completions[$];
  int          completion_count = 0;

  // Fired at every strobe, new record and end of playback. Long waits sleep on it,
  // because a wait on an expression is re-evaluated in every time step.
  event        stream_event;
  int          records_processed = 0;
  int          relation_offset = -1;
  longint      search_cycles_max = 0;
  int          peak_records = 0;

  // checks queued for the hclk side during case playback
  request_t    nco_requests[$];
  request_t    tag_requests[$];
  int          search_requests[$];
  int          peak_requests[$];
  bit          service_enabled = 1'b0;
  bit          service_busy = 1'b0;
  bit          hammer_active = 1'b0;

  // irq and reset watch
  longint      irq_high_cycles = 0;
  realtime     rst_fall_time = 0.0;
  realtime     rst_rise_time = 0.0;
  realtime     clk_rise_time = 0.0;
  bit          hold_samples = 1'b0;
  bit          stop_frames = 1'b0;

  // =========================================================================
  // Small helpers
  // =========================================================================

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic int search_budget();
    return SEARCH_BUDGET / lanes;
  endfunction

  // Search schedule
  localparam int CELL_COUNT         = 504;
  localparam int PASS_CYCLES        = 132;
  localparam int DRAIN_SPACING      = 4;
  localparam int PIPELINE_CYCLES    = 35;
  localparam int EXTRACT_DONE_EDGES = 36;

  // Edges from the one that samples search_start to the last bank write
  function automatic int search_schedule_cycles();
    int passes;
    int entries;
    passes = (CELL_COUNT + lanes - 1) / lanes;
    entries = 4 * (CELL_COUNT - (passes - 1) * lanes);
    return PASS_CYCLES * passes + DRAIN_SPACING * (entries - 1) + PIPELINE_CYCLES;
  endfunction

  // Count of a completion record from the strobe that ends subframe 9 and the edge that
  // took its last sample. The documents fix the start to the edge only when extract_done
  // is the later event, so a strobe after it gives no figure (-1).
  function automatic longint schedule_count(longint strobe_cycle, longint last_sample_cycle);
    longint done_cycle;
    if (last_sample_cycle < 0)
      return -1;
    done_cycle = last_sample_cycle + EXTRACT_DONE_EDGES;
    if (done_cycle < strobe_cycle + 2)
      return -1;
    return done_cycle + 2 + search_schedule_cycles() - strobe_cycle;
  endfunction

  // Long waits sleep to the middle of the last cycle instead of waking at every edge
  task automatic clk_wait(longint count);
    if (count <= 0)
      return;
    @(negedge clk);
    if (count > 1) begin
      #((real'(count - 1) - 0.5) * clk_period);
      @(negedge clk);
    end
  endtask

  task automatic hclk_wait(longint count);
    if (count <= 0)
      return;
    @(negedge hclk);
    if (count > 1) begin
      #((real'(count - 1) - 0.5) * hclk_period);
      @(negedge hclk);
    end
  endtask

  task automatic wait_clk_cycle(longint cycle);
    if (clk_cycle < cycle)
      clk_wait(cycle - clk_cycle);
  endtask

  // =========================================================================
  // Register access
  // =========================================================================

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    ahb.read(address, data);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, bit may_wait = 1'b0);
    ahb.write(address, data, may_wait);
  endtask

  task automatic read_status(output logic [31:0] data);
    ahb.read(STATUS, data);
  endtask

  // Poll STATUS until the masked bits match
  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int limit_hclk, string what);
    logic [31:0] status;
    longint start;
    start = hclk_cycle;
    forever begin
      read_status(status);
      if ((status & mask) == (value & mask))
        break;
      if (hclk_cycle - start > limit_hclk) begin
        fail($sformatf("%s: STATUS 0x%03h after %0d hclk cycles, expected bits 0x%03h under mask 0x%03h",
                       what, status, limit_hclk, value, mask));
        break;
      end
    end
  endtask

  task automatic expect_status(logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] status;
    read_status(status);
    if ((status & mask) != (value & mask))
      fail($sformatf("%s: STATUS 0x%03h, expected bits 0x%03h under mask 0x%03h", what, status, value, mask));
  endtask

  task automatic commit_and_wait(string what);
    reg_write(CMD, CMD_COMMIT);
    wait_status((1 << ST_COMMIT_PENDING) | (1 << ST_CONFIG_VALID), 1 << ST_CONFIG_VALID, 3000, what);
  endtask

  // Staged configuration sets of the bench's own runs
  function automatic logic [31:0] staged_value(int set, int index);
    logic [31:0] set_a [STAGED_COUNT];
    logic [31:0] set_b [STAGED_COUNT];
    set_a = '{32'd6800000, 32'd1200000, 32'd1000000,
              -32'sd1024000, 32'd6656000, 32'd3072000,
              -32'sd491520, -32'sd85197, -32'sd72090,
              32'd1000,
              32'd6300000, 32'd800000, 32'd600000,
              32'd2000000000, 32'h0600_0000};
    set_b = '{32'd6500000, -32'sd2000000, 32'd1800000,
              32'd2048000, 32'd6144000, -32'sd3584000,
              -32'sd458752, 32'd141000, -32'sd126000,
              32'd1000,
              32'd6290000, 32'd820000, 32'd640000,
              32'd1995000000, 32'hFA00_0300};
    return (set == 0) ? set_a[index] : set_b[index];
  endfunction

  task automatic write_staged_set(int set);
    for (int index = 0; index < STAGED_COUNT; index++)
      reg_write(STAGED_FIRST + 12'(4 * index), staged_value(set, index));
  endtask

  // =========================================================================
  // Timer, GNSS and sample stream
  // =========================================================================

  // Stream bookkeeping for a strobe taken at the given edge
  function automatic void track_strobe(bit frame, longint cycle);
    -> stream_event;
    if (subframe_index == 9 && subframe9_samples >= SUBFRAME9_SAMPLES) begin
      last_sf9_end_cycle = cycle;
      sf9_end_history.push_back(cycle);
      sf9_count_history.push_back(schedule_count(cycle, last_sf9_sample_cycle));
      if (sf9_end_history.size() > 64) begin
        void'(sf9_end_history.pop_front());
        void'(sf9_count_history.pop_front());
      end
      sf9_end_count++;
    end
    if (frame)
      subframe_index = 0;
    else if (subframe_index >= 0)
      subframe_index++;
    if (subframe_index == 8) begin
      sf8_count++;
      prediction_pending = 1'b1;
    end
    if (subframe_index == 9) begin
      subframe9_samples = 0;
      if (prediction_pending) begin
        request_t request;
        request.ready_cycle = cycle + 64;
        request.index = sf8_count - 1;
        nco_requests.push_back(request);
      end
      prediction_pending = 1'b0;
    end
  endfunction

  // Called before the edge that takes the sample
  function automatic void track_sample();
    if (subframe_index == 9) begin
      subframe9_samples++;
      if (subframe9_samples == SUBFRAME9_SAMPLES)
        last_sf9_sample_cycle = clk_cycle + 1;
    end
  endfunction

  function automatic void reset_stream_tracking();
    subframe_index = -1;
    subframe9_samples = 0;
    prediction_pending = 1'b0;
    last_sf9_end_cycle = -1;
    last_sf9_sample_cycle = -1;
    sf9_end_history.delete();
    sf9_count_history.delete();
    nco_requests.delete();
  endfunction

  // Pulses for the coming edge, called at a falling edge of clk
  function automatic void strobe_now(bit frame);
    timer_subframe_strobe = 1'b1;
    timer_frame_strobe = frame;
    track_strobe(frame, clk_cycle + 1);
  endfunction

  function automatic void epoch_now(logic [23:0] tag);
    gnss_epoch_strobe = 1'b1;
    gnss_time_tag = tag;
  endfunction

  function automatic void pulses_idle();
    timer_subframe_strobe = 1'b0;
    timer_frame_strobe = 1'b0;
    gnss_epoch_strobe = 1'b0;
    samples.idle_now();
  endfunction

  function automatic void strobes_idle();
    timer_subframe_strobe = 1'b0;
    timer_frame_strobe = 1'b0;
  endfunction

  // Wait for the falling edge before edge cycle
  task automatic align_to(longint cycle);
    @(negedge clk);
    if (clk_cycle + 1 < cycle) begin
      #((real'(cycle - 1 - clk_cycle) - 0.5) * clk_period);
      @(negedge clk);
    end
    if (clk_cycle + 1 > cycle)
      fail($sformatf("bench late for an event at clk %0d", cycle));
  endtask

  task automatic strobe_at(longint cycle, bit frame);
    align_to(cycle);
    strobe_now(frame);
    @(negedge clk);
    strobes_idle();
  endtask

  // May run beside the frame process, so it clears only its own pulse
  task automatic epoch_at(longint cycle, logic [23:0] tag);
    align_to(cycle);
    epoch_now(tag);
    @(negedge clk);
    gnss_epoch_strobe = 1'b0;
  endtask

  function automatic logic [11:0] random_sample();
    return 12'(random_range(-1200, 1200));
  endfunction

  function automatic logic [11:0] full_scale_sample();
    return 12'(random_range(-2048, 2047));
  endfunction

  // One compressed frame: short subframes 0 to 7, subframe 8 long enough for the
  // prediction, then subframe 9 with its samples. The next frame strobe ends it.
  longint sf8_strobe_cycle = 0;
  longint last_sample_cycle = 0;

  task automatic frame_head(output longint sf9);
    longint start;
    int     gap;
    gap = search_budget() + 200;
    start = clk_cycle + 2;
    if (start < last_sample_cycle + 16)
      start = last_sample_cycle + 16;
    strobe_at(start, 1'b1);
    for (int subframe = 1; subframe <= 7; subframe++)
      strobe_at(start + 4 * subframe, 1'b0);
    sf8_strobe_cycle = start + gap - 4200;
    strobe_at(sf8_strobe_cycle, 1'b0);
    sf9 = start + gap;
  endtask

  task automatic own_frame(int spacing = 16, int sample_total = SUBFRAME9_SAMPLES, bit full_scale = 1'b0);
    longint sf9;
    frame_head(sf9);
    strobe_at(sf9, 1'b0);
    for (int index = 0; index < sample_total; index++) begin
      longint when;
      when = sf9 + 16 + longint'(index) * spacing;
      align_to(when);
      // another process may own the sample port after a reset
      if (!hold_samples && rst_n && samples.edges_since_release() >= 3 &&
          clk_cycle + 1 - samples.last_accept_cycle >= 16) begin
        if (full_scale)
          samples.drive_now(full_scale_sample(), full_scale_sample());
        else
          samples.drive_now(random_sample(), random_sample());
        track_sample();
        @(negedge clk);
        samples.idle_now();
      end
    end
    last_sample_cycle = clk_cycle;
  endtask

  // The strobe that ends the last subframe 9, a frame strobe unless told
  task automatic close_frame(bit frame = 1'b1);
    longint start;
    start = clk_cycle + 2;
    if (start < last_sample_cycle + 16)
      start = last_sample_cycle + 16;
    strobe_at(start, frame);
  endtask

  // =========================================================================
  // Monitors
  // =========================================================================

  // hclk side held in reset
  function automatic void hclk_falling_edge();
    if (!hresetn) begin
      if (irq !== 1'b0)
        fail("irq not 0 while hresetn is low");
      if (hreadyout !== 1'b1)
        fail("hreadyout not 1 while hresetn is low");
    end
    if (irq === 1'b1)
      irq_high_cycles++;
  endfunction

  always @(negedge rst_n)
    rst_fall_time = $realtime;

  always @(posedge rst_n)
    rst_rise_time = $realtime;

  // Port monitors, and completion and peak records as they arrive
  function automatic void clk_falling_edge();
    samples.monitor();
    results.tick();
    if (records_processed < results.records.size())
      -> stream_event;
    while (records_processed < results.records.size()) begin
      record_t item;
      item = results.records[records_processed];
      records_processed++;
      if (item.kind == RECORD_COMPLETION)
        check_completion(item);
      else
        peak_records++;
    end
  endfunction

  // The last strobe that ended a subframe 9 at or before the given cycle
  function automatic longint strobe_before(longint cycle);
    for (int index = sf9_end_history.size() - 1; index >= 0; index--)
      if (sf9_end_history[index] <= cycle)
        return sf9_end_history[index];
    return -1;
  endfunction

  // Count of the subframe 9 end that the record belongs to. A record that waited in
  // the queue goes with the last end whose search could be over by then.
  function automatic longint count_for_record(record_t item);
    for (int index = sf9_end_history.size() - 1; index >= 0; index--) begin
      if (item.after_idle && sf9_end_history[index] <= item.presented_cycle)
        return sf9_count_history[index];
      if (!item.after_idle && sf9_count_history[index] >= 0 &&
          sf9_end_history[index] + sf9_count_history[index] < item.presented_cycle)
        return sf9_count_history[index];
    end
    return -2;
  endfunction

  function automatic void check_completion(record_t item);
    completion_t entry;
    int relation;
    longint expected;
    entry.capture = item.word0[27:25];
    entry.cycles = item.word0[15:0];
    entry.seen_cycle = item.presented_cycle;
    entry.measured_valid = 1'b0;
    entry.after_idle = item.after_idle;
    entry.measured = 0;
    if (item.word0[24:16] != 0)
      fail($sformatf("completion record 0x%08h: bits 24:16 not 0", item.word0));

    expected = count_for_record(item);
    if (expected == -2)
      fail($sformatf("capture %0d: completion record with no complete subframe 9 before it", entry.capture));
    else if (expected < 0)
      fail($sformatf("capture %0d: its subframe 9 ended after extract_done, so the schedule gives no count",
                     entry.capture));
    else if (longint'(entry.cycles) != expected)
      fail($sformatf("capture %0d: completion record counts %0d search cycles, the search schedule %0d",
                     entry.capture, entry.cycles, expected));
    if (lanes_known && int'(entry.cycles) * lanes > SEARCH_BUDGET)
      fail($sformatf("capture %0d: search of %0d cycles over the bound 70,200 / %0d = %0d",
                     entry.capture, entry.cycles, lanes, search_budget()));
    if (item.after_idle && strobe_before(item.presented_cycle) >= 0) begin
      entry.measured = item.presented_cycle - strobe_before(item.presented_cycle);
      entry.measured_valid = 1'b1;
      relation = int'(entry.measured) - int'(entry.cycles);
      if (relation < 0 || relation > 3)
        fail($sformatf("capture %0d: %0d cycles from strobe to result_valid against a count of %0d",
                       entry.capture, entry.measured, entry.cycles));
      else if (relation_offset < 0)
        relation_offset = relation;
      else if (relation != relation_offset)
        fail($sformatf("capture %0d: strobe to result_valid is count + %0d, earlier captures count + %0d",
                       entry.capture, relation, relation_offset));
      if (lanes_known && (entry.measured - 1) * lanes > SEARCH_BUDGET)
        fail($sformatf("capture %0d: completion record %0d cycles after the strobe, bound %0d",
                       entry.capture, entry.measured, search_budget()));
      if (entry.measured > search_cycles_max)
        search_cycles_max = entry.measured;
    end
    completions.push_back(entry);
    completion_count++;
    if (service_enabled)
      search_requests.push_back(int'(entry.cycles));
  endfunction

  // =========================================================================
  // Power-up and resets
  // =========================================================================

  // hresetn is released at a falling edge of hclk, so the next rising edge is the first one out of reset
  task automatic release_hresetn();
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // Returns at the falling edge before the first rising edge that may take a sample
  task automatic wait_samples_allowed();
    do
      @(negedge clk);
    while (!(rst_n && samples.edges_since_release() >= 3));
  endtask

  task automatic power_up();
    logic [31:0] data;
    rst_n = 1'b0;
    hresetn = 1'b0;
    hclk_wait(4);
    #(37.0 + (seed % 11));
    rst_n = 1'b1;
    release_hresetn();
    wait_samples_allowed();
    wait_status(1 << ST_CLK_RESET, 0, 20, "power-up");
    reg_read(INFO, data);
    lanes = int'(data[3:0]);
    if (lanes < 4 || lanes > 8) begin
      fail($sformatf("INFO reads %0d lanes, outside 4 to 8", lanes));
      lanes = 4;
    end
    lanes_known = 1'b1;
    samples.zero_phase = 1'b1;
  endtask

  // Power-up values of every register
  task automatic check_reset_values(string what);
    ahb.expect_read(ID, ID_VALUE);
    ahb.expect_read(INFO, lanes, 32'hF);
    ahb.expect_read(CMD, 0);
    ahb.expect_read(CONTROL, 0, 32'h1);
    ahb.expect_read(STATUS, 0, 32'h7FF);
    ahb.expect_read(IRQ_STATUS, 0, 32'h7);
    ahb.expect_read(IRQ_ENABLE, 0, 32'h7);
    ahb.expect_read(SEARCH_CYCLES, 0, 32'hFFFF);
    ahb.expect_read(PEAK_CELL, 0, 32'h1FFF);
    ahb.expect_read(PEAK_METRIC, 0);
    ahb.expect_read(NCO_FREQ_HI, 0);
    ahb.expect_read(NCO_FREQ_LO, 0, 32'hFFFF);
    ahb.expect_read(NCO_RATE, 0, 32'hFF_FFFF);
    ahb.expect_read(GNSS_TAG, 0, 32'hFF_FFFF);
    for (int index = 0; index < STAGED_COUNT; index++)
      ahb.expect_read(STAGED_FIRST + 12'(4 * index), 0, staged_mask(index));
    if (irq !== 1'b0)
      fail($sformatf("%s: irq set with every register at its reset value", what));
  endtask

  function automatic logic [31:0] staged_mask(int index);
    return (STAGED_FIRST + 4 * index == EPOCH_TAG) ? 32'hFF_FFFF : 32'hFFFF_FFFF;
  endfunction

  // =========================================================================
  // Case playback
  // =========================================================================

  bit playback_done = 1'b0;

  // Steps 1 and 2 of a case: registers, then the STATUS bits it needs
  task automatic case_setup();
    for (int index = 0; index < cases.register_count; index++)
      reg_write(cases.registers[index][43:32], cases.registers[index][31:0], 1'b1);
    wait_status(cases.status_required, cases.status_required, 3000, {"case ", cases.name, " setup"});
  endtask

  // Step 3: every event on the clk ports
  task automatic play_events();
    longint target;
    int sample_index;
    sample_index = 0;
    @(negedge clk);
    target = clk_cycle + 1;
    for (int index = 0; index < cases.event_count; index++) begin
      logic [7:0]  flags;
      logic [23:0] payload;
      flags = cases.event_flags(index);
      payload = cases.event_payload(index);
      if (cases.event_gap(index) == 0)
        fail($sformatf("case %s: event %0d has no gap", cases.name, index));
      target += cases.event_gap(index);
      if (clk_cycle + 1 < target) begin
        @(negedge clk);
        pulses_idle();
        if (clk_cycle + 1 < target) begin
          #((real'(target - 1 - clk_cycle) - 0.5) * clk_period);
          @(negedge clk);
        end
      end
      // flags: sample, subframe strobe, frame strobe, epoch, and end in bit 7
      if (flags[7])
        break;
      if (flags[0]) begin
        if (sample_index >= cases.sample_count) begin
          fail($sformatf("case %s: more samples than sample_out.hex", cases.name));
          samples.drive_now(payload[11:0], payload[23:12]);
        end else begin
          samples.drive_now(payload[11:0], payload[23:12], 1'b1,
                            cases.samples[sample_index][11:0], cases.samples[sample_index][23:12]);
        end
        sample_index++;
        track_sample();
      end
      if (flags[1])
        strobe_now(flags[2]);
      if (flags[3]) begin
        request_t request;
        epoch_now(payload);
        request.ready_cycle = clk_cycle + 64;
        request.index = int'(payload);
        tag_requests.push_back(request);
      end
    end
    @(negedge clk);
    pulses_idle();
    if (sample_index != cases.sample_count)
      fail($sformatf("case %s: %0d samples played, sample_out.hex holds %0d", cases.name, sample_index,
                     cases.sample_count));
    if (sf8_count != cases.nco_count)
      fail($sformatf("case %s: %0d subframe 8 strobes, nco.hex holds %0d predictions", cases.name, sf8_count,
                     cases.nco_count));
    clk_wait(16);
    playback_done = 1'b1;
    -> stream_event;
  endtask

  // hclk side of playback: predictions, time tags, search counts and the peak
  task automatic serve_checks();
    logic [31:0] high;
    logic [31:0] low;
    logic [31:0] rate;
    logic [71:0] expected;
    forever begin
      service_busy = 1'b0;
      if (hammer_active) begin
        hclk_wait(4);
        continue;
      end
      service_busy = 1'b1;
      if (nco_requests.size() != 0 && clk_cycle >= nco_requests[0].ready_cycle) begin
        request_t request;
        request = nco_requests.pop_front();
        reg_read(NCO_FREQ_HI, high);
        reg_read(NCO_FREQ_LO, low);
        reg_read(NCO_RATE, rate);
        if (request.index >= cases.nco_count) begin
          fail($sformatf("prediction %0d not in nco.hex", request.index));
        end else begin
          expected = cases.nco[request.index];
          if (high !== expected[71:40] || low[15:0] !== expected[39:24] || rate[23:0] !== expected[23:0])
            fail($sformatf("prediction %0d: F 0x%08h%04h R 0x%06h, expected F 0x%012h R 0x%06h",
                           request.index, high, low[15:0], rate[23:0], expected[71:24], expected[23:0]));
        end
      end else if (tag_requests.size() != 0 && clk_cycle >= tag_requests[0].ready_cycle) begin
        request_t request;
        request = tag_requests.pop_front();
        ahb.expect_read(GNSS_TAG, request.index, 32'hFF_FFFF);
        ahb.expect_read(STATUS, 1 << ST_TIME_VALID, 1 << ST_TIME_VALID);
      end else if (search_requests.size() != 0) begin
        int cycles;
        cycles = search_requests.pop_front();
        hclk_wait(8);
        ahb.expect_read(SEARCH_CYCLES, cycles, 32'hFFFF);
      end else if (peak_requests.size() != 0) begin
        void'(peak_requests.pop_front());
        hclk_wait(8);
        check_peak_registers();
      end else if (playback_done) begin
        break;
      end else begin
        service_busy = 1'b0;
        hclk_wait(8);
      end
    end
    service_busy = 1'b0;
  endtask

  // PEAK_CELL and PEAK_METRIC against the last peak record
  task automatic check_peak_registers();
    record_t item;
    bit found;
    found = 1'b0;
    for (int index = results.records.size() - 1; index >= 0 && !found; index--)
      if (results.records[index].kind == RECORD_PEAK) begin
        item = results.records[index];
        found = 1'b1;
      end
    if (!found) begin
      fail("no peak record to compare PEAK_CELL with");
    end else begin
      ahb.expect_read(PEAK_CELL, {19'd0, item.word0[12:0]}, 32'h1FFF);
      ahb.expect_read(PEAK_METRIC, item.word1);
    end
  endtask

  // Step 4: every expected result word
  task automatic check_case_records(int first_record);
    logic [31:0] words[$];
    for (int index = first_record; index < results.records.size(); index++) begin
      words.push_back(results.records[index].word0);
      if (results.records[index].kind == RECORD_PEAK)
        words.push_back(results.records[index].word1);
    end
    if (words.size() != cases.record_count)
      fail($sformatf("case %s: %0d result words, expected %0d", cases.name, words.size(), cases.record_count));
    for (int index = 0; index < words.size() && index < cases.record_count; index++) begin
      logic [31:0] mask;
      logic [31:0] value;
      mask = cases.records[index][63:32];
      value = cases.records[index][31:0];
      if ((words[index] & mask) !== (value & mask))
        fail($sformatf("case %s: result word %0d is 0x%08h, expected 0x%08h under mask 0x%08h",
                       cases.name, index, words[index], value, mask));
    end
  endtask

  // A whole case from reset to its last result word
  task automatic run_case(string name, bit hammer = 1'b0);
    int first_record;
    int first_completion;
    bit continuous;
    logic [31:0] data;
    if (!cases.load(name))
      return;
    continuous = 1'b0;
    for (int index = 0; index < cases.register_count; index++)
      if (cases.registers[index][43:32] == CONTROL && cases.registers[index][0])
        continuous = 1'b1;
    reset_both_for_case();
    case_setup();
    reg_write(IRQ_ENABLE, 32'h7);
    reg_write(IRQ_STATUS, 32'h7);
    reset_stream_tracking();
    sf8_count = 0;
    first_record = results.records.size();
    first_completion = completions.size();
    relation_offset = -1;
    playback_done = 1'b0;
    service_enabled = 1'b1;
    samples.zero_phase = 1'b0;
    fork
      play_events();
      serve_case_checks(hammer);
    join
    service_enabled = 1'b0;
    if (!samples.idle())
      fail($sformatf("case %s: samples still in flight at the end", name));
    check_case_records(first_record);
    if (cases.capture_count > 0) begin
      if (completions.size() - first_completion != cases.capture_count)
        fail($sformatf("case %s: %0d completion records, expected %0d", name,
                       completions.size() - first_completion, cases.capture_count));
      // a record queued behind another was not presented at once, so it has no measurement
      for (int index = first_completion; index < completions.size(); index++)
        if (completions[index].after_idle && !completions[index].measured_valid)
          fail($sformatf("case %s: capture %0d search not measured", name, completions[index].capture));

      // The search schedule does not depend on the data, and every capture of a case ends its
      // subframe 9 in the same way, so every count must be the same.
      for (int index = first_completion + 1; index < completions.size(); index++)
        if (completions[index].cycles != completions[first_completion].cycles)
          fail($sformatf("case %s: completion %0d (capture %0d) counts %0d search cycles, the first one %0d",
                         name, index - first_completion, completions[index].capture, completions[index].cycles,
                         completions[first_completion].cycles));
      if (continuous) begin
        reg_write(CMD, CMD_STOP);
        wait_status(1 << ST_RUNNING, 0, 10, {"case ", name, ": STOP after the last window"});
      end
      reg_read(IRQ_STATUS, data);
      if (data[IRQ_WINDOW_DONE] !== 1'b1)
        fail($sformatf("case %s: IRQ_STATUS 0x%0h without WINDOW_DONE after the window", name, data));
      if (irq !== 1'b1)
        fail($sformatf("case %s: irq low with WINDOW_DONE enabled", name));
      reg_write(IRQ_STATUS, 32'h7);
      hclk_wait(2);
      ahb.expect_read(IRQ_STATUS, 0, 32'h7);
      hclk_wait(1);
      if (irq !== 1'b0)
        fail($sformatf("case %s: irq still high after IRQ_STATUS was cleared", name));
      ahb.expect_read(STATUS, 0, (1 << ST_RUNNING) | (1 << ST_SEARCHING));
    end
  endtask

  task automatic serve_case_checks(bit hammer);
    fork
      serve_checks();
      begin
        int peaks_before;
        peaks_before = peak_records;
        while (!playback_done) begin
          while (!(peak_records != peaks_before || playback_done))
            @(stream_event);
          if (peak_records != peaks_before) begin
            peaks_before = peak_records;
            peak_requests.push_back(peak_records);
          end
        end
      end
      if (hammer)
        hammer_capture_done();
    join
  endtask

  task automatic reset_both_for_case();
    rst_n = 1'b0;
    hresetn = 1'b0;
    hclk_wait(3);
    #(110.0);
    rst_n = 1'b1;
    release_hresetn();
    wait_samples_allowed();
    wait_status(1 << ST_CLK_RESET, 0, 20, "case reset");
    results.clear();
    records_processed = 0;
    completions.delete();
    completion_count = 0;
    peak_records = 0;
  endtask

  // W1C of CAPTURE_DONE on every hclk cycle across the moment capture 1 sets it.
  // A W1C in the set cycle must leave the bit set, so irq must still rise once.
  task automatic hammer_capture_done();
    longint expected_seen;
    longint first_end;
    longint irq_before;
    while (!(completion_count >= 1 || playback_done))
      @(stream_event);
    if (playback_done)
      return;
    if (!completions[0].measured_valid) begin
      fail("capture 0 not measured, no W1C hammer");
      return;
    end
    first_end = last_sf9_end_cycle;
    while (!(last_sf9_end_cycle != first_end || playback_done))
      @(stream_event);
    if (playback_done)
      return;
    expected_seen = last_sf9_end_cycle + completions[0].measured;
    wait_clk_cycle(expected_seen - 100);
    // the register port is shared with the playback checks
    wait (!service_busy);
    hammer_active = 1'b1;
    reg_write(IRQ_STATUS, 32'h7);
    hclk_wait(2);
    if (irq !== 1'b0)
      fail("irq high before the W1C hammer");
    irq_before = irq_high_cycles;
    for (int index = 0; index < 120; index++)
      ahb.push(1'b1, IRQ_STATUS, 32'h4);
    ahb.run();
    for (int index = 0; index < 120; index++)
      if (ahb.responses[index].error !== 1'b0 || ahb.responses[index].waits != 0)
        fail("W1C write to IRQ_STATUS not OKAY without wait states");
    hclk_wait(2);
    if (completions.size() < 2)
      fail("W1C hammer: capture 1 completion not seen within the hammer window");
    else if (completions[1].seen_cycle > clk_cycle - 40)
      fail("W1C hammer ended too close to the completion of capture 1");
    if (irq_high_cycles == irq_before)
      fail("CAPTURE_DONE of capture 1 lost: irq never rose while W1C writes ran across its set cycle");
    ahb.expect_read(IRQ_STATUS, 0, 32'h4);
    hammer_active = 1'b0;
  endtask

  // =========================================================================
  // Runs
  // =========================================================================

  // -------------------------------------------------------------------------
  // workload, cases and nco_load
  // -------------------------------------------------------------------------

  task automatic run_workload();
    run_case("workload", 1'b1);
    if (search_cycles_max == 0)
      fail("workload: no search measured");
    if (samples.latency_max < 0 || samples.latency_min != samples.latency_max)
      fail($sformatf("workload: sample latency from %0d to %0d cycles", samples.latency_min, samples.latency_max));
    $display("FIGURE search_cycles %0d", search_cycles_max);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE sample_latency_cycles %0d", samples.latency_max);
  endtask

  // The expected records do not depend on result_ready, so these cases run with short stalls
  task automatic run_cases();
    results.mode = READY_PATTERN;
    results.stall_seed = seed;
    run_case("cell0");
    run_case("frames0246");
    if (results.stalled_cycles == 0)
      fail("cases: the stall pattern never met a valid result word");
  endtask

  task automatic run_nco_load();
    int records_before;
    int ends_before;

    run_case("nco_load");

    // no epoch yet: no prediction, no window
    reset_both_for_case();
    write_staged_set(0);
    reg_write(IRQ_ENABLE, 32'h7);
    commit_and_wait("nco_load, commit before any epoch");
    reg_write(CMD, CMD_START);
    wait_status((1 << ST_RUNNING) | (1 << ST_TIME_VALID), 1 << ST_RUNNING, 20, "START before any epoch");
    reset_stream_tracking();
    samples.zero_phase = 1'b1;
    records_before = results.records.size();
    ends_before = sf9_end_count;
    fork
      begin
        own_frame();
        close_frame();
        clk_wait(search_budget() + 600);
      end
      begin
        while (!(sf9_end_count != ends_before))
          @(stream_event);
        repeat (20) begin
          expect_status(1 << ST_SEARCHING, 0, "search before any epoch");
          hclk_wait(200);
        end
      end
    join
    if (results.records.size() != records_before)
      fail("a result record was made before any GNSS epoch");
    ahb.expect_read(NCO_FREQ_HI, 0);
    ahb.expect_read(NCO_FREQ_LO, 0, 32'hFFFF);
    ahb.expect_read(NCO_RATE, 0, 32'hFF_FFFF);
    ahb.expect_read(IRQ_STATUS, 0, 32'h7);
    ahb.expect_read(STATUS, 0, 1 << ST_TIME_VALID);

    // the epoch makes the time valid
    epoch_at(clk_cycle + 4, 24'h00_2345);
    wait_status(1 << ST_TIME_VALID, 1 << ST_TIME_VALID, 10, "TIME_VALID after the epoch");
    ahb.expect_read(GNSS_TAG, 24'h00_2345, 32'hFF_FFFF);
    reg_write(CMD, CMD_STOP);
    wait_status(1 << ST_RUNNING, 0, 10, "STOP");

    // full-scale samples through the first loaded words, phase still 0 before them
    reset_stream_tracking();
    samples.zero_phase = 1'b0;
    samples.history.delete();
    samples.keep_history = 1'b1;
    own_frame(16, SUBFRAME9_SAMPLES, 1'b1);
    clk_wait(16);
    samples.keep_history = 1'b0;
    check_rotation();
  endtask

  // Every kept sample against the exact rotation by phi, clipped to 12 bits. The
  // table's 10-bit phase and 2,047 amplitude leave at most 11 LSB of error at full scale.
  localparam int ROTATION_TOLERANCE = 12;

  task automatic check_rotation();
    logic [31:0] high;
    logic [31:0] low;
    logic [31:0] rate;
    logic [47:0] phase;
    logic [47:0] frequency;
    logic [47:0] step;
    int          clipped;
    int          errors;
    int          worst;

    reg_read(NCO_FREQ_HI, high);
    reg_read(NCO_FREQ_LO, low);
    reg_read(NCO_RATE, rate);
    frequency = {high, low[15:0]};
    step = {{24{rate[23]}}, rate[23:0]};
    if (frequency == 0)
      fail("full-scale frame: no prediction loaded, the rotation is not tested");
    if (samples.history.size() != SUBFRAME9_SAMPLES)
      fail($sformatf("full-scale frame: %0d samples kept, expected %0d", samples.history.size(), SUBFRAME9_SAMPLES));

    phase = '0;
    clipped = 0;
    errors = 0;
    worst = 0;
    foreach (samples.history[index]) begin
      real angle;
      real ideal_i;
      real ideal_q;
      int  in_i;
      int  in_q;
      int  error_i;
      int  error_q;
      in_i = int'($signed(samples.history[index][47:36]));
      in_q = int'($signed(samples.history[index][35:24]));
      angle = 2.0 * 3.141592653589793 * real'(phase) / 281474976710656.0;
      ideal_i = real'(in_i) * $cos(angle) - real'(in_q) * $sin(angle);
      ideal_q = real'(in_i) * $sin(angle) + real'(in_q) * $cos(angle);
      if (ideal_i > 2047.0 || ideal_i < -2048.0 || ideal_q > 2047.0 || ideal_q < -2048.0)
        clipped++;
      error_i = int'($signed(samples.history[index][23:12])) - $rtoi(clip_sample(ideal_i));
      error_q = int'($signed(samples.history[index][11:0])) - $rtoi(clip_sample(ideal_q));
      if (error_i < 0)
        error_i = -error_i;
      if (error_q < 0)
        error_q = -error_q;
      if (error_i > worst)
        worst = error_i;
      if (error_q > worst)
        worst = error_q;
      if (error_i > ROTATION_TOLERANCE || error_q > ROTATION_TOLERANCE) begin
        errors++;
        if (errors <= 8)
          fail($sformatf("full-scale sample %0d: in (%0d, %0d) out (%0d, %0d), exact rotation (%0.1f, %0.1f)",
                         index, in_i, in_q, $signed(samples.history[index][23:12]),
                         $signed(samples.history[index][11:0]), ideal_i, ideal_q));
      end

      // the words are loaded with sample 0, before its phase update
      phase += frequency;
      frequency += step;
    end
    note($sformatf("full-scale frame: %0d samples beyond 12 bits after rotation, worst error %0d LSB",
                   clipped, worst));
    if (clipped < 50)
      fail($sformatf("full-scale frame: only %0d samples reach the output limits", clipped));
  endtask

  // rounded to the nearest integer, then limited to 12 bits
  function automatic real clip_sample(real value);
    real rounded;
    rounded = $floor(value + 0.5);
    if (rounded > 2047.0)
      return 2047.0;
    if (rounded < -2048.0)
      return -2048.0;
    return rounded;
  endfunction

  // -------------------------------------------------------------------------
  // continuous
  // -------------------------------------------------------------------------

  // Two windows back to back. The case starts with a reset taken in the middle of
  // a search, so that no value of that search may reach the banks afterwards.
  task automatic run_continuous();
    int ends_before;

    write_staged_set(1);
    commit_and_wait("continuous, search before the case");
    epoch_at(clk_cycle + 4, 24'h00_1200);
    wait_status(1 << ST_TIME_VALID, 1 << ST_TIME_VALID, 10, "continuous, TIME_VALID");
    reg_write(CMD, CMD_START);
    wait_status(1 << ST_RUNNING, 1 << ST_RUNNING, 10, "continuous, START");
    reset_stream_tracking();
    samples.zero_phase = 1'b0;
    ends_before = sf9_end_count;
    own_frame();
    close_frame();
    if (sf9_end_count != ends_before + 1)
      fail("continuous: the capture before the case did not end");
    clk_wait(random_range(search_budget() / 4, search_budget() / 2));
    expect_status(1 << ST_SEARCHING, 1 << ST_SEARCHING, "continuous, search before the case");

    // Stall the port from capture 4 to capture 7 of the second window, so that the
    // four completion records fill the queue. The port is released before the peak
    // record, which the sweep of about 16,200 cycles holds back.
    fork
      run_case("continuous");
      begin
        int stalled_before;
        while (!(completion_count >= 12 || playback_done))
          @(stream_event);
        if (!playback_done) begin
          @(negedge clk);
          results.mode = READY_LOW;
          stalled_before = results.stalled_cycles;
          ends_before = sf9_end_count;
          while (!(sf9_end_count >= ends_before + 4 || playback_done))
            @(stream_event);
          clk_wait(search_budget() + 100);
          if (result_valid !== 1'b1)
            fail("continuous: result_valid low with four completion records queued");
          @(negedge clk);
          results.mode = READY_ALWAYS;
          if (results.stalled_cycles - stalled_before < search_budget())
            fail("continuous: the stall across captures 4 to 7 held no record");
        end
      end
    join
    if (completion_count != 16)
      fail($sformatf("continuous: %0d completion records, expected 16", completion_count));
  endtask

  // -------------------------------------------------------------------------
  // short_capture
  // -------------------------------------------------------------------------

  localparam int SHORT_SAMPLES = 900;

  // Subframes 0 to 8 as in own_frame, and no subframe 9
  task automatic frame_without_subframe9();
    longint sf9;
    frame_head(sf9);
    align_to(sf9);
    last_sample_cycle = clk_cycle;
  endtask

  // A subframe 9 cut short by the next frame strobe, then one cut by a further
  // subframe strobe, then frames without subframe 9: as frame 0 of a window, as
  // frame 1 after a complete capture 0, and as frame 0 of a window started after
  // STOP in a frame whose capture was complete. Each breaks the window's frame
  // numbering, so the window is dropped. The complete capture after each break must
  // be capture 0 of a new window.
  task automatic run_short_capture();
    int first;

    write_staged_set(0);
    commit_and_wait("short_capture setup");
    epoch_at(clk_cycle + 4, 24'h00_0600);
    wait_status(1 << ST_TIME_VALID, 1 << ST_TIME_VALID, 10, "short_capture, TIME_VALID");
    reg_write(CMD, CMD_START);
    wait_status(1 << ST_RUNNING, 1 << ST_RUNNING, 10, "short_capture, START");
    reset_stream_tracking();
    samples.zero_phase = 1'b0;
    first = completions.size();

    // capture 0, then capture 1 cut by the frame strobe of the next own_frame
    own_frame();
    own_frame(16, SHORT_SAMPLES);

    // capture 0 of a new window, then capture 1 cut by an eleventh subframe strobe
    own_frame();
    own_frame(16, SHORT_SAMPLES);
    close_frame(1'b0);

    // a frame without subframe 9 as frame 0 and then as frame 1 of a window
    frame_without_subframe9();
    own_frame();
    frame_without_subframe9();
    own_frame();

    // capture 0 ended by an eleventh subframe strobe and the window stopped, so
    // the next window starts after a complete capture in the same frame
    close_frame(1'b0);
    reg_write(CMD, CMD_STOP);
    wait_status(1 << ST_RUNNING, 0, 10, "short_capture, STOP after capture 0");
    reg_write(CMD, CMD_START);
    wait_status(1 << ST_RUNNING, 1 << ST_RUNNING, 10, "short_capture, START again");
    frame_without_subframe9();
    own_frame();
    close_frame();

    // a record of a cut capture would come within the search bound
    clk_wait(search_budget() + 100);
    if (completions.size() - first != 5) begin
      fail($sformatf("short_capture: %0d completion records, expected 5 from the complete captures",
                     completions.size() - first));
    end else begin
      for (int index = first; index < completions.size(); index++)
        if (completions[index].capture != 0)
          fail($sformatf("short_capture: complete capture %0d has index %0d, expected 0 after a break",
                         index - first, completions[index].capture));
    end
    ahb.expect_read(STATUS, 1 << ST_RUNNING, (1 << ST_RUNNING) | (1 << ST_SEARCHING));
    reg_write(CMD, CMD_STOP);
    wait_status(1 << ST_RUNNING, 0, 10, "short_capture, STOP");
    close_frame();
  endtask

  // -------------------------------------------------------------------------
  // ahb
  // -------------------------------------------------------------------------

  task automatic run_ahb();
    logic [11:0] read_only [10];
    logic [11:0] unmapped [9];
    logic [31:0] pattern;

    check_reset_values("power-up");

    // read-only registers ignore writes
    read_only = '{ID, INFO, STATUS, SEARCH_CYCLES, PEAK_CELL, PEAK_METRIC, NCO_FREQ_HI, NCO_FREQ_LO,
                  NCO_RATE, GNSS_TAG};
    foreach (read_only[index])
      reg_write(read_only[index], 32'hFFFF_FFFF);
    reg_write(CMD, 32'h0);
    check_reset_values("after writes to read-only registers");

    // read-write and write-1-to-clear
    reg_write(CONTROL, 32'h1);
    ahb.expect_read(CONTROL, 32'h1, 32'h1);
    reg_write(CONTROL, 32'h0);
    ahb.expect_read(CONTROL, 32'h0, 32'h1);
    reg_write(IRQ_ENABLE, 32'h5);
    ahb.expect_read(IRQ_ENABLE, 32'h5, 32'h7);
    reg_write(IRQ_ENABLE, 32'h7);
    ahb.expect_read(IRQ_ENABLE, 32'h7, 32'h7);
    reg_write(IRQ_STATUS, 32'h7);
    ahb.expect_read(IRQ_STATUS, 32'h0, 32'h7);
    hclk_wait(2);
    if (irq !== 1'b0)
      fail("irq high with IRQ_STATUS clear");

    // staged registers read back, and stay out of the clk domain without COMMIT
    for (int index = 0; index < STAGED_COUNT; index++) begin
      pattern = 32'hA5C3_0F96 ^ (32'h0101_0101 * index) ^ (seed << 7);
      reg_write(STAGED_FIRST + 12'(4 * index), pattern);
    end
    for (int index = 0; index < STAGED_COUNT; index++) begin
      pattern = 32'hA5C3_0F96 ^ (32'h0101_0101 * index) ^ (seed << 7);
      ahb.expect_read(STAGED_FIRST + 12'(4 * index), pattern, staged_mask(index));
    end
    hclk_wait(10);
    ahb.expect_read(STATUS, 0, 1 << ST_CONFIG_VALID);

    // sizes other than a word
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb.expect_error(1'b1, CONTROL, 3'(size), 32'h1);
      ahb.expect_error(1'b0, CONTROL, 3'(size));
      ahb.expect_error(1'b1, CMD, 3'(size), CMD_START);
    end
    ahb.expect_read(CONTROL, 32'h0, 32'h1);

    // unaligned and unmapped addresses
    for (int offset = 1; offset < 4; offset++) begin
      ahb.expect_error(1'b1, CONTROL + 12'(offset), 3'd2, 32'h1);
      ahb.expect_error(1'b0, CONTROL + 12'(offset));
      ahb.expect_error(1'b1, IRQ_ENABLE + 12'(offset), 3'd2, 32'h0);
      ahb.expect_error(1'b1, CMD + 12'(offset), 3'd2, CMD_START);
    end
    unmapped = '{12'h038, 12'h03C, 12'h080, 12'h0FC, 12'h13C, 12'h140, 12'h200, 12'h800, 12'hFFC};
    foreach (unmapped[index]) begin
      ahb.expect_error(1'b1, unmapped[index], 3'd2, 32'hFFFF_FFFF);
      ahb.expect_error(1'b0, unmapped[index]);
    end
    ahb.expect_read(CONTROL, 32'h0, 32'h1);
    ahb.expect_read(IRQ_ENABLE, 32'h7, 32'h7);
    ahb.expect_read(STATUS, 0, 1 << ST_RUNNING);

    // back to back: ERROR, then transfers in the next cycles
    ahb.push(1'b1, 12'h038, 32'h1);
    ahb.push(1'b0, ID, '0);
    ahb.push(1'b1, IRQ_ENABLE, 32'h3);
    ahb.push(1'b0, IRQ_ENABLE, '0);
    ahb.push(1'b1, CONTROL, 32'h1);
    ahb.push(1'b0, CONTROL, '0, 3'd1);
    ahb.push(1'b0, CONTROL, '0);
    ahb.run();
    if (ahb.responses[0].error !== 1'b1)
      fail("pipelined unmapped write not answered with ERROR");
    if (ahb.responses[1].error !== 1'b0 || ahb.responses[1].data !== ID_VALUE)
      fail($sformatf("read of ID after an ERROR: 0x%08h, response %b", ahb.responses[1].data, ahb.responses[1].error));
    if (ahb.responses[2].error !== 1'b0 || ahb.responses[2].waits != 0)
      fail("write of IRQ_ENABLE in a burst not OKAY without wait states");
    if (ahb.responses[3].error !== 1'b0 || ahb.responses[3].data[2:0] !== 3'h3)
      fail($sformatf("read of IRQ_ENABLE right after its write: 0x%08h", ahb.responses[3].data));
    if (ahb.responses[5].error !== 1'b1)
      fail("halfword read in a burst not answered with ERROR");
    if (ahb.responses[6].error !== 1'b0 || ahb.responses[6].data[0] !== 1'b1)
      fail($sformatf("read of CONTROL after an ERROR: 0x%08h", ahb.responses[6].data));
    reg_write(CONTROL, 32'h0);
    reg_write(IRQ_ENABLE, 32'h7);

    // a transfer is taken only with hsel, hready and htrans[1]
    ahb.push(1'b1, CONTROL, 32'h1, 3'd2, 2'b10, 1'b0);
    ahb.push(1'b1, CONTROL, 32'h1, 3'd2, 2'b00, 1'b1);
    ahb.push(1'b1, CONTROL, 32'h1, 3'd2, 2'b01, 1'b1);
    ahb.push(1'b1, 12'h038, 32'h1, 3'd2, 2'b00, 1'b1);
    ahb.run();
    ahb.expect_read(CONTROL, 32'h0, 32'h1);
    unselected_during_foreign_wait();
    fork
      begin
        ahb.foreign_wait = 1'b1;
        hclk_wait(3);
        ahb.foreign_wait = 1'b0;
      end
      reg_write(CONTROL, 32'h1);
    join
    ahb.expect_read(CONTROL, 32'h1, 32'h1);
    reg_write(CONTROL, 32'h0);

    // START, STOP and both
    reg_write(CMD, CMD_START | CMD_STOP);
    hclk_wait(12);
    ahb.expect_read(STATUS, 0, 1 << ST_RUNNING);
    reg_write(CMD, CMD_START);
    wait_status(1 << ST_RUNNING, 1 << ST_RUNNING, 10, "START");
    reg_write(CMD, CMD_START);
    hclk_wait(12);
    ahb.expect_read(STATUS, 1 << ST_RUNNING, 1 << ST_RUNNING);
    reg_write(CMD, CMD_STOP);
    wait_status(1 << ST_RUNNING, 0, 10, "STOP");
    ahb.expect_read(CMD, 0);

    // COMMIT: pending flag and zero-wait access to other registers
    write_staged_set(0);
    ahb.push(1'b1, CMD, CMD_COMMIT);
    ahb.push(1'b0, STATUS, '0);
    ahb.push(1'b0, ID, '0);
    ahb.push(1'b1, CONTROL, 32'h1);
    ahb.push(1'b0, CONTROL, '0);
    ahb.push(1'b1, IRQ_ENABLE, 32'h6);
    ahb.run();
    for (int index = 0; index < 6; index++)
      if (ahb.responses[index].error !== 1'b0 || ahb.responses[index].waits != 0)
        fail($sformatf("COMMIT burst: transfer %0d not OKAY without wait states (waits %0d)", index,
                       ahb.responses[index].waits));
    if (ahb.responses[1].data[ST_COMMIT_PENDING] !== 1'b1)
      fail($sformatf("STATUS right after COMMIT is 0x%03h without COMMIT_PENDING", ahb.responses[1].data));
    if (ahb.responses[4].data[0] !== 1'b1)
      fail("CONTROL write during a pending COMMIT lost");
    wait_status((1 << ST_COMMIT_PENDING) | (1 << ST_CONFIG_VALID), 1 << ST_CONFIG_VALID, 100, "COMMIT");
    reg_write(CONTROL, 32'h0);
    reg_write(IRQ_ENABLE, 32'h7);

    // a staged write right behind COMMIT is held until the acknowledge, then written
    ahb.push(1'b1, CMD, CMD_COMMIT);
    ahb.push(1'b1, STAGED_FIRST, 32'h1234_5678);
    ahb.push(1'b0, STAGED_FIRST, '0);
    ahb.push(1'b0, STATUS, '0);
    ahb.run();
    if (ahb.responses[1].error !== 1'b0 || ahb.responses[1].waits == 0)
      fail($sformatf("staged write during a pending COMMIT: response %b after %0d wait states, expected held then OKAY",
                     ahb.responses[1].error, ahb.responses[1].waits));
    if (ahb.responses[2].data !== 32'h1234_5678)
      fail($sformatf("held staged write reads back 0x%08h", ahb.responses[2].data));
    if (ahb.responses[3].data[ST_COMMIT_PENDING] !== 1'b0)
      fail("COMMIT_PENDING still 1 after a held write completed");
    wait_status((1 << ST_COMMIT_PENDING) | (1 << ST_CONFIG_VALID), 1 << ST_CONFIG_VALID, 100, "COMMIT");

    // COMMIT while a COMMIT is pending is held, then makes a new request
    ahb.push(1'b1, CMD, CMD_COMMIT);
    ahb.push(1'b1, CMD, CMD_COMMIT);
    ahb.push(1'b0, STATUS, '0);
    ahb.push(1'b1, STAGED_FIRST + 4, 32'h0BAD_F00D);
    ahb.run();
    if (ahb.responses[1].error !== 1'b0 || ahb.responses[1].waits == 0)
      fail($sformatf("second COMMIT: response %b after %0d wait states, expected held then OKAY",
                     ahb.responses[1].error, ahb.responses[1].waits));
    if (ahb.responses[2].data[ST_COMMIT_PENDING] !== 1'b1)
      fail("the held COMMIT did not make a new request");
    if (ahb.responses[3].waits == 0)
      fail("staged write after the held COMMIT was not held");
    wait_status((1 << ST_COMMIT_PENDING) | (1 << ST_CONFIG_VALID), 1 << ST_CONFIG_VALID, 100, "second COMMIT");
    ahb.expect_read(STAGED_FIRST + 4, 32'h0BAD_F00D);

    // clk domain in reset: CMD gets ERROR, the rest works
    #(real'(random_range(0, 2000)) / 100.0);
    rst_n = 1'b0;
    hclk_wait(4);
    ahb.expect_read(STATUS, 1 << ST_CLK_RESET, 1 << ST_CLK_RESET);
    ahb.expect_error(1'b1, CMD, 3'd2, CMD_START);
    ahb.expect_error(1'b1, CMD, 3'd2, 32'h0);
    ahb.expect_error(1'b1, CMD, 3'd2, CMD_COMMIT);
    ahb.expect_error(1'b1, CMD, 3'd2, CMD_STOP);
    reg_write(STAGED_FIRST + 8, 32'h7654_3210);
    ahb.expect_read(STAGED_FIRST + 8, 32'h7654_3210);
    ahb.expect_read(CONTROL, 32'h0, 32'h1);
    ahb.expect_read(ID, ID_VALUE);
    ahb.expect_read(STATUS, 1 << ST_CLK_RESET, 1 << ST_CLK_RESET);
    #(real'(random_range(0, 2000)) / 100.0);
    rst_n = 1'b1;
    check_clk_reset_exit("ahb run");
    ahb.expect_read(STATUS, 0, (1 << ST_CONFIG_VALID) | (1 << ST_TIME_VALID) | (1 << ST_RUNNING) |
                               (1 << ST_COMMIT_PENDING) | (1 << ST_SEARCHING));
    ahb.expect_read(STAGED_FIRST + 4, 32'h0BAD_F00D);
    reg_write(CMD, CMD_START);
    wait_status(1 << ST_RUNNING, 1 << ST_RUNNING, 10, "START after the clk reset");
    reg_write(CMD, CMD_STOP);
    wait_status(1 << ST_RUNNING, 0, 10, "STOP after the clk reset");
    commit_and_wait("COMMIT after the clk reset");

    if (irq_high_cycles != 0)
      fail("irq rose in a run without any interrupt cause");
  endtask

  // hsel high while another slave holds hready low, then the master moves on
  task automatic unselected_during_foreign_wait();
    @(negedge hclk);
    ahb.foreign_wait = 1'b1;
    ahb.hsel = 1'b1;
    ahb.htrans = 2'b10;
    ahb.hwrite = 1'b1;
    ahb.haddr = CONTROL;
    ahb.hsize = 3'd2;
    @(negedge hclk);
    @(negedge hclk);
    ahb.hwdata = 32'h1;
    ahb.hsel = 1'b0;
    ahb.htrans = 2'b00;
    ahb.foreign_wait = 1'b0;
    @(negedge hclk);
    ahb.hwdata = 32'h0;
    hclk_wait(2);
    ahb.expect_read(CONTROL, 32'h0, 32'h1);
  endtask

  // CLK_RESET must clear within 4 hclk cycles of the clk domain leaving reset
  task automatic check_clk_reset_exit(string what);
    logic [31:0] status;
    realtime limit;
    forever begin
      realtime start;
      @(negedge hclk);
      limit = rst_rise_time + 3.0 * clk_period + 4.0 * hclk_period;
      start = $realtime + hclk_period / 2.0;
      ahb.push(1'b0, STATUS, '0);
      ahb.run(1'b1);
      status = ahb.responses[0].data;
      if (!status[ST_CLK_RESET])
        break;
      if (start > limit) begin
        fail($sformatf("%s: CLK_RESET still 1 at %0.1f ns after rst_n rose", what, start - rst_rise_time));
        break;
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // result_port
  // -------------------------------------------------------------------------

  task automatic run_result_port();
    logic [31:0] peak_cell;
    logic [31:0] peak_metric;
    int first;
    int window_end_count;
    int restart_count;

    write_staged_set(0);
    commit_and_wait("result_port setup");
    epoch_at(clk_cycle + 4, 24'h00_0400);
    wait_status(1 << ST_TIME_VALID, 1 << ST_TIME_VALID, 10, "TIME_VALID");
    reg_write(IRQ_ENABLE, 32'h7);
    reg_write(CONTROL, 32'h1);
    results.mode = READY_LOW;
    reg_write(CMD, CMD_START);
    wait_status(1 << ST_RUNNING, 1 << ST_RUNNING, 10, "START");
    reset_stream_tracking();
    samples.zero_phase = 1'b0;
    first = results.records.size();
    stop_frames = 1'b0;

    fork
      begin
        while (!stop_frames)
          own_frame();
        close_frame();
      end
      begin
        longint start_count;
        // the first window fills the queue with captures 0 to 3
        start_count = sf9_end_count;
        while (!(sf9_end_count == start_count + 4))
          @(stream_event);
        clk_wait(search_budget() + 100);
        ahb.expect_read(IRQ_STATUS, 0, 1 << IRQ_RESULT_OVERFLOW);
        if (result_valid !== 1'b1)
          fail("result_valid low with four words queued");

        // capture 4 finds the queue full
        while (!(sf9_end_count == start_count + 5))
          @(stream_event);
        clk_wait(search_budget() + 100);
        ahb.expect_read(IRQ_STATUS, 1 << IRQ_RESULT_OVERFLOW, 1 << IRQ_RESULT_OVERFLOW);
        hclk_wait(6);
        ahb.expect_read(STATUS, 1 << ST_RESULT_OVERFLOW, 1 << ST_RESULT_OVERFLOW);
        if (irq !== 1'b1)
          fail("irq low with RESULT_OVERFLOW set and enabled");

        // after capture 7, take one word so that three stay queued: the peak must not fit
        while (!(sf9_end_count == start_count + 8))
          @(stream_event);
        reg_write(IRQ_STATUS, 1 << IRQ_CAPTURE_DONE);
        wait_irq_bit(IRQ_CAPTURE_DONE, search_budget() + 100, "CAPTURE_DONE of capture 7");
        @(negedge clk);
        results.accept_one();
        clk_wait(8);
        if (results.records.size() != first + 1)
          fail($sformatf("%0d records taken by one ready pulse", results.records.size() - first));
        reg_write(IRQ_STATUS, 1 << IRQ_RESULT_OVERFLOW);
        hclk_wait(8);
        ahb.expect_read(STATUS, 0, 1 << ST_RESULT_OVERFLOW);
        // the sweep has no stated bound; the frame leaves it 30,000 cycles
        wait_irq_bit(IRQ_WINDOW_DONE, 30000, "WINDOW_DONE");
        window_end_count = sf9_end_count;
        hclk_wait(8);
        ahb.expect_read(IRQ_STATUS, 1 << IRQ_RESULT_OVERFLOW, 1 << IRQ_RESULT_OVERFLOW);
        reg_read(PEAK_CELL, peak_cell);
        reg_read(PEAK_METRIC, peak_metric);
        if (peak_cell[8:0] > 503)
          fail($sformatf("PEAK_CELL 0x%0h: cell ID over 503", peak_cell));

        // release the port: captures 1 to 3 and nothing of the peak
        @(negedge clk);
        results.mode = READY_PATTERN;
        results.stall_seed = seed;
        clk_wait(200);
        if (results.records.size() != first + RESULT_QUEUE_WORDS) begin
          fail($sformatf("%0d records after the long stall, expected captures 0 to 3", results.records.size() - first));
        end else begin
          for (int index = 0; index < RESULT_QUEUE_WORDS; index++)
            if (results.records[first + index].kind != RECORD_COMPLETION ||
                results.records[first + index].word0[27:25] != index)
              fail($sformatf("record %0d after the long stall is 0x%08h", index, results.records[first + index].word0));
        end

        // IRQ_STATUS, IRQ_ENABLE and irq
        reg_write(IRQ_STATUS, 1 << IRQ_RESULT_OVERFLOW);
        hclk_wait(8);
        ahb.expect_read(STATUS, 0, 1 << ST_RESULT_OVERFLOW);
        ahb.expect_read(IRQ_STATUS, 32'h5, 32'h7);
        reg_write(IRQ_ENABLE, 32'h2);
        hclk_wait(2);
        if (irq !== 1'b0)
          fail("irq high with only disabled bits set");
        reg_write(IRQ_ENABLE, 32'h1);
        hclk_wait(2);
        if (irq !== 1'b1)
          fail("irq low with WINDOW_DONE set and enabled");
        reg_write(IRQ_STATUS, 32'h1);
        hclk_wait(2);
        if (irq !== 1'b0)
          fail("irq high after WINDOW_DONE was cleared");
        reg_write(IRQ_ENABLE, 32'h7);
        reg_write(IRQ_STATUS, 32'h7);

        // the next window starts at the frame strobe after the sweep; stop in its sweep
        while (!(sf9_end_count == window_end_count + 9))
          @(stream_event);
        stop_in_sweep(peak_cell, peak_metric);

        // a new window after START; stop in its first search
        reg_write(CMD, CMD_START);
        wait_status(1 << ST_RUNNING, 1 << ST_RUNNING, 10, "START after the stopped sweep");
        restart_count = sf9_end_count;
        while (!(sf9_end_count == restart_count + 2))
          @(stream_event);
        clk_wait(100);
        reg_write(CMD, CMD_STOP);
        wait_status(1 << ST_RUNNING, 0, 10, "STOP during a search");
        stop_frames = 1'b1;
        clk_wait(search_budget());
      end
    join

    // the stopped search still completes, and nothing follows
    if (results.records.size() != first + 13) begin
      fail($sformatf("%0d records in the run, expected 4 and 8 of the two windows and 1 of the stopped search",
                     results.records.size() - first));
    end else begin
      for (int index = 0; index < 8; index++)
        if (results.records[first + 4 + index].kind != RECORD_COMPLETION ||
            results.records[first + 4 + index].word0[27:25] != index)
          fail($sformatf("record %0d of the second window is 0x%08h", index, results.records[first + 4 + index].word0));
      if (results.records[first + 12].kind != RECORD_COMPLETION || results.records[first + 12].word0[27:25] != 0)
        fail($sformatf("record of the stopped search is 0x%08h", results.records[first + 12].word0));
    end
    ahb.expect_read(IRQ_STATUS, 1 << IRQ_CAPTURE_DONE, 32'h7);
    ahb.expect_read(STATUS, 0, (1 << ST_RUNNING) | (1 << ST_SEARCHING) | (1 << ST_RESULT_OVERFLOW));
    if (results.stalled_cycles == 0)
      fail("result_port: no stall met a valid word");
  endtask

  // STOP in the sweep after capture 7. The sweep finishes, but no peak record is made
  // and PEAK_CELL, PEAK_METRIC and WINDOW_DONE keep the last window's state.
  localparam int SWEEP_STOP_DELAY = 4000;
  localparam int PEAK_AFTER_LAST  = 16500;

  task automatic stop_in_sweep(logic [31:0] peak_cell, logic [31:0] peak_metric);
    int     peaks_before;
    longint limit;
    longint last_seen;

    limit = clk_cycle + search_budget() + 100;
    while (!(completions.size() != 0 && completions[completions.size() - 1].capture == 7 &&
             completions[completions.size() - 1].seen_cycle >= last_sf9_end_cycle) && clk_cycle < limit)
      clk_wait(16);
    if (clk_cycle >= limit) begin
      fail("second window: no completion record of capture 7");
      return;
    end
    last_seen = completions[completions.size() - 1].seen_cycle;
    peaks_before = peak_records;
    ahb.expect_read(IRQ_STATUS, 0, 1 << IRQ_WINDOW_DONE);

    wait_clk_cycle(last_seen + SWEEP_STOP_DELAY);
    reg_write(CMD, CMD_STOP);
    wait_status(1 << ST_RUNNING, 0, 10, "STOP during the sweep");
    wait_clk_cycle(last_seen + PEAK_AFTER_LAST + 200);

    if (peak_records != peaks_before)
      fail("peak record made by a sweep that STOP interrupted");
    ahb.expect_read(IRQ_STATUS, 0, 1 << IRQ_WINDOW_DONE);
    ahb.expect_read(PEAK_CELL, peak_cell, 32'h1FFF);
    ahb.expect_read(PEAK_METRIC, peak_metric);
  endtask

  task automatic wait_irq_bit(int bit_index, int limit_clk, string what);
    logic [31:0] data;
    longint start;
    start = clk_cycle;
    forever begin
      reg_read(IRQ_STATUS, data);
      if (data[bit_index])
        break;
      hclk_wait(8);
      if (clk_cycle - start > limit_clk) begin
        fail($sformatf("%s not set within %0d clk cycles", what, limit_clk));
        break;
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // commit_sweep
  // -------------------------------------------------------------------------

  typedef struct packed {
    logic [47:0] frequency;
    logic [23:0] rate;
  } words_t;

  localparam logic [23:0] SWEEP_TAG  = 24'd1002;
  localparam int          SWEEP_LEAD = 240;

  realtime sweep_sf8_time = 0.0;
  bit      sweep_frame_ready = 1'b0;

  // One frame: epoch, subframe 8 strobe at a fixed distance, subframe 9 strobe 4,096 cycles later.
  // The prediction is then readable, and the next frame may start.
  task automatic prediction_frame();
    longint start;
    start = clk_cycle + 2;
    strobe_at(start, 1'b1);
    sweep_sf8_time = $realtime + (real'(start + SWEEP_LEAD - clk_cycle) - 0.5) * clk_period;
    sweep_frame_ready = 1'b1;
    for (int subframe = 1; subframe <= 7; subframe++)
      strobe_at(start + 4 * subframe, 1'b0);
    epoch_at(start + SWEEP_LEAD - 60, SWEEP_TAG);
    strobe_at(start + SWEEP_LEAD, 1'b0);
    strobe_at(start + SWEEP_LEAD + 4096, 1'b0);
    clk_wait(64);
  endtask

  task automatic read_words(output words_t words);
    logic [31:0] high;
    logic [31:0] low;
    logic [31:0] rate;
    reg_read(NCO_FREQ_HI, high);
    reg_read(NCO_FREQ_LO, low);
    reg_read(NCO_RATE, rate);
    words.frequency = {high, low[15:0]};
    words.rate = rate[23:0];
  endtask

  // A prediction frame with a COMMIT whose data phase ends offset clk cycles after the
  // subframe 8 strobe; returns the words and the offset reached
  task automatic commit_at_offset(bit do_commit, int offset, bit poison, int poison_set,
                                  output words_t words, output real reached);
    reached = 0.0;
    sweep_frame_ready = 1'b0;
    fork
      prediction_frame();
      if (do_commit) begin
        realtime target;
        wait (sweep_frame_ready);
        target = sweep_sf8_time + offset * clk_period;
        // address phase one hclk cycle before the target edge
        forever begin
          @(negedge hclk);
          if ($realtime + 1.5 * hclk_period >= target)
            break;
        end
        reached = ($realtime + 1.5 * hclk_period - sweep_sf8_time) / clk_period;
        ahb.push(1'b1, CMD, CMD_COMMIT);
        if (poison)
          ahb.push(1'b1, STAGED_FIRST, staged_value(poison_set, 0));
        ahb.run(1'b1);
        if (ahb.responses[0].error !== 1'b0 || ahb.responses[0].waits != 0)
          fail($sformatf("COMMIT at offset %0d: not OKAY without wait states", offset));
        if (poison && (ahb.responses[1].error !== 1'b0 || ahb.responses[1].waits == 0))
          fail($sformatf("staged write after COMMIT at offset %0d: not held", offset));
      end
    join
    read_words(words);
  endtask

  task automatic run_commit_sweep();
    words_t words_set[2];
    words_t words;
    words_t check;
    real    reached;
    int     run_cycles;
    int     handshake_cycles;
    int     offsets[$];
    int     first_offset;
    int     step;
    int     committed;
    int     next;
    int     count_old;
    int     count_new;
    longint start;
    logic [31:0] status;

    reg_write(IRQ_ENABLE, 32'h7);
    write_staged_set(0);
    start = clk_cycle;
    reg_write(CMD, CMD_COMMIT);
    wait_status((1 << ST_COMMIT_PENDING) | (1 << ST_CONFIG_VALID), 1 << ST_CONFIG_VALID, 100, "first COMMIT");
    handshake_cycles = int'(clk_cycle - start);
    reset_stream_tracking();

    // reference words of both sets
    commit_at_offset(1'b0, 0, 1'b0, 0, words_set[0], reached);
    write_staged_set(1);
    commit_and_wait("COMMIT of set B");
    commit_at_offset(1'b0, 0, 1'b0, 0, words_set[1], reached);
    commit_at_offset(1'b0, 0, 1'b0, 0, check, reached);
    note($sformatf("set A: F 0x%012h R 0x%06h, set B: F 0x%012h R 0x%06h", words_set[0].frequency,
                   words_set[0].rate, words_set[1].frequency, words_set[1].rate));
    if (check != words_set[1])
      fail("two predictions of one set and time differ");
    if (words_set[0] == words_set[1])
      fail("sets A and B predict the same words, so a mix could not be seen");
    if (words_set[0] == 0 || words_set[1] == 0)
      fail("prediction words are 0");

    // run length: COMMIT just after the strobe is copied when the run ends
    write_staged_set(0);
    sweep_frame_ready = 1'b0;
    fork
      prediction_frame();
      begin
        wait (sweep_frame_ready);
        while ($realtime < sweep_sf8_time + 12 * clk_period)
          @(negedge hclk);
        reg_write(CMD, CMD_COMMIT);
        forever begin
          read_status(status);
          if (!status[ST_COMMIT_PENDING])
            break;
        end
        run_cycles = int'(($realtime - sweep_sf8_time) / clk_period);
      end
    join
    read_words(words);
    if (words != words_set[1])
      fail("COMMIT during a predictor run changed the words of that run");
    if (run_cycles >= 4096)
      fail($sformatf("predictor run with a pending COMMIT took %0d cycles, over 4,096", run_cycles));
    note($sformatf("predictor run about %0d cycles, COMMIT handshake about %0d cycles", run_cycles, handshake_cycles));
    commit_at_offset(1'b0, 0, 1'b0, 0, words, reached);
    if (words != words_set[0])
      fail("the COMMIT held over a predictor run was not copied after it");
    committed = 0;

    // offsets: every cycle near the start and the end of the run, evenly between
    first_offset = -(handshake_cycles + 8);
    if (first_offset < -(SWEEP_LEAD - 40))
      first_offset = -(SWEEP_LEAD - 40);
    for (int offset = first_offset; offset <= 12; offset++)
      offsets.push_back(offset);
    step = (run_cycles - 24) / 6;
    if (step < 3)
      step = 3;
    for (int offset = 12 + step; offset < run_cycles - 12; offset += step)
      offsets.push_back(offset);
    for (int offset = (run_cycles - 12 > 13) ? run_cycles - 12 : 13; offset <= run_cycles + 12; offset++)
      offsets.push_back(offset);

    count_old = 0;
    count_new = 0;
    foreach (offsets[index]) begin
      bit poison;
      next = 1 - committed;
      poison = (index % 4) == 3;
      write_staged_set(next);
      commit_at_offset(1'b1, offsets[index], poison, committed, words, reached);
      if (words == words_set[committed])
        count_old++;
      else if (words == words_set[next])
        count_new++;
      else
        fail($sformatf("COMMIT %0.1f cycles after the subframe 8 strobe: F 0x%012h R 0x%06h is neither set",
                       reached, words.frequency, words.rate));
      if (reached >= 12.0 && reached <= run_cycles - 12 && words != words_set[committed])
        fail($sformatf("COMMIT %0.1f cycles into a predictor run of about %0d changed its words",
                       reached, run_cycles));
      if (reached <= -(handshake_cycles + 12) && words != words_set[next])
        fail($sformatf("COMMIT %0.1f cycles before the subframe 8 strobe not used by the run", reached));
      wait_status((1 << ST_COMMIT_PENDING) | (1 << ST_CONFIG_VALID), 1 << ST_CONFIG_VALID, 200, "sweep COMMIT");

      // the held write must not reach the copied set
      if (poison) begin
        commit_at_offset(1'b0, 0, 1'b0, 0, check, reached);
        if (check != words_set[next])
          fail($sformatf("staged write held behind COMMIT at offset %0d changed the copied set", offsets[index]));
      end
      committed = next;
    end
    note($sformatf("commit sweep: %0d offsets, %0d runs used the old set, %0d the new", offsets.size(),
                   count_old, count_new));
    if (count_old == 0 || count_new == 0)
      fail("commit sweep did not reach both outcomes");
  endtask

  // -------------------------------------------------------------------------
  // resets
  // -------------------------------------------------------------------------

  // hclk registers as the bench last wrote them
  logic [31:0] shadow_staged [STAGED_COUNT];
  logic        shadow_control = '0;
  logic [2:0]  shadow_irq_enable = '0;
  bit          stop_traffic = 1'b0;
  bit          traffic_idle = 1'b1;

  function automatic void clear_shadows();
    foreach (shadow_staged[index])
      shadow_staged[index] = '0;
    shadow_control = 1'b0;
    shadow_irq_enable = '0;
  endfunction

  task automatic check_shadows(string what);
    logic [31:0] data;
    reg_read(CONTROL, data);
    if (data[0] !== shadow_control)
      fail($sformatf("%s: CONTROL reads 0x%0h, expected 0x%0h", what, data[0], shadow_control));
    reg_read(IRQ_ENABLE, data);
    if (data[2:0] !== shadow_irq_enable)
      fail($sformatf("%s: IRQ_ENABLE reads 0x%0h, expected 0x%0h", what, data[2:0], shadow_irq_enable));
    for (int index = 0; index < STAGED_COUNT; index++) begin
      reg_read(STAGED_FIRST + 12'(4 * index), data);
      if ((data & staged_mask(index)) !== (shadow_staged[index] & staged_mask(index)))
        fail($sformatf("%s: staged register 0x%03h reads 0x%08h, expected 0x%08h", what, STAGED_FIRST + 4 * index,
                       data, shadow_staged[index]));
    end
  endtask

  // A CMD write may see ERROR only around a clk reset, and must see it well inside one
  function automatic void judge_command(realtime address_time, realtime done_time, logic error, string what);
    bit may_error;
    bit must_error;
    realtime quiet_after;
    quiet_after = rst_rise_time + 3.0 * clk_period + 5.0 * hclk_period;
    may_error = (!rst_n) || (rst_fall_time <= done_time && address_time <= quiet_after);
    must_error = (rst_fall_time <= address_time - 3.0 * hclk_period) && (rst_rise_time < rst_fall_time);
    if (error === 1'bx)
      return;
    if (error && !may_error)
      fail($sformatf("%s: ERROR with the clk domain out of reset", what));
    if (!error && must_error)
      fail($sformatf("%s: OKAY while the clk domain is in reset", what));
  endfunction

  // Random register traffic: staged writes, COMMIT with a held write behind it, reads
  task automatic background_traffic(bit with_commit);
    traffic_idle = 1'b0;
    while (!stop_traffic) begin
      int choice;
      int index;
      logic [31:0] value;
      realtime address_time;
      choice = random_range(0, 9);
      index = random_range(0, STAGED_COUNT - 1);
      value = random_next();
      if (choice < 4) begin
        ahb.push(1'b1, STAGED_FIRST + 12'(4 * index), value);
        ahb.run();
        if (ahb.responses[0].error === 1'b0 && !ahb.responses[0].aborted)
          shadow_staged[index] = value;
        else if (hresetn)
          fail("staged write not OKAY");
      end else if (choice < 5 && with_commit) begin
        @(negedge hclk);
        address_time = $realtime + hclk_period / 2.0;
        ahb.push(1'b1, CMD, CMD_COMMIT);
        ahb.push(1'b1, STAGED_FIRST + 12'(4 * index), value);
        ahb.run(1'b1);
        judge_command(address_time, address_time + hclk_period, ahb.responses[0].error, "background COMMIT");
        if (ahb.responses[1].error === 1'b0 && !ahb.responses[1].aborted)
          shadow_staged[index] = value;
        else if (hresetn)
          fail("staged write behind a COMMIT not OKAY");
      end else if (choice < 6) begin
        ahb.push(1'b1, CONTROL, {31'd0, value[0]});
        ahb.run();
        if (ahb.responses[0].error === 1'b0 && !ahb.responses[0].aborted)
          shadow_control = value[0];
      end else begin
        ahb.push(1'b0, 12'(4 * random_range(0, 13)), '0);
        ahb.run();
        if (ahb.responses[0].error === 1'b1)
          fail("read during background traffic answered with ERROR");
      end
      while (!hresetn && !stop_traffic)
        @(negedge hclk);
    end
    traffic_idle = 1'b1;
  endtask

  task automatic stop_background();
    stop_traffic = 1'b1;
    wait (traffic_idle);
    stop_traffic = 1'b0;
  endtask

  // Random start state: registers, a committed set, time, and a random number of commands
  task automatic random_start_state();
    for (int index = 0; index < STAGED_COUNT; index++) begin
      shadow_staged[index] = (random_range(0, 3) == 0) ? random_next() : staged_value(random_range(0, 1), index);
      reg_write(STAGED_FIRST + 12'(4 * index), shadow_staged[index]);
    end
    shadow_control = random_range(0, 1);
    reg_write(CONTROL, {31'd0, shadow_control});
    shadow_irq_enable = 3'h7;
    reg_write(IRQ_ENABLE, 32'h7);
    commit_and_wait("random start state");
    samples.zero_phase = 1'b0;
    epoch_at(clk_cycle + 4, 24'(random_next()));
    wait_status(1 << ST_TIME_VALID, 1 << ST_TIME_VALID, 10, "TIME_VALID");
  endtask

  // A search may be running, so CAPTURE_DONE may come without its record surviving
  function automatic bit search_in_flight();
    return last_sf9_end_cycle >= 0 && clk_cycle <= last_sf9_end_cycle + search_budget() + 16 &&
           (completions.size() == 0 || completions[completions.size() - 1].seen_cycle < last_sf9_end_cycle);
  endfunction

  // IRQ_STATUS may hold only what happened: no window ends and no overflow in these runs
  task automatic check_irq_causes(bit capture_allowed, string what);
    logic [31:0] data;
    logic [31:0] enable;
    reg_read(IRQ_STATUS, data);
    reg_read(IRQ_ENABLE, enable);
    if (data[IRQ_WINDOW_DONE] || data[IRQ_RESULT_OVERFLOW])
      fail($sformatf("%s: IRQ_STATUS 0x%0h with no window end and no dropped record", what, data[2:0]));
    if (data[IRQ_CAPTURE_DONE] && !capture_allowed)
      fail($sformatf("%s: CAPTURE_DONE set with no search completed", what));
    hclk_wait(2);
    if (irq !== |(data[2:0] & enable[2:0]))
      fail($sformatf("%s: irq %b with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h", what, irq, data[2:0], enable[2:0]));
    clear_irq_status();
  endtask

  // Completions seen before the last clear cannot explain a CAPTURE_DONE after it
  int completions_at_clear = 0;

  task automatic clear_irq_status();
    completions_at_clear = completions.size();
    reg_write(IRQ_STATUS, 32'h7);
  endtask

  // Restart after a reset, and optionally see one capture through
  task automatic recover_and_capture(string what, bit need_epoch, bit wait_capture = 1'b1);
    int count_before;
    longint limit;
    for (int index = 0; index < STAGED_COUNT; index++)
      reg_write(STAGED_FIRST + 12'(4 * index), shadow_staged[index]);
    commit_and_wait({what, ": COMMIT after the reset"});
    if (need_epoch) begin
      epoch_at(clk_cycle + 4, 24'(random_next()));
      wait_status(1 << ST_TIME_VALID, 1 << ST_TIME_VALID, 10, {what, ": TIME_VALID after the epoch"});
    end
    samples.zero_phase = 1'b0;
    reg_write(CMD, CMD_START);
    wait_status(1 << ST_RUNNING, 1 << ST_RUNNING, 10, {what, ": START after the reset"});
    if (!wait_capture)
      return;
    count_before = completions.size();
    limit = clk_cycle + 3 * (search_budget() + 200 + 16 + 16 * SUBFRAME9_SAMPLES);
    while (completions.size() == count_before && clk_cycle < limit)
      clk_wait(64);
    if (completions.size() == count_before)
      fail($sformatf("%s: no capture after the restart", what));
    else if (completions[count_before].capture != 0)
      fail($sformatf("%s: first capture after the restart has index %0d", what, completions[count_before].capture));
    reg_write(CMD, CMD_STOP);
    wait_status(1 << ST_RUNNING, 0, 10, {what, ": STOP"});
    clk_wait(search_budget() + 100);
    clear_irq_status();
  endtask

  // rst_n alone, at a chosen length, with checks up to the point where commands work again
  task automatic clk_reset_pulse(real length_ns, bit probe_command, string what, bit early_sample = 1'b0);
    bit     capture_allowed;
    longint probe_cycle;
    capture_allowed = search_in_flight();
    note($sformatf("%s: rst_n low for %0.1f ns, %0d cycles after the last subframe 9 ended", what, length_ns,
                   clk_cycle - last_sf9_end_cycle));
    hold_samples = 1'b1;
    rst_n = 1'b0;
    rst_fall_time = $realtime;
    fork
      begin
        #(length_ns);
        // A release in the time step of a clk edge leaves it open which edge is the
        // first, so the release is moved 0.2 ns clear of the edge.
        if ($realtime - clk_rise_time < 0.1 || clk_rise_time + clk_period - $realtime < 0.1)
          #0.2;
        rst_n = 1'b1;
        rst_rise_time = $realtime;
        // the port's own edge watch may miss a rise made in this fork
        samples.release_cycle = clk_cycle;

        // a sample at the second edge after the release must be ignored
        if (early_sample) begin
          do
            @(negedge clk);
          while (samples.edges_since_release() < 1);
          if (samples.edges_since_release() != 1)
            fail($sformatf("%s: early sample probe late, %0d edges after the release", what,
                           samples.edges_since_release()));
          samples.drive_refused(random_sample(), random_sample());
          probe_cycle = clk_cycle + 1;
          @(negedge clk);
          samples.idle_now();
        end
      end
      stop_background();
      if (probe_command) begin
        realtime address_time;
        while ($realtime < rst_fall_time + 3.0 * hclk_period)
          @(negedge hclk);
        address_time = $realtime + hclk_period / 2.0;
        ahb.push(1'b1, CMD, CMD_START);
        ahb.run(1'b1);
        if (address_time < rst_fall_time + length_ns && ahb.responses[0].error !== 1'b1)
          fail($sformatf("%s: CMD write %0.1f ns into a reset of %0.1f ns not answered with ERROR", what,
                         address_time - rst_fall_time, length_ns));
      end
    join
    while (!rst_n)
      @(negedge clk);

    if (early_sample)
      wait_clk_cycle(probe_cycle + 16);

    // first sample in the first cycle the document allows
    wait_samples_allowed();
    samples.zero_phase = 1'b1;
    samples.drive_now(random_sample(), random_sample());
    @(negedge clk);
    samples.idle_now();
    hold_samples = 1'b0;
    check_clk_reset_exit(what);
    ahb.expect_read(STATUS, 0, (1 << ST_CONFIG_VALID) | (1 << ST_TIME_VALID) | (1 << ST_RUNNING) |
                               (1 << ST_SEARCHING) | (1 << ST_COMMIT_PENDING));
    check_shadows({what, ": hclk registers after rst_n"});
    hclk_wait(200);
    ahb.expect_read(STATUS, 0, (1 << ST_CONFIG_VALID) | (1 << ST_RUNNING) | (1 << ST_SEARCHING));
    check_irq_causes(capture_allowed || completions.size() != completions_at_clear, what);
  endtask

  task automatic run_reset_clk();
    random_start_state();

    // round 0 at the minimum length with a CMD inside it, the others mid-traffic
    for (int round = 0; round < 4; round++) begin
      string what;
      what = (round == 0) ? "rst_n of 100 ns" : $sformatf("rst_n mid-traffic %0d", round);
      stop_frames = 1'b0;
      // odd and even numbers of commands before the reset
      for (int count = 0; count <= round; count++)
        reg_write(CMD, CMD_START);
      // a window starts only at a frame strobe that the START has reached
      wait_status(1 << ST_RUNNING, 1 << ST_RUNNING, 10, {what, ": START"});
      fork
        begin
          while (!stop_frames)
            own_frame();
        end
        if (round != 0)
          background_traffic(1'b1);
        begin
          // round 1 lands in subframe 9, round 2 in a search, rounds 0 and 3 anywhere
          if (round == 1) begin
            while (!(subframe_index == 9))
              @(stream_event);
            clk_wait(random_range(16, 16 * SUBFRAME9_SAMPLES - 16));
          end else if (round == 2) begin
            int count;
            count = sf9_end_count;
            while (!(sf9_end_count != count))
              @(stream_event);
            clk_wait(random_range(2, search_budget() / 2));
          end else begin
            clk_wait(random_range(1000, 40000));
          end
          #(real'(random_range(0, 800)) / 100.0);
          if (round == 0)
            clk_reset_pulse(100.0, 1'b1, what);
          else
            clk_reset_pulse(100.0 + real'(random_range(0, 3000)) / 10.0, 1'b0, what, round != 2);
          check_shadows({what, ": after traffic"});
          recover_and_capture(what, 1'b1, round == 3);
          stop_frames = 1'b1;
        end
      join
      close_frame();
    end

    test_mode_release();
  endtask

  // With test_mode at 1 the reset synchronizer is bypassed, so a sample at the first
  // edge after rst_n rises is taken. scan_en stays 0.
  task automatic test_mode_release();
    longint received_before;
    hold_samples = 1'b1;
    test_mode = 1'b1;
    rst_n = 1'b0;
    clk_wait(16);
    @(negedge clk);
    #0.5;
    rst_n = 1'b1;
    samples.release_cycle = clk_cycle;
    samples.synchronizer_bypassed = 1'b1;
    samples.zero_phase = 1'b1;
    received_before = samples.received_count;
    samples.drive_now(random_sample(), random_sample());
    @(negedge clk);
    samples.idle_now();
    clk_wait(SAMPLE_LATENCY + 2);
    if (samples.received_count != received_before + 1)
      fail("test mode: the sample at the first edge after rst_n did not leave");
    test_mode = 1'b0;
    samples.synchronizer_bypassed = 1'b0;
    hold_samples = 1'b0;
    wait_status(1 << ST_CLK_RESET, 0, 20, "test mode release");
  endtask

  // hresetn alone: asserted at any time, released at a falling edge of hclk, with a
  // transfer in the first cycle after it
  task automatic ahb_reset_pulse(int cycles, bit expect_record, string what);
    bit    flight;
    int    count_before;
    flight = expect_record;
    count_before = completions.size();
    note($sformatf("%s: hresetn low for %0d cycles, %0d cycles after the last subframe 9 ended", what, cycles,
                   clk_cycle - last_sf9_end_cycle));
    hresetn = 1'b0;
    fork
      begin
        repeat (cycles)
          @(posedge hclk);
      end
      stop_background();
    join
    @(negedge hclk);
    hresetn = 1'b1;
    clear_shadows();
    ahb.push(1'b1, IRQ_ENABLE, 32'h7);
    ahb.push(1'b0, IRQ_ENABLE, '0);
    ahb.push(1'b0, ID, '0);
    ahb.push(1'b0, CONTROL, '0);
    ahb.run(1'b1);
    if (ahb.responses[0].error !== 1'b0 || ahb.responses[0].waits != 0)
      fail($sformatf("%s: write in the first hclk cycle after hresetn not OKAY", what));
    if (ahb.responses[1].data[2:0] !== 3'h7)
      fail($sformatf("%s: write in the first hclk cycle after hresetn lost (IRQ_ENABLE 0x%0h)", what,
                     ahb.responses[1].data));
    if (ahb.responses[2].data !== ID_VALUE)
      fail($sformatf("%s: ID reads 0x%08h after hresetn", what, ahb.responses[2].data));
    if (ahb.responses[3].data[0] !== 1'b0)
      fail($sformatf("%s: CONTROL not cleared by hresetn", what));
    shadow_irq_enable = 3'h7;
    ahb.expect_read(IRQ_STATUS, 0, 32'h7);
    check_shadows({what, ": hclk registers after hresetn"});

    // clk side: configuration invalid, windows stopped, time kept
    hclk_wait(8);
    ahb.expect_read(STATUS, 1 << ST_TIME_VALID, (1 << ST_CLK_RESET) | (1 << ST_CONFIG_VALID) |
                    (1 << ST_TIME_VALID) | (1 << ST_RUNNING) | (1 << ST_COMMIT_PENDING));

    // a search in progress still completes, and no capture follows
    if (flight) begin
      longint limit;
      limit = last_sf9_end_cycle + search_budget() + 64;
      while (completions.size() == count_before && clk_cycle < limit)
        clk_wait(16);
      if (completions.size() == count_before)
        fail($sformatf("%s: search in progress at hresetn gave no completion record", what));
    end
  endtask

  task automatic run_reset_ahb();
    random_start_state();
    for (int round = 0; round < 3; round++) begin
      string what;
      what = $sformatf("hresetn round %0d", round);
      // odd and even numbers of commands before the reset
      // a command behind a pending COMMIT may be held
      for (int count = 0; count <= round; count++)
        reg_write(CMD, (count % 2 == 0) ? CMD_START : CMD_COMMIT, 1'b1);
      if (round % 2 == 1)
        reg_write(CMD, CMD_START, 1'b1);
      wait_status(1 << ST_RUNNING, 1 << ST_RUNNING, 10, {what, ": START"});
      stop_frames = 1'b0;
      fork
        begin
          while (!stop_frames)
            own_frame();
        end
        if (round == 1)
          background_traffic(1'b1);
        begin
          if (round == 0) begin
            int count;
            while (!(subframe_index == 9))
              @(stream_event);
            count = sf9_end_count;
            while (!(sf9_end_count != count))
              @(stream_event);
            clk_wait(random_range(40, search_budget() / 2));
            ahb.expect_read(STATUS, 1 << ST_SEARCHING, 1 << ST_SEARCHING);
          end else if (round == 2) begin
            clk_wait(random_range(100, 20000));
            @(negedge hclk);
            ahb.push(1'b1, CMD, CMD_COMMIT);
            ahb.run(1'b1);
            hclk_wait(random_range(0, 6));
          end else begin
            while (!(subframe_index >= 0))
              @(stream_event);
            clk_wait(random_range(100, 40000));
          end
          #(real'(random_range(0, 2000)) / 100.0);
          fork
            ahb_reset_pulse(round == 0 ? 2 : random_range(2, 6), round == 0, what);
          join
          stop_background();

          // the engine stays stopped with an invalid configuration: no replay of any command.
          // A replayed START would show in RUNNING long before a capture could end.
          clk_wait(search_budget() + 64);
          ahb.expect_read(STATUS, 1 << ST_TIME_VALID, (1 << ST_CONFIG_VALID) | (1 << ST_TIME_VALID) |
                          (1 << ST_RUNNING) | (1 << ST_COMMIT_PENDING));
          ahb.expect_read(IRQ_STATUS, 0, (1 << IRQ_WINDOW_DONE) | (1 << IRQ_RESULT_OVERFLOW));
          for (int index = 0; index < STAGED_COUNT; index++)
            shadow_staged[index] = staged_value(round % 2, index);
          recover_and_capture(what, 1'b0, round == 2);
          stop_frames = 1'b1;
        end
      join
      close_frame();
      clear_irq_status();
    end
  endtask

  task automatic run_reset_both();
    random_start_state();
    reg_write(CMD, CMD_START);
    wait_status(1 << ST_RUNNING, 1 << ST_RUNNING, 10, "START");
    for (int round = 0; round < 3; round++) begin
      string what;
      what = $sformatf("both resets round %0d", round);
      stop_frames = 1'b0;
      fork
        begin
          while (!stop_frames)
            own_frame();
        end
        background_traffic(1'b1);
        begin
          clk_wait(random_range(500, 45000));
          #(real'(random_range(0, 2000)) / 100.0);
          note($sformatf("%s: both resets, %0d cycles after the last subframe 9 ended", what,
                         clk_cycle - last_sf9_end_cycle));
          hold_samples = 1'b1;
          stop_traffic = 1'b1;
          case (round)
            0: begin
              // together, both at their minimum length
              rst_n = 1'b0;
              hresetn = 1'b0;
              fork
                begin
                  #(100.0);
                  rst_n = 1'b1;
                end
                begin
                  repeat (2)
                    @(posedge hclk);
                  @(negedge hclk);
                  hresetn = 1'b1;
                end
              join
            end
            1: begin
              // rst_n first, hresetn released first
              rst_n = 1'b0;
              #(real'(random_range(0, 3000)) / 100.0);
              hresetn = 1'b0;
              repeat (3)
                @(posedge hclk);
              @(negedge hclk);
              hresetn = 1'b1;
              #(real'(random_range(0, 5000)) / 100.0);
              rst_n = 1'b1;
            end
            default: begin
              // hresetn first, rst_n released first
              hresetn = 1'b0;
              #(real'(random_range(0, 3000)) / 100.0);
              rst_n = 1'b0;
              #(100.0 + real'(random_range(0, 2000)) / 100.0);
              rst_n = 1'b1;
              repeat (random_range(1, 8))
                @(posedge hclk);
              @(negedge hclk);
              hresetn = 1'b1;
            end
          endcase
          clear_shadows();
          wait (traffic_idle);
          stop_traffic = 1'b0;
          wait_samples_allowed();
          samples.zero_phase = 1'b1;
          samples.drive_now(random_sample(), random_sample());
          @(negedge clk);
          samples.idle_now();
          hold_samples = 1'b0;
          check_clk_reset_exit(what);
          clk_wait(search_budget() + 64);
          check_reset_values(what);
          for (int index = 0; index < STAGED_COUNT; index++)
            shadow_staged[index] = staged_value(round % 2, index);
          shadow_irq_enable = 3'h7;
          reg_write(IRQ_ENABLE, 32'h7);
          recover_and_capture(what, 1'b1, round == 2);
          stop_frames = 1'b1;
        end
      join
      close_frame();
    end
  endtask

  // -------------------------------------------------------------------------
  // reset_sweep: each reset started in each clk cycle of a COMMIT handshake
  // -------------------------------------------------------------------------

  task automatic run_reset_sweep();
    realtime handshake_ns;
    realtime start;
    logic [31:0] status;
    int steps;

    write_staged_set(0);
    for (int index = 0; index < STAGED_COUNT; index++)
      shadow_staged[index] = staged_value(0, index);
    reg_write(IRQ_ENABLE, 32'h7);
    shadow_irq_enable = 3'h7;
    epoch_at(clk_cycle + 4, 24'h00_0777);

    // length of the handshake, from the COMMIT address phase to COMMIT_PENDING low
    @(negedge hclk);
    start = $realtime + hclk_period / 2.0;
    ahb.push(1'b1, CMD, CMD_COMMIT);
    ahb.run(1'b1);
    forever begin
      read_status(status);
      if (!status[ST_COMMIT_PENDING])
        break;
    end
    handshake_ns = $realtime - start;
    steps = int'(handshake_ns / clk_period) + 4;
    note($sformatf("COMMIT handshake %0.1f ns, sweeping %0d start cycles per reset", handshake_ns, steps));

    for (int kind = 0; kind < 3; kind++)
      for (int step = 0; step < steps; step++)
        sweep_point(kind, step);
  endtask

  task automatic sweep_point(int kind, int step);
    string what;
    logic [31:0] marker;
    what = $sformatf("%s reset %0d clk cycles into a COMMIT", kind == 0 ? "rst_n" : (kind == 1 ? "hresetn" : "both"),
                     step);
    marker = 32'hC0DE_0000 | (kind << 8) | step;
    reg_write(IRQ_STATUS, 32'h7);

    @(negedge hclk);
    ahb.push(1'b1, CMD, CMD_COMMIT);
    ahb.push(1'b1, RAMP_RATE, marker);
    fork
      ahb.run(1'b1);
      begin
        #(hclk_period / 2.0 + step * clk_period + 0.5);
        if (kind != 1)
          rst_n = 1'b0;
        if (kind != 0)
          hresetn = 1'b0;
        fork
          if (kind != 1) begin
            #(100.0);
            rst_n = 1'b1;
          end
          if (kind != 0) begin
            repeat (2)
              @(posedge hclk);
            @(negedge hclk);
            hresetn = 1'b1;
          end
        join
      end
    join

    case (kind)
      0: begin
        // the COMMIT is cancelled and the held write completes, once
        if (ahb.responses[0].error !== 1'b0)
          fail($sformatf("%s: COMMIT taken before the reset not answered with OKAY", what));
        if (ahb.responses[1].error !== 1'b0 || ahb.responses[1].aborted)
          fail($sformatf("%s: held staged write not completed with OKAY", what));
        shadow_staged[STAGED_COUNT - 1] = marker;
        while (!rst_n)
          @(negedge clk);
        check_clk_reset_exit(what);
        ahb.expect_read(STATUS, 0, (1 << ST_CONFIG_VALID) | (1 << ST_COMMIT_PENDING) | (1 << ST_TIME_VALID));
        check_shadows(what);
        hclk_wait(100);
        ahb.expect_read(STATUS, 0, (1 << ST_CONFIG_VALID) | (1 << ST_COMMIT_PENDING));
      end
      1: begin
        clear_shadows();
        hclk_wait(8);
        ahb.expect_read(STATUS, 1 << ST_TIME_VALID, (1 << ST_CONFIG_VALID) | (1 << ST_COMMIT_PENDING) |
                        (1 << ST_TIME_VALID) | (1 << ST_CLK_RESET));
        check_shadows(what);
        hclk_wait(100);
        ahb.expect_read(STATUS, 0, (1 << ST_CONFIG_VALID) | (1 << ST_COMMIT_PENDING));
      end
      default: begin
        clear_shadows();
        while (!rst_n)
          @(negedge clk);
        check_clk_reset_exit(what);
        check_reset_values(what);
      end
    endcase
    ahb.expect_read(IRQ_STATUS, 0, 32'h7);
    if (irq !== 1'b0)
      fail($sformatf("%s: irq high", what));

    // back to a committed set, with time
    for (int index = 0; index < STAGED_COUNT; index++) begin
      shadow_staged[index] = staged_value(step % 2, index);
      reg_write(STAGED_FIRST + 12'(4 * index), shadow_staged[index]);
    end
    shadow_irq_enable = 3'h7;
    reg_write(IRQ_ENABLE, 32'h7);
    commit_and_wait({what, ": COMMIT afterwards"});
    if (kind != 1) begin
      epoch_at(clk_cycle + 4, 24'h00_0777);
      wait_status(1 << ST_TIME_VALID, 1 << ST_TIME_VALID, 10, {what, ": TIME_VALID"});
    end
  endtask

  // =========================================================================
  // Main
  // =========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    run_index = index_of_run(test_name);
    random_state = 32'h9E37_79B9 ^ (seed * 32'd2654435761);
    if (random_state == 0)
      random_state = 1;
    for (int index = 0; index < test_name.len(); index++)
      random_state = random_state * 31 + test_name[index];
    void'(random_next());
    hclk_offset = 1.3 + real'(random_next() % 1700) / 100.0;
    $display("run %s seed %0d: clk %0.3f ns, hclk %0.3f ns from %0.2f ns", test_name, seed, clk_period,
             hclk_period, hclk_offset);
    // The clock processes also count edges and run the monitors at the falling
    // edges, which keeps the number of processes woken per cycle small.
    fork
      forever begin
        #(clk_period / 2.0);
        clk = 1'b1;
        clk_cycle++;
        clk_rise_time = $realtime;
        #(clk_period / 2.0);
        clk = 1'b0;
        clk_falling_edge();
      end
      begin
        #(hclk_offset);
        forever begin
          #(hclk_period / 2.0);
          hclk = 1'b1;
          hclk_cycle++;
          #(hclk_period / 2.0);
          hclk = 1'b0;
          hclk_falling_edge();
        end
      end
    join_none
  end

  initial begin
    #1;
    fork
      begin
        #(run_limit_ns());
        fail($sformatf("watchdog: run %s still going after %0.1f ms", test_name, run_limit_ns() / 1.0e6));
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    power_up();
    -> run_event;
    @(finish_event);
    clk_wait(32);
    if (!samples.idle())
      fail("samples still in flight at the end of the run");
    if (error_count != 0)
      foreach (results.records[index])
        note($sformatf("record %0d: 0x%08h 0x%08h presented at clk %0d", index, results.records[index].word0,
                       results.records[index].word1, results.records[index].presented_cycle));
    note($sformatf("run %s: %0d samples, %0d result records, %0d errors", test_name, samples.received_count,
                   results.records.size(), error_count));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // One process per run keeps each generated routine small
  event run_event;
  event finish_event;
  int run_index = 0;

  function automatic int index_of_run(string name);
    case (name)
      "ahb":           return 1;
      "commit_sweep":  return 2;
      "result_port":   return 3;
      "reset_clk":     return 4;
      "reset_ahb":     return 5;
      "reset_both":    return 6;
      "reset_sweep":   return 7;
      "short_capture": return 8;
      default:         return 0;
    endcase
  endfunction

  initial begin
    @(run_event);
    if (run_index == 0) begin
      if (test_name == "workload")
        run_workload();
      else if (test_name == "cases")
        run_cases();
      else if (test_name == "nco_load")
        run_nco_load();
      else if (test_name == "continuous")
        run_continuous();
      else
        fail($sformatf("unknown run %s", test_name));
      -> finish_event;
    end
  end

  initial begin
    @(run_event);
    if (run_index == 1) begin
      run_ahb();
      -> finish_event;
    end
  end

  initial begin
    @(run_event);
    if (run_index == 2) begin
      run_commit_sweep();
      -> finish_event;
    end
  end

  initial begin
    @(run_event);
    if (run_index == 3) begin
      run_result_port();
      -> finish_event;
    end
  end

  initial begin
    @(run_event);
    if (run_index == 4) begin
      run_reset_clk();
      -> finish_event;
    end
  end

  initial begin
    @(run_event);
    if (run_index == 5) begin
      run_reset_ahb();
      -> finish_event;
    end
  end

  initial begin
    @(run_event);
    if (run_index == 6) begin
      run_reset_both();
      -> finish_event;
    end
  end

  initial begin
    @(run_event);
    if (run_index == 7) begin
      run_reset_sweep();
      -> finish_event;
    end
  end

  initial begin
    @(run_event);
    if (run_index == 8) begin
      run_short_capture();
      -> finish_event;
    end
  end

  function automatic real run_limit_ns();
    case (test_name)
      "workload", "cases", "result_port", "continuous": return 30.0e6;
      "commit_sweep", "nco_load":         return 20.0e6;
      default:                            return 10.0e6;
    endcase
  endfunction

endmodule
