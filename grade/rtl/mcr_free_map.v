// Map of the free buffer cells, one bit per cell, with a short list of cells
// found ahead so that the ingress takes one at each head without waiting. The
// search takes the first free cell, row first, and moves it into the list
// whenever the list has room.
module mcr_free_map #(
  parameter BANKS = 12
) (
  input                 clk,
  input                 reset,

  // Cells freed by the reclaimer
  input [32*BANKS-1:0]  free_vector,
  input                 free_pending,

  // Cell for the next head
  input                 take,
  output [8:0]          free_cell,

  output                clock_enable
);

  reg [BANKS-1:0] map [0:31];

  // First free cell
  wire [31:0]      row_any;
  wire [31:0]      row_first;
  wire [BANKS-1:0] column_first [0:31];
  wire [3:0]       column_index [0:31];
  wire             any_free;

  genvar k;

  generate
    for (k = 0; k < 32; k = k + 1) begin : row_search
      reg [3:0] index;
      integer   bit_index;

      assign row_any[k] = |map[k];
      assign column_first[k] = map[k] & (~map[k] + {{(BANKS-1){1'b0}}, 1'b1});

      always @(*) begin
        index = 4'd0;
        for (bit_index = 0; bit_index < BANKS; bit_index = bit_index + 1)
          index = index | ({4{column_first[k][bit_index]}} & bit_index[3:0]);
      end

      assign column_index[k] = index;
    end
  endgenerate

  assign row_first = row_any & (~row_any + 32'd1);
  assign any_free = |row_any;

  reg [4:0] found_row;
  reg [3:0] found_column;
  integer   row;

  always @(*) begin
    found_row = 5'd0;
    found_column = 4'd0;
    for (row = 0; row < 32; row = row + 1) begin
      found_row = found_row | ({5{row_first[row]}} & row[4:0]);
      found_column = found_column | ({4{row_first[row]}} & column_index[row]);
    end
  end

  // List of found cells, oldest first
  reg [1:0] listed;
  reg [8:0] entry [0:2];

  wire       fill;
  wire [1:0] kept;

  // Filling looks only at the list's own count, which keeps the take off the search loop
  assign fill = (listed != 2'd3) & any_free;
  assign kept = listed - {1'b0, take};

  always @(posedge clk) begin
    if (reset)
      listed <= 2'd0;
    else
      listed <= kept + {1'b0, fill};
  end

  always @(posedge clk) begin
    if (take) begin
      entry[0] <= entry[1];
      entry[1] <= entry[2];
    end
    if (fill)
      entry[kept] <= {found_row, found_column};
  end

  assign free_cell = entry[0];

  // Map: found cells leave, freed cells return
  generate
    for (k = 0; k < 32; k = k + 1) begin : map_row
      wire             row_take;
      wire [BANKS-1:0] row_free;

      assign row_take = fill & row_first[k];
      assign row_free = free_vector[k*BANKS +: BANKS];

      always @(posedge clk) begin
        if (reset)
          map[k] <= {BANKS{1'b1}};
        else if (row_take || (|row_free))
          map[k] <= (map[k] & ~({BANKS{row_take}} & column_first[k])) | row_free;
      end
    end
  endgenerate

  assign clock_enable = free_pending | take | fill;

endmodule
