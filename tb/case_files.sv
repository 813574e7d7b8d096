// ---------------------------------------------------------------------------
// case_files.sv : loader for the case files of tests/cases
// ---------------------------------------------------------------------------

module case_files;

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  localparam int REGISTER_MAX = 64;
  localparam int EVENT_MAX    = 65536;
  localparam int SAMPLE_MAX   = 65536;
  localparam int NCO_MAX      = 64;
  localparam int RECORD_MAX   = 64;

  // End-of-stream flag of an event word
  localparam int FLAG_END = 47;

  logic [31:0] counts    [0:7];
  logic [47:0] registers [0:REGISTER_MAX-1];
  logic [63:0] events    [0:EVENT_MAX-1];
  logic [23:0] samples   [0:SAMPLE_MAX-1];
  logic [71:0] nco       [0:NCO_MAX-1];
  logic [63:0] records   [0:RECORD_MAX-1];

  string name;

  int register_count = 0;
  int event_count = 0;
  int sample_count = 0;
  int nco_count = 0;
  int record_count = 0;
  int status_required = 0;
  int capture_count = 0;

  function automatic bit file_present(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit read_file(string path, int kind);
    if (!file_present(path)) begin
      fail($sformatf("case file %s missing", path));
      return 1'b0;
    end
    case (kind)
      0: $readmemh(path, counts);
      1: $readmemh(path, registers);
      2: $readmemh(path, events);
      3: $readmemh(path, samples);
      4: $readmemh(path, nco);
      default: $readmemh(path, records);
    endcase
    return 1'b1;
  endfunction

  // Load one case folder, relative to the project root
  function automatic bit load(string case_name);
    string folder;
    name = case_name;
    folder = {"tests/cases/", case_name, "/"};
    if (!read_file({folder, "counts.hex"}, 0))
      return 1'b0;
    register_count  = int'(counts[0]);
    event_count     = int'(counts[1]);
    sample_count    = int'(counts[2]);
    nco_count       = int'(counts[3]);
    record_count    = int'(counts[4]);
    status_required = int'(counts[5]);
    capture_count   = int'(counts[7]);
    if (register_count > REGISTER_MAX || event_count > EVENT_MAX || sample_count > SAMPLE_MAX ||
        nco_count > NCO_MAX || record_count > RECORD_MAX || event_count < 1) begin
      fail($sformatf("case %s: counts out of range", case_name));
      return 1'b0;
    end
    if (!read_file({folder, "registers.hex"}, 1))
      return 1'b0;
    if (!read_file({folder, "events.hex"}, 2))
      return 1'b0;
    if (!read_file({folder, "sample_out.hex"}, 3))
      return 1'b0;
    if (nco_count > 0 && !read_file({folder, "nco.hex"}, 4))
      return 1'b0;
    if (record_count > 0 && !read_file({folder, "records.hex"}, 5))
      return 1'b0;
    if (events[event_count-1][FLAG_END] !== 1'b1) begin
      fail($sformatf("case %s: last event is not the end of the stream", case_name));
      return 1'b0;
    end
    note($sformatf("case %s: %0d events, %0d samples, %0d predictions, %0d result words, %0d captures",
                   case_name, event_count, sample_count, nco_count, record_count, capture_count));
    return 1'b1;
  endfunction

  function automatic logic [15:0] event_gap(int index);
    return events[index][63:48];
  endfunction

  function automatic logic [7:0] event_flags(int index);
    return events[index][47:40];
  endfunction

  function automatic logic [23:0] event_payload(int index);
    return events[index][23:0];
  endfunction

endmodule
