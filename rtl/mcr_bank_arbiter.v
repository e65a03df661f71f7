// Arbiter of one flit bank. A write held from the cycle before goes first, then
// the branches' reads (the round-robin winner and every other read of the same
// row), and a new write only when no read wants the bank. A new write that loses
// is replayed from the held write bus in the next cycle, so the arbiter keeps
// only a flag for it, and a read that loses comes back two cycles later with the
// round-robin order starting at its branch.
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

  wire       reading;
  wire [7:0] lost;
  wire [7:0] winner;
  wire [7:0] winner_row;
  wire [7:0] same_row;

  genvar branch;

  // Reads
  assign reading = (|read_request) & ~held;

  // Start the order at a branch whose read lost two cycles ago, when that read
  // comes back. The branch has already sent the read behind it, which will be
  // dropped but can still win this bank and move the order past the branch, and
  // branches caught that way can lose to each other for ever.
  always @(posedge clk) begin
    if (reset)
      asked <= 8'b0;
    else
      asked <= read_request;
  end

  assign lost = asked & ~grant;

  mcr_round_robin #(
    .WIDTH (8)
  ) u_read_order (
    .clk     (clk),
    .reset   (reset),
    .advance (~held),
    .request (read_request),
    .favour  (lost),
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
