// Top-level testbench of mcr
`timescale 1ns/1ps

`define MCR_EGRESS(b) \
    .eg``b``_valid  (eg_valid[b]), \
    .eg``b``_vc     (eg_vc[b]), \
    .eg``b``_head   (eg_head[b]), \
    .eg``b``_tail   (eg_tail[b]), \
    .eg``b``_len    (eg_len[b]), \
    .eg``b``_mask   (eg_mask[b]), \
    .eg``b``_data   (eg_data[b]), \
    .eg``b``_credit (eg_credit[b]),

module tb_mcr;

  import mcr_tb_pkg::*;

  // Buffer cells, 32 a bank; the count is read from FREE_CELLS after the first reset
  int cells;

  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_STATUS = 12'h004;
  localparam logic [11:0] A_CTRL = 12'h100;
  localparam logic [11:0] A_ERROR = 12'h104;
  localparam logic [11:0] A_FREE_CELLS = 12'h108;
  localparam logic [11:0] A_CAP0 = 12'h110;
  localparam logic [11:0] A_IN_PACKETS = 12'h120;
  localparam logic [11:0] A_IN_FLITS = 12'h124;
  localparam logic [11:0] A_LINK_ERRORS = 12'h128;
  localparam logic [11:0] A_EG_FLITS0 = 12'h140;

  localparam int OKAY = 0;
  localparam int ERROR = 1;

  // Clocks
  real  period_ns;
  real  clk_high_ns;
  real  clk_low_ns;
  real  hclk_period_ns;
  logic clk;
  logic hclk;
  logic rst_n;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    if (!$value$plusargs("hclk_period_ns=%f", hclk_period_ns))
      hclk_period_ns = 2.5;
    clk = 1'b0;
    hclk = 1'b0;
    rst_n = 1'b0;
    // halves rounded to the 1 ps step so that they add up to the period
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    fork
      begin
        #(clk_low_ns);
        forever begin
          clk = 1'b1;
          #(clk_high_ns);
          clk = 1'b0;
          #(clk_low_ns);
        end
      end
      // the fabric clock starts at a phase unrelated to the core clock
      begin
        #0.613;
        forever begin
          hclk = 1'b1;
          #(hclk_period_ns / 2.0);
          hclk = 1'b0;
          #(hclk_period_ns / 2.0);
        end
      end
    join_none
  end

  // Links
  logic                  in_valid;
  logic [1:0]            in_vc;
  logic                  in_head;
  logic                  in_tail;
  logic [2:0]            in_len;
  logic [7:0]            in_mask;
  logic [127:0]          in_data;
  logic [3:0]            in_credit;
  logic [7:0]            eg_valid;
  logic [7:0][1:0]       eg_vc;
  logic [7:0]            eg_head;
  logic [7:0]            eg_tail;
  logic [7:0][2:0]       eg_len;
  logic [7:0][7:0]       eg_mask;
  logic [7:0][127:0]     eg_data;
  logic [7:0][3:0]       eg_credit;

  // AHB-Lite
  logic        hresetn;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic [15:0] scan_out;

  mcr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .in_valid      (in_valid),
    .in_vc         (in_vc),
    .in_head       (in_head),
    .in_tail       (in_tail),
    .in_len        (in_len),
    .in_mask       (in_mask),
    .in_data       (in_data),
    .in_credit     (in_credit),
    `MCR_EGRESS(0)
    `MCR_EGRESS(1)
    `MCR_EGRESS(2)
    `MCR_EGRESS(3)
    `MCR_EGRESS(4)
    `MCR_EGRESS(5)
    `MCR_EGRESS(6)
    `MCR_EGRESS(7)
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'b0),
    .scan_out      (scan_out)
  );

  mcr_upstream u_upstream (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_credit (in_credit),
    .in_valid  (in_valid),
    .in_vc     (in_vc),
    .in_head   (in_head),
    .in_tail   (in_tail),
    .in_len    (in_len),
    .in_mask   (in_mask),
    .in_data   (in_data)
  );

  mcr_downstream u_downstream (
    .clk       (clk),
    .rst_n     (rst_n),
    .eg_valid  (eg_valid),
    .eg_vc     (eg_vc),
    .eg_credit (eg_credit)
  );

  mcr_ahb_master u_master (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  mcr_reference u_reference (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .in_valid      (in_valid),
    .in_vc         (in_vc),
    .in_head       (in_head),
    .in_tail       (in_tail),
    .in_len        (in_len),
    .in_mask       (in_mask),
    .in_data       (in_data),
    .in_credit     (in_credit),
    .eg_valid      (eg_valid),
    .eg_vc         (eg_vc),
    .eg_head       (eg_head),
    .eg_tail       (eg_tail),
    .eg_len        (eg_len),
    .eg_mask       (eg_mask),
    .eg_data       (eg_data),
    .eg_credit     (eg_credit),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  // ---------------------------------------------------------------------------
  // Verdict and watchdog

  string test_name;
  int    seed;
  int    cycle;
  int    watchdog_cycles;
  bit    finished;

  always @(posedge clk) begin
    cycle++;
    if (!finished && cycle > watchdog_cycles) begin
      u_reference.fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
    if (!finished && u_reference.errors >= 25)
      finish_run();
    if (!finished && u_master.stuck > 200) begin
      u_reference.fail("AHB-Lite bus hangs: hready low for 200 hclk cycles");
      finish_run();
    end
  end

  function automatic void fail(input string what);
    u_reference.fail(what);
  endfunction

  function automatic void finish_run();
    finished = 1;
    $display("AHB-Lite: %0d transfers, %0d ERROR responses, core-side wait states %0d to %0d",
             u_reference.ahb_transfers, u_reference.ahb_errors, u_reference.core_waits_min, u_reference.core_waits_max);
    $display("Contention: %0d flits judged with two readers, longest gap %0d idle cycles; a ready VC passed over by %0d starts at most",
             u_reference.pair_flits, u_reference.pair_idle_most, u_reference.passed_most);
    if (u_reference.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", u_reference.errors, test_name);
    $finish;
  endfunction

  function automatic void begin_case(input string name);
    $display("CASE %s (%0.1f ns)", name, $realtime);
  endfunction

  function automatic void note(input string what);
    $display("  %s", what);
  endfunction

  // ---------------------------------------------------------------------------
  // Helpers

  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic hclocks(input int count);
    repeat (count) @(posedge hclk);
  endtask

  function automatic real fraction();
    return real'($urandom_range(1000)) / 1000.0;
  endfunction

  // Core reset, asserted and released at points inside a cycle. It stays low for
  // `edges` rising edges and at least as many periods.
  task automatic core_reset(input int edges);
    real assert_at;

    @(posedge clk);
    assert_at = period_ns * (0.1 + 0.4 * fraction());
    #(assert_at);
    rst_n = 1'b0;
    core_reset_tail(edges, assert_at);
  endtask

  task automatic core_reset_tail(input int edges, input real assert_at);
    repeat (edges) @(posedge clk);
    #(assert_at + (0.9 * period_ns - assert_at) * fraction());
    rst_n = 1'b1;
  endtask

  // Core reset asserted now, wherever the core clock is
  task automatic core_reset_now(input int edges);
    real since_edge;

    since_edge = $realtime - u_reference.clk_last;
    if (since_edge > 0.9 * period_ns || since_edge < 0.05 * period_ns)
      #(0.2 * period_ns);
    since_edge = $realtime - u_reference.clk_last;
    rst_n = 1'b0;
    core_reset_tail(edges, since_edge);
  endtask

  // Cycles until the block has sent its initial credits after a core reset
  task automatic wait_core_ready();
    while (!rst_n || u_reference.core_reset)
      @(posedge clk);
    clocks(40);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    int outcome;

    u_master.read(addr, data, outcome);
    if (outcome != OKAY)
      fail($sformatf("read of %s ended with %s", u_reference.name_of(addr), outcome == ERROR ? "ERROR" : "an abort"));
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    int outcome;

    u_master.write(addr, data, outcome);
    if (outcome != OKAY)
      fail($sformatf("write of %s ended with %s", u_reference.name_of(addr), outcome == ERROR ? "ERROR" : "an abort"));
  endtask

  task automatic expect_value(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;

    read(addr, data);
    if (data !== expected)
      fail($sformatf("%s reads %0h, expected %0h", u_reference.name_of(addr), data, expected));
  endtask

  task automatic expect_outcome(input logic write_access, input logic [11:0] addr, input logic [2:0] size, input int expected);
    int id;

    id = u_master.post_access(write_access, addr, $urandom, size);
    u_master.wait_done(id);
    if (u_master.result[id] != expected)
      fail($sformatf("%s of 0x%03h with hsize %0d ended with %0d, expected %0d", write_access ? "write" : "read",
                     addr, size, u_master.result[id], expected));
  endtask

  // Everything queued has been sent, and every admitted packet has left. The upstream
  // and the reference see a flit half a cycle apart, so the state must hold for a few edges.
  task automatic wait_drained(input int limit);
    int waited;
    int settled;

    waited = 0;
    settled = 0;
    while (settled < 3 && waited < limit) begin
      @(posedge clk);
      waited++;
      settled = (u_upstream.pending() == 0 && u_reference.busy() == 0) ? settled + 1 : 0;
    end
    if (waited >= limit) begin
      fail($sformatf("traffic not drained after %0d cycles: %0d packets queued upstream, %0d in the block",
                     limit, u_upstream.pending(), u_reference.busy()));
      u_reference.report_state();
      for (int v = 0; v < 4; v++)
        note($sformatf("upstream VC %0d: %0d credits, %0d packets queued", v, u_upstream.credits[v], u_upstream.backlog(v)));
      // nothing after this can be judged
      finish_run();
    end
  endtask

  // No credit for a while
  task automatic wait_credits_settled();
    int quiet;

    quiet = 0;
    while (quiet < 60) begin
      @(posedge clk);
      quiet = (in_credit == 4'b0) ? quiet + 1 : 0;
    end
  endtask

  // Every counter, FREE_CELLS and ERROR once nothing moves: the reference knows them exactly
  task automatic check_quiet_state(input string label);
    logic [31:0] data;

    wait_credits_settled();
    read(A_FREE_CELLS, data);
    if (data != cells - u_reference.outstanding_total())
      fail($sformatf("%s: FREE_CELLS reads %0d with %0d credits outstanding and no packet held, expected %0d",
                     label, data, u_reference.outstanding_total(), cells - u_reference.outstanding_total()));
    read(A_IN_PACKETS, data);
    read(A_IN_FLITS, data);
    read(A_LINK_ERRORS, data);
    read(A_ERROR, data);
    for (int b = 0; b < 8; b++)
      read(A_EG_FLITS0 + 12'(4 * b), data);
  endtask

  // The pool is 32 cells a bank, 10 to 16 banks; FREE_CELLS and the credits held tell its size
  task automatic measure_cells();
    logic [31:0] data;

    wait_credits_settled();
    read(A_FREE_CELLS, data);
    cells = int'(data) + u_reference.outstanding_total();
    u_reference.set_cells(cells);
    $display("buffer of %0d cells, %0d banks", cells, cells / 32);
    if (cells % 32 != 0 || cells / 32 < 10 || cells / 32 > 16)
      fail($sformatf("FREE_CELLS %0d with %0d credits outstanding is not 32 cells for each of 10 to 16 banks",
                     data, u_reference.outstanding_total()));
  endtask

  // Credit pulses seen on in_credit since power-up, per VC
  int credit_pulses [4];

  always @(posedge clk)
    for (int v = 0; v < 4; v++)
      if (in_credit[v])
        credit_pulses[v]++;

  // Hold one branch's VC and use up the credits the block still holds for it
  task automatic empty_credits(input int b, input int v);
    u_downstream.hold[b][v] = 1;
    clocks(4);
    for (int n = u_reference.credit_count[b][v]; n > 0; n--)
      u_upstream.push(v, 0, 8'b1 << b);
    clocks(4);
    while (u_upstream.backlog(v) > 0 || u_reference.pending_on_vc(b, v) > 0)
      @(posedge clk);
    clocks(4);
    if (u_reference.credit_count[b][v] != 0)
      fail($sformatf("branch %0d VC %0d still holds %0d credits", b, v, u_reference.credit_count[b][v]));
  endtask

  task automatic wait_queued(input int b, input int v, input int count);
    int waited;

    waited = 0;
    while (u_reference.pending_on_vc(b, v) < count && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 1000)
      fail($sformatf("branch %0d VC %0d never queued %0d packets", b, v, count));
  endtask

  // Spend every credit the upstream holds on the given VCs, so that each is refilled to its cap alone
  task automatic spend_credits(input logic [3:0] vcs = 4'hF);
    int settled;

    for (int v = 0; v < 4; v++)
      if (vcs[v])
        for (int n = u_upstream.credits[v] - u_upstream.backlog(v); n > 0; n--)
          u_upstream.push(v, 0, 8'($urandom_range(255, 1)));
    settled = 0;
    while (settled < 3) begin
      @(posedge clk);
      settled++;
      for (int v = 0; v < 4; v++)
        if (vcs[v] && (u_upstream.backlog(v) > 0 || u_reference.in_flight_vc[v] > 0))
          settled = 0;
    end
    wait_credits_settled();
  endtask

  // Background reads of random registers
  bit reader_on;

  task automatic background_reads();
    logic [11:0] addresses [] = '{A_ID, A_STATUS, A_CTRL, A_ERROR, A_FREE_CELLS, A_CAP0, A_CAP0 + 12'd4, A_CAP0 + 12'd8,
                                  A_CAP0 + 12'd12, A_IN_PACKETS, A_IN_FLITS, A_LINK_ERRORS, A_EG_FLITS0, A_EG_FLITS0 + 12'd28};
    logic [31:0] data;
    int outcome;

    while (reader_on) begin
      hclocks($urandom_range(20));
      if (reader_on && hresetn)
        u_master.read(addresses[$urandom_range(addresses.size() - 1)], data, outcome);
    end
  endtask

  // Source settings
  function automatic void source(input logic [3:0] vcs, input int len_min, input int len_max, input int fanout);
    u_upstream.source_vcs = vcs;
    u_upstream.source_len_min = len_min;
    u_upstream.source_len_max = len_max;
    u_upstream.source_fanout = fanout;
    u_upstream.source_branches = 8'hFF;
    u_upstream.source_on = 1;
  endfunction

  // Recorder of one branch's flits
  int recorded_branch;
  int recorded_cycle [$];
  int recorded_vc [$];
  int recorded_len [$];
  bit recorded_head [$];

  always @(posedge clk)
    if (recorded_branch >= 0 && eg_valid[recorded_branch]) begin
      recorded_cycle.push_back(cycle);
      recorded_vc.push_back(eg_vc[recorded_branch]);
      recorded_len.push_back(eg_len[recorded_branch]);
      recorded_head.push_back(eg_head[recorded_branch]);
    end

  function automatic void record_branch(input int b);
    recorded_branch = b;
    recorded_cycle.delete();
    recorded_vc.delete();
    recorded_len.delete();
    recorded_head.delete();
  endfunction

  // ---------------------------------------------------------------------------
  // Runs


  // Sustained fanout-4 load, and the idle and busy windows for power
  task automatic run_workload(input int len_min, input int len_max, input string figure);
    longint flits_start;
    longint flits_end;
    real idle_start;
    real idle_end;
    real busy_start;
    real busy_end;
    int rate;

    begin_case(len_max == 0 ? "fanout4_single: sustained fanout-4 load of one-flit packets on every VC"
                            : "workload: idle window, then sustained fanout-4 load of one- to eight-flit packets on every VC");
    clocks(50);
    idle_start = $realtime;
    clocks(1000);
    idle_end = $realtime;

    u_upstream.source_depth = 4;
    source(4'hF, len_min, len_max, 4);
    clocks(1000);
    busy_start = $realtime;
    flits_start = u_reference.total[1];
    clocks(4000);
    busy_end = $realtime;
    flits_end = u_reference.total[1];
    rate = int'((flits_end - flits_start) * 1000 / 4000);

    $display("FIGURE %s %0d", figure, rate);
    if (len_max > 0) begin
      $display("FIGURE idle_start_ns %0d", $rtoi(idle_start));
      $display("FIGURE idle_end_ns %0d", $rtoi(idle_end));
      $display("FIGURE busy_start_ns %0d", $rtoi(busy_start));
      $display("FIGURE busy_end_ns %0d", $rtoi(busy_end));
    end
    if (rate < 950)
      fail($sformatf("%0d flits accepted per 1,000 cycles, below 950", rate));

    u_upstream.source_on = 0;
    wait_drained(3000);
    check_quiet_state("after the load");
  endtask

  // Everything sent has left the block but the packets held on stalled branches
  task automatic wait_left(input int held, input int limit);
    int waited;
    int settled;

    waited = 0;
    settled = 0;
    while (settled < 3 && waited < limit) begin
      @(posedge clk);
      waited++;
      settled = (u_upstream.pending() == 0 && u_reference.busy() == held) ? settled + 1 : 0;
    end
    if (waited >= limit) begin
      fail($sformatf("%0d packets in the block after %0d cycles, %0d of them held", u_reference.busy(), limit, held));
      finish_run();
    end
  endtask

  // One-flit packet on an otherwise idle path, head on the link exactly 7 cycles after ingress
  task automatic lone_exact(input int v, input logic [7:0] mask, input int held);
    clocks(6);
    u_reference.clear_latency();
    u_upstream.push(v, 0, mask);
    wait_left(held, 300);
    if (u_reference.latency_min != 7 || u_reference.latency_max != 7)
      fail($sformatf("mask %h, VC %0d, one flit: head latency %0d to %0d cycles, expected 7 on every branch", mask, v,
                     u_reference.latency_min, u_reference.latency_max));
  endtask

  // Wait for an ingress credit on any of the given VCs, and name the first one that has one
  task automatic credit_on(input logic [3:0] vcs, input int limit, output int vc);
    vc = -1;
    for (int waited = 0; waited < limit && vc < 0; waited++) begin
      for (int v = 0; v < 4; v++)
        if (vc < 0 && vcs[v] && u_upstream.credits[v] > u_upstream.backlog(v))
          vc = v;
      if (vc < 0)
        @(posedge clk);
    end
  endtask

  // Lone packets, every single branch and 0xFF among the masks
  task automatic run_latency();
    logic [7:0] masks [$];
    int worst;
    int park_cells [] = '{0, 4, 4, 7, 7};
    int park_branch [] = '{0, 7, 0, 7, 0};
    int parked [4];
    int held;
    int vc;
    bit full;

    for (int b = 0; b < 8; b++)
      masks.push_back(8'b1 << b);
    masks.push_back(8'hFF);
    masks.push_back(8'h0F);
    masks.push_back(8'hF0);
    masks.push_back(8'h55);
    masks.push_back(8'hAA);
    masks.push_back(8'h81);
    masks.push_back(8'hFE);
    masks.push_back(8'h7F);
    for (int n = 0; n < 12; n++)
      masks.push_back(8'($urandom_range(255, 1)));

    begin_case("latency: lone packets on an idle block with credits on every branch");
    worst = 0;
    foreach (masks[n]) begin
      clocks(10);
      u_reference.clear_latency();
      u_upstream.push(n % 4, (n * 3) % 8, masks[n]);
      wait_drained(300);
      note($sformatf("mask %h, VC %0d, %0d flits: head latency %0d to %0d cycles", masks[n], n % 4, (n * 3) % 8 + 1,
                     u_reference.latency_min, u_reference.latency_max));
      if (u_reference.latency_max > worst)
        worst = u_reference.latency_max;
    end
    $display("FIGURE unloaded_head_latency_cycles %0d", worst);
    if (worst > 12)
      fail($sformatf("head latency %0d cycles, above 12", worst));
    check_quiet_state("after the lone packets");

    begin_case("latency: releases in step, a mask 0xFF packet with another packet's tail written at every offset");
    for (int delay = 0; delay < 10; delay++) begin
      @(posedge clk);
      u_upstream.push(0, 0, 8'hFF);
      clocks(delay);
      u_upstream.push(1, 2, 8'h3C);
      wait_drained(300);
    end
    check_quiet_state("after the releases in step");

    // Lone packets cycle through the first four free cells. Cells held on a stalled branch move
    // that window, so the heads fall in every bank.
    begin_case("latency: one-flit packets on every branch and VC in 7 cycles exactly, heads in every bank");
    foreach (park_cells[n]) begin
      if (park_cells[n] > 0) begin
        empty_credits(park_branch[n], 3);
        for (int k = 0; k < park_cells[n]; k++)
          u_upstream.push(3, 0, 8'b1 << park_branch[n]);
        wait_queued(park_branch[n], 3, park_cells[n]);
        wait_left(park_cells[n], 300);
      end
      for (int b = 0; b < 8; b++)
        if (park_cells[n] == 0 || b != park_branch[n])
          for (int v = 0; v < 4; v++)
            for (int k = 0; k < 4; k++)
              lone_exact(v, 8'b1 << b, park_cells[n]);
      if (park_cells[n] > 0) begin
        u_downstream.hold[park_branch[n]][3] = 0;
        wait_drained(300);
      end
    end
    check_quiet_state("after the lone packets in every bank");

    // Unicast packets held on VCs 1 to 3 take the pool four cells at a time, and after each
    // step lone 0xFF packets on VC 0 go through the next cells, all eight releases in one cycle
    begin_case("latency: mask 0xFF packets through every cell, the rest of the pool held on VCs 1 to 3");
    for (int b = 0; b < 8; b++)
      for (int v = 1; v < 4; v++)
        empty_credits(b, v);
    held = 0;
    parked = '{0, 0, 0, 0};
    full = 0;
    while (!full) begin
      for (int k = 0; k < 4; k++) begin
        u_upstream.push(0, 0, 8'hFF);
        wait_left(held, 300);
      end
      for (int k = 0; k < 4 && !full; k++) begin
        credit_on(4'b1110, 200, vc);
        if (vc < 0) begin
          full = 1;
        end else begin
          u_upstream.push(vc, 0, 8'b1 << (parked[vc] % 8));
          parked[vc]++;
          held++;
        end
      end
      wait_left(held, 300);
    end
    note($sformatf("%0d packets held on VCs 1 to 3 when the credits stopped", held));
    for (int k = 0; k < 4; k++)
      lone_exact(0, 8'hFF, held);
    for (int b = 0; b < 8; b++)
      for (int v = 1; v < 4; v++)
        u_downstream.hold[b][v] = 0;
    wait_drained(3000);
    check_quiet_state("after the whole pool");
  endtask

  // VCs 1 to 3 stalled everywhere, then VC 0 takes the rest of the pool
  bit escape_on;

  task automatic escape_traffic();
    while (escape_on) begin
      for (int n = 0; n < 3; n++)
        u_upstream.push(0, $urandom_range(7), 8'($urandom_range(255, 1)));
      while (escape_on && (u_upstream.backlog(0) > 0 || u_reference.in_flight_vc[0] > 0))
        @(posedge clk);
      clocks(40);
    end
  endtask

  task automatic run_reserve();
    logic [31:0] free_cells;
    int polls;
    int quiet;
    int escape_start;
    int escape_credits;
    int stalled_cells;
    int descriptor_bound;

    // A credit promises a slot at every branch, so unicast traffic stops a VC at 15 slots a branch plus one
    descriptor_bound = 3 * (8 * 15 + 1);

    begin_case("pool_reserve: VCs 1 to 3 stalled on every branch under unicast traffic until no credit comes, VC 0 moving");
    for (int v = 1; v < 4; v++)
      u_downstream.hold_vc(v, 1);
    u_upstream.source_depth = 2;
    u_upstream.source_mask_zero_percent = 5;
    source(4'b1110, 0, 0, -1);
    escape_on = 1;
    fork
      escape_traffic();
    join_none
    escape_start = u_reference.total[18];
    quiet = 0;
    polls = 0;
    while (quiet < 300 && polls < 8000) begin
      @(posedge clk);
      polls++;
      quiet = (in_credit[3:1] == 3'b0) ? quiet + 1 : 0;
    end
    stalled_cells = stalled_vc_cells();
    read(A_FREE_CELLS, free_cells);
    note($sformatf("VCs 1 to 3 hold %0d cells (%0d, %0d, %0d) of %0d, FREE_CELLS %0d, %0d VC 0 packets delivered",
                   stalled_cells, u_reference.in_flight_vc[1], u_reference.in_flight_vc[2], u_reference.in_flight_vc[3],
                   cells, free_cells, u_reference.total[18] - escape_start));
    if (stalled_cells > descriptor_bound)
      fail($sformatf("VCs 1 to 3 hold %0d cells, more than their descriptor slots allow (%0d)", stalled_cells, descriptor_bound));
    if (stalled_cells < descriptor_bound && free_cells > 1)
      fail($sformatf("VCs 1 to 3 stopped at %0d cells with FREE_CELLS %0d", stalled_cells, free_cells));
    if (u_reference.total[18] - escape_start < 10)
      fail("VC 0 did not move while VCs 1 to 3 filled their queues");

    begin_case("pool_reserve: VC 0 holds nothing, one cell stays free for it");
    escape_on = 0;
    u_upstream.source_mask_zero_percent = 0;
    write(A_CAP0, 0);
    clocks(50);
    u_upstream.flush(4'b0001);
    spend_credits(4'b0001);
    clocks(300);
    read(A_FREE_CELLS, free_cells);
    stalled_cells = stalled_vc_cells();
    note($sformatf("VCs 1 to 3 hold %0d cells, FREE_CELLS %0d", stalled_cells, free_cells));
    if (free_cells < 1)
      fail("the stalled VCs took the cell kept for VC 0");
    if (stalled_cells < descriptor_bound && free_cells != 1)
      fail($sformatf("FREE_CELLS %0d with the pool at its reserve, expected 1", free_cells));
    if (stalled_cells == descriptor_bound && free_cells != cells - stalled_cells)
      fail($sformatf("FREE_CELLS %0d, expected %0d", free_cells, cells - stalled_cells));

    begin_case("pool_reserve: VC 0 gets its reserved cell");
    write(A_CAP0, 4);
    clocks(100);
    note($sformatf("VC 0 holds %0d credits", u_upstream.credits[0]));
    if (u_upstream.credits[0] < 1)
      fail("VC 0 got no credit from its reserve");
    escape_start = u_reference.total[18];
    escape_on = 1;
    fork
      escape_traffic();
    join_none
    clocks(600);
    if (u_reference.total[18] - escape_start < 3)
      fail("VC 0 did not move on its reserve");

    begin_case("pool_reserve: VC 0, drained slowly, takes the rest of the pool");
    escape_on = 0;
    wait_drained_vc0();
    for (int b = 0; b < 8; b++)
      u_downstream.return_percent[b] = 3;
    u_upstream.source_vcs = 4'b1111;
    polls = 0;
    do begin
      clocks(100);
      read(A_FREE_CELLS, free_cells);
      polls++;
    end while (free_cells != 0 && polls < 40);
    note($sformatf("FREE_CELLS %0d after %0d cycles, VC 0 holds %0d cells", free_cells, polls * 100,
                   u_reference.in_flight_vc[0] + u_reference.outstanding[0]));
    if (free_cells != 0)
      fail($sformatf("pool not exhausted with every VC holding cells: FREE_CELLS %0d", free_cells));

    begin_case("pool_reserve: VC 0 keeps moving with the pool exhausted");
    escape_start = u_reference.total[18];
    escape_credits = u_reference.total[16];
    clocks(2000);
    read(A_FREE_CELLS, free_cells);
    note($sformatf("%0d VC 0 packets delivered and %0d credits issued in 2,000 cycles, FREE_CELLS %0d",
                   u_reference.total[18] - escape_start, u_reference.total[16] - escape_credits, free_cells));
    if (u_reference.total[18] - escape_start < 20)
      fail("VC 0 starved with the pool exhausted");
    // freed cells wait a few cycles for their next credit
    if (free_cells > 4)
      fail($sformatf("FREE_CELLS %0d with the pool exhausted", free_cells));

    begin_case("pool_reserve: release and drain");
    u_upstream.source_on = 0;
    for (int b = 0; b < 8; b++)
      u_downstream.return_percent[b] = 100;
    u_downstream.release_all();
    wait_drained(4000);
    check_quiet_state("after the drain");
  endtask

  function automatic int stalled_vc_cells();
    return u_reference.in_flight_vc[1] + u_reference.in_flight_vc[2] + u_reference.in_flight_vc[3]
           + u_reference.outstanding[1] + u_reference.outstanding[2] + u_reference.outstanding[3];
  endfunction

  task automatic wait_drained_vc0();
    int settled;

    settled = 0;
    while (settled < 3) begin
      @(posedge clk);
      settled = (u_upstream.backlog(0) == 0 && u_reference.in_flight_vc[0] == 0) ? settled + 1 : 0;
    end
  endtask

  // One branch withheld while the others go on
  task automatic run_stall();
    int stalled;
    int waited;
    int quiet;
    int issued;
    int pulses;
    int moved [8];

    watchdog_cycles = 90000;
    stalled = $urandom_range(7);
    u_upstream.source_depth = 3;
    source(4'hF, 0, 7, 0);
    clocks(400);

    begin_case($sformatf("stall: branch %0d withheld on every VC, the others keep moving", stalled));
    u_downstream.hold_branch(stalled, 1);
    for (int b = 0; b < 8; b++)
      moved[b] = u_reference.total[3 + b];
    waited = 0;
    quiet = 0;
    while (quiet < 100 && waited < 4000) begin
      @(posedge clk);
      waited++;
      quiet = (in_credit == 4'b0) ? quiet + 1 : 0;
    end
    if (quiet < 100)
      fail("ingress credits still flowing 4,000 cycles after a branch stalled");
    clocks(200);
    for (int b = 0; b < 8; b++) begin
      if (b != stalled && u_reference.pending_on(b) != 0)
        fail($sformatf("branch %0d still holds %0d packets behind the stalled branch", b, u_reference.pending_on(b)));
      moved[b] = u_reference.total[3 + b] - moved[b];
    end
    note($sformatf("branch %0d holds %0d packets; flits sent during the stall per branch: %0d %0d %0d %0d %0d %0d %0d %0d",
                   stalled, u_reference.pending_on(stalled), moved[0], moved[1], moved[2], moved[3], moved[4], moved[5],
                   moved[6], moved[7]));
    for (int v = 0; v < 4; v++)
      if (u_reference.pending_on_vc(stalled, v) > 17)
        fail($sformatf("stalled branch holds %0d packets of VC %0d", u_reference.pending_on_vc(stalled, v), v));

    begin_case("stall: release");
    u_downstream.hold_branch(stalled, 0);
    clocks(600);
    u_upstream.source_on = 0;
    wait_drained(3000);
    check_quiet_state("after the stall");

    begin_case("stall: packets of one or two flits to five to eight branches while branches stall and lag at random");
    u_upstream.interleave = 1;
    u_upstream.source_depth = 3;
    source(4'hF, 0, 1, 5);
    repeat (120) begin
      u_upstream.source_fanout = 5 + $urandom_range(3);
      for (int b = 0; b < 8; b++) begin
        u_downstream.return_percent[b] = $urandom_range(1) ? 20 + $urandom_range(80) : 100;
        for (int v = 0; v < 4; v++)
          u_downstream.hold[b][v] = $urandom_range(6) == 0;
      end
      clocks(200 + $urandom_range(300));
    end
    u_upstream.source_on = 0;
    u_upstream.interleave = 0;
    u_downstream.release_all();
    for (int b = 0; b < 8; b++)
      u_downstream.return_percent[b] = 100;
    wait_drained(3000);
    check_quiet_state("after the wide multicast");

    begin_case($sformatf("stall: credits counted until the descriptor, branch %0d VC 2 stalled, heads back to back", stalled));
    empty_credits(stalled, 2);
    issued = u_upstream.credits[2];
    pulses = credit_pulses[2];
    for (int n = 0; n < 20; n++)
      u_upstream.push(2, 0, 8'b1 << stalled);
    quiet = 0;
    while (quiet < 200) begin
      @(posedge clk);
      quiet = in_credit[2] ? 0 : quiet + 1;
    end
    issued += credit_pulses[2] - pulses;
    note($sformatf("%0d VC 2 credits while the branch is stalled, %0d packets queued there", issued,
                   u_reference.pending_on_vc(stalled, 2)));
    if (issued != 16 || u_reference.pending_on_vc(stalled, 2) != 16 || u_upstream.credits[2] != 0)
      fail($sformatf("%0d credits issued and %0d packets queued for 16 descriptor slots", issued,
                     u_reference.pending_on_vc(stalled, 2)));
    u_downstream.hold[stalled][2] = 0;
    wait_drained(1000);

    begin_case($sformatf("stall: descriptor slots while branch %0d waits inside a VC 1 packet whose last four flits are late", stalled));
    u_upstream.push(1, 7, 8'b1 << stalled);
    while (u_upstream.open_flit[1] < 4)
      @(posedge clk);
    u_upstream.pause[1] = 1;
    waited = 0;
    while (u_reference.current_id[stalled] < 0 && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    issued = u_upstream.credits[2];
    pulses = credit_pulses[2];
    for (int n = 0; n < 20; n++)
      u_upstream.push(2, 0, 8'b1 << stalled);
    quiet = 0;
    while (quiet < 200) begin
      @(posedge clk);
      quiet = in_credit[2] ? 0 : quiet + 1;
    end
    issued += credit_pulses[2] - pulses;
    note($sformatf("branch %0d %s the VC 1 packet; %0d VC 2 credits, %0d VC 2 packets queued there", stalled,
                   u_reference.current_id[stalled] >= 0 ? "started" : "did not start", issued,
                   u_reference.pending_on_vc(stalled, 2)));
    if (u_reference.current_id[stalled] >= 0 && (issued != 16 || u_reference.pending_on_vc(stalled, 2) != 16))
      fail($sformatf("%0d credits issued and %0d packets queued for 16 descriptor slots", issued,
                     u_reference.pending_on_vc(stalled, 2)));
    u_upstream.pause[1] = 0;
    wait_drained(1000);

    begin_case($sformatf("stall: a third head arriving as branch %0d starts its first packet and reads the second, every offset",
                         stalled));
    for (int delay = 0; delay < 10; delay++) begin
      empty_credits(stalled, 1);
      u_upstream.push(1, 0, 8'b1 << stalled);
      u_upstream.push(1, 0, 8'b1 << stalled);
      wait_queued(stalled, 1, 2);
      @(posedge clk);
      u_downstream.hold[stalled][1] = 0;
      clocks(delay);
      u_upstream.push(1, 0, 8'b1 << stalled);
      wait_drained(300);
    end
    check_quiet_state("after the directed cases");
  endtask

  // Branch rates against ingress write streams
  task automatic run_streams();
    string where;
    int next;
    int first_reader;
    int reader;
    int writer;
    int third;
    int first;
    int gaps;
    int heads;
    longint writes_start;
    longint writes_end;
    int window;

    begin_case("write_vs_read: one-flit packets on VC 2 to branch 5 leave one a cycle");
    write(A_CAP0 + 12'd8, 15);
    record_branch(5);
    u_upstream.push(2, 7, 8'h20);
    for (int n = 0; n < 15; n++)
      u_upstream.push(2, 0, 8'h20);
    while (u_upstream.pending() > 0)
      @(posedge clk);
    clocks(40);
    if (recorded_cycle.size() != 0)
      fail("an eight-flit packet left branch 5 with seven credits");
    u_downstream.add_credits(5, 2, 56);
    wait_drained(600);
    if (recorded_cycle.size() != 23)
      fail($sformatf("branch 5 sent %0d flits, expected 23", recorded_cycle.size()));
    else begin
      gaps = 0;
      for (int n = 8; n < 23; n++)
        if (recorded_cycle[n] != recorded_cycle[n - 1] + 1)
          gaps++;
      note($sformatf("15 one-flit packets after the blocker took %0d cycles", recorded_cycle[22] - recorded_cycle[7]));
      if (gaps != 0)
        fail($sformatf("one-flit packets on one VC left with %0d idle cycles between them", gaps));
    end
    record_branch(5);
    for (int n = 0; n < 96; n++)
      u_upstream.push(2, 0, 8'h20);
    wait_drained(1000);
    note($sformatf("then 96 one-flit packets from ingress left branch 5 in %0d cycles",
                   recorded_cycle[recorded_cycle.size() - 1] - recorded_cycle[0] + 1));
    record_branch(-1);
    write(A_CAP0 + 12'd8, 4);

    // four rounds, each with a reader not used before, so that its credits start from the reset values
    first_reader = $urandom_range(7);
    for (int round = 0; round < 4; round++) begin
      reader = (first_reader + 2 * round) % 8;
      writer = (reader + 1 + $urandom_range(5)) % 8;
      third = (writer + 1) % 8 == reader ? (writer + 2) % 8 : (writer + 1) % 8;
      begin_case($sformatf("write_vs_read: branch %0d reads stored packets at 0.95 flits a cycle or more behind two interleaved write streams to branch %0d",
                           reader, writer));
      u_downstream.hold[reader][0] = 1;
      u_downstream.hold[reader][3] = 1;
      u_downstream.hold[writer][1] = 1;
      u_downstream.hold[writer][2] = 1;
      for (int n = 0; n < 16; n++) begin
        u_upstream.push(0, 7, 8'b1 << reader);
        u_upstream.push(3, 7, 8'b1 << reader);
      end
      while (u_upstream.pending() > 0)
        @(posedge clk);
      clocks(60);

      u_upstream.interleave = 1;
      u_upstream.alternate = 1;
      for (int n = 0; n < 20; n++) begin
        u_upstream.push(1, 7, 8'b1 << writer);
        u_upstream.push(2, 7, 8'b1 << writer);
      end
      clocks(20);
      record_branch(reader);
      u_downstream.hold[reader][0] = 0;
      u_downstream.hold[reader][3] = 0;
      u_downstream.add_credits(reader, 0, 47);
      u_downstream.add_credits(reader, 3, 47);
      writes_start = u_reference.total[1];
      while (u_reference.pending_on(reader) > 0 && cycle < watchdog_cycles)
        @(posedge clk);
      writes_end = u_reference.total[1];

      // from the second packet on
      first = -1;
      heads = 0;
      foreach (recorded_head[n])
        if (recorded_head[n]) begin
          heads++;
          if (heads == 2)
            first = n;
        end
      gaps = 0;
      where = "";
      if (first > 0) begin
        for (int n = first + 1; n < recorded_cycle.size(); n++)
          if (recorded_cycle[n] != recorded_cycle[n - 1] + 1) begin
            gaps += recorded_cycle[n] - recorded_cycle[n - 1] - 1;
            where = {where, $sformatf(" %0d before cycle %0d (%s);", recorded_cycle[n] - recorded_cycle[n - 1] - 1,
                                      recorded_cycle[n], recorded_head[n] ? "between packets" : "inside a packet")};
          end
        window = recorded_cycle[recorded_cycle.size() - 1] - recorded_cycle[first] + 1;
        note($sformatf("branch %0d sent %0d flits; from its second packet %0d flits in %0d cycles, %0d idle; %0d ingress flits meanwhile",
                       reader, recorded_cycle.size(), recorded_cycle.size() - first, window, gaps, writes_end - writes_start));
        // A held write may still take a read's cycle where one bank is asked for more accesses than
        // cycles, so the rule is a rate, far from the half rate that writes first would give.
        if ((recorded_cycle.size() - first) * 100 < window * 95)
          fail($sformatf("reader below 0.95 flits a cycle behind the write streams, %0d idle:%s", gaps, where));
        if (writes_end - writes_start < window / 2)
          fail("write streams did not overlap the reader");
      end else
        fail("reader sent fewer than two packets");
      record_branch(-1);

      // lone heads to an idle branch while the writer drains, so that their writes meet its reads
      note("writer released, with lone heads to another branch");
      u_downstream.hold[writer][1] = 0;
      u_downstream.hold[writer][2] = 0;
      for (int n = 0; n < 20; n++)
        u_upstream.push(0, 0, 8'b1 << third);
      wait_drained(2000);
      u_upstream.interleave = 0;
      u_upstream.alternate = 0;
    end
    check_quiet_state("after the streams");

    // Every VC's 16 descriptor slots full, one branch at a time. The next branch is held and its
    // queues take new packets as the slots come free, so their writes meet the reader's banks.
    begin_case("write_vs_read: every branch drains 16 stored one-flit packets on each VC at 0.95 flits a cycle or more while the next branch's queues fill");
    for (int b = 0; b < 8; b++) begin
      next = (b + 1) % 8;
      for (int v = 0; v < 4; v++) begin
        empty_credits(next, v);
        empty_credits(b, v);
      end
      for (int n = 0; n < 16; n++)
        for (int v = 0; v < 4; v++)
          u_upstream.push(v, 0, 8'b1 << b);
      for (int v = 0; v < 4; v++)
        wait_queued(b, v, 16);
      clocks(20);

      record_branch(b);
      for (int v = 0; v < 4; v++)
        u_downstream.hold[b][v] = 0;
      for (int n = 0; n < 8; n++)
        for (int v = 0; v < 4; v++)
          u_upstream.push(v, 0, 8'b1 << next);
      while (u_reference.pending_on(b) > 0 && cycle < watchdog_cycles)
        @(posedge clk);
      if (recorded_cycle.size() != 64) begin
        fail($sformatf("branch %0d sent %0d flits, expected 64", b, recorded_cycle.size()));
      end else begin
        window = recorded_cycle[63] - recorded_cycle[1] + 1;
        note($sformatf("branch %0d: 64 one-flit packets on four VCs, from the second on %0d cycles for 63 flits, queue of branch %0d %0d deep",
                       b, window, next, u_reference.pending_on(next)));
        if (63 * 100 < window * 95)
          fail($sformatf("branch %0d below 0.95 flits a cycle draining stored one-flit packets, 63 flits in %0d cycles", b, window));
      end
      record_branch(-1);
      for (int v = 0; v < 4; v++)
        u_downstream.hold[next][v] = 0;
      wait_drained(1000);
    end
    check_quiet_state("after the full queues");

    // Two branches drain stored packets at once with nothing arriving. Heads placed turn by turn
    // fall in neighbouring banks, so their reads keep meeting in one bank.
    begin_case("write_vs_read: pairs of branches drain stored packets together with nothing arriving, at most two idle cycles inside a packet");
    for (int round = 0; round < 8; round++) begin
      int pairs [6][2] = '{'{5, 0}, '{5, 3}, '{5, 7}, '{6, 7}, '{5, 6}, '{7, 6}};
      int pair [2];

      if (round < 6)
        pair = pairs[round];
      else begin
        pair[0] = $urandom_range(7);
        pair[1] = (pair[0] + 1 + $urandom_range(6)) % 8;
      end
      for (int side = 0; side < 2; side++)
        for (int v = 0; v < 4; v++)
          empty_credits(pair[side], v);
      for (int n = 0; n < 12; n++)
        for (int v = 0; v < 4; v++)
          for (int side = 0; side < 2; side++)
            u_upstream.push(v, $urandom_range(7), 8'b1 << pair[side]);
      while (u_upstream.pending() > 0)
        @(posedge clk);
      clocks(60);
      for (int side = 0; side < 2; side++)
        for (int v = 0; v < 4; v++) begin
          u_downstream.hold[pair[side]][v] = 0;
          u_downstream.add_credits(pair[side], v, 16);
        end
      while ((u_reference.pending_on(pair[0]) > 0 || u_reference.pending_on(pair[1]) > 0) && cycle < watchdog_cycles)
        @(posedge clk);
      wait_drained(1000);
    end
    note($sformatf("%0d flits judged with two readers, longest gap inside a packet %0d idle cycles",
                   u_reference.pair_flits, u_reference.pair_idle_most));
    if (u_reference.pair_idle_most < 1)
      fail("the pairs never met in a bank");

    // One-flit heads of two branches all in one bank, so that both read it in consecutive cycles.
    // Cells are taken row first, so one head in ten goes to the pair, turn by turn, and nine are
    // held on branches 0 to 4. Three heads first empty the free map's list, whose cells can lie
    // anywhere, and the pair's column then moves by one each round.
    begin_case("write_vs_read: pairs of branches 5 to 7 read one bank in consecutive cycles, at most two idle cycles inside a packet");
    for (int round = 0; round < 10; round++) begin
      int pairs [3][2] = '{'{6, 7}, '{5, 7}, '{5, 6}};
      int pair [2];
      int fillers [$];
      int column;

      pair = pairs[round % 3];
      column = round;
      fillers = '{};
      for (int b = 0; b < 8; b++)
        if (b != pair[0] && b != pair[1])
          fillers.push_back(b);
      for (int b = 0; b < 8; b++)
        empty_credits(b, 0);
      wait_drained(1000);
      for (int n = 0; n < 83; n++)
        u_upstream.push(0, 0, (n >= 3 && (n - 3) % 10 == column) ? 8'b1 << pair[((n - 3) / 10) % 2]
                                                              : 8'b1 << fillers[n % fillers.size()]);
      while (u_upstream.pending() > 0 && cycle < watchdog_cycles)
        @(posedge clk);
      clocks(60);
      for (int side = 0; side < 2; side++) begin
        u_downstream.hold[pair[side]][0] = 0;
        u_downstream.add_credits(pair[side], 0, 8);
      end
      while ((u_reference.pending_on(pair[0]) > 0 || u_reference.pending_on(pair[1]) > 0) && cycle < watchdog_cycles)
        @(posedge clk);
      foreach (fillers[n]) begin
        u_downstream.hold[fillers[n]][0] = 0;
        u_downstream.add_credits(fillers[n], 0, 16);
      end
      wait_drained(2000);
    end
    note($sformatf("%0d flits judged with two readers in all, longest gap inside a packet %0d idle cycles",
                   u_reference.pair_flits, u_reference.pair_idle_most));

    // VC 0 keeps branch 5 busy with stored and arriving one-flit packets while VCs 1 to 3 hold
    // stored packets, so that VC 0 asks for the descriptor store in every cycle it may
    begin_case("write_vs_read: VC 0 streams through branch 5 while VCs 1 to 3 hold ready packets, each passed over by at most 12 starts");
    write(A_CAP0, 15);
    for (int round = 0; round < 3; round++) begin
      for (int v = 0; v < 4; v++)
        empty_credits(5, v);
      for (int n = 0; n < 14; n++)
        for (int v = 0; v < 4; v++)
          u_upstream.push(v, (v == 0 || round == 0) ? 0 : $urandom_range(round), 8'h20);
      while (u_upstream.pending() > 0)
        @(posedge clk);
      clocks(40);
      for (int n = 0; n < 150; n++)
        u_upstream.push(0, 0, 8'h20);
      u_downstream.hold[5][0] = 0;
      u_downstream.add_credits(5, 0, 40);
      clocks(12 + 4 * round);
      for (int v = 1; v < 4; v++) begin
        u_downstream.hold[5][v] = 0;
        u_downstream.add_credits(5, v, 16);
      end
      wait_drained(3000);
    end
    write(A_CAP0, 4);
    note($sformatf("most starts of other VCs while a VC was ready: %0d", u_reference.passed_most));
    check_quiet_state("after the VC 0 stream");
  endtask

  // Link errors and what they leave behind
  task automatic expect_errors(input string label, input logic [4:0] bits, input int link_errors_before, input int count);
    logic [31:0] data;

    clocks(30);
    read(A_ERROR, data);
    if (data != 32'(bits))
      fail($sformatf("%s: ERROR reads %h, expected %h", label, data, bits));
    read(A_LINK_ERRORS, data);
    if (int'(data) != link_errors_before + count)
      fail($sformatf("%s: LINK_ERRORS reads %0d, expected %0d", label, data, link_errors_before + count));
    write(A_ERROR, 32'h1F);
    expect_value(A_ERROR, 0);
  endtask

  function automatic packet_t framed(input int len, input logic [7:0] mask, input logic [7:0] head_bits,
                                                input logic [7:0] tail_bits);
    packet_t packet;

    packet = '0;
    packet.len = 3'(len);
    packet.mask = mask;
    packet.head_bits = head_bits;
    packet.tail_bits = tail_bits;
    return packet;
  endfunction

  task automatic run_errors();
    logic [31:0] link_errors;
    logic [31:0] packets;
    logic [31:0] flits;
    logic [31:0] data;
    packet_t packet;
    int start;

    begin_case("errors: MASK_ZERO packet with idle cycles between its flits");
    read(A_LINK_ERRORS, link_errors);
    read(A_IN_PACKETS, packets);
    read(A_IN_FLITS, flits);
    u_upstream.idle_percent = 70;
    u_upstream.push_packet(1, framed(7, 8'h00, 8'h01, 8'h80));
    wait_drained(400);
    u_upstream.idle_percent = 0;
    expect_value(A_IN_PACKETS, packets + 1);
    expect_value(A_IN_FLITS, flits + 8);
    expect_errors("MASK_ZERO", 5'b00100, link_errors, 1);
    check_quiet_state("after the MASK_ZERO packet");

    begin_case("errors: NO_CREDIT head, then its flits as ORPHAN, with CTRL.ENABLE 0");
    write(A_CTRL, 0);
    spend_credits();
    clocks(200);
    if (u_upstream.credits[1] != 0)
      fail($sformatf("upstream holds %0d VC 1 credits after using all with CTRL.ENABLE 0", u_upstream.credits[1]));
    read(A_LINK_ERRORS, link_errors);
    read(A_IN_PACKETS, packets);
    packet = framed(2, 8'h0F, 8'h01, 8'h04);
    packet.uncredited = 1;
    u_upstream.push_packet(1, packet);
    wait_drained(100);
    expect_value(A_IN_PACKETS, packets);
    expect_errors("NO_CREDIT", 5'b00011, link_errors, 3);

    begin_case("errors: ORPHAN flit");
    read(A_LINK_ERRORS, link_errors);
    u_upstream.push_orphan(2);
    wait_drained(100);
    expect_errors("ORPHAN", 5'b00010, link_errors, 1);

    begin_case("errors: CTRL.ENABLE back to 1");
    write(A_CTRL, 1);
    clocks(60);
    if (u_upstream.credits[1] != 4)
      fail($sformatf("upstream holds %0d VC 1 credits after CTRL.ENABLE 1, expected 4", u_upstream.credits[1]));

    begin_case("errors: FRAMING (head on a later flit, tail missing, tail early, tail on a head)");
    read(A_LINK_ERRORS, link_errors);
    read(A_IN_PACKETS, packets);
    u_upstream.push_packet(0, framed(3, 8'h3C, 8'b0101, 8'b1000));
    u_upstream.push_packet(0, framed(2, 8'hC3, 8'b001, 8'b000));
    u_upstream.push_packet(0, framed(3, 8'h81, 8'b0001, 8'b1010));
    u_upstream.push_packet(3, framed(0, 8'h18, 8'b1, 8'b0));
    u_upstream.push_packet(3, framed(4, 8'hFF, 8'b00001, 8'b10001));
    wait_drained(400);
    expect_value(A_IN_PACKETS, packets + 5);
    expect_errors("FRAMING", 5'b01000, link_errors, 5);

    begin_case("errors: MASK_ZERO and FRAMING on one head flit count once");
    read(A_LINK_ERRORS, link_errors);
    u_upstream.push_packet(2, framed(1, 8'h00, 8'b01, 8'b11));
    wait_drained(100);
    expect_errors("MASK_ZERO and FRAMING", 5'b01100, link_errors, 1);
    check_quiet_state("after the ingress errors");

    begin_case("errors: one-flit MASK_ZERO packet");
    read(A_LINK_ERRORS, link_errors);
    u_upstream.push_packet(2, framed(0, 8'h00, 8'h01, 8'h01));
    wait_drained(100);
    expect_errors("one-flit MASK_ZERO", 5'b00100, link_errors, 1);

    begin_case("errors: two-flit MASK_ZERO packets split by other flits, against heavy multicast reads");
    u_upstream.interleave = 1;
    u_upstream.alternate = 1;
    u_upstream.source_depth = 2;
    source(4'b1101, 7, 7, 8);
    for (int n = 0; n < 24; n++) begin
      clocks($urandom_range(30, 10));
      u_upstream.push_packet(1, framed(1, 8'h00, 8'b01, 8'b10));
    end
    u_upstream.source_on = 0;
    wait_drained(2000);
    u_upstream.interleave = 0;
    u_upstream.alternate = 0;
    write(A_ERROR, 32'h1F);
    check_quiet_state("after the split MASK_ZERO packets");

    begin_case("errors: two branches free their cells in one cycle");
    empty_credits(2, 3);
    empty_credits(5, 3);
    u_upstream.push(3, 0, 8'h04);
    u_upstream.push(3, 0, 8'h20);
    wait_queued(2, 3, 1);
    wait_queued(5, 3, 1);
    @(posedge clk);
    u_downstream.hold[2][3] = 0;
    u_downstream.hold[5][3] = 0;
    wait_drained(200);
    check_quiet_state("after two frees in one cycle");

    begin_case("errors: a MASK_ZERO tail written as a branch frees another cell, every offset");
    for (int delay = 0; delay < 10; delay++) begin
      empty_credits(6, 3);
      u_upstream.push(3, 0, 8'h40);
      wait_queued(6, 3, 1);
      @(posedge clk);
      u_downstream.hold[6][3] = 0;
      clocks(delay);
      u_upstream.push_packet(1, framed(1, 8'h00, 8'b01, 8'b10));
      wait_drained(200);
    end
    write(A_ERROR, 32'h1F);
    check_quiet_state("after the MASK_ZERO tails");

    begin_case("errors: egress credit overflow on branch 4, VC 1");
    read(A_LINK_ERRORS, link_errors);
    if (u_reference.credit_count[4][1] != 16)
      fail($sformatf("branch 4 VC 1 should hold 16 credits before the overflow, the model has %0d", u_reference.credit_count[4][1]));
    u_downstream.add_credits(4, 1, 49);
    clocks(100);
    expect_errors("EG_CREDIT_OVERFLOW", 5'b10000, link_errors, 0);
    u_downstream.hold[4][1] = 1;
    for (int n = 0; n < 9; n++)
      u_upstream.push(1, 7, 8'h10);
    while (u_upstream.pending() > 0)
      @(posedge clk);
    clocks(300);
    note($sformatf("with 63 credits, %0d of 9 eight-flit packets waiting", u_reference.pending_on_vc(4, 1)));
    if (u_reference.pending_on_vc(4, 1) != 2)
      fail($sformatf("branch 4 VC 1 holds %0d packets after sending on 63 credits, expected 2 (the counter saturates at 63)",
                     u_reference.pending_on_vc(4, 1)));
    u_downstream.hold[4][1] = 0;
    wait_drained(800);
    write(A_ERROR, 32'h1F);

    begin_case("errors: a write of 1 to ORPHAN while orphan flits keep arriving");
    for (int n = 0; n < 150; n++)
      u_upstream.push_orphan(2);
    clocks(30);
    write(A_ERROR, 32'h02);
    wait_drained(400);
    clocks(30);
    read(A_ERROR, data);
    if (data[1] != 1'b1)
      fail("ERROR.ORPHAN cleared although orphan flits arrived after the clear");
    write(A_ERROR, 32'h1F);
    expect_value(A_ERROR, 0);

    begin_case("errors: 1,200 packets through the pool after the errors");
    start = u_reference.total[0];
    u_upstream.source_depth = 3;
    source(4'hF, 0, 7, 0);
    while (u_reference.total[0] < start + 1200 && cycle < watchdog_cycles)
      @(posedge clk);
    u_upstream.source_on = 0;
    wait_drained(3000);
    check_quiet_state("after reuse of the pool");
  endtask

  // Core reset in mid-traffic
  task automatic run_core_reset();
    int status_ones;
    int core_errors;
    int cap_write;
    int ids [$];
    logic [11:0] addresses [$];

    u_upstream.source_depth = 3;
    u_upstream.idle_percent = 10;
    source(4'hF, 0, 7, 0);
    reader_on = 1;
    fork
      background_reads();
    join_none

    for (int iteration = 0; iteration < 3; iteration++) begin
      clocks(300 + $urandom_range(500));
      u_upstream.interleave = $urandom_range(1);
      begin_case($sformatf("core reset %0d: 16 cycles in mid-traffic, AHB-Lite accesses during it", iteration + 1));
      reader_on = 0;
      u_upstream.e3_flit = 1;
      u_upstream.e3_vc = 1;
      ids.delete();
      addresses.delete();
      fork
        core_reset(16);
        begin
          while (rst_n)
            @(posedge hclk);
          addresses = '{A_STATUS, A_STATUS, A_STATUS, A_STATUS, A_CAP0 + 12'd4, A_CTRL, A_STATUS, A_CTRL, A_STATUS, A_CTRL, A_STATUS};
          foreach (addresses[n])
            if (addresses[n] == A_CAP0 + 12'd4) begin
              cap_write = u_master.post_write(addresses[n], 9);
              ids.push_back(cap_write);
            end else
              ids.push_back(u_master.post_read(addresses[n]));
        end
      join
      foreach (ids[n])
        u_master.wait_done(ids[n]);
      status_ones = 0;
      core_errors = 0;
      foreach (ids[n]) begin
        if (addresses[n] == A_STATUS && u_master.result[ids[n]] == OKAY && u_master.read_data[ids[n]] == 1)
          status_ones++;
        if (u_master.result[ids[n]] == ERROR)
          core_errors++;
      end
      note($sformatf("STATUS read 1 %0d times, %0d core-side accesses ended with ERROR", status_ones, core_errors));
      if (status_ones == 0)
        fail("STATUS.CORE_RESET never read 1 during the core reset");
      if (core_errors == 0)
        fail("no core-side access ended with ERROR during the core reset");
      wait_core_ready();

      begin_case($sformatf("core reset %0d: after release, the E3 flit and E3 credit, reset values", iteration + 1));
      expect_value(A_ERROR, 32'h1);
      expect_value(A_LINK_ERRORS, 1);
      expect_value(A_CTRL, 1);
      // the write of CAP1 given during the reset is either refused or lands after it
      for (int v = 0; v < 4; v++)
        expect_value(A_CAP0 + 12'(4 * v), (v == 1 && u_master.result[cap_write] == OKAY) ? 9 : 4);
      write(A_CAP0 + 12'd4, 4);
      write(A_ERROR, 32'h1F);
      u_upstream.push(0, 7, 8'h01);
      reader_on = 1;
      fork
        background_reads();
      join_none
    end
    clocks(300);
    reader_on = 0;
    u_upstream.source_on = 0;
    wait_drained(3000);
    check_quiet_state("after the core resets");
  endtask

  // Fabric reset at every cycle of a crossing transfer, traffic running
  task automatic run_fabric_reset();
    int id;
    int readback;
    logic [3:0] current;
    logic [3:0] value;
    logic [31:0] data;
    longint flits_start;

    u_upstream.source_depth = 3;
    u_upstream.idle_percent = 20;
    source(4'hF, 0, 7, 0);
    write(A_CAP0 + 12'd12, 5);
    current = 4'd5;
    flits_start = u_reference.total[1];

    for (int kind = 0; kind < 3; kind++)
      for (int delay = 0; delay < 16; delay++) begin
        begin_case($sformatf("fabric reset %0d hclk cycles into a %s", delay,
                             kind == 0 ? "write of CAP3" : kind == 1 ? "read of CAP3" : "read of IN_FLITS"));
        @(posedge hclk);
        if (kind == 0)
          id = u_master.post_write(A_CAP0 + 12'd12, 32'(~current));
        else
          id = u_master.post_read(kind == 1 ? A_CAP0 + 12'd12 : A_IN_FLITS);
        u_master.reset_after(id, delay, 4);
        while (hresetn)
          @(posedge hclk);
        readback = u_master.post_read(A_CAP0 + 12'd12);
        u_master.wait_done(id);
        u_master.wait_done(readback);
        if (u_master.issue_cycle[readback] != u_master.release_cycle)
          fail("read-back did not go out in the first cycle after the fabric reset");
        if (u_master.result[readback] != OKAY)
          fail("core-side read in the first cycle after the fabric reset did not end with OKAY");
        value = u_master.read_data[readback][3:0];
        if (value != current && value != ~current)
          fail($sformatf("CAP3 reads %h after a fabric reset in its write, neither the old %h nor the new %h", value, current, ~current));
        read(A_CAP0 + 12'd12, data);
        if (data[3:0] != value)
          fail($sformatf("CAP3 changed from %h to %h after the fabric reset", value, data[3:0]));
        note($sformatf("transfer %s, CAP3 %h", u_master.result[id] == OKAY ? "completed" : "dropped", value));
        current = value;
        hclocks($urandom_range(12));
      end

    begin_case("fabric reset: ID read in the first cycle after it");
    @(posedge hclk);
    u_master.fabric_reset(4);
    while (hresetn)
      @(posedge hclk);
    readback = u_master.post_read(A_ID);
    u_master.wait_done(readback);
    if (u_master.result[readback] != OKAY || u_master.issue_cycle[readback] != u_master.release_cycle)
      fail("ID read in the first cycle after the fabric reset failed");

    note($sformatf("%0d ingress flits during the fabric resets", u_reference.total[1] - flits_start));
    if (u_reference.total[1] - flits_start < 1000)
      fail("traffic did not run during the fabric resets");
    u_upstream.source_on = 0;
    wait_drained(3000);
    write(A_CAP0 + 12'd12, 4);
    check_quiet_state("after the fabric resets");
  endtask

  // Both resets, together and overlapping, at every cycle of a crossing transfer
  task automatic run_both_resets();
    int id;
    int status_id;
    string order;

    u_upstream.source_depth = 3;
    u_upstream.idle_percent = 10;
    source(4'hF, 0, 7, 0);

    for (int sequence_number = 0; sequence_number < 3; sequence_number++)
      for (int delay = 0; delay < 13; delay++) begin
        order = sequence_number == 0 ? "together" : sequence_number == 1 ? "core first, fabric last" : "fabric first, core last";
        clocks(60 + $urandom_range(120));
        u_upstream.interleave = $urandom_range(1);
        begin_case($sformatf("both resets %s, %0d hclk cycles into a write of CAP2", order, delay));
        @(posedge hclk);
        id = u_master.post_write(A_CAP0 + 12'd8, 9);
        case (sequence_number)
          0: begin
            u_master.reset_after(id, delay, 4);
            @(negedge hresetn);
            fork
              core_reset_now(16);
            join_none
          end
          1: begin
            while (u_master.issue_cycle[id] < 0)
              @(posedge hclk);
            hclocks(delay);
            fork
              core_reset_now(16);
            join_none
            hclocks(3);
            u_master.fabric_reset(4);
            @(negedge hresetn);
          end
          default: begin
            u_master.reset_after(id, delay, 4);
            @(negedge hresetn);
            hclocks(2);
            fork
              core_reset_now(16);
            join_none
          end
        endcase
        status_id = u_master.post_read(A_STATUS);
        u_master.wait_done(id);
        u_master.wait_done(status_id);
        if (u_master.result[status_id] != OKAY || u_master.issue_cycle[status_id] != u_master.release_cycle)
          fail("STATUS read in the first cycle after the fabric reset failed");
        wait_core_ready();
        expect_value(A_CAP0 + 12'd8, 4);
        expect_value(A_CTRL, 1);
      end

    u_upstream.source_on = 0;
    wait_drained(3000);
    check_quiet_state("after both resets");
  endtask

  // Registers and the AHB-Lite port
  task automatic run_registers();
    logic [31:0] data;
    logic [11:0] unmapped [] = '{12'h008, 12'h00C, 12'h0FC, 12'h10C, 12'h130, 12'h13C, 12'h160, 12'h200, 12'h800, 12'hFFC};
    logic [11:0] counters [] = '{A_IN_PACKETS, A_IN_FLITS, A_LINK_ERRORS, A_EG_FLITS0, A_EG_FLITS0 + 12'd4, A_EG_FLITS0 + 12'd8,
                                 A_EG_FLITS0 + 12'd12, A_EG_FLITS0 + 12'd16, A_EG_FLITS0 + 12'd20, A_EG_FLITS0 + 12'd24,
                                 A_EG_FLITS0 + 12'd28};
    int ids [$];
    int id;

    begin_case("registers: reset values");
    expect_value(A_ID, 32'h4D43_5201);
    expect_value(A_STATUS, 0);
    expect_value(A_CTRL, 1);
    expect_value(A_ERROR, 0);
    expect_value(A_FREE_CELLS, cells - 16);
    for (int v = 0; v < 4; v++)
      expect_value(A_CAP0 + 12'(4 * v), 4);
    expect_value(A_IN_PACKETS, 0);
    expect_value(A_IN_FLITS, 0);
    expect_value(A_LINK_ERRORS, 0);
    for (int b = 0; b < 8; b++)
      expect_value(A_EG_FLITS0 + 12'(4 * b), 0);

    begin_case("registers: read and write, unused bits");
    write(A_CTRL, 32'hFFFF_FFFE);
    expect_value(A_CTRL, 0);
    write(A_CTRL, 32'hFFFF_FFFF);
    expect_value(A_CTRL, 1);
    for (int value = 0; value < 16; value++) begin
      write(A_CAP0 + 12'(4 * (value % 4)), 32'hABCD_EF00 | 32'(value));
      expect_value(A_CAP0 + 12'(4 * (value % 4)), value);
    end
    for (int v = 0; v < 4; v++)
      write(A_CAP0 + 12'(4 * v), 4);

    begin_case("registers: read-only registers ignore writes");
    write(A_ID, 32'h0);
    write(A_STATUS, 32'hFFFF_FFFF);
    write(A_FREE_CELLS, 32'h0);
    expect_value(A_ID, 32'h4D43_5201);
    expect_value(A_STATUS, 0);
    check_quiet_state("after writes to read-only registers");

    begin_case("registers: counters count and clear on any write");
    for (int n = 0; n < 20; n++)
      u_upstream.push(n % 4, n % 8, 8'($urandom_range(255, 1)));
    wait_drained(1000);
    check_quiet_state("after 20 packets");
    write(A_IN_PACKETS, 32'hDEAD_BEEF);
    write(A_IN_FLITS, 32'h0);
    for (int b = 0; b < 8; b++)
      write(A_EG_FLITS0 + 12'(4 * b), 32'hFFFF_FFFF);
    expect_value(A_IN_PACKETS, 0);
    expect_value(A_IN_FLITS, 0);
    for (int b = 0; b < 8; b++)
      expect_value(A_EG_FLITS0 + 12'(4 * b), 0);

    begin_case("registers: ERROR is write-1-to-clear, LINK_ERRORS clears on write");
    u_upstream.push_orphan(3);
    u_upstream.push_packet(2, framed(0, 8'h00, 8'h01, 8'h01));
    wait_drained(200);
    clocks(30);
    expect_value(A_ERROR, 32'b00110);
    write(A_ERROR, 32'b00010);
    expect_value(A_ERROR, 32'b00100);
    write(A_ERROR, 32'h0);
    expect_value(A_ERROR, 32'b00100);
    write(A_ERROR, 32'hFFFF_FFFF);
    expect_value(A_ERROR, 0);
    expect_value(A_LINK_ERRORS, 2);
    write(A_LINK_ERRORS, 32'h1);
    expect_value(A_LINK_ERRORS, 0);

    begin_case("registers: ERROR responses (unmapped, size, alignment) change nothing");
    foreach (unmapped[n]) begin
      expect_outcome(0, unmapped[n], 3'd2, ERROR);
      expect_outcome(1, unmapped[n], 3'd2, ERROR);
    end
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        expect_outcome(0, A_ID, 3'(size), ERROR);
        expect_outcome(0, A_CTRL, 3'(size), ERROR);
        expect_outcome(1, A_CAP0, 3'(size), ERROR);
        expect_outcome(1, A_CTRL, 3'(size), ERROR);
      end
    foreach (unmapped[n])
      expect_outcome(1, A_CAP0 + 12'(1 + n % 3), 3'd2, ERROR);
    expect_outcome(0, 12'h002, 3'd2, ERROR);
    expect_outcome(1, 12'h101, 3'd2, ERROR);
    expect_value(A_CTRL, 1);
    expect_value(A_CAP0, 4);

    begin_case("registers: back-to-back transfers, SEQ, IDLE and BUSY, another slave's wait states");
    ids.delete();
    u_master.other_waits_max = 4;
    ids.push_back(u_master.post_write(A_CAP0, 7));
    ids.push_back(u_master.post_read(A_CAP0));
    ids.push_back(u_master.post_other(2'b00, 1'b1));
    ids.push_back(u_master.post_write(A_CAP0 + 12'd4, 3));
    ids.push_back(u_master.post_other(2'b01, 1'b1));
    ids.push_back(u_master.post_read(A_CAP0 + 12'd4));
    ids.push_back(u_master.post_other(2'b10, 1'b0));
    ids.push_back(u_master.post_read(A_ID));
    ids.push_back(u_master.post_other(2'b10, 1'b0));
    ids.push_back(u_master.post_read(A_STATUS));
    ids.push_back(u_master.post_read(A_ID));
    ids.push_back(u_master.post_other(2'b11, 1'b0));
    ids.push_back(u_master.post_write(A_CAP0, 4));
    ids.push_back(u_master.post_read(A_CTRL));
    foreach (ids[n])
      u_master.wait_done(ids[n]);
    if (u_master.read_data[ids[1]] != 7 || u_master.read_data[ids[5]] != 3 || u_master.read_data[ids[7]] != 32'h4D43_5201
        || u_master.read_data[ids[13]] != 1)
      fail("back-to-back reads returned wrong data");
    foreach (ids[n])
      if (u_master.result[ids[n]] != OKAY)
        fail($sformatf("back-to-back transfer %0d ended with %0d", n, u_master.result[ids[n]]));
    begin
      request_t request;

      request = '0;
      request.trans = 2'b11;
      request.sel = 1'b1;
      request.addr = A_CAP0 + 12'd4;
      request.write = 1'b1;
      request.size = 3'd2;
      request.wdata = 32'd4;
      id = u_master.post(request);
      u_master.wait_done(id);
      expect_value(A_CAP0 + 12'd4, 4);
    end
    u_master.gap_percent = 50;
    for (int n = 0; n < 30; n++)
      ids.push_back(u_master.post_read(n % 2 ? A_ID : A_FREE_CELLS));
    foreach (ids[n])
      u_master.wait_done(ids[n]);
    u_master.gap_percent = 0;
    u_master.other_waits_max = 3;

    begin_case("registers: CAP changes seen at the ingress credits");
    spend_credits();
    if (u_upstream.credits[1] != 4)
      fail($sformatf("VC 1 has %0d credits with CAP1 4", u_upstream.credits[1]));
    write(A_CAP0 + 12'd4, 2);
    clocks(100);
    if (u_upstream.credits[1] != 4)
      fail($sformatf("lowering CAP1 to 2 withdrew credits: upstream holds %0d", u_upstream.credits[1]));
    for (int n = 0; n < 3; n++)
      u_upstream.push(1, 0, 8'h01);
    wait_drained(200);
    clocks(60);
    if (u_upstream.credits[1] != 2)
      fail($sformatf("VC 1 has %0d credits with CAP1 2", u_upstream.credits[1]));
    write(A_CAP0 + 12'd4, 9);
    clocks(60);
    if (u_upstream.credits[1] != 9)
      fail($sformatf("VC 1 has %0d credits with CAP1 9", u_upstream.credits[1]));
    write(A_CAP0 + 12'd4, 0);
    for (int n = 0; n < 9; n++)
      u_upstream.push(1, 1, 8'h02);
    wait_drained(300);
    clocks(60);
    if (u_upstream.credits[1] != 0)
      fail($sformatf("VC 1 has %0d credits with CAP1 0", u_upstream.credits[1]));
    write(A_CAP0 + 12'd4, 15);
    clocks(60);
    if (u_upstream.credits[1] != 15)
      fail($sformatf("VC 1 has %0d credits with CAP1 15", u_upstream.credits[1]));
    write(A_CAP0 + 12'd4, 4);
    for (int n = 0; n < 11; n++)
      u_upstream.push(1, 2, 8'h04);
    wait_drained(300);
    clocks(60);
    if (u_upstream.credits[1] != 4)
      fail($sformatf("VC 1 has %0d credits with CAP1 back at 4", u_upstream.credits[1]));

    begin_case("registers: CTRL.ENABLE 0 stops the credits");
    write(A_CTRL, 0);
    spend_credits();
    clocks(200);
    for (int v = 0; v < 4; v++)
      if (u_upstream.credits[v] != 0)
        fail($sformatf("VC %0d has %0d credits with CTRL.ENABLE 0", v, u_upstream.credits[v]));
    check_quiet_state("with CTRL.ENABLE 0");
    write(A_CTRL, 1);
    clocks(60);
    for (int v = 0; v < 4; v++)
      if (u_upstream.credits[v] != 4)
        fail($sformatf("VC %0d has %0d credits after CTRL.ENABLE 1", v, u_upstream.credits[v]));

    begin_case("registers: counters cleared while they count");
    u_upstream.source_depth = 3;
    source(4'hF, 0, 7, 0);
    clocks(100);
    for (int n = 0; n < 6; n++) begin
      write(A_IN_FLITS, 0);
      read(A_IN_FLITS, data);
      write(A_EG_FLITS0 + 12'(4 * n), 0);
      read(A_EG_FLITS0 + 12'(4 * n), data);
      read(A_FREE_CELLS, data);
    end
    u_upstream.source_on = 0;
    wait_drained(2000);
    check_quiet_state("after clearing counters under traffic");

    // The read waits until the traffic has drained, so that the reference can hold the counter to
    // every event after the clear landed, not only to those older than its own lag
    begin_case("registers: a counter cleared under traffic keeps every event that follows the clear");
    u_upstream.source_depth = 3;
    source(4'b1011, 0, 3, 8);
    for (int round = 0; round < 2; round++)
      foreach (counters[n]) begin
        u_upstream.source_on = 1;
        if (counters[n] == A_LINK_ERRORS)
          for (int k = 0; k < 60; k++)
            u_upstream.push_orphan(2);
        clocks(40 + $urandom_range(20));
        write(counters[n], $urandom);
        clocks(30);
        u_upstream.source_on = 0;
        wait_drained(2000);
        clocks(20);
        read(counters[n], data);
        note($sformatf("%s reads %0d after a clear under traffic", u_reference.name_of(counters[n]), data));
      end
    write(A_ERROR, 32'h1F);
    check_quiet_state("after the counters cleared under traffic");

    begin_case("registers: accesses while the core is in reset");
    fork
      begin
        @(posedge clk);
        #(0.3 * period_ns);
        rst_n = 1'b0;
        clocks(160);
        rst_n = 1'b1;
      end
      begin
        hclocks(8);
        expect_outcome(0, A_CTRL, 3'd2, ERROR);
        expect_outcome(1, A_CAP0, 3'd2, ERROR);
        expect_outcome(0, A_FREE_CELLS, 3'd2, ERROR);
        expect_outcome(1, A_IN_FLITS, 3'd2, ERROR);
        expect_value(A_STATUS, 1);
        expect_value(A_ID, 32'h4D43_5201);

        // Writes to the fabric side while STATUS reads 1, so hrdata must stay zero
        write(A_STATUS, 32'hFFFF_FFFF);
        write(A_ID, 32'hFFFF_FFFF);
        write(A_STATUS, 0);
        expect_value(A_STATUS, 1);
        expect_value(A_ID, 32'h4D43_5201);
      end
    join
    wait_core_ready();
    expect_value(A_STATUS, 0);
    expect_value(A_CAP0, 4);
    check_quiet_state("after the core reset");
  endtask

  // Random mix
  task automatic run_random();
    logic [11:0] registers [] = '{A_ID, A_STATUS, A_CTRL, A_ERROR, A_FREE_CELLS, A_CAP0, A_CAP0 + 12'd4, A_CAP0 + 12'd8,
                                  A_CAP0 + 12'd12, A_IN_PACKETS, A_IN_FLITS, A_LINK_ERRORS, A_EG_FLITS0, A_EG_FLITS0 + 12'd12};
    int run_length;
    int profile;
    int length;
    logic [31:0] data;
    int outcome;

    begin_case($sformatf("random: mixed traffic, stalls, register accesses, seed %0d", seed));
    run_length = 40000;
    watchdog_cycles = run_length + 20000;
    u_upstream.source_depth = 3;
    source(4'hF, 0, 7, 0);
    fork
      begin
        while (cycle < run_length) begin
          clocks(150 + $urandom_range(350));
          profile = $urandom_range(3);
          u_upstream.interleave = (profile == 1) ? 1 : $urandom_range(1);
          u_upstream.idle_percent = (profile != 1 && $urandom_range(3) == 0) ? $urandom_range(40) : 0;
          case (profile)
            // one-flit packets to most branches while some branches lag
            1: begin
              u_upstream.source_fanout = 5 + $urandom_range(3);
              u_upstream.source_len_min = 0;
              u_upstream.source_len_max = 0;
            end
            // long packets to one or two branches
            2: begin
              u_upstream.source_fanout = 1 + $urandom_range(1);
              u_upstream.source_len_min = 4;
              u_upstream.source_len_max = 7;
            end
            default: begin
              u_upstream.source_fanout = $urandom_range(3) == 0 ? 0 : $urandom_range(8);
              u_upstream.source_len_max = $urandom_range(7);
              u_upstream.source_len_min = $urandom_range(u_upstream.source_len_max);
            end
          endcase
          for (int b = 0; b < 8; b++) begin
            u_downstream.return_percent[b] = $urandom_range(2) == 0 ? 20 + $urandom_range(80) : 100;
            for (int v = 0; v < 4; v++)
              u_downstream.hold[b][v] = $urandom_range(7) == 0;
          end
          if ($urandom_range(4) == 0) begin
            length = $urandom_range(7);
            u_upstream.push_packet($urandom_range(3), framed(length, 8'h00, 8'h01, 8'h01 << length));
          end
          if ($urandom_range(4) == 0)
            u_upstream.push_orphan($urandom_range(3));
        end
      end
      begin
        while (cycle < run_length) begin
          hclocks($urandom_range(30));
          case ($urandom_range(9))
            0: u_master.write(A_CAP0 + 12'(4 * $urandom_range(3)), $urandom_range(15, 1), outcome);
            1: u_master.write(A_ERROR, $urandom, outcome);
            2: u_master.write(A_IN_PACKETS + 12'(4 * $urandom_range(2)), $urandom, outcome);
            3: u_master.write(A_EG_FLITS0 + 12'(4 * $urandom_range(7)), $urandom, outcome);
            4: begin
              u_master.write(A_CTRL, 0, outcome);
              hclocks($urandom_range(100));
              u_master.write(A_CTRL, 1, outcome);
            end
            5: u_master.read(12'($urandom) & 12'hFFC, data, outcome);
            default: u_master.read(registers[$urandom_range(registers.size() - 1)], data, outcome);
          endcase
        end
      end
      begin
        clocks($urandom_range(5000, 15000));
        begin_case("random: core reset in mid-traffic");
        core_reset(16);
        clocks($urandom_range(5000, 15000));
        begin_case("random: fabric reset in mid-traffic");
        @(posedge hclk);
        u_master.fabric_reset(4);
      end
    join

    begin_case("random: release and drain");
    u_upstream.source_on = 0;
    u_downstream.release_all();
    for (int b = 0; b < 8; b++)
      u_downstream.return_percent[b] = 100;
    for (int v = 0; v < 4; v++)
      write(A_CAP0 + 12'(4 * v), 4);
    write(A_CTRL, 1);
    wait_drained(4000);
    check_quiet_state("after the random mix");
  endtask


  // One process a run, which keeps each one's compiled code apart
  bit test_ready = 1'b0;
  bit test_done = 1'b0;

  initial begin wait (test_ready); if (test_name == "workload") begin void'($urandom(seed)); run_workload(0, 7, "fanout4_flits_per_kcycle"); test_done = 1; end end
  initial begin wait (test_ready); if (test_name == "fanout4_single") begin void'($urandom(seed)); run_workload(0, 0, "fanout4_single_flits_per_kcycle"); test_done = 1; end end
  initial begin wait (test_ready); if (test_name == "latency") begin void'($urandom(seed)); run_latency(); test_done = 1; end end
  initial begin wait (test_ready); if (test_name == "pool_reserve") begin void'($urandom(seed)); run_reserve(); test_done = 1; end end
  initial begin wait (test_ready); if (test_name == "stall") begin void'($urandom(seed)); run_stall(); test_done = 1; end end
  initial begin wait (test_ready); if (test_name == "write_vs_read") begin void'($urandom(seed)); run_streams(); test_done = 1; end end
  initial begin wait (test_ready); if (test_name == "errors") begin void'($urandom(seed)); run_errors(); test_done = 1; end end
  initial begin wait (test_ready); if (test_name == "core_reset") begin void'($urandom(seed)); run_core_reset(); test_done = 1; end end
  initial begin wait (test_ready); if (test_name == "fabric_reset") begin void'($urandom(seed)); run_fabric_reset(); test_done = 1; end end
  initial begin wait (test_ready); if (test_name == "both_resets") begin void'($urandom(seed)); run_both_resets(); test_done = 1; end end
  initial begin wait (test_ready); if (test_name == "registers") begin void'($urandom(seed)); run_registers(); test_done = 1; end end
  initial begin wait (test_ready); if (test_name == "random") begin void'($urandom(seed)); run_random(); test_done = 1; end end

  initial begin
    finished = 0;
    cycle = 0;
    test_ready = 0;
    test_done = 0;
    for (int v = 0; v < 4; v++)
      credit_pulses[v] = 0;
    recorded_branch = -1;
    reader_on = 0;
    watchdog_cycles = 60000;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("RUN test=%s seed=%0d clk %0.3f ns hclk %0.3f ns", test_name, seed, period_ns, hclk_period_ns);

    // Power-up, with both resets low from time 0. Settings for the release come a step
    // after the models' own initial values.
    #0.001;
    case (test_name)
      "workload", "fanout4_single": begin
        u_upstream.garbage = 0;
        u_master.garbage = 0;
        u_downstream.set_capacity(32);
      end
      "write_vs_read":
        u_downstream.capacity[5][2] = 7;
      "core_reset": begin
        u_downstream.early_branch = 0;
        u_downstream.early_vc = 0;
        u_downstream.capacity[0][0] = 8;
      end
      default: ;
    endcase

    clocks(20);
    core_reset_tail(0, 0.3 * period_ns);
    wait_core_ready();
    measure_cells();

    if (!(test_name inside {"workload", "fanout4_single", "latency", "pool_reserve", "stall", "write_vs_read", "errors",
                            "core_reset", "fabric_reset", "both_resets", "registers", "random"}))
      fail($sformatf("no test named %s", test_name));
    else begin
      test_ready = 1;
      wait (test_done);
    end
    clocks(50);
    finish_run();
  end

endmodule
