--- a/tb/mcr_reference.sv
+++ b/tb/mcr_reference.sv
@@ -90,6 +90,7 @@
   localparam int READY = 12;
   localparam int START_WAIT = 12;
   localparam int PAIR_IDLE = 2;
+  localparam int CONTENTION_IDLE = 28;
   localparam int QUIET_INGRESS = 24;
   localparam int READ_AHEAD = 4;
 
@@ -164,6 +165,10 @@
   int last_vc [8];
   int pair_flits;
   int pair_idle_most;
+  int credit_mark [8][4];
+  int quiet_flits;
+  int quiet_idle_most;
+  bit overdue [8];
 
   // Figures
   int latency_max;
@@ -270,6 +275,8 @@
     passed_most = 0;
     pair_flits = 0;
     pair_idle_most = 0;
+    quiet_flits = 0;
+    quiet_idle_most = 0;
     flush();
   end
 
@@ -296,10 +303,12 @@
         ready_since[b][v] = -1;
         passed_over[b][v] = 0;
         credit_total[b][v] = 0;
+        credit_mark[b][v] = 0;
         for (int n = 0; n < HISTORY; n++)
           credit_history[b][v][n] = 0;
       end
       last_vc[b] = -1;
+      overdue[b] = 0;
     end
     for (int n = 0; n < HISTORY; n++)
       readers[n] = 8;
@@ -604,6 +613,8 @@
     string where;
 
     where = $sformatf("branch %0d", b);
+    if (!eg_valid[b])
+      check_overdue(b);
     if (!eg_valid[b]) begin
       if (eg_vc[b] != 0 || eg_head[b] || eg_tail[b] || eg_len[b] != 0 || eg_mask[b] != 0 || eg_data[b] != 0)
         fail($sformatf("%s: fields not zero while valid is low (vc %0d head %0d tail %0d len %0d mask %h data %h)",
@@ -634,6 +645,7 @@
       if (credit_count[b][v] < len + 1)
         fail($sformatf("%s: packet %0d of %0d flits started on VC %0d with %0d credits", where, id, len + 1, v, credit_count[b][v]));
       check_pair_start(b, v, id, previous_flit);
+      check_quiet_start(b, v, id, previous_flit);
       credit_count[b][v] -= len + 1;
       started[b][v]++;
       note_start(b, v);
@@ -658,8 +670,10 @@
                        where, f, id, v, eg_head[b], eg_tail[b], eg_len[b], eg_mask[b], eg_data[b], pk_vc[id], pk_data[id * 8 + f]));
       if (pk_flit_edge[id * 8 + f] < 0 || pk_flit_edge[id * 8 + f] >= cycle)
         fail($sformatf("%s: flit %0d of packet %0d left before it arrived", where, f, id));
-      else
+      else begin
         check_pair_gap(b, id, f, previous_flit);
+        check_quiet_gap(b, id, f, previous_flit);
+      end
       current_flit[b]++;
       if (f >= len)
         branch_done(b, id);
@@ -760,6 +774,79 @@
       judge_pair_gap(b, $sformatf("packet %0d on VC %0d", id, v), previous_flit);
   endfunction
 
