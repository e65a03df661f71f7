// EG_FLITS0 past bit 21 under eight-flit packets to branch 0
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

module tb_counter_wrap;

  import mcr_tb_pkg::*;

  // Bit 21 of a count first sets at flit 2,097,152. We send 16 packets more, so a counter that
  // loses the bit reads 128 and not a value near zero that could pass for a late count.
  localparam int PACKETS = (1 << 18) + 16;
  localparam int FLITS = 8 * PACKETS;
  localparam int WATCHDOG = 2_500_000;
  localparam logic [11:0] EG_FLITS0 = 12'h140;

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
  int flits;
  int first_flit;
  int last_flit;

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
    if (!finished && cycle > WATCHDOG) begin
      u_reference.fail($sformatf("watchdog: case still going after %0d cycles, %0d of %0d flits sent on branch 0",
                                 WATCHDOG, flits, FLITS));
      finish_run();
    end
  end

  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Branch 0 egress

  always @(posedge clk)
    if (rst_n && eg_valid[0]) begin
      if (flits == 0)
        first_flit = cycle;
      last_flit = cycle;
      flits++;
    end

  // ---------------------------------------------------------------------------
  // Case

  initial begin
    int queued;
    int waited;
    int outcome;
    logic [31:0] count;

    finished = 0;
    cycle = 0;
    flits = 0;
    $display("RUN case=counter_wrap clk %0.3f ns", period_ns);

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

    // Eight-flit packets to branch 0 on every VC
    queued = 0;
    while (queued < PACKETS) begin
      for (int v = 0; v < 4; v++)
        while (u_upstream.queue[v].size() < 2 && queued < PACKETS) begin
          u_upstream.push(v, 7, 8'h01);
          queued++;
        end
      @(posedge clk);
    end

    // Drain
    waited = 0;
    while ((u_upstream.pending() > 0 || u_reference.busy() > 0) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 2000)
      u_reference.fail($sformatf("%0d packets not sent and %0d still in the block", u_upstream.pending(), u_reference.busy()));
    $display("CASE branch 0 sent %0d flits in %0d cycles, %0d per 1,000", flits, last_flit - first_flit + 1,
             longint'(flits) * 1000 / (last_flit - first_flit + 1));
    if (flits != FLITS)
      u_reference.fail($sformatf("branch 0 sent %0d flits, expected %0d", flits, FLITS));

    // Counters may lag the port by 16 cycles
    clocks(40);
    u_master.read(EG_FLITS0, count, outcome);
    $display("CASE EG_FLITS0 reads %0d, expected %0d", count, flits);
    if (outcome != 0)
      u_reference.fail($sformatf("EG_FLITS0 read ended with outcome %0d, not OKAY", outcome));
    else if (count != 32'(flits))
      u_reference.fail($sformatf("EG_FLITS0 reads %0d, expected %0d", count, flits));

    // The reference judges the read once the history after it is known
    clocks(40);
    finish_run();
  end

endmodule
