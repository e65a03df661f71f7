// Macro accesses under a closed leaf clock gate, bound into the bank and descriptor store wrappers
`timescale 1ns/1ps

package gate_bound_pkg;

  localparam int KINDS = 3;
  localparam int SHOWN = 5;

  int edges [KINDS];
  int openings [KINDS];
  int accesses [KINDS];
  int misses [KINDS];

  function automatic string kind_name(input int kind);
    case (kind)
      0: kind_name = "banks";
      1: kind_name = "queue writes";
      default: kind_name = "queue reads";
    endcase
  endfunction

endpackage

// We sample the gate's enables, not the gated clock. The leaf latch is transparent while clk is low and closes at
// the rising edge, so the enables seen at that edge are exactly what it holds for the cycle. An X on an enable after
// reset counts as closed, and an X on the access pin counts as an access.
module gate_bound #(
  parameter int KIND = 0
) (
  input logic clk,
  input logic reset,
  input logic clock_enable,
  input logic test_enable,
  input logic access
);

  import gate_bound_pkg::*;

  logic started = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1)
      started <= 1'b1;

    if (started) begin
      edges[KIND]++;
      if ((clock_enable | test_enable) === 1'b1)
        openings[KIND]++;
      if (access !== 1'b0) begin
        accesses[KIND]++;
        if ((clock_enable | test_enable) !== 1'b1) begin
          misses[KIND]++;
          if (misses[KIND] <= SHOWN)
            $error("GATE BOUND FAIL at %0.3f ns: %s access in %m with its gate closed", $realtime, kind_name(KIND));
        end
      end
    end
  end

endmodule

module gate_bound_report;

  import gate_bound_pkg::*;

  final begin
    automatic int all_accesses = 0;

    for (int kind = 0; kind < KINDS; kind++) begin
      $display("GATE BOUND %s checked %0d edges, %0d openings, %0d accesses, %0d misses",
               kind_name(kind), edges[kind], openings[kind], accesses[kind], misses[kind]);
      all_accesses += accesses[kind];
      if (edges[kind] == 0)
        $error("GATE BOUND FAIL: no edge of %s checked", kind_name(kind));
    end

    if (all_accesses == 0)
      $error("GATE BOUND FAIL: no access checked");
  end

endmodule

// Reset comes from the top, since the wrappers have none
bind mcr gate_bound_report u_gate_bound_report ();

bind mcr_bank_ram gate_bound #(.KIND(0)) u_gate_bound (
  .clk          (clk),
  .reset        (mcr.core_reset),
  .clock_enable (clock_enable),
  .test_enable  (test_enable),
  .access       (u_macro.ce_in)
);

bind mcr_desc_ram gate_bound #(.KIND(1)) u_write_bound (
  .clk          (clk),
  .reset        (mcr.core_reset),
  .clock_enable (write_clock_enable),
  .test_enable  (test_enable),
  .access       (u_macro.wen_in)
);

bind mcr_desc_ram gate_bound #(.KIND(2)) u_read_bound (
  .clk          (clk),
  .reset        (mcr.core_reset),
  .clock_enable (read_clock_enable),
  .test_enable  (test_enable),
  .access       (u_macro.ren_in)
);
