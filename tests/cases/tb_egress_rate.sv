// Rate of a lone branch reading stored packets while a write stream to branches without credits passes the banks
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

module tb_egress_rate;

  import mcr_tb_pkg::*;

  localparam int SLOTS = 16;
  localparam int CREDIT_MAX = 63;
  localparam int QUIET = 40;
  localparam int KINDS = 4;


  // Clocks
  real  period_ns;
  real  clk_high_ns;
  logic clk;
  logic hclk;
  logic rst_n;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    clk = 1'b0;
    hclk = 1'b0;
    rst_n = 1'b0;
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    fork
      begin
        #(period_ns - clk_high_ns);
        forever begin
          clk = 1'b1;
          #(clk_high_ns);
          clk = 1'b0;
          #(period_ns - clk_high_ns);
        end
      end
      begin
        #0.613;
        forever begin
          hclk = 1'b1;
          #1.25;
          hclk = 1'b0;
          #1.25;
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

  int cycle;
  bit finished;

  function automatic void finish_run();
    finished = 1;
    if (u_reference.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in the directed case", u_reference.errors);
    $finish;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!finished && cycle > 40000) begin
      u_reference.fail("watchdog: case still going after 40000 cycles");
      finish_run();
    end
  end

  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Core reset with the link partners, which forget their credits with it
  task automatic core_reset();
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    u_upstream.flush();
    for (int v = 0; v < 4; v++)
      u_upstream.pause[v] = 0;
    clocks(20);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    while (u_reference.core_reset)
      @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Reader

  int         reader;
  logic [3:0] drained;
  int         blocker;
  bit         hold_blocker;
  bit         blocker_started;
  bit         counting;
  int         flits;
  int         expected_flits;
  int         first_flit;
  int         last_flit;
  int         longest_gap;
  bit         open_to_reader [4];
  int         tail_edges [4][$];
  int         shortest_lead;
  int         window_writes;
  int         window_stream;

  // The blocker stops at the upstream once its head is sampled
  always @(posedge clk)
    if (rst_n && in_valid) begin
      if (hold_blocker && in_head && int'(in_vc) == blocker) begin
        u_upstream.pause[blocker] = 1;
        hold_blocker = 0;
      end
      if (in_head)
        open_to_reader[in_vc] = in_mask[reader];
      if (in_tail && open_to_reader[in_vc] && drained[in_vc])
        tail_edges[in_vc].push_back(cycle);
      if (counting && flits > 0 && flits < expected_flits) begin
        window_writes++;
        window_stream += !open_to_reader[in_vc];
      end
    end

  // Drain flits, counted once the blocker's tail has left
  always @(posedge clk)
    if (rst_n && eg_valid[reader]) begin
      if (blocker >= 0 && int'(eg_vc[reader]) == blocker && eg_head[reader])
        blocker_started = 1;
      if (counting && drained[eg_vc[reader]]) begin
        if (flits == 0)
          first_flit = cycle;
        else if (cycle - last_flit - 1 > longest_gap)
          longest_gap = cycle - last_flit - 1;
        last_flit = cycle;
        flits++;
        if (eg_head[reader] && tail_edges[eg_vc[reader]].size() > 0)
          if (cycle - tail_edges[eg_vc[reader]][0] < shortest_lead)
            shortest_lead = cycle - tail_edges[eg_vc[reader]][0];
        if (eg_tail[reader] && tail_edges[eg_vc[reader]].size() > 0)
          void'(tail_edges[eg_vc[reader]].pop_front());
      end
      if (!counting && blocker >= 0 && blocker_started && int'(eg_vc[reader]) == blocker && eg_tail[reader])
        counting = 1;
    end

  // ---------------------------------------------------------------------------
  // Write stream: packets of 1 to 8 flits to branches that hold no credits, so they are written
  // and stay stored. The reader is never in a mask.

  bit         stream_on;
  logic [3:0] stream_vcs;
  int         stream_gap_min;
  int         stream_gap_max;

  function automatic logic [7:0] stream_mask();
    logic [7:0] mask;
    int fanout;
    int pick;

    mask = 8'b0;
    fanout = $urandom_range(3, 1);
    while ($countones(mask) < fanout) begin
      pick = $urandom_range(7);
      if (pick != reader)
        mask[pick] = 1'b1;
    end
    return mask;
  endfunction

  task automatic write_stream();
    int v;
    int len;

    while (stream_on) begin
      do
        v = $urandom_range(3);
      while (!stream_vcs[v]);
      while (stream_on && u_upstream.queue[v].size() >= 4)
        clocks(1);
      len = $urandom_range(7);
      u_upstream.push(v, len, stream_mask());
      clocks($urandom_range(stream_gap_max, stream_gap_min));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Drains

  int rate_bar;
  int rate_span;
  int judged;
  int below;
  string worst_name [KINDS];
  int worst_flits [KINDS];
  int worst_cycles [KINDS];
  string kind_name [KINDS] = '{"a", "b", "c64", "c16"};

  function automatic string vc_list(input logic [3:0] vcs);
    string line;

    line = "";
    for (int v = 0; v < 4; v++)
      if (vcs[v])
        line = {line, $sformatf("%0d", v)};
    return line;
  endfunction

  // The reader holds the drained packets of each VC in its queue, up to its 16 slots, with its credit
  // counters full. The rest of them arrive while it reads. A blocker packet on another VC keeps the
  // reader busy while they are stored. With no VC left for a blocker, the reader's credits are held back.
  task automatic drain(input int kind, input int branch, input logic [3:0] vcs, input int per_vc, input int len,
                       input int blocker_vc, input logic [3:0] write_vcs, input int gap_min, input int gap_max,
                       input int lead);
    string name;
    int waited;
    int cycles;
    bit short;

    name = $sformatf("%s_b%0d_v%s", kind_name[kind], branch, vc_list(vcs));
    reader = branch;
    drained = vcs;
    blocker = blocker_vc;
    hold_blocker = 0;
    blocker_started = 0;
    counting = 0;
    flits = 0;
    expected_flits = $countones(vcs) * per_vc * (len + 1);
    window_writes = 0;
    window_stream = 0;
    longest_gap = 0;
    shortest_lead = 1 << 30;
    for (int v = 0; v < 4; v++) begin
      open_to_reader[v] = 0;
      tail_edges[v].delete();
    end

    for (int b = 0; b < 8; b++)
      for (int v = 0; v < 4; v++) begin
        u_downstream.capacity[b][v] = (b == branch) ? CREDIT_MAX : 0;
        u_downstream.hold[b][v] = (b != branch) || (blocker_vc < 0 && vcs[v]);
      end
    core_reset();
    clocks(QUIET);

    if (blocker_vc >= 0) begin
      waited = 0;
      while (!full_credits(branch, vcs | (4'b1 << blocker_vc)) && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      if (!full_credits(branch, vcs | (4'b1 << blocker_vc)))
        u_reference.fail($sformatf("%s: the reader's credit counters are not full", name));
      hold_blocker = 1;
      u_upstream.push(blocker_vc, 7, 8'(1 << branch));
      waited = 0;
      while (!blocker_started && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      if (!blocker_started)
        u_reference.fail($sformatf("%s: the reader did not start the blocker on VC %0d", name, blocker_vc));
    end

    for (int p = 0; p < per_vc; p++)
      for (int v = 0; v < 4; v++)
        if (vcs[v])
          u_upstream.push(v, len, 8'(1 << branch));
    waited = 0;
    while (!stored(vcs, per_vc) && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    clocks(QUIET);
    for (int v = 0; v < 4; v++)
      if (vcs[v] && u_reference.pending_on_vc(branch, v) != ((per_vc < SLOTS) ? per_vc : SLOTS))
        u_reference.fail($sformatf("%s: the reader holds %0d packets of VC %0d, expected %0d", name,
                                   u_reference.pending_on_vc(branch, v), v, (per_vc < SLOTS) ? per_vc : SLOTS));

    // The write stream starts lead cycles before the reader is let go
    stream_vcs = write_vcs;
    stream_gap_min = gap_min;
    stream_gap_max = gap_max;
    stream_on = 1;
    fork
      write_stream();
      begin
        clocks(lead);
        if (blocker_vc >= 0)
          u_upstream.pause[blocker_vc] = 0;
        else begin
          for (int v = 0; v < 4; v++)
            if (vcs[v])
              u_downstream.hold[branch][v] = 0;
          counting = 1;
        end
        waited = 0;
        while (flits < expected_flits && waited < 4 * expected_flits + 200) begin
          @(posedge clk);
          waited++;
        end
        stream_on = 0;
      end
    join

    cycles = (flits > 0) ? last_flit - first_flit + 1 : 0;
    $display("FIGURE %s %0d flits in %0d cycles", name, flits, cycles);
    $display("CASE %s: %0d per 1,000, at most %0d idle in a row, every tail in %0d cycles or more before its head left; %0d flits written in the drain, %0d of them by the stream on VCs %s (gaps %0d to %0d, lead %0d)",
             name, (cycles > 0) ? longint'(flits) * 1000 / cycles : 0, longest_gap, shortest_lead, window_writes,
             window_stream, vc_list(write_vcs), gap_min, gap_max, lead);
    if (flits != expected_flits)
      u_reference.fail($sformatf("%s: the reader sent %0d of %0d flits", name, flits, expected_flits));
    else begin
      if (worst_cycles[kind] == 0 || longint'(flits) * worst_cycles[kind] < longint'(worst_flits[kind]) * cycles) begin
        worst_name[kind] = name;
        worst_flits[kind] = flits;
        worst_cycles[kind] = cycles;
      end
      if (flits >= rate_span) begin
        judged++;
        short = longint'(flits) * 1000 < longint'(rate_bar) * cycles;
        if (short) begin
          below++;
          u_reference.fail($sformatf("%s: %0d flits in %0d cycles, %0d per 1,000, below the bar of %0d", name, flits, cycles,
                                     longint'(flits) * 1000 / cycles, rate_bar));
        end
      end
    end
    clocks(QUIET);
  endtask

  function automatic bit full_credits(input int branch, input logic [3:0] vcs);
    for (int v = 0; v < 4; v++)
      if (vcs[v] && u_reference.credit_count[branch][v] != CREDIT_MAX)
        return 0;
    return 1;
  endfunction

  // Each drained VC has sent all it can before the reader starts, that is all but what its queue can't hold
  function automatic bit stored(input logic [3:0] vcs, input int per_vc);
    for (int v = 0; v < 4; v++)
      if (vcs[v] && u_upstream.backlog(v) > ((per_vc > SLOTS) ? per_vc - SLOTS : 0))
        return 0;
    return 1;
  endfunction

  function automatic int other_vc(input logic [3:0] taken);
    int v;

    do
      v = $urandom_range(3);
    while (taken[v]);
    return v;
  endfunction

  function automatic logic [3:0] some_vcs(input logic [3:0] allowed);
    logic [3:0] vcs;

    do
      vcs = 4'($urandom) & allowed;
    while (vcs == 4'b0);
    return vcs;
  endfunction

  // ---------------------------------------------------------------------------
  // Case

  initial begin
    int seed;
    int r;
    int x;
    int rounds;

    finished = 0;
    cycle = 0;
    stream_on = 0;
    reader = 0;
    drained = 4'b0;
    blocker = -1;
    hold_blocker = 0;
    counting = 0;
    judged = 0;
    below = 0;
    for (int k = 0; k < KINDS; k++) begin
      worst_flits[k] = 0;
      worst_cycles[k] = 0;
      worst_name[k] = "";
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("rate_bar=%d", rate_bar))
      rate_bar = 950;
    if (!$value$plusargs("rate_span=%d", rate_span))
      rate_span = 1;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 3;
    void'($urandom(seed * 4 + 5));
    $display("RUN case=egress_rate clk %0.3f ns seed %0d bar %0d per 1,000 on drains of %0d flits or more", period_ns, seed,
             rate_bar, rate_span);

    #0.001;
    u_upstream.garbage = 0;
    u_master.garbage = 0;
    clocks(20);
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    while (u_reference.core_reset)
      @(posedge clk);

    for (int round = 0; round < rounds; round++) begin
      // (a) 48 eight-flit packets on one VC, 32 of them refilled during the drain. The stream keeps to about
      // a fifth of the ingress link, so that the refill stays ahead of the reader.
      r = $urandom_range(3);
      drain(0, $urandom_range(7), 4'b1 << r, 48, 7, other_vc(4'b1 << r), some_vcs(~(4'b1 << r)), 18, 28, $urandom_range(16));

      // (b) 16 one-flit packets on each of three VCs, the blocker on the fourth
      x = $urandom_range(3);
      drain(1, $urandom_range(7), ~(4'b1 << x), 16, 0, x, some_vcs(4'hF), 0, $urandom_range(4), $urandom_range(8));

      // (c) 16 one-flit packets on each of the four VCs, and 16 on one
      drain(2, $urandom_range(7), 4'hF, 16, 0, -1, some_vcs(4'hF), 0, $urandom_range(4), $urandom_range(8));
      r = $urandom_range(3);
      drain(3, $urandom_range(7), 4'b1 << r, 16, 0, other_vc(4'b1 << r), some_vcs(~(4'b1 << r)), 0, $urandom_range(4),
            $urandom_range(8));
    end

    for (int k = 0; k < KINDS; k++)
      if (worst_cycles[k] > 0)
        $display("CASE worst %s: %s %0d flits in %0d cycles, %0d per 1,000", kind_name[k], worst_name[k], worst_flits[k],
                 worst_cycles[k], longint'(worst_flits[k]) * 1000 / worst_cycles[k]);
    $display("CASE %0d of %0d drains judged below %0d per 1,000", below, judged, rate_bar);
    clocks(50);
    finish_run();
  end

endmodule
