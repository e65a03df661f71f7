// Downstream ports of the eight egress links
`timescale 1ns/1ps

module mcr_downstream (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      eg_valid,
  input  logic [7:0][1:0] eg_vc,
  output logic [7:0][3:0] eg_credit
);

  // Settings per branch and VC
  int capacity [8][4];
  bit hold [8][4];
  int return_percent [8];
  int first_edge;
  int early_branch;
  int early_vc;

  // State
  int owed [8][4];
  int given [8][4];
  int received [8][4];
  int cycle;
  int release_edge;
  int seed;
  bit seeded;

  initial begin
    for (int b = 0; b < 8; b++) begin
      return_percent[b] = 100;
      for (int v = 0; v < 4; v++) begin
        capacity[b][v] = 16;
        hold[b][v] = 0;
        owed[b][v] = 0;
        given[b][v] = 0;
        received[b][v] = 0;
      end
    end
    first_edge = 4;
    early_branch = -1;
    early_vc = 0;
    cycle = 0;
    release_edge = -1;
    eg_credit = '0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seeded = 0;
  end

  // Reset goes with the core: the block forgets every credit it held
  always @(negedge rst_n) begin
    release_edge = -1;
    eg_credit = '0;
    for (int b = 0; b < 8; b++)
      for (int v = 0; v < 4; v++) begin
        owed[b][v] = 0;
        given[b][v] = 0;
        received[b][v] = 0;
      end
  end

  // Release seen at E1
  always @(posedge clk) begin
    cycle++;
    if (!rst_n)
      release_edge = -1;
    else if (release_edge < 0) begin
      release_edge = cycle;
      for (int b = 0; b < 8; b++)
        for (int v = 0; v < 4; v++)
          owed[b][v] = capacity[b][v] - ((early_branch == b && early_vc == v) ? 1 : 0);
    end
  end

  // Credits for the next edge, then the flits on the links
  always @(negedge clk) begin
    int edge_number;
    logic [7:0][3:0] pulse;

    if (!seeded) begin
      void'($urandom(seed * 4 + 2));
      seeded = 1;
    end

    pulse = '0;
    if (rst_n && release_edge >= 0) begin
      edge_number = cycle + 1 - release_edge + 1;
      if (edge_number == 3 && early_branch >= 0) begin
        pulse[early_branch][early_vc] = 1'b1;
        given[early_branch][early_vc]++;
      end
      for (int b = 0; b < 8; b++) begin
        if (edge_number >= first_edge)
          for (int v = 0; v < 4; v++)
            if (owed[b][v] > 0 && !hold[b][v] && !pulse[b][v]
                && (return_percent[b] >= 100 || $urandom_range(99) < return_percent[b])) begin
              pulse[b][v] = 1'b1;
              owed[b][v]--;
              given[b][v]++;
            end
        if (eg_valid[b]) begin
          owed[b][eg_vc[b]]++;
          received[b][eg_vc[b]]++;
        end
      end
    end
    eg_credit = pulse;
  end

  // Test controls
  function automatic void add_credits(input int b, input int vc, input int count);
    owed[b][vc] += count;
  endfunction

  function automatic void hold_branch(input int b, input bit value);
    for (int v = 0; v < 4; v++)
      hold[b][v] = value;
  endfunction

  function automatic void hold_vc(input int vc, input bit value);
    for (int b = 0; b < 8; b++)
      hold[b][vc] = value;
  endfunction

  function automatic void set_capacity(input int count);
    for (int b = 0; b < 8; b++)
      for (int v = 0; v < 4; v++)
        capacity[b][v] = count;
  endfunction

  function automatic void release_all();
    for (int b = 0; b < 8; b++)
      for (int v = 0; v < 4; v++)
        hold[b][v] = 0;
  endfunction

endmodule
