// Simulation model of the kit's integrated clock gate (pin names as in its Liberty)
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latched;

  // The kit's model runs on the delayed copies of its timing checks, which
  // only a simulator with timing checks drives. This one is the bare function.
  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latched = ENA | SE;
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;

endmodule
