// Read data of one branch, from the bank that granted its read in the cycle before
module mcr_read_crossbar #(
  parameter BANKS = 12
) (
  input  [BANKS*128-1:0] bank_data,
  input  [BANKS-1:0]     select,
  output [127:0]         data,
  output                 hit
);

  reg [127:0] merged;
  integer     bank;

  // The select is one-hot, so an AND-OR tree does
  always @(*) begin
    merged = 128'b0;
    for (bank = 0; bank < BANKS; bank = bank + 1)
      merged = merged | (bank_data[bank*128 +: 128] & {128{select[bank]}});
  end

  assign data = merged;
  assign hit = |select;

endmodule
