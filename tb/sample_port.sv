// ---------------------------------------------------------------------------
// sample_port.sv : sample driver and output scoreboard
// ---------------------------------------------------------------------------

module sample_port (
  input  logic        rst_n,
  output logic [11:0] sample_in_i,
  output logic [11:0] sample_in_q,
  output logic        sample_in_valid,
  input  logic [11:0] sample_out_i,
  input  logic [11:0] sample_out_q,
  input  logic        sample_out_valid
);

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  localparam int MIN_SPACING   = 16;
  localparam int FIRST_ACCEPT  = 4;
  localparam int ZERO_PHASE_TOLERANCE = 2;

  typedef struct packed {
    longint      due_cycle;
    logic [11:0] in_i;
    logic [11:0] in_q;
    logic        checked;
    logic [11:0] expected_i;
    logic [11:0] expected_q;
  } pending_t;

  pending_t pending[$];

  // clk count at the last rise of rst_n
  longint  release_cycle = 0;
  longint  last_accept_cycle = -1000;
  longint  sent_count = 0;
  longint  received_count = 0;
  longint  mismatch_count = 0;
  int      latency_min = 1000;
  int      latency_max = -1;

  // While set, outputs are checked against the zero-phase rotation
  bit          zero_phase = 1'b0;
  logic [23:0] zero_phase_table[logic [23:0]];

  // While set, every output is kept with its input as {in_i, in_q, out_i, out_q}
  bit          keep_history = 1'b0;
  logic [47:0] history[$];

  // In test mode rst_n bypasses the synchronizer, so the first edge takes samples
  bit          synchronizer_bypassed = 1'b0;

  logic [11:0] last_out_i = '0;
  logic [11:0] last_out_q = '0;

  initial begin
    sample_in_i = '0;
    sample_in_q = '0;
    sample_in_valid = 1'b0;
  end

  always @(posedge rst_n)
    release_cycle = clk_cycle;

  // Rising edges of clk since rst_n rose, 0 while it is low
  function automatic longint edges_since_release();
    return rst_n ? clk_cycle - release_cycle : 0;
  endfunction

  // Samples in flight are lost when rst_n falls
  always @(negedge rst_n) begin
    pending.delete();
  end

  // Drive a sample now, at a falling edge, for the coming rising edge
  function automatic void drive_now(logic [11:0] in_i, logic [11:0] in_q, logic checked = 1'b0,
                                    logic [11:0] expected_i = '0, logic [11:0] expected_q = '0);
    pending_t item;
    if (!rst_n || edges_since_release() + 1 < (synchronizer_bypassed ? 1 : FIRST_ACCEPT))
      fail("bench drove a sample that the engine may refuse");
    if (clk_cycle + 1 - last_accept_cycle < MIN_SPACING)
      fail("bench drove samples closer than 16 cycles");
    sample_in_i = in_i;
    sample_in_q = in_q;
    sample_in_valid = 1'b1;
    item.due_cycle = clk_cycle + 1 + SAMPLE_LATENCY;
    item.in_i = in_i;
    item.in_q = in_q;
    item.checked = checked;
    item.expected_i = expected_i;
    item.expected_q = expected_q;
    pending.push_back(item);
    last_accept_cycle = clk_cycle + 1;
    sent_count++;
  endfunction

  // A sample the engine must ignore, so none is expected at the output
  function automatic void drive_refused(logic [11:0] in_i, logic [11:0] in_q);
    sample_in_i = in_i;
    sample_in_q = in_q;
    sample_in_valid = 1'b1;
  endfunction

  // Inputs keep their last value between samples
  function automatic void idle_now();
    sample_in_valid = 1'b0;
  endfunction

  function automatic bit idle();
    return pending.size() == 0;
  endfunction

  // Output checks, called by the top at every falling edge of clk
  function automatic void monitor();
    pending_t item;
    int latency;
    if (!rst_n) begin
      if (sample_out_valid !== 1'b0 || sample_out_i !== '0 || sample_out_q !== '0)
        fail("sample outputs not 0 while rst_n is low");
      last_out_i = '0;
      last_out_q = '0;
    end else begin
      if (sample_out_valid === 1'b1) begin
        if (pending.size() == 0) begin
          fail("sample_out_valid with no sample in flight");
        end else begin
          item = pending.pop_front();
          latency = int'(clk_cycle - (item.due_cycle - SAMPLE_LATENCY));
          if (latency < latency_min)
            latency_min = latency;
          if (latency > latency_max)
            latency_max = latency;
          if (latency != SAMPLE_LATENCY)
            fail($sformatf("sample latency %0d cycles, expected %0d", latency, SAMPLE_LATENCY));
          received_count++;
          if (item.checked && (sample_out_i !== item.expected_i || sample_out_q !== item.expected_q)) begin
            mismatch_count++;
            if (mismatch_count <= 8)
              fail($sformatf("sample %0d: in (%0d, %0d) out (%0d, %0d), expected (%0d, %0d)",
                             received_count - 1, $signed(item.in_i), $signed(item.in_q),
                             $signed(sample_out_i), $signed(sample_out_q),
                             $signed(item.expected_i), $signed(item.expected_q)));
          end
          if (zero_phase)
            check_zero_phase(item.in_i, item.in_q);
          if (keep_history)
            history.push_back({item.in_i, item.in_q, sample_out_i, sample_out_q});
        end
      end else begin
        if (sample_out_valid !== 1'b0)
          fail("sample_out_valid unknown");
        if (pending.size() != 0 && pending[0].due_cycle <= clk_cycle) begin
          fail($sformatf("sample due at clk %0d did not leave", pending[0].due_cycle));
          void'(pending.pop_front());
        end
        if (sample_out_i !== last_out_i || sample_out_q !== last_out_q)
          fail("sample outputs changed while sample_out_valid is 0");
      end
      last_out_i = sample_out_i;
      last_out_q = sample_out_q;
    end
  endfunction

  // NCO at zero: the output is the input scaled by the table's unit amplitude
  function automatic void check_zero_phase(logic [11:0] in_i, logic [11:0] in_q);
    int error_i;
    int error_q;
    error_i = int'($signed(sample_out_i)) - int'($signed(in_i));
    error_q = int'($signed(sample_out_q)) - int'($signed(in_q));
    if (error_i > ZERO_PHASE_TOLERANCE || error_i < -ZERO_PHASE_TOLERANCE ||
        error_q > ZERO_PHASE_TOLERANCE || error_q < -ZERO_PHASE_TOLERANCE)
      fail($sformatf("zero-phase sample (%0d, %0d) left as (%0d, %0d)", $signed(in_i), $signed(in_q),
                     $signed(sample_out_i), $signed(sample_out_q)));
    if (zero_phase_table.exists({in_i, in_q})) begin
      if (zero_phase_table[{in_i, in_q}] !== {sample_out_i, sample_out_q})
        fail($sformatf("zero-phase sample (%0d, %0d) gave two results", $signed(in_i), $signed(in_q)));
    end else begin
      zero_phase_table[{in_i, in_q}] = {sample_out_i, sample_out_q};
    end
  endfunction

endmodule
