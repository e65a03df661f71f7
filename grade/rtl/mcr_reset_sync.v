// Core reset synchronizer, with a bypass from the port in scan mode
module mcr_reset_sync (
  input  clk,
  input  reset_n,
  input  scan_mode,
  output reset
);

  reg stage1;
  reg stage2;

  // These two stay out of the scan chains: they are the only flops with an
  // asynchronous reset, and the kit has no scan flop of that kind.
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  assign reset = scan_mode ? ~reset_n : stage2;

endmodule
