// AHB-Lite master and fabric reset, with a second slave on the same bus
`timescale 1ns/1ps

module mcr_ahb_master
  import mcr_tb_pkg::*;
(
  input  logic        hclk,
  output logic        hresetn,
  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  output logic        ahb_hready,
  input  logic        ahb_hreadyout,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hresp
);

  localparam logic [1:0] IDLE = 2'b00, NONSEQ = 2'b10;
  localparam int OKAY = 0, ERROR = 1, ABORTED = 2;

  // Settings
  bit garbage;
  int gap_percent;
  int other_waits_max;

  // Requests and their results, by number
  request_t queue [$];
  int       queue_id [$];
  bit       done [$];
  int       result [$];
  logic [31:0] read_data [$];
  int       waits [$];
  int       issue_cycle [$];

  // Bus state
  bit       a_valid;
  request_t a_request;
  int       a_id;
  bit       d_valid;
  request_t d_request;
  int       d_id;
  int       d_waits;
  int       d_other_waits;
  bit       d_to_slave;
  bit       other_ready;
  bit       ready_seen;
  bit       resp_seen;
  logic [31:0] rdata_seen;
  bit       reset_sampled;
  int       reset_left;
  int       cycle;
  int       stuck;
  int       trigger_id;
  int       trigger_delay;
  int       trigger_cycles;
  int       trigger_countdown;
  int       release_cycle;
  int       seed;
  bit       seeded;

  initial begin
    garbage = 1;
    gap_percent = 0;
    other_waits_max = 3;
    a_valid = 0;
    a_request = '0;
    a_id = -1;
    d_valid = 0;
    d_request = '0;
    d_id = -1;
    d_waits = 0;
    d_other_waits = 0;
    d_to_slave = 0;
    other_ready = 1;
    ready_seen = 1;
    resp_seen = 0;
    rdata_seen = '0;
    reset_sampled = 1;
    reset_left = 6;
    cycle = 0;
    stuck = 0;
    trigger_id = -1;
    trigger_delay = 0;
    trigger_cycles = 4;
    trigger_countdown = -1;
    release_cycle = -1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seeded = 0;
    hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  end

  assign ahb_hready = d_to_slave ? ahb_hreadyout : other_ready;

  function automatic void finish(input int id, input int outcome, input logic [31:0] data, input int wait_count);
    if (id < 0)
      return;
    done[id] = 1;
    result[id] = outcome;
    read_data[id] = data;
    waits[id] = wait_count;
  endfunction

  function automatic bit is_transfer(input request_t request);
    return request.trans[1];
  endfunction

  always @(posedge hclk)
    cycle++;

  always @(negedge hclk) begin
    if (!seeded) begin
      void'($urandom(seed * 4 + 3));
      seeded = 1;
    end

    // Outcome of the edge just passed
    if (reset_sampled) begin
      if (a_valid)
        finish(a_id, ABORTED, '0, 0);
      if (d_valid)
        finish(d_id, ABORTED, '0, d_waits);
      a_valid = 0;
      d_valid = 0;
    end else if (ready_seen) begin
      if (d_valid && is_transfer(d_request))
        finish(d_id, resp_seen ? ERROR : OKAY, rdata_seen, d_waits);
      d_valid = a_valid && (a_request.sel || is_transfer(a_request));
      d_request = a_request;
      d_id = a_id;
      d_waits = 0;
      d_other_waits = $urandom_range(other_waits_max);
      if (a_valid && !is_transfer(a_request))
        finish(a_id, OKAY, '0, 0);
      a_valid = 0;
    end else if (d_valid)
      d_waits++;

    // Next request, taken only while the bus is out of reset
    if (!a_valid && reset_left == 0 && queue.size() > 0 && !(gap_percent > 0 && $urandom_range(99) < gap_percent)) begin
      a_request = queue.pop_front();
      a_id = queue_id.pop_front();
      a_valid = 1;
      issue_cycle[a_id] = cycle;
      if (a_id == trigger_id)
        trigger_countdown = trigger_delay;
    end

    // Fabric reset, on request or a set number of cycles after a transfer starts
    if (trigger_countdown == 0) begin
      reset_left = trigger_cycles;
      trigger_countdown = -1;
    end else if (trigger_countdown > 0)
      trigger_countdown--;
    if (reset_left > 0) begin
      hresetn = 1'b0;
      reset_left--;
    end else begin
      if (!hresetn)
        release_cycle = cycle;
      hresetn = 1'b1;
    end

    // Address phase, held while the bus waits; the triggering transfer stays on the bus
    // when the reset lands in its own address phase, so that the slave is seen to drop it
    if (a_valid && (hresetn || a_id == trigger_id)) begin
      ahb_hsel = a_request.sel;
      ahb_htrans = a_request.trans;
      ahb_haddr = a_request.addr;
      ahb_hwrite = a_request.write;
      ahb_hsize = a_request.size;
    end else begin
      ahb_hsel = garbage ? 1'($urandom) : 1'b0;
      ahb_htrans = IDLE;
      ahb_haddr = garbage ? 12'($urandom) : 12'b0;
      ahb_hwrite = garbage ? 1'($urandom) : 1'b0;
      ahb_hsize = garbage ? 3'($urandom) : 3'd2;
    end

    // Write data in the data phase
    ahb_hwdata = (d_valid && d_request.write) ? d_request.wdata : (garbage ? $urandom : 32'b0);

    // The other slave inserts its own wait states
    d_to_slave = d_valid && d_request.sel;
    other_ready = !(d_valid && !d_request.sel) || d_waits >= d_other_waits;

    // What the next edge will see
    ready_seen = d_to_slave ? ahb_hreadyout : other_ready;
    resp_seen = d_to_slave ? ahb_hresp : 1'b0;
    rdata_seen = ahb_hrdata;
    reset_sampled = !hresetn;

    stuck = ready_seen ? 0 : stuck + 1;
  end

  // Requests
  function automatic int post(input request_t request);
    int id;

    id = done.size();
    done.push_back(0);
    result.push_back(-1);
    read_data.push_back('0);
    waits.push_back(0);
    issue_cycle.push_back(-1);
    queue.push_back(request);
    queue_id.push_back(id);
    return id;
  endfunction

  function automatic int post_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size);
    request_t request;

    request.trans = NONSEQ;
    request.sel = 1'b1;
    request.addr = addr;
    request.write = write;
    request.size = size;
    request.wdata = wdata;
    return post(request);
  endfunction

  function automatic int post_read(input logic [11:0] addr);
    return post_access(1'b0, addr, '0, 3'd2);
  endfunction

  function automatic int post_write(input logic [11:0] addr, input logic [31:0] wdata);
    return post_access(1'b1, addr, wdata, 3'd2);
  endfunction

  function automatic int post_other(input logic [1:0] trans, input logic sel);
    request_t request;

    request.trans = trans;
    request.sel = sel;
    request.addr = 12'($urandom);
    request.write = 1'($urandom);
    request.size = 3'($urandom);
    request.wdata = $urandom;
    return post(request);
  endfunction

  task automatic wait_done(input int id);
    while (!done[id])
      @(negedge hclk);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output int outcome);
    int id;

    id = post_read(addr);
    wait_done(id);
    data = read_data[id];
    outcome = result[id];
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] wdata, output int outcome);
    int id;

    id = post_write(addr, wdata);
    wait_done(id);
    outcome = result[id];
  endtask

  function automatic void fabric_reset(input int cycles);
    reset_left = cycles;
  endfunction

  // Reset whose first low edge comes delay cycles after the address phase of request id
  function automatic void reset_after(input int id, input int delay, input int cycles);
    trigger_id = id;
    trigger_delay = delay;
    trigger_cycles = cycles;
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !a_valid && !d_valid;
  endfunction

endmodule
