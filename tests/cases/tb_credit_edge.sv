// Heads on VC 1 at cap 1, one edge before and at the edge where the upstream sees its next credit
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

module tb_credit_edge;

  import mcr_tb_pkg::*;

  localparam int VC = 1;
  localparam int QUIET = 40;

  localparam logic [11:0] A_ERROR = 12'h104;
  localparam logic [11:0] A_CAP1 = 12'h114;
  localparam logic [11:0] A_IN_PACKETS = 12'h120;
  localparam logic [11:0] A_LINK_ERRORS = 12'h128;
    localparam logic [11:0] A_EG_FLITS7 = 12'h15C;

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
    if (!finished && cycle > 5000) begin
      u_reference.fail("watchdog: case still going after 5000 cycles");
      finish_run();
    end
  end

  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Ingress driver
  // Flits are driven after a falling edge and sampled at the next rising edge. The bench's upstream
  // model only sends with a credit in hand, so this case drives the link itself.

  int credits_seen [4];
  int heads_sent [4];
  int credit_edges [$];
  int branch_flits [8];

  always @(posedge clk)
    if (rst_n) begin
      for (int v = 0; v < 4; v++)
        if (in_credit[v]) begin
          credits_seen[v]++;
          if (v == VC)
            credit_edges.push_back(cycle);
        end
      for (int b = 0; b < 8; b++)
        if (eg_valid[b])
          branch_flits[b]++;
    end

  function automatic void drive_idle();
    in_valid = 1'b0;
    in_vc = 2'b0;
    in_head = 1'b0;
    in_tail = 1'b0;
    in_len = 3'b0;
    in_mask = 8'b0;
    in_data = 128'b0;
  endfunction

  // A one-flit head, sampled at the next rising edge; returns that edge
  function automatic int drive_head(input int v, input logic [7:0] mask);
    in_valid = 1'b1;
    in_vc = 2'(v);
    in_head = 1'b1;
    in_tail = 1'b1;
    in_len = 3'b0;
    in_mask = mask;
    in_data = {$urandom, $urandom, $urandom, $urandom};
    heads_sent[v]++;
    return cycle + 1;
  endfunction

  // Credits that the upstream holds at the coming edge, the pulse it samples there included
  function automatic int held(input int v);
    return credits_seen[v] + int'(in_credit[v]) - heads_sent[v];
  endfunction

  function automatic int count_since(input int edge_number);
    int count;

    count = 0;
    foreach (credit_edges[n])
      if (credit_edges[n] > edge_number)
        count++;
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Registers

  task automatic read_register(input logic [11:0] addr, input string name, output logic [31:0] value);
    int outcome;

    u_master.read(addr, value, outcome);
    if (outcome != 0)
      u_reference.fail($sformatf("%s read ended with outcome %0d, not OKAY", name, outcome));
  endtask

  task automatic write_register(input logic [11:0] addr, input string name, input logic [31:0] value);
    int outcome;

    u_master.write(addr, value, outcome);
    if (outcome != 0)
      u_reference.fail($sformatf("%s write ended with outcome %0d, not OKAY", name, outcome));
  endtask

  logic [31:0] packets_before;
  logic [31:0] errors_before;

  task automatic read_counts(output logic [31:0] packets, output logic [31:0] link_errors, output logic [31:0] error);
    read_register(A_IN_PACKETS, "IN_PACKETS", packets);
    read_register(A_LINK_ERRORS, "LINK_ERRORS", link_errors);
    read_register(A_ERROR, "ERROR", error);
  endtask

  task automatic judge_counts(input string phase, input int packets_up, input int errors_up, input bit no_credit);
    logic [31:0] packets;
    logic [31:0] link_errors;
    logic [31:0] error;

    read_counts(packets, link_errors, error);
    $display("CASE %s: IN_PACKETS up %0d, LINK_ERRORS up %0d, ERROR %02h", phase, packets - packets_before,
             link_errors - errors_before, error);
    if (packets - packets_before != 32'(packets_up))
      u_reference.fail($sformatf("%s: IN_PACKETS up by %0d, expected %0d", phase, packets - packets_before, packets_up));
    if (link_errors - errors_before != 32'(errors_up))
      u_reference.fail($sformatf("%s: LINK_ERRORS up by %0d, expected %0d", phase, link_errors - errors_before, errors_up));
    if (error[0] != no_credit)
      u_reference.fail($sformatf("%s: ERROR.NO_CREDIT reads %0d, expected %0d", phase, error[0], no_credit));
    if (error[4:1] != 4'b0)
      u_reference.fail($sformatf("%s: ERROR reads %02h, an error other than NO_CREDIT", phase, error));
  endtask

  // ---------------------------------------------------------------------------
  // Case

  initial begin
    int edge_head;
    int edge_second;
    int waited;
    int flits_before;
    logic [31:0] value;
    logic [31:0] unused;

    finished = 0;
    cycle = 0;
    for (int v = 0; v < 4; v++) begin
      credits_seen[v] = 0;
      heads_sent[v] = 0;
    end
    for (int b = 0; b < 8; b++)
      branch_flits[b] = 0;
    drive_idle();
    $display("RUN case=credit_edge clk %0.3f ns", period_ns);

    // Branch 7 gives no credits, so a packet queued for it stays there
    #0.001;
    u_master.garbage = 0;
    u_downstream.hold_branch(7, 1);
    clocks(20);
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    while (u_reference.core_reset)
      @(posedge clk);
    clocks(40);

    // Cap 1 on VC 1, then use up its credits until the upstream holds exactly one
    write_register(A_CAP1, "CAP1", 32'd1);
    clocks(10);
    @(negedge clk);
    while (held(VC) > 1) begin
      void'(drive_head(VC, 8'h01));
      @(negedge clk);
      drive_idle();
      repeat (3) @(negedge clk);
    end
    clocks(QUIET);
    if (held(VC) != 1)
      u_reference.fail($sformatf("upstream holds %0d credits of VC %0d at cap 1, expected 1", held(VC), VC));
    read_counts(packets_before, errors_before, unused);

    // Edge H takes the last credit, and edge H+1 brings a head before the new credit is on in_credit
    credit_edges.delete();
    @(negedge clk);
    edge_head = drive_head(VC, 8'h01);
    @(negedge clk);
    if (in_credit[VC])
      u_reference.fail($sformatf("VC %0d credit on in_credit already at edge H+1", VC));
    edge_second = drive_head(VC, 8'h80);
    @(negedge clk);
    drive_idle();
    clocks(QUIET);
    $display("CASE heads at edges H and H+1 (H = %0d): %0d credits of VC %0d after H, %s", edge_head,
             count_since(edge_head), VC, credit_list(edge_head, "H"));
    if (count_since(edge_head) != 1)
      u_reference.fail($sformatf("VC %0d got %0d credits after the heads at H and H+1, expected exactly 1 (%s)",
                                 VC, count_since(edge_head), credit_list(edge_head, "H")));
    judge_counts("heads at H and H+1", 1, 1, 1);

    // The head at edge H' takes the credit, and a head at the edge where the upstream samples the next
    // pulse may use that pulse
    write_register(A_ERROR, "ERROR", 32'h1);
    clocks(10);
    read_counts(packets_before, errors_before, unused);
    flits_before = branch_flits[0];
    credit_edges.delete();
    @(negedge clk);
    edge_head = drive_head(VC, 8'h01);
    @(negedge clk);
    drive_idle();
    waited = 0;
    while (!in_credit[VC] && waited < QUIET) begin
      @(negedge clk);
      waited++;
    end
    if (!in_credit[VC])
      u_reference.fail($sformatf("no VC %0d credit within %0d cycles of the head at H'", VC, QUIET));
    else begin
      edge_second = drive_head(VC, 8'h01);
      @(negedge clk);
      drive_idle();
    end
    clocks(QUIET);
    $display("CASE heads at edges H' and H'+%0d, with the credit pulse (H' = %0d): %0d credits of VC %0d after H', %s",
             edge_second - edge_head, edge_head, count_since(edge_head), VC, credit_list(edge_head, "H'"));
    if (count_since(edge_head) != 2)
      u_reference.fail($sformatf("VC %0d got %0d credits after two taken heads, expected 2", VC, count_since(edge_head)));
    if (branch_flits[0] - flits_before != 2)
      u_reference.fail($sformatf("branch 0 sent %0d flits for the heads at H' and H'+%0d, expected 2",
                                 branch_flits[0] - flits_before, edge_second - edge_head));
    judge_counts("heads at H' and with the pulse", 2, 0, 0);

    // Nothing may be queued for branch 7
    u_downstream.hold_branch(7, 0);
    clocks(QUIET);
    read_register(A_EG_FLITS7, "EG_FLITS7", value);
    $display("CASE branch 7 sent %0d flits once its credits came, EG_FLITS7 reads %0d", branch_flits[7], value);
    if (branch_flits[7] != 0 || value != 0)
      u_reference.fail($sformatf("branch 7 sent %0d flits (EG_FLITS7 %0d) of a head that had no credit", branch_flits[7], value));

    if (u_reference.busy() > 0) begin
      u_reference.fail($sformatf("%0d packets still in the block at the end", u_reference.busy()));
      u_reference.report_state();
    end
    clocks(QUIET);
    finish_run();
  end

  function automatic string credit_list(input int edge_number, input string name);
    string line;

    line = "";
    foreach (credit_edges[n])
      if (credit_edges[n] > edge_number)
        line = {line, (line == "") ? "" : " ", $sformatf("%s+%0d", name, credit_edges[n] - edge_number)};
    return (line == "") ? "none" : {"seen at ", line};
  endfunction

endmodule
