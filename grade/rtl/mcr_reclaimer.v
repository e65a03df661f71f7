// Reference counts of the buffer cells. A head sets its cell's count to the
// number of branches in its mask plus one for the ingress, and each release
// lowers it by one, with up to nine releases a cycle merged per cell. A cell
// whose count reaches zero is back in the free map two edges after its last
// release was taken in, and in the admission's free count two edges after that.
module mcr_reclaimer #(
  parameter BANKS = 12
) (
  input                   clk,
  input                   reset,

  // Count of a new cell
  input                   count_valid,
  input  [8:0]            count_cell,
  input  [3:0]            count_value,

  // Releases: ports 0 to 7 from the branches, port 8 from the ingress
  input  [8:0]            release_valid,
  input  [80:0]           release_cell,
  input  [17:0]           release_vc,

  // Frees
  output [32*BANKS-1:0]   free_vector,
  output                  free_pending,

  // To the admission
  output [15:0]           release_count,
  output [3:0]            freed,

  output                  clock_enable
);

  localparam PORTS = 9;
  localparam CELLS = 32 * BANKS;

  // Input registers
  reg [PORTS-1:0] port_valid;
  reg [8:0]       port_cell [0:PORTS-1];

  integer port;

  always @(posedge clk) begin
    if (reset)
      port_valid <= {PORTS{1'b0}};
    else
      port_valid <= release_valid;
  end

  always @(posedge clk) begin
    for (port = 0; port < PORTS; port = port + 1) begin
      if (release_valid[port])
        port_cell[port] <= release_cell[port*9 +: 9];
    end
  end

  // The cell array is kept as vectors with one bit per cell, cell (k, j) at bit k * BANKS + j,
  // and the count as four such planes
  wire [PORTS*CELLS-1:0] hits;
  wire [PORTS*32-1:0]    port_rows;
  wire [CELLS-1:0]       set_here;
  wire [31:0]            set_row;
  wire [31:0]            row_change;

  genvar i;
  genvar k;

  generate
    for (i = 0; i < PORTS; i = i + 1) begin : port_decode
      wire [31:0]      row_hit;
      wire [BANKS-1:0] column_hit;

      assign row_hit = {32{port_valid[i]}} & (32'd1 << port_cell[i][8:4]);
      assign column_hit = {{(BANKS-1){1'b0}}, 1'b1} << port_cell[i][3:0];
      assign port_rows[i*32 +: 32] = row_hit;

      for (k = 0; k < 32; k = k + 1) begin : row_spread
        assign hits[i*CELLS+k*BANKS +: BANKS] = {BANKS{row_hit[k]}} & column_hit;
      end
    end
  endgenerate

  wire [BANKS-1:0] set_column;

  assign set_row = {32{count_valid}} & (32'd1 << count_cell[8:4]);
  assign set_column = {{(BANKS-1){1'b0}}, 1'b1} << count_cell[3:0];

  generate
    for (k = 0; k < 32; k = k + 1) begin : set_spread
      assign set_here[k*BANKS +: BANKS] = {BANKS{set_row[k]}} & set_column;
    end
  endgenerate

  // Releases per cell
  wire [4*CELLS-1:0] amount;

  mcr_count_nine #(
    .WIDTH (CELLS)
  ) u_amount (
    .bits  (hits),
    .count (amount)
  );

  wire [CELLS-1:0] amount_0 = amount[0*CELLS +: CELLS];
  wire [CELLS-1:0] amount_1 = amount[1*CELLS +: CELLS];
  wire [CELLS-1:0] amount_2 = amount[2*CELLS +: CELLS];
  wire [CELLS-1:0] amount_3 = amount[3*CELLS +: CELLS];

  // Count planes
  wire [CELLS-1:0] count_0;
  wire [CELLS-1:0] count_1;
  wire [CELLS-1:0] count_2;
  wire [CELLS-1:0] count_3;

  // Count less the releases, the borrow running through the planes
  wire [CELLS-1:0] borrow_0;
  wire [CELLS-1:0] borrow_1;
  wire [CELLS-1:0] borrow_2;
  wire [CELLS-1:0] left_0;
  wire [CELLS-1:0] left_1;
  wire [CELLS-1:0] left_2;
  wire [CELLS-1:0] left_3;

  assign left_0 = count_0 ^ amount_0;
  assign borrow_0 = ~count_0 & amount_0;
  assign left_1 = count_1 ^ amount_1 ^ borrow_0;
  assign borrow_1 = (~count_1 & amount_1) | (~(count_1 ^ amount_1) & borrow_0);
  assign left_2 = count_2 ^ amount_2 ^ borrow_1;
  assign borrow_2 = (~count_2 & amount_2) | (~(count_2 ^ amount_2) & borrow_1);
  assign left_3 = count_3 ^ amount_3 ^ borrow_2;

  // A new count and a release never meet on one cell: the cell is free when it gets its count
  wire [CELLS-1:0] next_0 = (set_here & {CELLS{count_value[0]}}) | (~set_here & left_0);
  wire [CELLS-1:0] next_1 = (set_here & {CELLS{count_value[1]}}) | (~set_here & left_1);
  wire [CELLS-1:0] next_2 = (set_here & {CELLS{count_value[2]}}) | (~set_here & left_2);
  wire [CELLS-1:0] next_3 = (set_here & {CELLS{count_value[3]}}) | (~set_here & left_3);

  // Freed: released, and the releases take the whole count
  wire [CELLS-1:0] free_now;

  assign free_now = (amount_0 | amount_1 | amount_2 | amount_3)
                  & ~((count_0 ^ amount_0) | (count_1 ^ amount_1) | (count_2 ^ amount_2) | (count_3 ^ amount_3));

  // Rows without a release or a new count keep their clock off
  generate
    for (k = 0; k < 32; k = k + 1) begin : cell_row
      reg [BANKS-1:0] plane_0;
      reg [BANKS-1:0] plane_1;
      reg [BANKS-1:0] plane_2;
      reg [BANKS-1:0] plane_3;
      wire [PORTS-1:0] released;

      for (i = 0; i < PORTS; i = i + 1) begin : port_row
        assign released[i] = port_rows[i*32+k];
      end

      assign row_change[k] = set_row[k] | (|released);

      always @(posedge clk) begin
        if (row_change[k]) begin
          plane_0 <= next_0[k*BANKS +: BANKS];
          plane_1 <= next_1[k*BANKS +: BANKS];
          plane_2 <= next_2[k*BANKS +: BANKS];
          plane_3 <= next_3[k*BANKS +: BANKS];
        end
      end

      assign count_0[k*BANKS +: BANKS] = plane_0;
      assign count_1[k*BANKS +: BANKS] = plane_1;
      assign count_2[k*BANKS +: BANKS] = plane_2;
      assign count_3[k*BANKS +: BANKS] = plane_3;
    end
  endgenerate

  // Freed cells, to the free map
  reg [CELLS-1:0] free_cells;
  reg             frees_ready;

  always @(posedge clk) begin
    if (reset) begin
      free_cells <= {CELLS{1'b0}};
      frees_ready <= 1'b0;
    end else begin
      free_cells <= free_now;
      frees_ready <= |port_valid;
    end
  end

  assign free_vector = free_cells;
  assign free_pending = frees_ready;

  // Number of cells freed: per row, then in total. At most nine cells are
  // freed in a cycle, so four bits hold the total.
  reg [3:0] row_freed [0:31];
  reg       rows_ready;
  reg [3:0] freed_count;

  generate
    for (k = 0; k < 32; k = k + 1) begin : row_count
      reg [3:0] ones;
      integer   bit_index;

      always @(*) begin
        ones = 4'd0;
        for (bit_index = 0; bit_index < BANKS; bit_index = bit_index + 1)
          ones = ones + {3'b0, free_cells[k*BANKS+bit_index]};
      end

      always @(posedge clk) begin
        if (reset)
          row_freed[k] <= 4'd0;
        else
          row_freed[k] <= ones;
      end
    end
  endgenerate

  // Balanced sum of the 32 row counts
  wire [3:0] pair_sum [0:15];
  wire [3:0] quad_sum [0:7];
  wire [3:0] octet_sum [0:3];
  wire [3:0] half_sum [0:1];

  generate
    for (k = 0; k < 16; k = k + 1) begin : sum_pairs
      assign pair_sum[k] = row_freed[2*k] + row_freed[2*k+1];
    end
    for (k = 0; k < 8; k = k + 1) begin : sum_quads
      assign quad_sum[k] = pair_sum[2*k] + pair_sum[2*k+1];
    end
    for (k = 0; k < 4; k = k + 1) begin : sum_octets
      assign octet_sum[k] = quad_sum[2*k] + quad_sum[2*k+1];
    end
    for (k = 0; k < 2; k = k + 1) begin : sum_halves
      assign half_sum[k] = octet_sum[2*k] + octet_sum[2*k+1];
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      rows_ready <= 1'b0;
      freed_count <= 4'd0;
    end else begin
      rows_ready <= frees_ready;
      freed_count <= half_sum[0] + half_sum[1];
    end
  end

  assign freed = freed_count;

  // References dropped per VC, counted from the release ports so that the
  // admission gets them from a register in the same cycle as port_valid
  reg [3:0] dropping [0:3];
  reg [3:0] dropped [0:3];
  integer   vc;
  integer   source;

  always @(*) begin
    for (vc = 0; vc < 4; vc = vc + 1) begin
      dropping[vc] = 4'd0;
      for (source = 0; source < PORTS; source = source + 1)
        dropping[vc] = dropping[vc] + {3'b0, release_valid[source] & (release_vc[source*2 +: 2] == vc[1:0])};
    end
  end

  always @(posedge clk) begin
    for (vc = 0; vc < 4; vc = vc + 1) begin
      if (reset)
        dropped[vc] <= 4'd0;
      else
        dropped[vc] <= dropping[vc];
    end
  end

  assign release_count = {dropped[3], dropped[2], dropped[1], dropped[0]};

  assign clock_enable = (|release_valid) | count_valid | (|port_valid) | frees_ready | rows_ready | (|freed_count);

endmodule
