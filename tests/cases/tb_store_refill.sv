// One-flit packets from full descriptor queues, one credit a cycle, leave every branch back to back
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

module tb_store_refill;

  import mcr_tb_pkg::*;

  // Packets a branch holds per VC
  localparam int QUEUE = 16;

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
  int refill_checked;
  int refill_misses;

  function automatic void finish_run();
    finished = 1;
    $display("CASE front refill checked %0d starts, %0d misses", refill_checked, refill_misses);
    if (refill_checked == 0)
      u_reference.fail("front refill: no start met a whole word at the read pointer");
    if (u_reference.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in the directed case", u_reference.errors);
    $finish;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!finished && cycle > 20000) begin
      u_reference.fail("watchdog: case still going after 20000 cycles");
      finish_run();
    end
  end

  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Egress of the round's VC

  bit round_on;
  int round_vc;
  int flits [8];
  int first_flit [8];
  int last_flit [8];
  int longest_gap [8];

  always @(posedge clk)
    if (round_on)
      for (int b = 0; b < 8; b++)
        if (eg_valid[b] && eg_vc[b] == round_vc) begin
          if (flits[b] == 0)
            first_flit[b] = cycle;
          else if (cycle - last_flit[b] - 1 > longest_gap[b])
            longest_gap[b] = cycle - last_flit[b] - 1;
          last_flit[b] = cycle;
          flits[b]++;
        end

  // A full queue of one-flit packets on VC v to every branch, with no egress credit, then one credit
  // a cycle to each branch. The queue leaves two descriptors in the head and next registers and 14
  // in the store. A VC can start one packet every cycle, so each branch must send the QUEUE flits
  // in QUEUE consecutive cycles.
  task automatic round(input int v);
    int waited;
    string line;

    for (int p = 0; p < QUEUE; p++)
      u_upstream.push(v, 0, 8'hFF);
    waited = 0;
    while (u_upstream.pending() > 0 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 1000)
      u_reference.fail($sformatf("VC %0d: %0d packets not sent", v, u_upstream.pending()));

    // Nothing arrives from here on, so no write meets the reads
    clocks(40);

    round_vc = v;
    for (int b = 0; b < 8; b++) begin
      flits[b] = 0;
      longest_gap[b] = 0;
    end
    round_on = 1;
    for (int b = 0; b < 8; b++) begin
      u_downstream.add_credits(b, v, QUEUE);
      u_downstream.hold_branch(b, 0);
    end
    waited = 0;
    while (u_reference.busy() > 0 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    clocks(10);
    round_on = 0;
    for (int b = 0; b < 8; b++)
      u_downstream.hold_branch(b, 1);

    line = $sformatf("CASE VC %0d: %0d one-flit packets a branch took", v, QUEUE);
    for (int b = 0; b < 8; b++)
      line = {line, $sformatf(" %0d", (flits[b] > 0) ? last_flit[b] - first_flit[b] + 1 : 0)};
    $display("%s cycles on branches 0 to 7", line);
    for (int b = 0; b < 8; b++) begin
      if (flits[b] != QUEUE)
        u_reference.fail($sformatf("VC %0d branch %0d: %0d of %0d packets left", v, b, flits[b], QUEUE));
      else if (last_flit[b] - first_flit[b] + 1 != QUEUE)
        u_reference.fail($sformatf("VC %0d branch %0d: %0d one-flit packets took %0d cycles, at most %0d idle in a row",
                                   v, b, QUEUE, last_flit[b] - first_flit[b] + 1, longest_gap[b]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Front refill

  // The cycle's state is sampled at a falling edge and front_count is checked at the next one, after the
  // rising edge that acts on it. A VC counts when its front holds one descriptor and starts a packet, or
  // holds none, while the cache holds both halves of the word at its read pointer. The front must then
  // take both. The store read can go out at the edge where the cached descriptors are taken, so a front
  // that takes one of the two does not always cost a cycle at the ports.

  for (genvar b = 0; b < 8; b++) begin : refill_branch
    for (genvar v = 0; v < 4; v++) begin : refill_vc
      bit       due;
      bit       started;
      bit [1:0] count_before;
      bit [2:0] word_before;

      wire [1:0] count = dut.branch_slice[b].u_branch.front_count[v];
      wire [4:0] pointer = dut.branch_slice[b].u_branch.read_pointer[v];
      wire       start = dut.branch_slice[b].u_branch.pick[v];
      wire       whole_word = dut.branch_slice[b].u_branch.cache_vc == v
                            && dut.branch_slice[b].u_branch.cache_word == pointer[3:1]
                            && pointer[0] == 1'b0
                            && dut.branch_slice[b].u_branch.cache_half == 2'b11;

      always @(negedge clk) begin
        if (due) begin
          refill_checked++;
          if (count !== 2'd2) begin
            refill_misses++;
            u_reference.fail($sformatf("front refill: branch %0d VC %0d held %0d%s with both halves of word %0d cached, then %0d",
                                       b, v, count_before, started ? " and started" : "", word_before, count));
          end
        end
        due = whole_word === 1'b1
           && (count === 2'd0 || (count === 2'd1 && start === 1'b1));
        started = start === 1'b1;
        count_before = count;
        word_before = pointer[3:1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Case

  initial begin
    finished = 0;
    cycle = 0;
    refill_checked = 0;
    refill_misses = 0;
    round_on = 0;
    $display("RUN case=store_refill clk %0.3f ns", period_ns);

    // No credit is returned until a round gives it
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
    clocks(40);

    for (int v = 0; v < 4; v++)
      round(v);

    if (u_reference.busy() > 0) begin
      u_reference.fail($sformatf("%0d packets still in the block after the rounds", u_reference.busy()));
      u_reference.report_state();
    end
    clocks(50);
    finish_run();
  end

endmodule
