// Three to eight branches drain one-flit packets whose heads all sit in one flit bank, at any bank count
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

module tb_one_bank;

  import mcr_tb_pkg::*;

  localparam int BANK_CELLS = 32;
  localparam int BENCH_BANKS = 10;

  // A bank takes a read at most READ_WAIT + WRITE_COST x w cycles after its first try, w being the
  // writes to it meanwhile. Ingress flits count from WRITE_LEAD cycles before the flit ahead of a gap.
  localparam int READ_WAIT = 28;
  localparam int WRITE_COST = 2;
  localparam int WRITE_LEAD = 9;

  localparam int WATCHDOG = 100000;
  localparam int QUIET = 40;

  localparam logic [11:0] A_FREE_CELLS = 12'h108;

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

  function automatic void fail(input string what);
    u_reference.fail(what);
  endfunction

  function automatic void finish_run();
    finished = 1;
    if (u_reference.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in the directed case", u_reference.errors);
    $finish;
  endfunction

  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Reader heads as the RTL takes them

  // A head is taken at the rising edge after the falling edge that sees head_accept, and its flit 0 is
  // on the write bus one cycle later, in the bank of its cell's column. Heads can come in consecutive
  // cycles, so the write bus of the previous head is read before the next head is sampled.
  bit         placing;
  bit         head_taken;
  logic [7:0] taken_mask;
  int         head_bank [$];
  int         head_branch [$];

  always @(negedge clk) begin
    logic [15:0] written;

    if (head_taken) begin
      written = '0;
      written = dut.write_bank;
      head_bank.push_back(($countones(written) == 1) ? $clog2(written) : -1);
      head_branch.push_back(($countones(taken_mask) == 1) ? $clog2(taken_mask) : -1);
    end
    head_taken = placing && dut.head_accept === 1'b1 && dut.head_vc == 2'd0;
    if (head_taken)
      taken_mask = dut.head_mask;
  end

  // ---------------------------------------------------------------------------
  // Gaps on the readers, each against the ingress flits from WRITE_LEAD cycles before the flit ahead of it

  // Every reader gets its credits in the same cycle, so until its own first flit a reader's gap runs
  // from the round's first flit. A gap is judged while it lasts, so that a reader that is never
  // granted fails too.
  bit gaps_on;
  bit reader_on [8];
  bit gap_reported [8];
  int reader_flits [8];
  int gap_last [8];
  int drain_first;
  int gap_most;
  int gap_most_branch;
  int gap_most_writes;
  int writes_most;
  int ingress_flits;
  int ingress_at [1024];

  function automatic void judge_gap(input int b, input int gap, input bit closed);
    int writes;

    writes = (gap > 1000) ? 0 : ingress_flits - ingress_at[(gap_last[b] - WRITE_LEAD) % 1024];
    if (gap > gap_most) begin
      gap_most = gap;
      gap_most_branch = b;
      gap_most_writes = writes;
    end
    if (writes > writes_most)
      writes_most = writes;
    if (gap > READ_WAIT + WRITE_COST * writes && !gap_reported[b]) begin
      gap_reported[b] = 1;
      fail($sformatf("branch %0d: %0d idle cycles%s with %0d ingress flits meanwhile, above %0d", b, gap,
                     closed ? "" : " so far, VC 0 still due,", writes, READ_WAIT + WRITE_COST * writes));
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!finished && cycle > WATCHDOG) begin
      fail($sformatf("watchdog: case still going after %0d cycles", WATCHDOG));
      finish_run();
    end

    if (in_valid)
      ingress_flits++;
    ingress_at[cycle % 1024] = ingress_flits;
    if (gaps_on) begin
      for (int b = 0; b < 8; b++)
        if (drain_first < 0 && reader_on[b] && eg_valid[b])
          drain_first = cycle;
      if (drain_first >= 0)
        for (int b = 0; b < 8; b++)
          if (reader_on[b]) begin
            if (gap_last[b] < 0 && !eg_valid[b])
              gap_last[b] = drain_first;
            if (eg_valid[b]) begin
              reader_flits[b]++;
              if (gap_last[b] >= 0)
                judge_gap(b, cycle - gap_last[b] - 1, 1);
              gap_last[b] = cycle;
              gap_reported[b] = 0;
            end else if (u_reference.pending_on_vc(b, 0) > 0)
              judge_gap(b, cycle - gap_last[b], 0);
          end
    end
  end

  // ---------------------------------------------------------------------------
  // Helpers

  int cells;
  int banks;

  task automatic wait_drained(input string what, input int limit);
    int waited;
    int settled;

    waited = 0;
    settled = 0;
    while (settled < 3 && waited < limit) begin
      @(posedge clk);
      waited++;
      settled = (u_upstream.pending() == 0 && u_reference.busy() == 0) ? settled + 1 : 0;
    end
    if (settled < 3) begin
      fail($sformatf("%s: %0d packets queued upstream and %0d in the block after %0d cycles", what,
                     u_upstream.pending(), u_reference.busy(), limit));
      u_reference.report_state();
      finish_run();
    end
  endtask

  // One packet at a time, so that heads take cells in the order sent
  task automatic send_in_order(input int v, input logic [7:0] mask);
    int waited;

    u_upstream.push(v, 0, mask);
    waited = 0;
    while (u_upstream.pending() > 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (u_upstream.pending() > 0) begin
      fail($sformatf("VC %0d packet to mask %h not sent after 200 cycles", v, mask));
      u_reference.report_state();
      finish_run();
    end
  endtask

  task automatic core_reset();
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    clocks(16);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    while (u_reference.core_reset)
      @(posedge clk);
    clocks(QUIET);
  endtask

  // FREE_CELLS and the credits that the upstream holds give the pool, 32 cells a bank
  task automatic measure_cells();
    logic [31:0] data;
    int outcome;
    int quiet;

    quiet = 0;
    while (quiet < 60) begin
      @(posedge clk);
      quiet = (in_credit == 4'b0) ? quiet + 1 : 0;
    end
    u_master.read(A_FREE_CELLS, data, outcome);
    if (outcome != 0)
      fail($sformatf("FREE_CELLS read ended with outcome %0d, not OKAY", outcome));
    cells = int'(data) + u_reference.outstanding_total();
    u_reference.set_cells(cells);
    banks = cells / BANK_CELLS;
    $display("CASE buffer of %0d cells, %0d banks", cells, banks);
    if (cells % BANK_CELLS != 0 || banks < 10 || banks > 16) begin
      fail($sformatf("FREE_CELLS %0d with %0d credits outstanding is not 32 cells for each of 10 to 16 banks", data,
                     u_reference.outstanding_total()));
      finish_run();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Rounds

  // Fillers go round VCs 1 to 3 of every branch except VC 3 of branch 0, which the write stream uses.
  // That is 23 queues, so no queue takes more than 12 of the 262 fillers of 24 readers at 12 banks.
  int filler_branch [$];
  int filler_vc [$];
  int spread;
  int round_gaps [$];

  function automatic int fillers_left();
    int count;

    count = 0;
    foreach (filler_vc[p])
      count += u_reference.pending_on_vc(filler_branch[p], filler_vc[p]);
    return count;
  endfunction

  function automatic int readers_left(input int readers [$]);
    int count;

    count = 0;
    foreach (readers[n])
      count += u_reference.pending_on_vc(readers[n], 0);
    return count;
  endfunction

  // Readers drain one-flit VC 0 packets whose heads sit every BANKS cells, turn by turn, so that all
  // their heads are in bank `column`. With +spread=1 the heads sit every 10 cells, in one bank only at
  // 10 banks. The fillers leave before the readers get their credits, so only VC 0 is due on a reader.
  // With writes set, eight-flit packets to branch 0 on VC 3, held, stream in while the readers drain.
  task automatic round(input int number, input int readers [$], input int packets, input int column, input bit writes);
    int spacing;
    int reader;
    int filler;
    int waited;
    int seen [$];
    string names;
    string line;

    names = "";
    foreach (readers[n])
      names = {names, $sformatf(" %0d", readers[n])};

    // The list of the free map may hold cells of any column after earlier traffic. A core reset empties
    // it and frees every cell, so that packet n of the fill takes cell n in row-first order.
    wait_drained($sformatf("before round %0d", number), 2000);
    for (int b = 0; b < 8; b++)
      u_downstream.hold_branch(b, 1);
    core_reset();

    spacing = spread ? BENCH_BANKS : banks;
    head_bank.delete();
    head_branch.delete();
    placing = 1;
    reader = 0;
    filler = 0;
    for (int n = 0; reader < readers.size() * packets; n++)
      if (n % spacing == column) begin
        send_in_order(0, 8'b1 << readers[reader % readers.size()]);
        reader++;
      end else begin
        send_in_order(filler_vc[filler % filler_vc.size()], 8'b1 << filler_branch[filler % filler_vc.size()]);
        filler++;
      end
    clocks(8);
    placing = 0;

    // A credit each lets the fillers out, as every flit received returns one
    foreach (filler_vc[p]) begin
      u_downstream.hold[filler_branch[p]][filler_vc[p]] = 0;
      u_downstream.add_credits(filler_branch[p], filler_vc[p], 1);
    end
    waited = 0;
    while (fillers_left() > 0 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (fillers_left() > 0) begin
      fail($sformatf("round %0d: %0d fillers still queued after %0d cycles", number, fillers_left(), waited));
      u_reference.report_state();
      finish_run();
    end
    clocks(QUIET);

    // Drain
    for (int b = 0; b < 8; b++) begin
      reader_on[b] = 0;
      reader_flits[b] = 0;
      gap_last[b] = -1;
      gap_reported[b] = 0;
    end
    foreach (readers[n])
      reader_on[readers[n]] = 1;
    drain_first = -1;
    gap_most = 0;
    gap_most_branch = -1;
    gap_most_writes = 0;
    writes_most = 0;
    gaps_on = 1;
    if (writes) begin
      for (int n = 0; n < 16; n++)
        u_upstream.push(3, 7, 8'h01);
      clocks(6);
    end
    foreach (readers[n]) begin
      u_downstream.hold[readers[n]][0] = 0;
      u_downstream.add_credits(readers[n], 0, packets);
    end
    waited = 0;
    while (readers_left(readers) > 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    clocks(4);
    gaps_on = 0;

    foreach (head_bank[h])
      if (!(head_bank[h] inside {seen}))
        seen.push_back(head_bank[h]);
    line = "";
    foreach (seen[s])
      line = {line, $sformatf(" %0d", seen[s])};
    $display("CASE round %0d: branches%s, %0d packets each, %0d fillers, heads in bank%s%s, longest gap %0d idle cycles%s, up to %0d ingress flits around a gap",
             number, names, packets, filler, (seen.size() == 1) ? "" : "s", line, gap_most,
             (gap_most_branch < 0) ? "" : $sformatf(" on branch %0d with %0d ingress flits around it", gap_most_branch,
                                                    gap_most_writes), writes_most);
    round_gaps.push_back(gap_most);

    if (head_bank.size() != readers.size() * packets)
      fail($sformatf("round %0d: %0d reader heads seen at ingress, expected %0d", number, head_bank.size(),
                     readers.size() * packets));
    foreach (head_bank[h])
      if (head_branch[h] != readers[h % readers.size()]) begin
        fail($sformatf("round %0d: reader head %0d went to branch %0d, expected %0d", number, h, head_branch[h],
                       readers[h % readers.size()]));
        break;
      end
    if (seen.size() != 1)
      fail($sformatf("round %0d: the reader heads are not in one bank but in banks%s", number, line));
    foreach (readers[n])
      if (reader_flits[readers[n]] != packets)
        fail($sformatf("round %0d: branch %0d sent %0d of %0d packets", number, readers[n], reader_flits[readers[n]],
                       packets));
    if (gap_most < 1)
      fail($sformatf("round %0d: branches%s never met in one bank", number, names));
    if (writes && writes_most == 0)
      fail($sformatf("round %0d: no write reached the block while the readers drained", number));

    if (writes) begin
      u_downstream.hold[0][3] = 0;
      u_downstream.add_credits(0, 3, 8);
    end
    wait_drained($sformatf("after round %0d", number), 3000);
  endtask

  // ---------------------------------------------------------------------------
  // Case

  initial begin
    string line;

    finished = 0;
    cycle = 0;
    placing = 0;
    head_taken = 0;
    gaps_on = 0;
    if (!$value$plusargs("spread=%d", spread))
      spread = 0;
    $display("RUN case=one_bank clk %0.3f ns%s", period_ns, spread ? ", heads every 10 cells" : "");

    for (int v = 1; v < 4; v++)
      for (int b = 0; b < 8; b++)
        if (b != 0 || v != 3) begin
          filler_branch.push_back(b);
          filler_vc.push_back(v);
        end

    // No port gives a credit until a round does
    #0.001;
    u_upstream.garbage = 0;
    u_master.garbage = 0;
    u_downstream.set_capacity(0);
    for (int b = 0; b < 8; b++)
      u_downstream.hold_branch(b, 1);
    clocks(20);
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    while (u_reference.core_reset)
      @(posedge clk);
    clocks(QUIET);
    measure_cells();

    round(1, '{2, 5, 7}, 6, 4, 0);
    round(2, '{0, 3, 6, 7}, 5, 5, 0);
    round(3, '{1, 2, 4, 5, 6}, 4, 0, 0);
    round(4, '{0, 1, 2, 3, 4, 5, 6, 7}, 3, 9, 0);
    round(5, '{0, 1, 2, 3, 4, 5, 6, 7}, 3, 2, 1);

    line = "CASE longest gaps per round";
    foreach (round_gaps[r])
      line = {line, $sformatf(" %0d", round_gaps[r])};
    $display("%s", line);
    clocks(50);
    finish_run();
  end

endmodule
