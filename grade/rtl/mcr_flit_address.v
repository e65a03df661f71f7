// Bank and row of one flit: bank (cell column + flit) mod BANKS, row 8 x cell row + flit
module mcr_flit_address #(
  parameter BANKS = 12
) (
  input  [4:0] cell_row,
  input  [3:0] cell_column,
  input  [2:0] flit,
  output [3:0] bank,
  output [7:0] row
);

  localparam integer BANK_LIMIT = BANKS;
  localparam [4:0]   BANK_COUNT = BANK_LIMIT[4:0];

  wire [4:0] sum;
  wire [3:0] wrapped;

  // The sum stays below 2 x BANKS for BANKS from 8 up, so one subtraction wraps it
  assign sum = {1'b0, cell_column} + {2'b00, flit};
  assign wrapped = sum[3:0] - BANK_COUNT[3:0];
  assign bank = (sum >= BANK_COUNT) ? wrapped[3:0] : sum[3:0];
  assign row = {cell_row, flit};

endmodule
