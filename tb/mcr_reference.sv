// Reference model of mcr as seen at its ports, and the checks against it
`timescale 1ns/1ps

module mcr_reference (
  input logic              clk,
  input logic              hclk,
  input logic              rst_n,
  input logic              hresetn,

  input logic              in_valid,
  input logic [1:0]        in_vc,
  input logic              in_head,
  input logic              in_tail,
  input logic [2:0]        in_len,
  input logic [7:0]        in_mask,
  input logic [127:0]      in_data,
  input logic [3:0]        in_credit,

  input logic [7:0]        eg_valid,
  input logic [7:0][1:0]   eg_vc,
  input logic [7:0]        eg_head,
  input logic [7:0]        eg_tail,
  input logic [7:0][2:0]   eg_len,
  input logic [7:0][7:0]   eg_mask,
  input logic [7:0][127:0] eg_data,
  input logic [7:0][3:0]   eg_credit,

  input logic              ahb_hsel,
  input logic [11:0]       ahb_haddr,
  input logic [1:0]        ahb_htrans,
  input logic              ahb_hwrite,
  input logic [2:0]        ahb_hsize,
  input logic [31:0]       ahb_hwdata,
  input logic              ahb_hready,
  input logic              ahb_hreadyout,
  input logic [31:0]       ahb_hrdata,
  input logic              ahb_hresp
);

  // 32 cells a bank; set from the first quiet read of FREE_CELLS, and the largest pool until then
  int cells = 512;

  localparam int DESCRIPTORS = 16;
  localparam int CREDIT_MAX = 63;
  localparam int CAP_RESET = 4;
  localparam logic [31:0] ID_VALUE = 32'h4D43_5201;

  // Register map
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

  localparam int E_NO_CREDIT = 0;
  localparam int E_ORPHAN = 1;
  localparam int E_MASK_ZERO = 2;
  localparam int E_FRAMING = 3;
  localparam int E_OVERFLOW = 4;

  // Event totals since the last core reset; counters 0 to 10 follow the register order
  localparam int T_IN_PACKETS = 0;
  localparam int T_IN_FLITS = 1;
  localparam int T_LINK_ERRORS = 2;
  localparam int T_EG_FLITS = 3;
  localparam int T_ERROR = 11;
  localparam int T_ISSUED = 16;
  localparam int T_DONE = 17;
  localparam int T_DONE_VC = 18;
  localparam int TOTALS = 22;
  localparam int COUNTERS = 11;
  localparam int HISTORY = 1024;

  // A port event reaches a register or count within LAG cycles, and a cell
  // can be freed up to LEAD cycles before its last tail is seen at egress.
  localparam int LAG = 16;
  localparam int LEAD = 16;
  localparam int NEVER = 32'h3FFF_FFFF;
  localparam int STUCK = 1000;

  // Service bounds (interface specification, Service under contention). A packet counts as ready
  // READY cycles after its head arrived, once the credits seen at the port cover it. The start
  // bound adds to the branch's own eight the three starts already in the egress pipeline and one
  // for the cycle it takes a credit to reach the branch's counter.
  localparam int READY = 12;
  localparam int START_WAIT = 12;
  localparam int PAIR_IDLE = 2;
  localparam int QUIET_INGRESS = 24;
  localparam int READ_AHEAD = 4;

  localparam int K_BAD = 0;
  localparam int K_ID = 1;
  localparam int K_STATUS = 2;
  localparam int K_CORE = 3;

  // Verdict
  int errors;
  int cycle;

  function automatic void fail(input string what);
    errors++;
    if (errors <= 25)
      $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, what);
  endfunction

  // Clocks, with the core cycle seen at each of the last four hclk edges
  int  hcycle;
  int  hclk_cycle [4];
  real clk_period;
  real hclk_period;
  real clk_last;
  real hclk_last;

  // Core reset, edges counted from E1
  bit  core_reset;
  int  assert_edge;
  int  release_edge;
  int  history_start;
  real reset_start_ns [$];
  real reset_end_ns [$];

  // Packets
  int          pk_vc [$];
  int          pk_len [$];
  int          pk_mask [$];
  int          pk_left [$];
  int          pk_head_edge [$];
  int          pk_arrived [$];
  logic [127:0] pk_data [$];
  int          pk_flit_edge [$];

  // Ingress
  int outstanding [4];
  int open_id [4];
  int open_flit [4];
  int arrived [4];

  // Egress
  int expected [8][4][$];
  int current_id [8];
  int current_flit [8];
  int credit_count [8][4];
  int last_flit [8];
  bit stuck_seen [8];
  bit stuck_reported;
  int arrived_to [8][4];
  int started [8][4];
  int in_flight;
  int in_flight_vc [4];

  // Contention: starts of other VCs while a VC is ready, and branches that may read
  int ready_since [8][4];
  int passed_over [8][4];
  int passed_most;
  int readers [HISTORY];
  int last_in_flit;
  int credit_total [8][4];
  int credit_history [8][4][HISTORY];
  int last_vc [8];
  int pair_flits;
  int pair_idle_most;

  // Figures
  int latency_max;
  int latency_min;
  int latency_heads;

  // Totals and their history
  int total [TOTALS];
  int history [TOTALS][HISTORY];

  // Completions, for the reserve rule; the log keeps LEAD + 8 cycles and older ones are counted
  int done_pruned [4];
  int done_edge [$];
  int done_id [$];
  int done_vc [$];

  // Credits waiting for their admission check
  int check_edge [$];
  int check_vc [$];
  int check_next_id [$];
  int check_outstanding [$];
  int check_held_high [$];
  int check_arrived_to [$];

  // Register model
  logic       ctrl_a;
  logic       ctrl_b;
  int         ctrl_loose_until;
  logic [3:0] cap_a [4];
  logic [3:0] cap_b [4];
  int         cap_loose_until [4];
  int         base_low [COUNTERS];
  int         base_high [COUNTERS];
  bit         counter_unknown [COUNTERS];
  int         error_clear_start [5];
  int         error_clear_end [5];
  int         error_first [5];
  int         error_last [5];
  bit         error_unknown [5];
  int         error_unknown_until [5];

  // Reads waiting for later history
  logic [11:0] late_addr [$];
  logic [31:0] late_value [$];
  int          late_start [$];
  int          late_end [$];
  int          late_base_low [$];
  int          late_base_high [$];
  bit          late_unknown [$];

  // AHB-Lite slave model
  bit          ahb_checks;
  bit          hreset_last;
  real         hreset_end_ns;
  bit          dp_valid;
  bit          dp_idle;
  logic [11:0] dp_addr;
  bit          dp_write;
  int          dp_kind;
  int          dp_waits;
  real         dp_start_ns;
  int          dp_start_cycle;
  logic [31:0] dp_wdata;
  bit          error_second;
  int          core_waits_min;
  int          core_waits_max;
  int          ahb_transfers;
  int          ahb_errors;

  initial begin
    errors = 0;
    cycle = 0;
    hcycle = 0;
    clk_period = 0.941;
    hclk_period = 2.5;
    clk_last = -1.0;
    hclk_last = -1.0;
    core_reset = 1;
    assert_edge = 0;
    release_edge = -1;
    reset_start_ns.push_back(0.0);
    reset_end_ns.push_back(1.0e12);
    latency_max = 0;
    latency_min = NEVER;
    latency_heads = 0;
    ahb_checks = 0;
    hreset_last = 0;
    hreset_end_ns = -1.0e12;
    dp_valid = 0;
    dp_idle = 0;
    dp_addr = '0;
    dp_write = 0;
    dp_kind = K_BAD;
    dp_waits = 0;
    dp_start_ns = 0.0;
    dp_start_cycle = 0;
    dp_wdata = '0;
    error_second = 0;
    core_waits_min = NEVER;
    core_waits_max = 0;
    ahb_transfers = 0;
    ahb_errors = 0;
    stuck_reported = 0;
    passed_most = 0;
    pair_flits = 0;
    pair_idle_most = 0;
    flush();
  end

  // ---------------------------------------------------------------------------
  // Core state at reset

  function automatic void flush();
    for (int v = 0; v < 4; v++) begin
      outstanding[v] = 0;
      open_id[v] = -1;
      open_flit[v] = 0;
      arrived[v] = 0;
    end
    for (int b = 0; b < 8; b++) begin
      current_id[b] = -1;
      current_flit[b] = 0;
      last_flit[b] = cycle;
      stuck_seen[b] = 0;
      for (int v = 0; v < 4; v++) begin
        expected[b][v].delete();
        credit_count[b][v] = 0;
        arrived_to[b][v] = 0;
        started[b][v] = 0;
        ready_since[b][v] = -1;
        passed_over[b][v] = 0;
        credit_total[b][v] = 0;
        for (int n = 0; n < HISTORY; n++)
          credit_history[b][v][n] = 0;
      end
      last_vc[b] = -1;
    end
    for (int n = 0; n < HISTORY; n++)
      readers[n] = 8;
    last_in_flit = cycle;
    in_flight = 0;
    for (int v = 0; v < 4; v++)
      in_flight_vc[v] = 0;
    for (int k = 0; k < TOTALS; k++)
      total[k] = 0;
    history_start = cycle + 1;
    for (int v = 0; v < 4; v++)
      done_pruned[v] = 0;
    done_edge.delete();
    done_id.delete();
    done_vc.delete();
    check_edge.delete();
    check_vc.delete();
    check_next_id.delete();
    check_outstanding.delete();
    check_held_high.delete();
    check_arrived_to.delete();
    late_addr.delete();
    late_value.delete();
    late_start.delete();
    late_end.delete();
    late_base_low.delete();
    late_base_high.delete();
    late_unknown.delete();
    ctrl_a = 1'b1;
    ctrl_b = 1'b1;
    ctrl_loose_until = -1;
    for (int v = 0; v < 4; v++) begin
      cap_a[v] = 4'(CAP_RESET);
      cap_b[v] = 4'(CAP_RESET);
      cap_loose_until[v] = -1;
    end
    for (int k = 0; k < COUNTERS; k++) begin
      base_low[k] = 0;
      base_high[k] = 0;
      counter_unknown[k] = 0;
    end
    for (int e = 0; e < 5; e++) begin
      error_clear_start[e] = -NEVER;
      error_clear_end[e] = -NEVER;
      error_first[e] = -1;
      error_last[e] = -1;
      error_unknown[e] = 0;
      error_unknown_until[e] = -1;
    end
  endfunction

  // A four-state simulator also sees the first fall at time 0, which the power-up entry covers
  always @(negedge rst_n) begin
    if (!(core_reset && release_edge < 0)) begin
      assert_edge = cycle + 1;
      reset_start_ns.push_back($realtime);
      reset_end_ns.push_back(1.0e12);
    end
    core_reset = 1;
    release_edge = -1;
    flush();
  end

  // ---------------------------------------------------------------------------
  // History of the totals

  function automatic int at(input int k, input int when);
    if (when >= cycle)
      return total[k];
    if (when < history_start)
      return 0;
    if (when <= cycle - HISTORY) begin
      fail($sformatf("history of total %0d too short for cycle %0d", k, when));
      return 0;
    end
    return history[k][when % HISTORY];
  endfunction

  // ---------------------------------------------------------------------------
  // Ingress

  function automatic void note_error(input int bit_number);
    total[T_ERROR + bit_number]++;
    error_last[bit_number] = cycle;
    if (error_unknown[bit_number] && cycle > error_unknown_until[bit_number]) begin
      error_unknown[bit_number] = 0;
      error_first[bit_number] = cycle;
    end
    if (error_first[bit_number] < 0 && cycle >= error_clear_end[bit_number])
      error_first[bit_number] = cycle;
  endfunction

  function automatic void complete(input int id);
    int v;

    v = pk_vc[id];
    in_flight--;
    in_flight_vc[v]--;
    total[T_DONE]++;
    total[T_DONE_VC + v]++;
    done_edge.push_back(cycle);
    done_id.push_back(id);
    done_vc.push_back(v);
  endfunction

  function automatic void take_flit();
    int v;
    int id;
    int f;
    bit last;
    bit error;

    v = in_vc;
    error = 0;
    if (open_id[v] >= 0) begin
      id = open_id[v];
      f = open_flit[v];
      last = (f == pk_len[id]);
      if (in_head || in_tail != last) begin
        note_error(E_FRAMING);
        error = 1;
      end
      pk_data[id * 8 + f] = in_data;
      pk_flit_edge[id * 8 + f] = cycle;
      pk_arrived[id]++;
      total[T_IN_FLITS]++;
      open_flit[v]++;
      if (last) begin
        open_id[v] = -1;
        if (pk_mask[id] == 0)
          complete(id);
      end
    end else if (in_head) begin
      if (outstanding[v] == 0) begin
        note_error(E_NO_CREDIT);
        error = 1;
      end else begin
        outstanding[v]--;
        id = pk_vc.size();
        pk_vc.push_back(v);
        pk_len.push_back(in_len);
        pk_mask.push_back(in_mask);
        pk_left.push_back($countones(in_mask));
        pk_head_edge.push_back(cycle);
        pk_arrived.push_back(1);
        for (int n = 0; n < 8; n++) begin
          pk_data.push_back((n == 0) ? in_data : 128'b0);
          pk_flit_edge.push_back((n == 0) ? cycle : -1);
        end
        in_flight++;
        in_flight_vc[v]++;
        arrived[v]++;
        total[T_IN_PACKETS]++;
        total[T_IN_FLITS]++;
        if (in_mask == 8'b0) begin
          note_error(E_MASK_ZERO);
          error = 1;
        end
        if (in_tail != (in_len == 3'b0)) begin
          note_error(E_FRAMING);
          error = 1;
        end
        for (int b = 0; b < 8; b++)
          if (in_mask[b]) begin
            expected[b][v].push_back(id);
            arrived_to[b][v]++;
          end
        if (in_len == 3'b0) begin
          if (in_mask == 8'b0)
            complete(id);
        end else begin
          open_id[v] = id;
          open_flit[v] = 1;
        end
      end
    end else begin
      note_error(E_ORPHAN);
      error = 1;
    end
    if (error)
      total[T_LINK_ERRORS]++;
  endfunction

  // ---------------------------------------------------------------------------
  // Admission

  function automatic int cap_limit(input int v);
    if (cycle <= cap_loose_until[v])
      return 15;
    return (cap_a[v] > cap_b[v]) ? int'(cap_a[v]) : int'(cap_b[v]);
  endfunction

  function automatic void take_credit();
    int v;
    int held;

    if ($countones(in_credit) > 1)
      fail($sformatf("in_credit %b has more than one bit set", in_credit));
    for (v = 0; v < 4; v++)
      if (in_credit[v])
        break;
    outstanding[v]++;
    total[T_ISSUED]++;
    if (outstanding[v] > cap_limit(v))
      fail($sformatf("VC %0d has %0d credits outstanding, above its cap %0d", v, outstanding[v], cap_limit(v)));
    if (cycle > ctrl_loose_until && ctrl_a == 1'b0 && ctrl_b == 1'b0)
      fail($sformatf("credit for VC %0d while CTRL.ENABLE is 0", v));

    // The rules about slots and cells are judged once later frees are known
    check_edge.push_back(cycle);
    check_vc.push_back(v);
    check_next_id.push_back(pk_vc.size());
    for (int u = 0; u < 4; u++) begin
      check_outstanding.push_back(outstanding[u]);
      held = outstanding[u] + arrived[u] - at(T_DONE_VC + u, cycle - 1 - LAG);
      check_held_high.push_back(held);
    end
    for (int b = 0; b < 8; b++)
      check_arrived_to.push_back(arrived_to[b][v]);
  endfunction

  function automatic void judge_credit();
    int edge_number;
    int v;
    int next_id;
    int held_low [4];
    int free_high;
    int empty_vcs;
    int queued;

    edge_number = check_edge.pop_front();
    v = check_vc.pop_front();
    next_id = check_next_id.pop_front();
    for (int u = 0; u < 4; u++)
      held_low[u] = check_outstanding[u] + arrived[u];
    // arrived[] now includes later heads; take them back out
    for (int id = next_id; id < pk_vc.size(); id++)
      held_low[pk_vc[id]]--;
    for (int n = 0; n < done_id.size(); n++)
      if (done_id[n] < next_id)
        held_low[done_vc[n]]--;
    // earlier completions that have left the log are in the totals
    for (int u = 0; u < 4; u++)
      held_low[u] -= completed_before_log(u);

    free_high = cells;
    empty_vcs = 0;
    for (int u = 0; u < 4; u++) begin
      free_high -= held_low[u];
      if (u != v && check_held_high[u] == 0)
        empty_vcs++;
    end
    if (free_high < empty_vcs)
      fail($sformatf("credit for VC %0d at cycle %0d left at most %0d free cells for %0d VCs that hold none",
                     v, edge_number, free_high, empty_vcs));

    for (int b = 0; b < 8; b++) begin
      queued = check_arrived_to[b] - started[b][v];
      if (queued < 0)
        queued = 0;
      if (queued + check_outstanding[v] > DESCRIPTORS)
        fail($sformatf("credit for VC %0d at cycle %0d: branch %0d holds %0d descriptors of it and %0d are promised",
                       v, edge_number, b, queued, check_outstanding[v]));
    end
    for (int n = 0; n < 4; n++) begin
      void'(check_outstanding.pop_front());
      void'(check_held_high.pop_front());
    end
    for (int b = 0; b < 8; b++)
      void'(check_arrived_to.pop_front());
  endfunction

  function automatic int completed_before_log(input int v);
    return done_pruned[v];
  endfunction

  function automatic void prune_done();
    while (done_edge.size() > 0 && done_edge[0] < cycle - LEAD - 8) begin
      done_pruned[done_vc[0]]++;
      void'(done_edge.pop_front());
      void'(done_id.pop_front());
      void'(done_vc.pop_front());
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Egress

  function automatic void branch_done(input int b, input int id);
    current_id[b] = -1;
    pk_left[id]--;
    if (pk_left[id] == 0)
      complete(id);
  endfunction

  function automatic void check_egress(input int b);
    int v;
    int id;
    int f;
    int len;
    int previous_flit;
    string where;

    where = $sformatf("branch %0d", b);
    if (!eg_valid[b]) begin
      if (eg_vc[b] != 0 || eg_head[b] || eg_tail[b] || eg_len[b] != 0 || eg_mask[b] != 0 || eg_data[b] != 0)
        fail($sformatf("%s: fields not zero while valid is low (vc %0d head %0d tail %0d len %0d mask %h data %h)",
                       where, eg_vc[b], eg_head[b], eg_tail[b], eg_len[b], eg_mask[b], eg_data[b]));
      return;
    end

    total[T_EG_FLITS + b]++;
    previous_flit = last_flit[b];
    last_flit[b] = cycle;
    v = eg_vc[b];
    if (current_id[b] < 0) begin
      if (expected[b][v].size() == 0) begin
        fail($sformatf("%s: flit on VC %0d (head %0d, data %h) with no packet of that VC due", where, v, eg_head[b], eg_data[b]));
        return;
      end
      id = expected[b][v][0];
      len = pk_len[id];
      if (!eg_head[b] || eg_tail[b] != (len == 0) || eg_len[b] != 3'(len) || eg_mask[b] != 8'(pk_mask[id])
          || eg_data[b] != pk_data[id * 8]) begin
        fail($sformatf("%s: head of packet %0d on VC %0d differs: head %0d tail %0d len %0d mask %h data %h, expected len %0d mask %h data %h",
                       where, id, v, eg_head[b], eg_tail[b], eg_len[b], eg_mask[b], eg_data[b], len, pk_mask[id], pk_data[id * 8]));
        if (!eg_head[b])
          return;
      end
      if (pk_flit_edge[id * 8] < 0 || pk_flit_edge[id * 8] >= cycle)
        fail($sformatf("%s: head of packet %0d left before it arrived", where, id));
      if (credit_count[b][v] < len + 1)
        fail($sformatf("%s: packet %0d of %0d flits started on VC %0d with %0d credits", where, id, len + 1, v, credit_count[b][v]));
      check_pair_start(b, v, id, previous_flit);
      credit_count[b][v] -= len + 1;
      started[b][v]++;
      note_start(b, v);
      void'(expected[b][v].pop_front());
      latency_heads++;
      if (cycle - pk_head_edge[id] > latency_max)
        latency_max = cycle - pk_head_edge[id];
      if (cycle - pk_head_edge[id] < latency_min)
        latency_min = cycle - pk_head_edge[id];
      current_id[b] = id;
      current_flit[b] = 1;
      last_vc[b] = v;
      if (len == 0)
        branch_done(b, id);
    end else begin
      id = current_id[b];
      f = current_flit[b];
      len = pk_len[id];
      if (v != pk_vc[id] || eg_head[b] || eg_tail[b] != (f == len) || eg_len[b] != 3'b0 || eg_mask[b] != 8'b0
          || eg_data[b] != pk_data[id * 8 + f])
        fail($sformatf("%s: flit %0d of packet %0d differs: vc %0d head %0d tail %0d len %0d mask %h data %h, expected vc %0d data %h",
                       where, f, id, v, eg_head[b], eg_tail[b], eg_len[b], eg_mask[b], eg_data[b], pk_vc[id], pk_data[id * 8 + f]));
      if (pk_flit_edge[id * 8 + f] < 0 || pk_flit_edge[id * 8 + f] >= cycle)
        fail($sformatf("%s: flit %0d of packet %0d left before it arrived", where, f, id));
      else
        check_pair_gap(b, id, f, previous_flit);
      current_flit[b]++;
      if (f >= len)
        branch_done(b, id);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Service under contention

  // A start on VC v passes over every other VC of the branch that is ready
  function automatic void note_start(input int b, input int v);
    for (int w = 0; w < 4; w++)
      if (w != v && ready_since[b][w] >= 0) begin
        passed_over[b][w]++;
        if (passed_over[b][w] > passed_most)
          passed_most = passed_over[b][w];
        if (passed_over[b][w] == START_WAIT + 1)
          fail($sformatf("branch %0d: VC %0d ready since cycle %0d, passed over by %0d starts of other VCs",
                         b, w, ready_since[b][w], passed_over[b][w]));
      end
    ready_since[b][v] = -1;
    passed_over[b][v] = 0;
  endfunction

  function automatic void update_ready();
    int id;
    int count;

    count = 0;
    for (int b = 0; b < 8; b++) begin
      bit reading;

      reading = current_id[b] >= 0;
      for (int v = 0; v < 4; v++) begin
        bit ready;

        ready = 0;
        if (expected[b][v].size() > 0) begin
          id = expected[b][v][0];
          ready = cycle - pk_head_edge[id] >= READY && credit_count[b][v] > pk_len[id];
          if (credit_count[b][v] > pk_len[id])
            reading = 1;
        end
        if (!ready) begin
          ready_since[b][v] = -1;
          passed_over[b][v] = 0;
        end else if (ready_since[b][v] < 0)
          ready_since[b][v] = cycle;
      end
      if (reading)
        count++;
    end
    readers[cycle % HISTORY] = count;
  endfunction

  // Two branches at most that may read, and nothing written: a flit whose read lost goes when it
  // comes back, two cycles later. Any branch with a packet under way or a packet due with its
  // credits counts, from READ_AHEAD cycles before the previous flit, because reads run ahead of the link.
  function automatic bit pair_window(input int flit_edge, input int previous_flit);
    if (previous_flit <= READ_AHEAD || cycle - previous_flit > HISTORY - 2 * READ_AHEAD
        || previous_flit - last_in_flit < QUIET_INGRESS || flit_edge > previous_flit - QUIET_INGRESS)
      return 0;
    for (int n = previous_flit - READ_AHEAD; n <= cycle; n++)
      if (readers[n % HISTORY] > 2)
        return 0;
    return 1;
  endfunction

  function automatic void judge_pair_gap(input int b, input string what, input int previous_flit);
    int idle;

    idle = cycle - previous_flit - 1;
    pair_flits++;
    if (idle > pair_idle_most)
      pair_idle_most = idle;
    if (idle > PAIR_IDLE)
      fail($sformatf("branch %0d: %0d idle cycles before %s with at most two branches reading and nothing written",
                     b, idle, what));
  endfunction

  function automatic void check_pair_gap(input int b, input int id, input int f, input int previous_flit);
    if (pair_window(pk_flit_edge[id * 8 + f], previous_flit))
      judge_pair_gap(b, $sformatf("flit %0d of packet %0d", f, id), previous_flit);
  endfunction

  // The next packet of the same VC, when no other VC has one due on the branch and its credits
  // were already held when the previous packet ended
  function automatic void check_pair_start(input int b, input int v, input int id, input int previous_flit);
    int since;

    if (last_vc[b] != v || current_id[b] >= 0 || !pair_window(pk_head_edge[id], previous_flit))
      return;
    for (int w = 0; w < 4; w++)
      if (w != v && expected[b][w].size() > 0)
        return;
    since = credit_total[b][v] - credit_history[b][v][(previous_flit - READ_AHEAD) % HISTORY];
    if (credit_count[b][v] - since >= pk_len[id] + 1)
      judge_pair_gap(b, $sformatf("packet %0d on VC %0d", id, v), previous_flit);
  endfunction

  // ---------------------------------------------------------------------------
  // Core clock

  always @(posedge clk) begin
    bit quiet_egress;
    bit quiet_credit;

    cycle++;
    if (clk_last >= 0.0)
      clk_period = $realtime - clk_last;
    clk_last = $realtime;

    // Reset edges
    if (core_reset) begin
      if (!rst_n)
        release_edge = -1;
      else if (release_edge < 0)
        release_edge = cycle;
      if (release_edge >= 0 && cycle == release_edge + 1)
        reset_end_ns[reset_end_ns.size() - 1] = $realtime;
      if (release_edge >= 0 && cycle == release_edge + 2)
        core_reset = 0;
    end

    // Quiet from the eighth edge of reset until E3 (egress) and E4 (in_credit)
    quiet_egress = cycle >= assert_edge + 8 && (core_reset || cycle <= release_edge + 2);
    quiet_credit = cycle >= assert_edge + 8 && (core_reset || cycle <= release_edge + 3);

    if (quiet_egress) begin
      for (int b = 0; b < 8; b++)
        if (eg_valid[b] || eg_vc[b] != 0 || eg_head[b] || eg_tail[b] || eg_len[b] != 0 || eg_mask[b] != 0 || eg_data[b] != 0)
          fail($sformatf("branch %0d not quiet in core reset (valid %0d data %h)", b, eg_valid[b], eg_data[b]));
    end
    if (quiet_credit && in_credit != 4'b0)
      fail($sformatf("in_credit %b before E5 or in core reset", in_credit));
    if ((quiet_egress || !core_reset) && $isunknown({in_credit, eg_valid, eg_vc, eg_head, eg_tail, eg_len, eg_mask, eg_data}))
      fail("unknown value on in_credit or an egress link");

    if (!core_reset) begin
      if (!quiet_egress)
        for (int b = 0; b < 8; b++)
          check_egress(b);
      if (in_credit != 4'b0 && !quiet_credit)
        take_credit();
      if (in_valid) begin
        take_flit();
        last_in_flit = cycle;
      end
      for (int b = 0; b < 8; b++)
        for (int v = 0; v < 4; v++)
          if (eg_credit[b][v]) begin
            credit_total[b][v]++;
            credit_count[b][v]++;
            if (credit_count[b][v] > CREDIT_MAX) begin
              credit_count[b][v] = CREDIT_MAX;
              note_error(E_OVERFLOW);
            end
          end
      update_ready();
      for (int b = 0; b < 8; b++)
        for (int v = 0; v < 4; v++)
          credit_history[b][v][cycle % HISTORY] = credit_total[b][v];
    end else
      readers[cycle % HISTORY] = 8;

    // A packet under way whose next flit was written long ago must go on, as its credits are held
    for (int b = 0; b < 8; b++)
      if (!core_reset && current_id[b] >= 0 && !stuck_seen[b] && cycle - last_flit[b] > STUCK
          && pk_flit_edge[current_id[b] * 8 + current_flit[b]] >= 0
          && cycle - pk_flit_edge[current_id[b] * 8 + current_flit[b]] > STUCK) begin
        stuck_seen[b] = 1;
        fail($sformatf("branch %0d sent nothing for %0d cycles inside packet %0d, whose flit %0d arrived at cycle %0d",
                       b, cycle - last_flit[b], current_id[b], current_flit[b], pk_flit_edge[current_id[b] * 8 + current_flit[b]]));
        if (!stuck_reported)
          report_state();
        stuck_reported = 1;
      end

    for (int k = 0; k < TOTALS; k++)
      history[k][cycle % HISTORY] = total[k];

    while (check_edge.size() > 0 && check_edge[0] <= cycle - LEAD)
      judge_credit();
    prune_done();
    while (late_end.size() > 0 && late_end[0] <= cycle - LEAD - 4)
      judge_late_read();
  end

  // ---------------------------------------------------------------------------
  // Registers

  function automatic int kind_of(input logic [11:0] addr, input logic [2:0] size);
    if (size != 3'd2 || addr[1:0] != 2'b0)
      return K_BAD;
    if (addr == A_ID)
      return K_ID;
    if (addr == A_STATUS)
      return K_STATUS;
    if (addr == A_CTRL || addr == A_ERROR || addr == A_FREE_CELLS || addr == A_IN_PACKETS || addr == A_IN_FLITS
        || addr == A_LINK_ERRORS)
      return K_CORE;
    if (addr >= A_CAP0 && addr < A_CAP0 + 16)
      return K_CORE;
    if (addr >= A_EG_FLITS0 && addr < A_EG_FLITS0 + 32)
      return K_CORE;
    return K_BAD;
  endfunction

  function automatic int counter_of(input logic [11:0] addr);
    if (addr == A_IN_PACKETS)
      return T_IN_PACKETS;
    if (addr == A_IN_FLITS)
      return T_IN_FLITS;
    if (addr == A_LINK_ERRORS)
      return T_LINK_ERRORS;
    if (addr >= A_EG_FLITS0 && addr < A_EG_FLITS0 + 32)
      return T_EG_FLITS + int'((addr - A_EG_FLITS0) >> 2);
    return -1;
  endfunction

  function automatic string name_of(input logic [11:0] addr);
    case (addr)
      A_ID: return "ID";
      A_STATUS: return "STATUS";
      A_CTRL: return "CTRL";
      A_ERROR: return "ERROR";
      A_FREE_CELLS: return "FREE_CELLS";
      A_IN_PACKETS: return "IN_PACKETS";
      A_IN_FLITS: return "IN_FLITS";
      A_LINK_ERRORS: return "LINK_ERRORS";
      default: begin
        if (addr >= A_CAP0 && addr < A_CAP0 + 16)
          return $sformatf("CAP%0d", (addr - A_CAP0) >> 2);
        if (addr >= A_EG_FLITS0 && addr < A_EG_FLITS0 + 32)
          return $sformatf("EG_FLITS%0d", (addr - A_EG_FLITS0) >> 2);
      end
    endcase
    return $sformatf("0x%03h", addr);
  endfunction

  // Core reset windows as the fabric side sees them
  function automatic bit core_reset_overlaps(input real start_ns, input real end_ns);
    for (int r = 0; r < reset_start_ns.size(); r++)
      if (end_ns >= reset_start_ns[r] && start_ns <= reset_end_ns[r] + clk_period + 6.0 * hclk_period)
        return 1;
    return 0;
  endfunction

  function automatic bit core_reset_certain(input real start_ns, input real end_ns);
    for (int r = 0; r < reset_start_ns.size(); r++)
      if (start_ns <= reset_end_ns[r] - 2.0 * hclk_period && end_ns >= reset_start_ns[r] + 3.0 * clk_period + 6.0 * hclk_period)
        return 1;
    return 0;
  endfunction

  // Expected STATUS.CORE_RESET, or 2 where either value is right
  function automatic int status_expected(input real when);
    int expect_value;

    expect_value = 0;
    for (int r = 0; r < reset_start_ns.size(); r++) begin
      if (when >= reset_start_ns[r] + 3.0 * clk_period + 4.0 * hclk_period && when <= reset_end_ns[r])
        return 1;
      if (when >= reset_start_ns[r] && when <= reset_end_ns[r] + clk_period + 4.0 * hclk_period)
        expect_value = 2;
    end
    if (when <= hreset_end_ns + 4.0 * hclk_period)
      expect_value = 2;
    return expect_value;
  endfunction

  function automatic void check_read(input logic [11:0] addr, input logic [31:0] value, input int start_cycle, input int end_cycle);
    int v;
    int expect_bit;
    string name;

    name = name_of(addr);
    if (addr == A_CTRL) begin
      if (value[31:1] != 0 || (value[0] != ctrl_a && value[0] != ctrl_b))
        fail($sformatf("CTRL reads %h, expected %0d", value, ctrl_a));
      else begin
        ctrl_a = value[0];
        ctrl_b = value[0];
      end
    end else if (addr >= A_CAP0 && addr < A_CAP0 + 16) begin
      v = (addr - A_CAP0) >> 2;
      if (value[31:4] != 0 || (value[3:0] != cap_a[v] && value[3:0] != cap_b[v]))
        fail($sformatf("%s reads %h, expected %0d or %0d", name, value, cap_a[v], cap_b[v]));
      else begin
        if (cap_a[v] != cap_b[v])
          cap_loose_until[v] = cycle + 6;
        cap_a[v] = value[3:0];
        cap_b[v] = value[3:0];
      end
    end else if (addr == A_ERROR) begin
      if (value[31:5] != 0)
        fail($sformatf("ERROR reads %h, unused bits set", value));
      for (int e = 0; e < 5; e++) begin
        if (error_unknown[e])
          continue;
        if (error_first[e] >= 0 && error_first[e] + LAG <= start_cycle)
          expect_bit = 1;
        else if (error_last[e] < 0 || (error_last[e] + LAG < error_clear_start[e] && error_clear_end[e] <= start_cycle))
          expect_bit = 0;
        else
          expect_bit = 2;
        if (expect_bit != 2 && value[e] != expect_bit[0])
          fail($sformatf("ERROR bit %0d reads %0d, expected %0d (last event at cycle %0d, last clear at %0d to %0d)",
                         e, value[e], expect_bit, error_last[e], error_clear_start[e], error_clear_end[e]));
      end
    end else begin
      // counters are judged once the history around the read is known, against the clear before it
      v = counter_of(addr);
      late_addr.push_back(addr);
      late_value.push_back(value);
      late_start.push_back(start_cycle);
      late_end.push_back(end_cycle);
      late_base_low.push_back((v >= 0) ? base_low[v] : 0);
      late_base_high.push_back((v >= 0) ? base_high[v] : 0);
      late_unknown.push_back((v >= 0) ? counter_unknown[v] : 0);
    end
  endfunction

  function automatic void judge_late_read();
    logic [11:0] addr;
    logic [31:0] value;
    int start_cycle;
    int end_cycle;
    int k;
    int low;
    int high;
    int cleared_low;
    int cleared_high;
    bit unknown;

    addr = late_addr.pop_front();
    value = late_value.pop_front();
    start_cycle = late_start.pop_front();
    end_cycle = late_end.pop_front();
    cleared_low = late_base_low.pop_front();
    cleared_high = late_base_high.pop_front();
    unknown = late_unknown.pop_front();
    if (addr == A_FREE_CELLS) begin
      low = cells - at(T_ISSUED, end_cycle + 3) + at(T_DONE, start_cycle - LAG);
      high = cells - at(T_ISSUED, start_cycle) + at(T_DONE, end_cycle + LEAD);
      if (low < 0)
        low = 0;
      if (high > cells)
        high = cells;
      if (int'(value) < low || int'(value) > high)
        fail($sformatf("FREE_CELLS reads %0d, expected %0d to %0d", value, low, high));
    end else begin
      k = counter_of(addr);
      if (k < 0 || unknown)
        return;
      low = at(k, start_cycle - LAG) - cleared_high;
      high = at(k, end_cycle + 2) - cleared_low;
      if (low < 0)
        low = 0;
      if (int'(value) < low || int'(value) > high)
        fail($sformatf("%s reads %0d, expected %0d to %0d", name_of(addr), value, low, high));
    end
  endfunction

  // A core-side write lands at the core edge where the acknowledge rises (design specification,
  // Register crossing). The fabric samples the acknowledge at the third hclk edge before the
  // transfer ends, so only port events up to the core cycle seen at that edge can be lost to a clear.
  function automatic void apply_write(input logic [11:0] addr, input logic [31:0] value, input int start_cycle, input int end_cycle,
                                      input int landed_cycle);
    int v;
    int k;

    if (addr == A_CTRL) begin
      ctrl_a = value[0];
      ctrl_b = value[0];
    end else if (addr >= A_CAP0 && addr < A_CAP0 + 16) begin
      v = (addr - A_CAP0) >> 2;
      cap_a[v] = value[3:0];
      cap_b[v] = value[3:0];
    end else if (addr == A_ERROR) begin
      for (int e = 0; e < 5; e++)
        if (value[e]) begin
          error_clear_start[e] = start_cycle;
          error_clear_end[e] = end_cycle;
          error_first[e] = -1;
          error_unknown[e] = 0;
        end
    end else begin
      k = counter_of(addr);
      if (k >= 0) begin
        base_low[k] = at(k, start_cycle - LAG);
        base_high[k] = at(k, landed_cycle);
        counter_unknown[k] = 0;
      end
    end
  endfunction

  // A write that may or may not have taken effect
  function automatic void blur_write(input logic [11:0] addr, input logic [31:0] value);
    int v;
    int k;

    if (addr == A_CTRL)
      ctrl_b = value[0];
    else if (addr >= A_CAP0 && addr < A_CAP0 + 16) begin
      v = (addr - A_CAP0) >> 2;
      cap_b[v] = value[3:0];
    end else if (addr == A_ERROR) begin
      for (int e = 0; e < 5; e++)
        if (value[e]) begin
          error_unknown[e] = 1;
          error_unknown_until[e] = cycle + LAG;
        end
    end else begin
      k = counter_of(addr);
      if (k >= 0)
        counter_unknown[k] = 1;
    end
  endfunction

  function automatic void loosen(input logic [11:0] addr, input int limit);
    if (addr == A_CTRL)
      ctrl_loose_until = limit;
    else if (addr >= A_CAP0 && addr < A_CAP0 + 16)
      cap_loose_until[(addr - A_CAP0) >> 2] = limit;
  endfunction

  // End of a data phase
  function automatic void ahb_complete(input bit resp, input logic [31:0] rdata);
    real end_ns;
    bit must_error;
    bit must_okay;
    int status;
    string name;

    end_ns = $realtime;
    name = name_of(dp_addr);
    ahb_transfers++;
    if (resp)
      ahb_errors++;
    case (dp_kind)
      K_BAD: begin
        if (!resp)
          fail($sformatf("OKAY to a %s of %s, size or alignment not supported", dp_write ? "write" : "read", name));
      end
      K_ID: begin
        if (resp)
          fail("ERROR on ID");
        else if (!dp_write && rdata != ID_VALUE)
          fail($sformatf("ID reads %h", rdata));
      end
      K_STATUS: begin
        if (resp)
          fail("ERROR on STATUS");
        else if (!dp_write) begin
          status = status_expected(end_ns);
          if (rdata[31:1] != 0 || (status != 2 && rdata[0] != status[0]))
            fail($sformatf("STATUS reads %h, expected CORE_RESET %0d", rdata, status));
        end
      end
      K_CORE: begin
        must_okay = !core_reset_overlaps(dp_start_ns, end_ns);
        must_error = core_reset_certain(dp_start_ns, end_ns);
        if (must_okay && resp)
          fail($sformatf("ERROR on %s %s with the core out of reset", name, dp_write ? "write" : "read"));
        if (must_error && !resp)
          fail($sformatf("OKAY on %s %s with the core in reset", name, dp_write ? "write" : "read"));
        if (!resp) begin
          if (dp_waits < core_waits_min)
            core_waits_min = dp_waits;
          if (dp_waits > core_waits_max)
            core_waits_max = dp_waits;
          if (dp_waits < 1)
            fail($sformatf("core-side %s answered without a wait state", name));
        end
        if (!resp && must_okay) begin
          if (dp_write)
            apply_write(dp_addr, dp_wdata, dp_start_cycle, cycle, hclk_cycle[(hcycle + 1) % 4]);
          else
            check_read(dp_addr, rdata, dp_start_cycle, cycle);
        end else if (!resp && dp_write)
          blur_write(dp_addr, dp_wdata);
        if (dp_write)
          loosen(dp_addr, cycle + 6);
      end
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Fabric clock

  always @(posedge hclk) begin
    bit okay_read_end;

    hcycle++;
    hclk_cycle[hcycle % 4] = cycle;
    if (hclk_last >= 0.0)
      hclk_period = $realtime - hclk_last;
    hclk_last = $realtime;

    if (!hresetn) begin
      if (hreset_last && ahb_checks && (!ahb_hreadyout || ahb_hresp || ahb_hrdata != 0))
        fail($sformatf("slave in reset drives hreadyout %0d hresp %0d hrdata %h", ahb_hreadyout, ahb_hresp, ahb_hrdata));
      if (dp_valid && dp_kind == K_CORE && dp_write) begin
        blur_write(dp_addr, ahb_hwdata);
        loosen(dp_addr, cycle + 6);
      end
      dp_valid = 0;
      dp_idle = 0;
      error_second = 0;
      hreset_last = 1;
      ahb_checks = 1;
    end else begin
      if (hreset_last) begin
        hreset_end_ns = $realtime;
        if (ahb_checks && (!ahb_hreadyout || ahb_hresp || ahb_hrdata != 0))
          fail($sformatf("slave after reset drives hreadyout %0d hresp %0d hrdata %h", ahb_hreadyout, ahb_hresp, ahb_hrdata));
      end
      hreset_last = 0;

      if (ahb_checks && $isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata}))
        fail("unknown value on hreadyout, hresp or hrdata");
      if (ahb_checks) begin
        okay_read_end = dp_valid && !dp_write && ahb_hreadyout && !ahb_hresp;
        if (!okay_read_end && ahb_hrdata != 0)
          fail($sformatf("hrdata %h outside the last cycle of an OKAY read", ahb_hrdata));
        if (error_second && !(ahb_hresp && ahb_hreadyout))
          fail("ERROR response without its second cycle");
        if (ahb_hresp && ahb_hreadyout && !error_second)
          fail("ERROR response without its first cycle");
        if (ahb_hresp && !ahb_hreadyout && !dp_valid)
          fail("ERROR response with no transfer");
        error_second = ahb_hresp && !ahb_hreadyout;

        if (dp_valid) begin
          dp_wdata = ahb_hwdata;
          if (ahb_hreadyout) begin
            ahb_complete(ahb_hresp, ahb_hrdata);
            dp_valid = 0;
          end else begin
            dp_waits++;
            if (!ahb_hresp && (dp_kind == K_ID || dp_kind == K_STATUS))
              fail($sformatf("wait state on %s", name_of(dp_addr)));
            if (dp_waits == 100)
              fail($sformatf("%s %s still waiting after 100 hclk cycles", name_of(dp_addr), dp_write ? "write" : "read"));
          end
        end else if (dp_idle) begin
          if (!ahb_hreadyout || ahb_hresp)
            fail($sformatf("IDLE or BUSY answered with hreadyout %0d hresp %0d", ahb_hreadyout, ahb_hresp));
          dp_idle = 0;
        end

        // Address phase
        if (ahb_hready && ahb_hsel) begin
          if (ahb_htrans[1]) begin
            dp_valid = 1;
            dp_addr = ahb_haddr;
            dp_write = ahb_hwrite;
            dp_kind = kind_of(ahb_haddr, ahb_hsize);
            dp_waits = 0;
            dp_start_ns = $realtime;
            dp_start_cycle = cycle;
            if (dp_kind == K_CORE && dp_write)
              loosen(dp_addr, NEVER);
          end else
            dp_idle = 1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Queries for the tests

  function automatic int busy();
    int count;

    count = in_flight;
    for (int v = 0; v < 4; v++)
      if (open_id[v] >= 0)
        count++;
    return count;
  endfunction

  function automatic int pending_on(input int b);
    int count;

    count = (current_id[b] >= 0) ? 1 : 0;
    for (int v = 0; v < 4; v++)
      count += expected[b][v].size();
    return count;
  endfunction

  function automatic int pending_on_vc(input int b, input int v);
    return expected[b][v].size() + ((current_id[b] >= 0 && pk_vc[current_id[b]] == v) ? 1 : 0);
  endfunction

  function automatic int held_cells();
    return in_flight + outstanding[0] + outstanding[1] + outstanding[2] + outstanding[3];
  endfunction

  function automatic int outstanding_total();
    return outstanding[0] + outstanding[1] + outstanding[2] + outstanding[3];
  endfunction

  // State for a failure report
  function automatic void report_state();
    int id;
    string line;

    for (int b = 0; b < 8; b++) begin
      if (current_id[b] >= 0)
        line = $sformatf("  branch %0d: packet %0d in progress, flit %0d (arrived at cycle %0d) next;", b, current_id[b],
                         current_flit[b], pk_flit_edge[current_id[b] * 8 + current_flit[b]]);
      else
        line = $sformatf("  branch %0d: no packet in progress;", b);
      for (int v = 0; v < 4; v++)
        line = {line, $sformatf(" VC %0d: %0d due, %0d credits;", v, expected[b][v].size(), credit_count[b][v])};
      $display("%s", line);
      for (int v = 0; v < 4; v++)
        if (expected[b][v].size() > 0) begin
          id = expected[b][v][0];
          $display("    VC %0d waits for packet %0d (%0d flits, mask %h, head at cycle %0d)", v, id, pk_len[id] + 1, pk_mask[id],
                   pk_head_edge[id]);
        end
    end
    for (int v = 0; v < 4; v++)
      $display("  VC %0d: %0d credits outstanding, open packet %0d, %0d packets in flight", v, outstanding[v], open_id[v],
               in_flight_vc[v]);
  endfunction

  function automatic void set_cells(input int count);
    cells = count;
  endfunction

  function automatic void clear_latency();
    latency_max = 0;
    latency_min = NEVER;
    latency_heads = 0;
  endfunction

endmodule