+  // Any number of readers and nothing written: a read that lost is taken at most 28 cycles after
+  // its first try, which follows the grant of the read ahead. The credit mark is the credit total
+  // READ_AHEAD cycles before the branch's last flit, kept for gaps longer than the history.
+  function automatic bit quiet_window(input int flit_edge, input int previous_flit);
+    return previous_flit > READ_AHEAD && previous_flit - last_in_flit >= QUIET_INGRESS
+           && flit_edge <= previous_flit - QUIET_INGRESS;
+  endfunction
+
+  function automatic void judge_quiet_gap(input int b, input string what, input int previous_flit);
+    int idle;
+
+    idle = cycle - previous_flit - 1;
+    quiet_flits++;
+    if (idle > quiet_idle_most)
+      quiet_idle_most = idle;
+    if (idle > CONTENTION_IDLE && !overdue[b])
+      fail($sformatf("branch %0d: %0d idle cycles before %s with nothing written, above %0d whatever the other branches read",
+                     b, idle, what, CONTENTION_IDLE));
+  endfunction
+
+  // A flit that would be judged is already late: report it now, because a read that never wins leaves no
+  // flit to judge. Called once a cycle before the branch's flit, if any, is taken.
+  function automatic void check_overdue(input int b);
+    int id;
+    int v;
+    int since;
+    string what;
+
+    if (overdue[b] || cycle - last_flit[b] - 1 <= CONTENTION_IDLE)
+      return;
+    what = "";
+    if (current_id[b] >= 0) begin
+      id = current_id[b];
+      if (pk_flit_edge[id * 8 + current_flit[b]] >= 0 && quiet_window(pk_flit_edge[id * 8 + current_flit[b]], last_flit[b]))
+        what = $sformatf("flit %0d of packet %0d", current_flit[b], id);
+    end else if (last_vc[b] >= 0) begin
+      v = last_vc[b];
+      if (expected[b][v].size() > 0 && quiet_window(pk_head_edge[expected[b][v][0]], last_flit[b])) begin
+        id = expected[b][v][0];
+        since = credit_total[b][v] - credit_mark[b][v];
+        what = $sformatf("packet %0d on VC %0d", id, v);
+        for (int w = 0; w < 4; w++)
+          if (w != v && expected[b][w].size() > 0)
+            what = "";
+        if (credit_count[b][v] - since < pk_len[id] + 1)
+          what = "";
+      end
+    end
+    if (what != "") begin
+      overdue[b] = 1;
+      fail($sformatf("branch %0d: %0d idle cycles and still no %s with nothing written, above %0d whatever the other branches read",
+                     b, cycle - last_flit[b] - 1, what, CONTENTION_IDLE));
+    end
+  endfunction
+
+  function automatic void check_quiet_gap(input int b, input int id, input int f, input int previous_flit);
+    if (quiet_window(pk_flit_edge[id * 8 + f], previous_flit))
+      judge_quiet_gap(b, $sformatf("flit %0d of packet %0d", f, id), previous_flit);
+  endfunction
+
+  function automatic void check_quiet_start(input int b, input int v, input int id, input int previous_flit);
+    int since;
+
+    if (last_vc[b] != v || current_id[b] >= 0 || !quiet_window(pk_head_edge[id], previous_flit))
+      return;
+    for (int w = 0; w < 4; w++)
+      if (w != v && expected[b][w].size() > 0)
+        return;
+    since = credit_total[b][v] - credit_mark[b][v];
+    if (credit_count[b][v] - since >= pk_len[id] + 1)
+      judge_quiet_gap(b, $sformatf("packet %0d on VC %0d", id, v), previous_flit);
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Core clock
 
@@ -822,6 +909,13 @@
       for (int b = 0; b < 8; b++)
         for (int v = 0; v < 4; v++)
           credit_history[b][v][cycle % HISTORY] = credit_total[b][v];
+      for (int b = 0; b < 8; b++)
+        if (eg_valid[b]) begin
+          overdue[b] = 0;
+          if (cycle > READ_AHEAD)
+            for (int v = 0; v < 4; v++)
+              credit_mark[b][v] = credit_history[b][v][(cycle - READ_AHEAD) % HISTORY];
+        end
     end else
       readers[cycle % HISTORY] = 8;
 
--- a/tb/tb_mcr.sv
+++ b/tb/tb_mcr.sv
@@ -162,9 +162,30 @@
     .rst_n     (rst_n),
     .eg_valid  (eg_valid),
     .eg_vc     (eg_vc),
-    .eg_credit (eg_credit)
+    .eg_credit (port_credit)
   );
 
+  // Credit pulses on VC 0 at set cycles of a schedule, beside those of the downstream ports
+  logic [7:0][3:0] port_credit;
+  logic [7:0][3:0] schedule_credit;
+  int schedule_at [$];
+  int schedule_branch [$];
+  int schedule_start;
+  bit schedule_go;
+
+  assign eg_credit = port_credit | schedule_credit;
+
+  // Cycle 0 of the schedule is the first edge that samples its pulses
+  always @(negedge clk) begin
+    schedule_credit = '0;
+    if (schedule_go && schedule_start < 0)
+      schedule_start = cycle + 1;
+    if (schedule_go)
+      foreach (schedule_at[n])
+        if (schedule_at[n] == cycle + 1 - schedule_start)
+          schedule_credit[schedule_branch[n]][0] = 1'b1;
+  end
+
   mcr_ahb_master u_master (
     .hclk          (hclk),
     .hresetn       (hresetn),
@@ -246,6 +267,8 @@
              u_reference.ahb_transfers, u_reference.ahb_errors, u_reference.core_waits_min, u_reference.core_waits_max);
     $display("Contention: %0d flits judged with two readers, longest gap %0d idle cycles; a ready VC passed over by %0d starts at most",
              u_reference.pair_flits, u_reference.pair_idle_most, u_reference.passed_most);
