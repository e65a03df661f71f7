// Ingress of the flit stream. Each VC keeps its open packet, and a head takes
// the next prefetched cell when the VC holds a credit. Every accepted flit goes
// out on the write bus one cycle later and on the held write bus the cycle after,
// which a bank uses when the first try lost to a read. A write counts as done
// once it has left the held bus.
module mcr_ingress #(
  parameter BANKS = 12
) (
  input              clk,
  input              gated_clk,
  input              reset,

  // Ingress link
  input              in_valid,
  input  [1:0]       in_vc,
  input              in_head,
  input              in_tail,
  input  [2:0]       in_len,
  input  [7:0]       in_mask,
  input  [127:0]     in_data,

  // Credits and cells
  input  [3:0]       credit_available,
  input  [8:0]       free_cell,

  // Head arrival
  output             head_accept,
  output [1:0]       head_vc,
  output [2:0]       head_len,
  output [7:0]       head_mask,
  output [8:0]       head_cell,

  // Write buses
  output [BANKS-1:0] write_bank,
  output [7:0]       write_row,
  output [127:0]     write_data,
  output [7:0]       held_row,
  output [127:0]     held_data,

  // Writes done
  output             written_valid,
  output [1:0]       written_vc,
  output [8:0]       written_cell,
  output [2:0]       written_flit,

  // Reference of the ingress, dropped once the tail is written
  output             release_valid,
  output [8:0]       release_cell,
  output [1:0]       release_vc,

  // Events
  output             event_packet,
  output             event_flit,
  output             event_link_error,
  output [3:0]       event_error,

  output             clock_enable
);

  // Input register
  reg         flit_valid;
  reg [1:0]   flit_vc;
  reg         flit_head;
  reg         flit_tail;
  reg [2:0]   flit_len;
  reg [7:0]   flit_mask;
  reg [127:0] flit_data;

  always @(posedge clk) begin
    if (reset)
      flit_valid <= 1'b0;
    else
      flit_valid <= in_valid;
  end

  always @(posedge clk) begin
    if (in_valid) begin
      flit_vc <= in_vc;
      flit_head <= in_head;
      flit_tail <= in_tail;
      flit_len <= in_len;
      flit_mask <= in_mask;
      flit_data <= in_data;
    end
  end

  // Open packets
  reg [3:0] open;
  reg [8:0] open_cell [0:3];
  reg [2:0] open_len [0:3];
  reg [2:0] open_next [0:3];

  wire       is_open;
  wire       take_head;
  wire       take_body;
  wire       accept;
  wire [2:0] flit;
  wire [2:0] length;
  wire [8:0] packet_cell;
  wire       last;
  wire       no_credit;
  wire       orphan;
  wire       mask_zero;
  wire       framing;

  assign is_open = open[flit_vc];
  assign take_head = flit_valid & ~is_open & flit_head & credit_available[flit_vc];
  assign take_body = flit_valid & is_open;
  assign accept = take_head | take_body;
  assign flit = is_open ? open_next[flit_vc] : 3'd0;
  assign length = is_open ? open_len[flit_vc] : flit_len;
  assign packet_cell = is_open ? open_cell[flit_vc] : free_cell;
  assign last = (flit == length);

  // Errors
  assign no_credit = flit_valid & ~is_open & flit_head & ~credit_available[flit_vc];
  assign orphan = flit_valid & ~is_open & ~flit_head;
  assign mask_zero = take_head & (flit_mask == 8'd0);
  assign framing = accept & ((is_open & flit_head) | (flit_tail != last));

  integer vc;

  always @(posedge gated_clk) begin
    if (reset)
      open <= 4'b0;
    else if (accept)
      open[flit_vc] <= ~last;
  end

  always @(posedge gated_clk) begin
    for (vc = 0; vc < 4; vc = vc + 1) begin
      if (accept && (flit_vc == vc[1:0])) begin
        open_next[vc] <= flit + 3'd1;
        if (take_head) begin
          open_cell[vc] <= free_cell;
          open_len[vc] <= flit_len;
        end
      end
    end
  end

  // Head arrival
  assign head_accept = take_head;
  assign head_vc = flit_vc;
  assign head_len = flit_len;
  assign head_mask = flit_mask;
  assign head_cell = free_cell;

  // Place of the flit
  wire [3:0] bank;
  wire [7:0] row;

  mcr_flit_address #(
    .BANKS (BANKS)
  ) u_address (
    .cell_row    (packet_cell[8:4]),
    .cell_column (packet_cell[3:0]),
    .flit        (flit),
    .bank        (bank),
    .row         (row)
  );

  // Write bus
  reg [BANKS-1:0] new_bank;
  reg [7:0]       new_row;
  reg [127:0]     new_data;
  reg             new_valid;
  reg [1:0]       new_vc;
  reg [8:0]       new_cell;
  reg [2:0]       new_flit;
  reg             new_last;

  always @(posedge gated_clk) begin
    if (reset) begin
      new_valid <= 1'b0;
      new_bank <= {BANKS{1'b0}};
    end else begin
      new_valid <= accept;
      new_bank <= accept ? ({{(BANKS-1){1'b0}}, 1'b1} << bank) : {BANKS{1'b0}};
    end
  end

  always @(posedge gated_clk) begin
    if (accept) begin
      new_row <= row;
      new_data <= flit_data;
      new_vc <= flit_vc;
      new_cell <= packet_cell;
      new_flit <= flit;
      new_last <= last;
    end
  end

  assign write_bank = new_bank;
  assign write_row = new_row;
  assign write_data = new_data;

  // Held write bus, one cycle behind
  reg         old_valid;
  reg [7:0]   old_row;
  reg [127:0] old_data;
  reg [1:0]   old_vc;
  reg [8:0]   old_cell;
  reg [2:0]   old_flit;
  reg         old_last;

  always @(posedge gated_clk) begin
    if (reset)
      old_valid <= 1'b0;
    else
      old_valid <= new_valid;
  end

  always @(posedge gated_clk) begin
    if (new_valid) begin
      old_row <= new_row;
      old_data <= new_data;
      old_vc <= new_vc;
      old_cell <= new_cell;
      old_flit <= new_flit;
      old_last <= new_last;
    end
  end

  assign held_row = old_row;
  assign held_data = old_data;

  // A write is done by the end of its cycle on the held bus, whether it went
  // at the first try or was held
  assign written_valid = old_valid;
  assign written_vc = old_vc;
  assign written_cell = old_cell;
  assign written_flit = old_flit;

  assign release_valid = old_valid & old_last;
  assign release_cell = old_cell;
  assign release_vc = old_vc;

  // Events
  reg       count_packet;
  reg       count_flit;
  reg       count_error;
  reg [3:0] error_kind;

  always @(posedge gated_clk) begin
    if (reset) begin
      count_packet <= 1'b0;
      count_flit <= 1'b0;
      count_error <= 1'b0;
      error_kind <= 4'b0;
    end else begin
      count_packet <= take_head;
      count_flit <= accept;
      count_error <= no_credit | orphan | mask_zero | framing;
      error_kind <= {framing, mask_zero, orphan, no_credit};
    end
  end

  assign event_packet = count_packet;
  assign event_flit = count_flit;
  assign event_link_error = count_error;
  assign event_error = error_kind;

  assign clock_enable = flit_valid | new_valid | old_valid | count_flit | count_error;

endmodule
