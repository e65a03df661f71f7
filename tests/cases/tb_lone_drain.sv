// Stored one-flit packets of one VC drained by a lone branch, with nothing written, from every store slot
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

module tb_lone_drain;

  import mcr_tb_pkg::*;

  // Descriptor slots a branch keeps per VC, two of them in the head and next registers
  localparam int SLOTS = 16;
  localparam int FRONT = 2;
  localparam int CREDIT_MAX = 63;
  localparam int QUIET = 40;

  localparam logic [11:0] A_CAP0 = 12'h110;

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
    if (!finished && cycle > 50000) begin
      u_reference.fail("watchdog: case still going after 50000 cycles");
      finish_run();
    end
  end

  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Branch 0

  // The VC 1 packet stops at the upstream once its head is sampled
  bit hold_vc1;

  always @(posedge clk)
    if (hold_vc1 && in_valid && in_head && in_vc == 2'd1) begin
      u_upstream.pause[1] = 1;
      hold_vc1 = 0;
    end

  bit vc1_started;
  bit drain_on;
  int flits;
  int first_flit;
  int last_flit;
  int longest_gap;
  int first_gap;

  always @(posedge clk)
    if (rst_n && eg_valid[0]) begin
      if (eg_vc[0] == 2'd1 && eg_head[0])
        vc1_started = 1;
      if (drain_on && eg_vc[0] == 2'd0) begin
        if (flits == 0)
          first_flit = cycle;
        else if (cycle - last_flit - 1 > 0) begin
          if (first_gap == 0)
            first_gap = flits;
          if (cycle - last_flit - 1 > longest_gap)
            longest_gap = cycle - last_flit - 1;
        end
        last_flit = cycle;
        flits++;
      end
    end

  task automatic wait_until_quiet(input string what, input int limit);
    int waited;

    waited = 0;
    while ((u_upstream.backlog(0) > 0 || u_reference.busy() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      u_reference.fail($sformatf("%s: %0d VC 0 packets not sent and %0d still in the block after %0d cycles", what,
                                 u_upstream.backlog(0), u_reference.busy(), limit));
  endtask

  // One round: branch 0 waits inside a VC 1 packet while the VC 0 packets queue behind it with every
  // credit they need, then reads them with nothing else in the block
  int slot;
  int rounds_failed;

  task automatic round(input int number, input int packets);
    int waited;
    int cycles;

    hold_vc1 = 1;
    vc1_started = 0;
    u_upstream.push(1, 7, 8'h01);
    waited = 0;
    while (!vc1_started && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (!vc1_started)
      u_reference.fail($sformatf("round %0d: branch 0 did not start the VC 1 packet", number));

    for (int p = 0; p < packets; p++)
      u_upstream.push(0, 0, 8'h01);
    waited = 0;
    while (u_upstream.backlog(0) > 0 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (u_upstream.backlog(0) > 0)
      u_reference.fail($sformatf("round %0d: %0d VC 0 packets not sent", number, u_upstream.backlog(0)));
    clocks(QUIET);

    // The counter refills from the returns of the round before, and the first round is given all of it
    if (number == 0) begin
      u_downstream.add_credits(0, 0, CREDIT_MAX);
      u_downstream.hold[0][0] = 0;
    end
    waited = 0;
    while (u_reference.credit_count[0][0] != CREDIT_MAX && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (u_reference.credit_count[0][0] != CREDIT_MAX)
      u_reference.fail($sformatf("round %0d: branch 0 holds %0d VC 0 credits, expected %0d", number,
                                 u_reference.credit_count[0][0], CREDIT_MAX));
    clocks(4);

    flits = 0;
    longest_gap = 0;
    first_gap = 0;
    drain_on = 1;
    u_upstream.pause[1] = 0;
    wait_until_quiet($sformatf("round %0d", number), 400);
    clocks(10);
    drain_on = 0;

    cycles = (flits > 0) ? last_flit - first_flit + 1 : 0;
    $display("CASE round %0d from slot %0d: %0d VC 0 packets in %0d cycles, at most %0d idle in a row", number, slot,
             flits, cycles, longest_gap);
    if (flits != packets)
      u_reference.fail($sformatf("round %0d: branch 0 sent %0d of %0d VC 0 packets", number, flits, packets));
    else if (cycles != packets) begin
      u_reference.fail($sformatf("round %0d from slot %0d: %0d one-flit packets took %0d cycles, the first idle cycle after packet %0d",
                                 number, slot, packets, cycles, first_gap));
      rounds_failed++;
    end
    slot = (slot + packets - FRONT) % SLOTS;
  endtask

  // ---------------------------------------------------------------------------
  // Case

  initial begin
    int rounds;
    int packets;
    int outcome;
    bit started [SLOTS];
    string line;

    finished = 0;
    cycle = 0;
    hold_vc1 = 0;
    vc1_started = 0;
    drain_on = 0;
    slot = 0;
    rounds_failed = 0;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 24;
    $display("RUN case=lone_drain clk %0.3f ns rounds %0d", period_ns, rounds);

    // Branch 0 gives no VC 0 credit until the first round
    #0.001;
    u_upstream.garbage = 0;
    u_master.garbage = 0;
    u_downstream.capacity[0][0] = 0;
    u_downstream.hold[0][0] = 1;
    clocks(20);
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    while (u_reference.core_reset)
      @(posedge clk);
    clocks(40);

    u_master.write(A_CAP0, 32'd15, outcome);
    if (outcome != 0)
      u_reference.fail($sformatf("CAP0 write ended with outcome %0d, not OKAY", outcome));
    clocks(QUIET);

    // A round of 15 packets moves the next start to a slot of the other parity. It is taken where 16
    // would start the next round on a slot already met, and in every fifth round once all are met.
    foreach (started[s])
      started[s] = 0;
    for (int r = 0; r < rounds; r++) begin
      int unmet;

      unmet = 0;
      foreach (started[s])
        unmet += !started[s];
      started[slot] = 1;
      if (unmet > 1)
        packets = started[(slot + SLOTS - FRONT) % SLOTS] ? SLOTS - 1 : SLOTS;
      else
        packets = (r % 5 == 4) ? SLOTS - 1 : SLOTS;
      round(r, packets);
    end

    line = "";
    foreach (started[s])
      if (!started[s])
        line = {line, $sformatf(" %0d", s)};
    if (line != "")
      u_reference.fail($sformatf("no round started at slots%s", line));
    $display("CASE %0d rounds, %0d with an idle cycle between VC 0 flits", rounds, rounds_failed);
    if (u_reference.busy() > 0) begin
      u_reference.fail($sformatf("%0d packets still in the block after the rounds", u_reference.busy()));
      u_reference.report_state();
    end
    clocks(50);
    finish_run();
  end

endmodule
