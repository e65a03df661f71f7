// Two-flop synchronizer
module mcr_sync #(
  parameter RESET_VALUE = 0
) (
  input  clk,
  input  reset,
  input  d,
  output q
);

  reg stage1;
  reg stage2;

  // The reset gates the first stage only, so that the first stage feeds the
  // second directly. The output reaches RESET_VALUE two edges into a reset.
  always @(posedge clk) begin
    stage1 <= reset ? (RESET_VALUE != 0) : d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
