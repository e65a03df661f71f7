// Arbiter of one flit bank. A write held from the cycle before goes first, then
// the branches' reads (the round-robin winner and every other read of the same
// row), and a new write only when no read wants the bank. A new write that loses
// is replayed from the held write bus in the next cycle, so the arbiter keeps
// only a flag for it. A branch sends a read that lost again two cycles later,
// and reads that lost together come back as a group that goes ahead of all
// other reads until each of its members has been granted.
module mcr_bank_arbiter (
  input          clk,
  input          reset,

  // Branch reads
  input  [7:0]   read_request,
  input  [63:0]  read_row,
  output [7:0]   read_grant,

  // Ingress writes, new and held
  input          write_request,
  input  [7:0]   write_row,
  input  [127:0] write_data,
  input  [7:0]   held_row,
  input  [127:0] held_data,

  // Bank pins
  output         ram_enable,
  output         ram_write,
  output [7:0]   ram_address,
  output [127:0] ram_write_data,

  output         clock_enable
);

  reg        held;
  reg  [7:0] grant;
  reg  [7:0] asked;
  reg  [7:0] due;
  reg  [7:0] due_before;

  wire       reading;
  wire [7:0] lost;
  wire [7:0] kept;
  wire [7:0] candidates;
  wire [7:0] winner;
  wire [7:0] winner_row;
  wire [7:0] same_row;

  genvar branch;

  // Reads
  assign reading = (|read_request) & ~held;

  always @(posedge clk) begin
    if (reset)
      asked <= 8'b0;
    else
      asked <= read_request;
  end

  // Reads that lose together are served before any read that loses later. A
  // read that loses while some of an earlier group are still to be granted
  // joins no group and comes back as a new read, so a group only shrinks and
  // no read that lost can be passed for ever. The group is formed from the
  // registered grants a cycle after the loss, which keeps it off the path
  // through the round-robin and the row compare.
  assign lost = asked & ~grant;
  assign kept = lost & due_before;

  always @(posedge clk) begin
    if (reset) begin
      due <= 8'b0;
      due_before <= 8'b0;
    end else begin
      due <= (|kept) ? kept : lost;
      due_before <= due;
    end
  end

  // A group that is due is back in full, since every branch sends a lost read
  // again two cycles later, so its flag alone selects it. Were a member missing,
  // the order would pick no read, the bank would read row 0, and only reads of
  // that row would be granted.
  assign candidates = (|due) ? (read_request & due) : read_request;

  mcr_round_robin #(
    .WIDTH (8)
  ) u_read_order (
    .clk     (clk),
    .reset   (reset),
    .advance (~held),
    .request (candidates),
    .favour  (8'b0),
    .grant   (winner)
  );

  assign winner_row = ({8{winner[0]}} & read_row[7:0])
                    | ({8{winner[1]}} & read_row[15:8])
                    | ({8{winner[2]}} & read_row[23:16])
                    | ({8{winner[3]}} & read_row[31:24])
                    | ({8{winner[4]}} & read_row[39:32])
                    | ({8{winner[5]}} & read_row[47:40])
                    | ({8{winner[6]}} & read_row[55:48])
                    | ({8{winner[7]}} & read_row[63:56]);

  generate
    for (branch = 0; branch < 8; branch = branch + 1) begin : row_match
      assign same_row[branch] = read_request[branch] & (read_row[branch*8 +: 8] == winner_row);
    end
  endgenerate

  // Grants drive the crossbar select in the next cycle
  always @(posedge clk) begin
    if (reset)
      grant <= 8'b0;
    else if (reading)
      grant <= same_row;
    else
      grant <= 8'b0;
  end

  assign read_grant = grant;

  // A new write waits behind a held one and behind any read
  always @(posedge clk) begin
    if (reset)
      held <= 1'b0;
    else
      held <= write_request & (held | (|read_request));
  end

  // Bank pins
  assign ram_enable = held | (|read_request) | write_request;
  assign ram_write = held | (~(|read_request) & write_request);
  assign ram_address = held ? held_row : (reading ? winner_row : write_row);
  assign ram_write_data = held ? held_data : write_data;

  assign clock_enable = ram_enable | (|grant) | (|asked);

endmodule
