// Leaf clock gates of mcr-lp stay shut at idle and under lone packets, and a bank's gate opens exactly at its accesses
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

module tb_quiet_gates;

  import mcr_tb_pkg::*;
  import gate_bound_pkg::*;

  localparam int IDLE = 500;
  localparam int BANK_GATES = 0;
  localparam int WRITE_GATES = 1;
  localparam int READ_GATES = 2;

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
    if (!finished && cycle > 20000) begin
      u_reference.fail("watchdog: case still going after 20000 cycles");
      finish_run();
    end
  end

  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain();
    int waited;

    waited = 0;
    while ((u_upstream.pending() > 0 || u_reference.busy() > 0) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 200)
      u_reference.fail($sformatf("%0d packets not sent and %0d still in the block", u_upstream.pending(), u_reference.busy()));
    clocks(10);
  endtask

  // ---------------------------------------------------------------------------
  // Case

  // The assertion's counts are kept per kind over every instance, so the case takes differences
  int edges_then [KINDS];
  int openings_then [KINDS];
  int accesses_then [KINDS];

  function automatic void mark();
    edges_then = edges;
    openings_then = openings;
    accesses_then = accesses;
  endfunction

  initial begin
    int packets;

    finished = 0;
    cycle = 0;
    $display("RUN case=quiet_gates clk %0.3f ns", period_ns);

    #0.001;
    u_upstream.garbage = 0;
    u_master.garbage = 0;
    clocks(20);
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    while (u_reference.core_reset)
      @(posedge clk);
    clocks(40);

    // Idle: the initial credits are out, and no bank or branch clock may run
    mark();
    clocks(IDLE);
    $display("CASE idle for %0d cycles: %0d bank clock edges, %0d branch clock edges", IDLE,
             edges[BANK_GATES] - edges_then[BANK_GATES], edges[WRITE_GATES] - edges_then[WRITE_GATES]);
    if (edges[BANK_GATES] != edges_then[BANK_GATES] || edges[WRITE_GATES] != edges_then[WRITE_GATES])
      u_reference.fail("a bank or branch clock runs while the block is idle");

    // Lone packets: each descriptor goes straight into an empty front, so no store is written or read and
    // neither store gate may open
    mark();
    packets = 0;
    for (int v = 0; v < 4; v++) begin
      for (int b = 0; b < 8; b++) begin
        u_upstream.push(v, 0, 8'(1 << b));
        drain();
        packets++;
      end
      u_upstream.push(v, 7, 8'hFF);
      drain();
      packets++;
    end
    $display("CASE %0d lone packets: store write gates opened %0d times for %0d write enables, read gates %0d times for %0d read enables",
             packets, openings[WRITE_GATES] - openings_then[WRITE_GATES], accesses[WRITE_GATES] - accesses_then[WRITE_GATES],
             openings[READ_GATES] - openings_then[READ_GATES], accesses[READ_GATES] - accesses_then[READ_GATES]);
    if (accesses[BANK_GATES] == accesses_then[BANK_GATES])
      u_reference.fail("no bank access seen under the lone packets, so the assertion is not bound");
    if (accesses[WRITE_GATES] != accesses_then[WRITE_GATES] || accesses[READ_GATES] != accesses_then[READ_GATES])
      u_reference.fail("a descriptor store write or read enable was asserted under lone packets");
    if (openings[WRITE_GATES] != openings_then[WRITE_GATES] || openings[READ_GATES] != openings_then[READ_GATES])
      u_reference.fail("a descriptor store gate opened under lone packets");

    // A bank gate takes the exact enable of its macro
    $display("CASE banks: %0d accesses, gates opened %0d times", accesses[BANK_GATES], openings[BANK_GATES]);
    if (openings[BANK_GATES] != accesses[BANK_GATES])
      u_reference.fail("a bank gate opened without an access");

    clocks(40);
    finish_run();
  end

endmodule
