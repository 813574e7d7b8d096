// ---------------------------------------------------------------------------
// result_consumer.sv : result port sink with stall patterns
// ---------------------------------------------------------------------------

module result_consumer (
  input  logic        rst_n,
  input  logic        result_valid,
  input  logic [31:0] result_data,
  output logic        result_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  ready_mode_t mode = READY_ALWAYS;
  int unsigned stall_seed = 1;
  int          accept_pulses = 0;

  record_t records[$];
  int      words_accepted = 0;
  int      stalled_cycles = 0;

  // Cycle at which the word now on the port was first presented
  longint  presented_cycle = 0;

  logic        previous_valid = '0;
  logic        previous_ready = '0;
  logic [31:0] previous_data = '0;
  logic        reset_seen = '0;
  logic        have_word0 = '0;
  logic [31:0] word0 = '0;
  longint      word0_presented = 0;
  logic        word0_after_idle = '0;
  logic        presented_after_idle = '0;
  int          stall_run = 0;

  initial begin
    result_ready = 1'b1;
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    previous_data = '0;
    reset_seen = 1'b1;
    have_word0 = 1'b0;
    stall_run = 0;
  end

  // Ready for the coming edge
  function automatic logic next_ready(logic valid);
    int unsigned draw;
    if (accept_pulses > 0 && valid === 1'b1) begin
      accept_pulses--;
      return 1'b1;
    end
    case (mode)
      READY_ALWAYS:  return 1'b1;
      READY_LOW:     return 1'b0;
      default: begin
        // stalls of one to four cycles, about one cycle in three
        if (stall_run > 0) begin
          stall_run--;
          return 1'b0;
        end
        stall_seed = stall_seed * 32'd1664525 + 32'd1013904223;
        draw = stall_seed >> 24;
        if (draw < 85) begin
          stall_run = int'(draw % 4);
          return 1'b0;
        end
        return 1'b1;
      end
    endcase
  endfunction

  always @(negedge rst_n) begin
    reset_seen = 1'b1;
    have_word0 = 1'b0;
  end

  // Called by the top at every falling edge of clk
  function automatic void tick();
    logic ready_now;

    if (!rst_n) begin
      if (result_valid !== 1'b0)
        fail("result_valid not 0 while rst_n is low");
      if (result_data !== 32'd0)
        fail($sformatf("result_data 0x%08h while rst_n is low", result_data));
      reset_seen = 1'b1;
      have_word0 = 1'b0;
      previous_valid = 1'b0;
      result_ready = next_ready(1'b0);
    end else begin
      // stall rules
      if (!reset_seen && previous_valid && !previous_ready) begin
        if (result_valid !== 1'b1)
          fail("result_valid fell while result_ready was low");
        else if (result_data !== previous_data)
          fail($sformatf("result_data changed while stalled: 0x%08h to 0x%08h", previous_data, result_data));
      end
      if (result_valid === 1'bx)
        fail("result_valid unknown");
      if (result_valid === 1'b0 && result_data !== 32'd0)
        fail($sformatf("result_data 0x%08h while result_valid is 0", result_data));

      // presentation time of this word
      if (result_valid === 1'b1 && (!previous_valid || previous_ready || reset_seen)) begin
        presented_cycle = clk_cycle;
        presented_after_idle = !previous_valid || reset_seen;
      end

      ready_now = next_ready(result_valid);
      result_ready = ready_now;

      if (result_valid === 1'b1 && !ready_now) begin
        stalled_cycles++;
      end

      // word transferred at the coming edge
      if (result_valid === 1'b1 && ready_now) begin
        words_accepted++;
        accept_word(result_data, presented_cycle, presented_after_idle, clk_cycle + 1);
      end

      previous_valid = result_valid;
      previous_ready = ready_now;
      previous_data = result_data;
      reset_seen = 1'b0;
    end
  endfunction

  function automatic void accept_word(logic [31:0] data, longint presented, logic after_idle, longint accepted);
    record_t item;
    if (have_word0) begin
      item.kind = word0[31:28];
      item.word0 = word0;
      item.word1 = data;
      item.presented_cycle = word0_presented;
      item.after_idle = word0_after_idle;
      item.accepted_cycle = accepted;
      records.push_back(item);
      have_word0 = 1'b0;
    end else if (data[31:28] == RECORD_COMPLETION) begin
      item.kind = RECORD_COMPLETION;
      item.word0 = data;
      item.word1 = '0;
      item.presented_cycle = presented;
      item.after_idle = after_idle;
      item.accepted_cycle = accepted;
      records.push_back(item);
    end else if (data[31:28] == RECORD_PEAK) begin
      have_word0 = 1'b1;
      word0 = data;
      word0_presented = presented;
      word0_after_idle = after_idle;
    end else begin
      fail($sformatf("result word 0x%08h starts no known record", data));
    end
  endfunction

  // Accept exactly one word while held low
  function automatic void accept_one();
    accept_pulses = 1;
  endfunction

  function automatic void clear();
    records.delete();
    words_accepted = 0;
    stalled_cycles = 0;
  endfunction

endmodule
