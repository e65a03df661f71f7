// Simulation model of the kit's 256x128 single-port SRAM (pin names as in its LEF and Liberty)
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];

  // Read before write, and the output holds while the macro is not enabled.
  // The kit's own model ORs new data into the old word, which no real array does.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
