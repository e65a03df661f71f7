// Credits that the admission's reserve rule alone refuses, bound into mcr_admission
`timescale 1ns/1ps

module reserve_bound (
  input logic        core_clk,
  input logic        reset,
  input logic        ready,
  input logic        config_enable,
  input logic [9:0]  cells,
  input logic [9:0]  free_count,
  input logic [15:0] outstanding,
  input logic [47:0] references,
  input logic [3:0]  below_cap,
  input logic [3:0]  room_ok,
  input logic [3:0]  eligible,
  input logic [3:0]  grant
);

  localparam int SHOWN = 5;
  localparam int SETTLE = 8;

  logic [3:0] holds_none;
  logic       started = 1'b0;
  int         edges = 0;
  int         credits = 0;
  int         refusals = 0;
  int         mismatches = 0;
  int         lowest_free = -1;
  realtime    lowest_free_ns = 0.0;
  int         most_held = 0;
  realtime    most_held_ns = 0.0;
  int         escape_idle_edges = 0;
  int         escape_idle_run = 0;

  always_comb
    for (int v = 0; v < 4; v++)
      holds_none[v] = (outstanding[v*4 +: 4] == 4'd0) && (references[v*12 +: 12] == 12'd0);

  function automatic int reserved_for(input int v);
    reserved_for = 0;
    for (int u = 0; u < 4; u++)
      if (u != v && holds_none[u])
        reserved_for++;
  endfunction

  // Rules at every core edge
  always @(posedge core_clk) begin
    if (reset) begin
      started <= 1'b1;
      escape_idle_run = 0;
    end else if (started) begin
      edges++;
      if (|grant)
        credits++;

      if (lowest_free < 0 || free_count < lowest_free) begin
        lowest_free = free_count;
        lowest_free_ns = $realtime;
      end

      // Cells held are taken only once VC 0 has held none for SETTLE edges, because a freed cell
      // reaches the free count a few edges after the last release of its VC
      escape_idle_run = holds_none[0] ? escape_idle_run + 1 : 0;
      if (escape_idle_run > SETTLE) begin
        escape_idle_edges++;
        if (cells - free_count > most_held) begin
          most_held = cells - free_count;
          most_held_ns = $realtime;
        end
      end

      for (int v = 0; v < 4; v++) begin
        automatic int  reserved = reserved_for(v);
        automatic bit  allowed = ready && config_enable && below_cap[v] && room_ok[v];
        automatic bit  reserve_passes = free_count > reserved;

        if (allowed && free_count != 0 && !reserve_passes) begin
          refusals++;
          if (refusals <= SHOWN)
            $display("RESERVE BOUND FAIL at %0.3f ns: VC %0d refused a credit by the reserve alone, free count %0d with %0d kept for VCs holding none (%b)",
                     $realtime, v, free_count, reserved, holds_none);
        end

        if (eligible[v] != (allowed && reserve_passes)) begin
          mismatches++;
          if (mismatches <= SHOWN)
            $display("RESERVE BOUND FAIL at %0.3f ns: VC %0d eligible %0b, but its rules give %0b",
                     $realtime, v, eligible[v], allowed && reserve_passes);
        end
      end
    end
  end

  final begin
    $display("RESERVE BOUND lowest free count %0d of %0d at %0.3f ns", lowest_free, cells, lowest_free_ns);
    $display("RESERVE BOUND most cells held by VCs 1 to 3 with VC 0 holding none %0d at %0.3f ns, over %0d settled edges",
             most_held, most_held_ns, escape_idle_edges);
    $display("RESERVE BOUND checked %0d edges, %0d credits, %0d refusals by the reserve, %0d eligibility mismatches",
             edges, credits, refusals, mismatches);
  end

endmodule

// The admission runs on a gated clock. The monitor takes the core clock from the top instead, because
// a cap write can free a VC while that gate is shut, and a refusal then shows only at ungated edges.
bind mcr_admission reserve_bound u_reserve_bound (
  .core_clk      (mcr.clk),
  .reset         (reset),
  .ready         (ready),
  .config_enable (config_enable),
  .cells         (CELLS),
  .free_count    (free_count),
  .outstanding   ({outstanding[3], outstanding[2], outstanding[1], outstanding[0]}),
  .references    ({references[3], references[2], references[1], references[0]}),
  .below_cap     ({credit_check[3].below_cap, credit_check[2].below_cap, credit_check[1].below_cap, credit_check[0].below_cap}),
  .room_ok       ({credit_check[3].room_ok, credit_check[2].room_ok, credit_check[1].room_ok, credit_check[0].room_ok}),
  .eligible      (eligible),
  .grant         (grant)
);