+    $display("Contention: %0d flits judged with any readers and nothing written, longest gap %0d idle cycles",
+             u_reference.quiet_flits, u_reference.quiet_idle_most);
     if (u_reference.errors == 0)
       $display("BENCH PASS");
     else
@@ -515,6 +538,151 @@
     recorded_head.delete();
   endfunction
 
+  // Gaps on every branch, each against the ingress flits from a few cycles before it. A bank takes a
+  // read at most 28 + 2w cycles after its first try, w being the writes to that bank meanwhile, and
+  // every ingress flit is at most one write.
+  localparam int READ_WAIT = 28;
+
+  bit gaps_on;
+  int gap_last [8];
+  int gap_most;
+  int gap_writes_most;
+  int ingress_flits;
+  int ingress_before [1024];
+
+  always @(posedge clk) begin
+    int gap;
+    int writes;
+
+    if (in_valid)
+      ingress_flits++;
+    ingress_before[cycle % 1024] = ingress_flits;
+    for (int b = 0; b < 8; b++)
+      if (gaps_on && eg_valid[b]) begin
+        if (gap_last[b] >= 0) begin
+          gap = cycle - gap_last[b] - 1;
+          writes = (gap > 1000) ? 0 : ingress_flits - ingress_before[(gap_last[b] - 9) % 1024];
+          if (gap > gap_most)
+            gap_most = gap;
+          if (writes > gap_writes_most)
+            gap_writes_most = writes;
+          if (gap > READ_WAIT + 2 * writes)
+            fail($sformatf("branch %0d: %0d idle cycles with %0d ingress flits meanwhile, above %0d", b, gap, writes,
+                           READ_WAIT + 2 * writes));
+        end
+        gap_last[b] = cycle;
+      end
+  end
+
+  function automatic void start_gaps();
+    gaps_on = 1;
+    gap_most = 0;
+    gap_writes_most = 0;
+    for (int b = 0; b < 8; b++)
+      gap_last[b] = -1;
+  endfunction
+
+  // One packet at a time, so that heads take cells in the order sent
+  task automatic send_in_order(input int v, input int len, input logic [7:0] mask);
+    u_upstream.push(v, len, mask);
+    while (u_upstream.pending() > 0)
+      @(posedge clk);
+  endtask
+
+  // Readers drain one-flit packets on VC 0 whose heads all sit in one bank. Cells are taken row first,
+  // so one head in a row of BANKS goes to a reader, turn by turn, and fillers on VCs 1 and 2 of every
+  // branch take the others. Where that would queue more than 14 fillers on one of them, VC 3 takes
+  // fillers too, on every branch but the write stream's. Three fillers first empty the free map's list.
+  // The fillers leave before the readers get their credits, so only VC 0 is due on a reader. The list
+  // can hold cells of any column, which moves the readers' column from the one asked for but keeps them
+  // in one bank. With writes set, eight-flit packets to branch 0 on VC 3, held, stream in while the
+  // readers drain.
+  task automatic one_bank_round(input int readers [$], input int packets, input int column, input bit writes);
+    int filler;
+    int reader;
+    int banks;
+    int queues;
+    int last_vc;
+    string names;
+
+    names = "";
+    foreach (readers[n])
+      names = {names, $sformatf(" %0d", readers[n])};
+    banks = cells / 32;
+    queues = (4 + (readers.size() * packets - 1) * banks + column - readers.size() * packets > 14 * 16) ? (writes ? 23 : 24) : 16;
+    last_vc = (queues > 16) ? 3 : 2;
+    for (int b = 0; b < 8; b++)
+      for (int v = 1; v <= last_vc; v++)
+        if (!(v == 3 && b == 0 && writes))
+          empty_credits(b, v);
+    foreach (readers[n])
+      empty_credits(readers[n], 0);
+    if (writes)
+      empty_credits(0, 3);
+    wait_drained(1000);
+
+    filler = 0;
+    reader = 0;
+    for (int n = 0; reader < readers.size() * packets; n++)
+      if (n >= 3 && (n - 3) % banks == column) begin
+        send_in_order(0, 0, 8'b1 << readers[reader % readers.size()]);
+        reader++;
+      end else begin
+        if (filler % queues < 16)
+          send_in_order(1 + (filler % queues) / 8, 0, 8'b1 << ((filler % queues) % 8));
+        else
+          send_in_order(3, 0, 8'b1 << (filler % queues - 16 + (writes ? 1 : 0)));
+        filler++;
+      end
+
+    // a credit each lets the fillers out, as every flit received returns one
+    for (int b = 0; b < 8; b++)
+      for (int v = 1; v <= last_vc; v++)
+        if (!(v == 3 && b == 0 && writes)) begin
+          u_downstream.hold[b][v] = 0;
+          u_downstream.add_credits(b, v, 1);
+        end
+    for (int b = 0; b < 8; b++)
+      for (int v = 1; v <= last_vc; v++)
+        while (!(v == 3 && b == 0 && writes) && u_reference.pending_on_vc(b, v) > 0 && cycle < watchdog_cycles)
+          @(posedge clk);
+    clocks(40);
+
+    start_gaps();
+    if (writes)
+      for (int n = 0; n < 16; n++)
+        u_upstream.push(3, 7, 8'h01);
+    clocks(writes ? 6 : 0);
+    foreach (readers[n]) begin
+      u_downstream.hold[readers[n]][0] = 0;
+      u_downstream.add_credits(readers[n], 0, packets);
+    end
+    while (cycle < watchdog_cycles) begin
+      bit left;
+
+      left = 0;
+      foreach (readers[n])
+        if (u_reference.pending_on_vc(readers[n], 0) > 0)
+          left = 1;
+      if (!left)
+        break;
+      @(posedge clk);
+    end
+    clocks(4);
+    gaps_on = 0;
+    note($sformatf("branches%s: %0d packets each, longest gap %0d idle cycles, up to %0d ingress flits around a gap",
+                   names, packets, gap_most, gap_writes_most));
+    if (gap_most < 1)
+      fail($sformatf("branches%s never met in one bank", names));
+    if (writes && gap_writes_most == 0)
+      fail("no write reached the block while the readers drained");
+    if (writes) begin
+      u_downstream.hold[0][3] = 0;
+      u_downstream.add_credits(0, 3, 8);
+    end
+    wait_drained(2000);
+  endtask
+
   // ---------------------------------------------------------------------------
   // Runs
 
@@ -1261,6 +1429,104 @@
     write(A_CAP0, 4);
     note($sformatf("most starts of other VCs while a VC was ready: %0d", u_reference.passed_most));
     check_quiet_state("after the VC 0 stream");
+
+    // Three to eight branches on one bank, and all eight while ingress writes to it
+    begin_case("write_vs_read: three to eight branches read one bank, at most 28 idle cycles with nothing arriving and 28 + 2 per ingress flit otherwise");
+    one_bank_round('{2, 5, 7}, 6, 4, 0);
+    one_bank_round('{0, 3, 6, 7}, 5, 5, 0);
+    one_bank_round('{1, 2, 4, 5, 6}, 4, 0, 0);
+    one_bank_round('{0, 1, 2, 3, 4, 5, 6, 7}, 3, 9, 0);
+    one_bank_round('{0, 1, 2, 3, 4, 5, 6, 7}, 3, 2, 1);
+    note($sformatf("%0d flits judged with any readers and nothing written, longest gap %0d idle cycles",
+                   u_reference.quiet_flits, u_reference.quiet_idle_most));
+    u_downstream.release_all();
+    check_quiet_state("after the rounds in one bank");
+
+    begin_case("write_vs_read: branches 2 and 7 start reads in one bank on a schedule of credits while branch 5 or 0 reads a flit there, at most 28 idle cycles");
+    three_readers(5, 2, 4, '{11, 13, 14, 16, 17, 19, 20, 22, 23, 24, 27, 29, 30, 37, 41},
+                  '{11, 14, 15, 17, 18, 19, 21, 24, 25, 26, 28, 29, 33, 34, 37});
+    three_readers(0, 5, 1, '{9, 11, 14, 15, 17, 19, 21, 23, 26, 28, 31, 34, 36, 37},
+                  '{10, 11, 13, 14, 16, 17, 18, 19, 20, 21, 23, 25, 27, 28});
+    check_quiet_state("after the three readers");
+  endtask
+
+  // Three readers of one bank on a schedule. The victim reads an eight-flit packet whose head sits in
+  // column 0, while branches 2 and 7 read one-flit packets whose heads all sit in the given column, each
+  // started by a credit at a set cycle. The victim's flit of the same number as that column meets them. The
+  // first schedule is the directed case of three readers, on which release 1.0 leaves 32 idle cycles
+  // before branch 5's flit 4. The second one starves branch 0 in bank 1 when that bank's due bit of
+  // branch 0 is inverted. A core reset first puts the free map back in order, so that packet n takes
+  // cell (n / 10, n mod 10), and no port returns a credit until the case gives it.
+  task automatic three_readers(input int victim, input int victim_start, input int column, input int starts_2 [],
+                               input int starts_7 []);
+    int fillers [$];
+    int sent;
+    int filler;
+    int idle_before;
+
+    wait_drained(1000);
+    u_downstream.set_capacity(0);
+    for (int b = 0; b < 8; b++)
+      u_downstream.hold_branch(b, 1);
+    core_reset(16);
+    wait_core_ready();
+
+    // the victim's packet, then branches 2 and 7 in turn, fillers to the other branches between
+    for (int b = 0; b < 8; b++)
+      if (b != victim && b != 2 && b != 7)
+        fillers.push_back(b);
+    send_in_order(0, 7, 8'b1 << victim);
+    sent = 1;
+    filler = 0;
+    for (int n = 0; n < starts_2.size() + starts_7.size(); n++) begin
+      while (sent % 10 != column) begin
+        send_in_order((filler / fillers.size()) % 4, 0, 8'b1 << fillers[filler % fillers.size()]);
+        filler++;
+        sent++;
+      end
+      send_in_order(0, 0, (n % 2 == 0) ? 8'h04 : 8'h80);
+      sent++;
+    end
+
+    schedule_at.delete();
+    schedule_branch.delete();
+    foreach (starts_2[n]) begin
+      schedule_at.push_back(starts_2[n]);
+      schedule_branch.push_back(2);
+    end
+    foreach (starts_7[n]) begin
+      schedule_at.push_back(starts_7[n]);
+      schedule_branch.push_back(7);
+    end
+    for (int n = 0; n < 8; n++) begin
+      schedule_at.push_back(victim_start + n);
+      schedule_branch.push_back(victim);
+    end
+    clocks(60);
+    idle_before = u_reference.quiet_idle_most;
+    u_reference.quiet_idle_most = 0;
+    schedule_start = -1;
+    schedule_go = 1;
+    while ((u_reference.pending_on(2) > 0 || u_reference.pending_on(7) > 0 || u_reference.pending_on(victim) > 0)
+           && cycle < watchdog_cycles)
+      @(posedge clk);
+    clocks(4);
+    schedule_go = 0;
+    note($sformatf("branch %0d against 2 and 7, %0d fillers: longest gap with nothing written %0d idle cycles",
+                   victim, filler, u_reference.quiet_idle_most));
+    if (u_reference.quiet_idle_most < 1)
+      fail("the three readers never met in one bank");
+    if (idle_before > u_reference.quiet_idle_most)
+      u_reference.quiet_idle_most = idle_before;
+
+    // every port back to 16 credits a VC
+    u_downstream.set_capacity(16);
+    for (int b = 0; b < 8; b++)
+      for (int v = 0; v < 4; v++) begin
+        u_downstream.hold[b][v] = 0;
+        u_downstream.owed[b][v] = 16;
+      end
+    wait_drained(3000);
   endtask
 
   // Link errors and what they leave behind
@@ -2038,6 +2304,10 @@
       credit_pulses[v] = 0;
     recorded_branch = -1;
     reader_on = 0;
+    gaps_on = 0;
+    ingress_flits = 0;
+    schedule_go = 0;
+    schedule_start = -1;
     watchdog_cycles = 60000;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
