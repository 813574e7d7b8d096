// ---------------------------------------------------------------------------
// bench_pkg.sv : register map, cycle counters and failure log
// ---------------------------------------------------------------------------

package bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Register offsets
  localparam logic [11:0] ID             = 12'h000;
  localparam logic [11:0] INFO           = 12'h004;
  localparam logic [11:0] CMD            = 12'h008;
  localparam logic [11:0] CONTROL        = 12'h00C;
  localparam logic [11:0] STATUS         = 12'h010;
  localparam logic [11:0] IRQ_STATUS     = 12'h014;
  localparam logic [11:0] IRQ_ENABLE     = 12'h018;
  localparam logic [11:0] SEARCH_CYCLES  = 12'h01C;
  localparam logic [11:0] PEAK_CELL      = 12'h020;
  localparam logic [11:0] PEAK_METRIC    = 12'h024;
  localparam logic [11:0] NCO_FREQ_HI    = 12'h028;
  localparam logic [11:0] NCO_FREQ_LO    = 12'h02C;
  localparam logic [11:0] NCO_RATE       = 12'h030;
  localparam logic [11:0] GNSS_TAG       = 12'h034;
  localparam logic [11:0] STAGED_FIRST   = 12'h100;
  localparam logic [11:0] EPOCH_TAG      = 12'h124;
  localparam logic [11:0] RAMP_RATE      = 12'h138;
  localparam int          STAGED_COUNT   = 15;

  localparam logic [31:0] ID_VALUE       = 32'h4E54_0100;

  // Command bits
  localparam logic [31:0] CMD_START      = 32'h1;
  localparam logic [31:0] CMD_STOP       = 32'h2;
  localparam logic [31:0] CMD_COMMIT     = 32'h4;

  // STATUS bits
  localparam int ST_CLK_RESET            = 0;
  localparam int ST_CONFIG_VALID         = 1;
  localparam int ST_TIME_VALID           = 2;
  localparam int ST_RUNNING              = 3;
  localparam int ST_SEARCHING            = 4;
  localparam int ST_COMMIT_PENDING       = 5;
  localparam int ST_RESULT_OVERFLOW      = 6;

  // IRQ_STATUS bits
  localparam int IRQ_WINDOW_DONE         = 0;
  localparam int IRQ_RESULT_OVERFLOW     = 1;
  localparam int IRQ_CAPTURE_DONE        = 2;

  // Result records
  localparam logic [3:0] RECORD_COMPLETION = 4'd1;
  localparam logic [3:0] RECORD_PEAK       = 4'd2;

  // Timing rules
  localparam int SAMPLE_LATENCY          = 6;
  localparam int SEARCH_BUDGET           = 70200;
  localparam int SUBFRAME9_SAMPLES       = 1920;
  localparam int RESULT_QUEUE_WORDS      = 4;

  // result_ready behaviour of the consumer
  typedef enum int {READY_ALWAYS, READY_PATTERN, READY_LOW} ready_mode_t;

  // One result record as taken from the port
  typedef struct packed {
    logic [3:0]  kind;
    logic [31:0] word0;
    logic [31:0] word1;
    longint      presented_cycle;
    longint      accepted_cycle;
    logic        after_idle;
  } record_t;

  // Clock edge counts, advanced by the top
  longint clk_cycle = 0;
  longint hclk_cycle = 0;

  int error_count = 0;
  int error_limit = 40;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0.1f ns, clk %0d: %s", $realtime, clk_cycle, message);
    if (error_count >= error_limit) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns, clk %0d: %s", $realtime, clk_cycle, message);
  endfunction

  function automatic void check_equal(string what, longint seen, longint expected);
    if (seen != expected)
      fail($sformatf("%s: expected 0x%0h, seen 0x%0h", what, expected, seen));
  endfunction

endpackage
