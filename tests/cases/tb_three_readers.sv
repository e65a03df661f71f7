// Three branches read one flit bank with nothing arriving, from a stored layout and a credit schedule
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

module tb_three_readers;

  import mcr_tb_pkg::*;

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
  logic [7:0][3:0]       port_credit;
  logic [7:0][3:0]       case_credit;

  // The readers' credits come from the schedule, every other one from the downstream ports
  assign eg_credit = port_credit | case_credit;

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
    .eg_credit (port_credit)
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
    $display("Contention: %0d flits judged with two readers, longest gap %0d idle cycles; a ready VC passed over by %0d starts at most",
             u_reference.pair_flits, u_reference.pair_idle_most, u_reference.passed_most);
    $display("Contention: %0d flits judged with any readers and nothing written, longest gap %0d idle cycles",
             u_reference.quiet_flits, u_reference.quiet_idle_most);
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

  // Egress flits with their cycle, for +trace
  bit trace;

  always @(posedge clk)
    if (trace && schedule_on)
      for (int b = 0; b < 8; b++)
        if (eg_valid[b])
          $display("  cycle %0d: branch %0d %s VC %0d", cycle - schedule_start, b, eg_head[b] ? "head" : "flit", eg_vc[b]);

  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Case file

  // Fillers take every cell that no reader packet is placed in, turn by turn over the other branches and
  // every VC
  int filler_branch [$];
  int fillers_sent;
  int cells_taken;

  // Send one packet and wait until it has left the upstream, so that cells go in the order sent.
  // Right after reset the free map hands out the cells row first, packet n in column n mod 10.
  task automatic send(input int vc, input int len, input logic [7:0] mask);
    u_upstream.push(vc, len, mask);
    while (u_upstream.pending() > 0)
      @(posedge clk);
    cells_taken++;
  endtask

  task automatic send_filler();
    send((fillers_sent / filler_branch.size()) % 4, 0, 8'b1 << filler_branch[fillers_sent % filler_branch.size()]);
    fillers_sent++;
  endtask

  // Credit pulses of the schedule, by cycle from its start
  int credit_at [$];
  int credit_branch [$];
  int credit_vc [$];
  int schedule_start;
  bit schedule_go;
  bit schedule_on;

  // Cycle 0 of the schedule is the first edge that samples its pulses
  always @(negedge clk) begin
    case_credit = '0;
    if (schedule_go && !schedule_on) begin
      schedule_start = cycle + 1;
      schedule_on = 1;
    end
    if (schedule_on)
      foreach (credit_at[n])
        if (credit_at[n] == cycle + 1 - schedule_start)
          case_credit[credit_branch[n]][credit_vc[n]] = 1'b1;
  end

  // Lines of the case file:
  //   reader B V L C   a packet of L + 1 flits to branch B on VC V, its head in column C
  //   credit T B V N   N credit pulses to branch B on VC V, one a cycle from cycle T of the schedule
  int reader_branch [$];
  int reader_vc [$];
  int reader_len [$];
  int reader_column [$];

  task automatic read_case(input string path);
    int file;
    int count;
    string line;
    string word;
    int values [4];

    file = $fopen(path, "r");
    if (file == 0) begin
      u_reference.fail($sformatf("cannot open the case file %s", path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      word = "";
      count = $sscanf(line, "%s %d %d %d %d", word, values[0], values[1], values[2], values[3]);
      if (count <= 0 || word.len() == 0 || word[0] == "#")
        continue;
      if (word == "reader" && count == 5) begin
        reader_branch.push_back(values[0]);
        reader_vc.push_back(values[1]);
        reader_len.push_back(values[2]);
        reader_column.push_back(values[3]);
      end else if (word == "credit" && count == 5) begin
        for (int n = 0; n < values[3]; n++) begin
          credit_at.push_back(values[0] + n);
          credit_branch.push_back(values[1]);
          credit_vc.push_back(values[2]);
        end
      end else
        u_reference.fail($sformatf("case file %s: line not understood: %s", path, line));
    end
    $fclose(file);
    if (reader_branch.size() == 0)
      u_reference.fail($sformatf("case file %s places no reader packet", path));
  endtask

  task automatic store_readers();
    logic [7:0] readers;

    readers = 8'b0;
    foreach (reader_branch[n])
      readers[reader_branch[n]] = 1'b1;
    for (int b = 0; b < 8; b++)
      if (!readers[b])
        filler_branch.push_back(b);
    foreach (reader_branch[n]) begin
      while (cells_taken % 10 != reader_column[n])
        send_filler();
      send(reader_vc[n], reader_len[n], 8'b1 << reader_branch[n]);
    end
    $display("stored %0d reader packets for branches %b among %0d fillers", reader_branch.size(), readers, fillers_sent);
  endtask

  // ---------------------------------------------------------------------------
  // Case

  initial begin
    string path;
    int waited;

    finished = 0;
    cycle = 0;
    fillers_sent = 0;
    cells_taken = 0;
    schedule_go = 0;
    schedule_on = 0;
    schedule_start = 0;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("case=%s", path))
      path = "tests/cases/three_readers.txt";
    $display("RUN case=%s clk %0.3f ns", path, period_ns);

    // No credit is returned until the schedule or the final drain gives it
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

    read_case(path);
    store_readers();
    clocks(60);

    schedule_go = 1;
    @(posedge clk);
    $display("CASE schedule of %0d credit pulses from cycle %0d", credit_at.size(), schedule_start);
    waited = 0;
    while (u_reference.busy() > 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
      if (waited == 400) begin
        // the readers are done by now, so the fillers may drain
        foreach (filler_branch[n]) begin
          u_downstream.hold_branch(filler_branch[n], 0);
          for (int v = 0; v < 4; v++)
            u_downstream.add_credits(filler_branch[n], v, 16);
        end
      end
    end
    if (waited >= 2000) begin
      u_reference.fail($sformatf("%0d packets still in the block after the schedule", u_reference.busy()));
      u_reference.report_state();
    end
    clocks(50);
    finish_run();
  end

endmodule
