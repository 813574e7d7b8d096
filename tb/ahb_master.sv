// ---------------------------------------------------------------------------
// ahb_master.sv : pipelined AHB-Lite master tasks for the bench
// ---------------------------------------------------------------------------

module ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  localparam int HOLD_LIMIT = 4000;

  typedef struct packed {
    logic        select;
    logic [1:0]  trans;
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
  } transfer_t;

  typedef struct packed {
    logic [31:0] data;
    logic        error;
    logic        aborted;
    int          waits;
    longint      done_cycle;
  } response_t;

  transfer_t transfers[$];
  response_t responses[$];

  // Another slave's wait state, seen on hready only
  logic foreign_wait = 1'b0;

  assign hready = foreign_wait ? 1'b0 : hreadyout;

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hwdata = '0;
  end

  task automatic drive_idle();
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr  = '0;
    hsize  = 3'd2;
  endtask

  task automatic drive_address(transfer_t item);
    hsel   = item.select;
    htrans = item.trans;
    hwrite = item.write;
    haddr  = item.address;
    hsize  = item.size;
  endtask

  // Queue one transfer for run()
  function automatic void push(logic write, logic [11:0] address, logic [31:0] data,
                               logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10, logic select = 1'b1);
    transfer_t item;
    item.select  = select;
    item.trans   = trans;
    item.write   = write;
    item.address = address;
    item.size    = size;
    item.data    = data;
    transfers.push_back(item);
  endfunction

  // Requests to the bus process
  int  requested = 0;
  int  served = 0;
  bit  request_now = 1'b0;

  // Run every queued transfer back to back, results in responses[]
  // With start_now the caller is at a falling edge and the first address goes out at once.
  // One process drives the bus, so the transfer loop is built once and not at every call.
  event request_event;
  event served_event;

  task automatic run(bit start_now = 1'b0);
    request_now = start_now;
    requested++;
    -> request_event;
    while (served != requested)
      @(served_event);
  endtask

  initial begin
    forever begin
      if (requested == served)
        @(request_event);
      execute(request_now);
      served++;
      -> served_event;
    end
  end

  // The bus is driven at the falling edge, so every value is stable around the rising edge.
  task automatic execute(bit start_now);
    int count;
    int address_index;
    int data_index;
    int next_index;
    int finished;
    bit previous_ready;
    bit error_first;
    response_t blank;

    count = transfers.size();
    responses.delete();
    blank = '0;
    for (int k = 0; k < count; k++)
      responses.push_back(blank);
    address_index = -1;
    data_index = -1;
    next_index = 0;
    finished = 0;
    previous_ready = 1'b1;
    error_first = 1'b0;

    while (finished < count) begin
      if (start_now)
        start_now = 1'b0;
      else
        @(negedge hclk);

      // reset aborts the sequence
      if (!hresetn) begin
        for (int k = 0; k < count; k++)
          if (responses[k].done_cycle == 0)
            responses[k].aborted = 1'b1;
        drive_idle();
        break;
      end

      // advance the pipeline on an accepted address phase
      if (previous_ready) begin
        data_index = (address_index >= 0 && transfers[address_index].select && transfers[address_index].trans[1])
                     ? address_index : -1;
        if (address_index >= 0 && data_index < 0) begin
          responses[address_index].done_cycle = hclk_cycle;
          finished++;
        end
        if (next_index < count) begin
          address_index = next_index;
          next_index++;
          drive_address(transfers[address_index]);
        end else begin
          address_index = -1;
          drive_idle();
        end
        if (data_index >= 0)
          hwdata = transfers[data_index].data;
        error_first = 1'b0;
      end

      // data phase of the transfer taken at the last rising edge
      if (data_index >= 0) begin
        if (hreadyout) begin
          responses[data_index].data = hrdata;
          responses[data_index].error = hresp;
          responses[data_index].done_cycle = hclk_cycle + 1;
          if (hresp && !error_first)
            fail($sformatf("AHB 0x%03h: ERROR without its first cycle (hreadyout low)", transfers[data_index].address));
          finished++;
          data_index = -1;
        end else begin
          responses[data_index].waits++;
          if (error_first)
            fail($sformatf("AHB 0x%03h: ERROR response longer than two cycles", transfers[data_index].address));
          error_first = hresp;
          if (responses[data_index].waits > HOLD_LIMIT) begin
            fail($sformatf("AHB 0x%03h: data phase held over %0d cycles", transfers[data_index].address, HOLD_LIMIT));
            responses[data_index].aborted = 1'b1;
            finished++;
            data_index = -1;
          end
        end
      end else if (!hreadyout) begin
        fail("AHB: hreadyout low with no data phase");
      end else if (hresp) begin
        fail("AHB: hresp high with no data phase");
      end

      previous_ready = hready;
    end

    drive_idle();
    transfers.delete();
  endtask

  // Single transfers
  task automatic write_raw(input logic [11:0] address, input logic [31:0] data,
                           output logic error, output int waits, input logic [2:0] size = 3'd2);
    push(1'b1, address, data, size);
    run();
    error = responses[0].error;
    waits = responses[0].waits;
    if (responses[0].aborted)
      error = 1'bx;
  endtask

  task automatic read_raw(input logic [11:0] address, output logic [31:0] data,
                          output logic error, output int waits, input logic [2:0] size = 3'd2);
    push(1'b0, address, '0, size);
    run();
    data = responses[0].data;
    error = responses[0].error;
    waits = responses[0].waits;
    if (responses[0].aborted)
      error = 1'bx;
  endtask

  // Checked transfers: OKAY, no wait state unless allowed
  task automatic write(input logic [11:0] address, input logic [31:0] data, input bit may_wait = 1'b0);
    logic error;
    int waits;
    write_raw(address, data, error, waits);
    if (error !== 1'b0)
      fail($sformatf("AHB write 0x%03h = 0x%08h: response %b, expected OKAY", address, data, error));
    if (waits != 0 && !may_wait)
      fail($sformatf("AHB write 0x%03h: %0d wait states, expected none", address, waits));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    int waits;
    read_raw(address, data, error, waits);
    if (error !== 1'b0)
      fail($sformatf("AHB read 0x%03h: response %b, expected OKAY", address, error));
    if (waits != 0)
      fail($sformatf("AHB read 0x%03h: %0d wait states, expected none", address, waits));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("AHB read 0x%03h: expected 0x%08h (mask 0x%08h), seen 0x%08h", address, expected, mask, data));
  endtask

  task automatic expect_error(input logic write_access, input logic [11:0] address, input logic [2:0] size = 3'd2,
                              input logic [31:0] data = '0);
    logic error;
    int waits;
    logic [31:0] read_data;
    if (write_access)
      write_raw(address, data, error, waits, size);
    else
      read_raw(address, read_data, error, waits, size);
    if (error !== 1'b1)
      fail($sformatf("AHB %s 0x%03h size %0d: response %b, expected ERROR",
                     write_access ? "write" : "read", address, size, error));
    else if (waits != 1)
      fail($sformatf("AHB 0x%03h: ERROR took %0d cycles, expected two", address, waits + 1));
  endtask

endmodule
