// Round-robin arbiter: the first request at or above the pointer wins
module mcr_round_robin #(
  parameter WIDTH = 4
) (
  input              clk,
  input              reset,
  input              advance,
  input  [WIDTH-1:0] request,
  input  [WIDTH-1:0] favour,
  output [WIDTH-1:0] grant
);

  reg  [WIDTH-1:0] above;

  wire [WIDTH-1:0] masked;
  wire [WIDTH-1:0] masked_first;
  wire [WIDTH-1:0] request_first;
  wire [WIDTH-1:0] winner_and_below;
  wire [WIDTH-1:0] favour_masked;
  wire [WIDTH-1:0] favour_masked_first;
  wire [WIDTH-1:0] favour_any_first;
  wire [WIDTH-1:0] favour_first;

  // Lowest set bit, first among the requests above the pointer
  assign masked = request & above;
  assign masked_first = masked & (~masked + {{(WIDTH-1){1'b0}}, 1'b1});
  assign request_first = request & (~request + {{(WIDTH-1){1'b0}}, 1'b1});
  assign grant = (|masked) ? masked_first : request_first;

  // Pointer moves just past the winner
  assign winner_and_below = grant | (grant - {{(WIDTH-1){1'b0}}, 1'b1});

  // A favoured bit, chosen in the same order, goes to the pointer instead
  assign favour_masked = favour & above;
  assign favour_masked_first = favour_masked & (~favour_masked + {{(WIDTH-1){1'b0}}, 1'b1});
  assign favour_any_first = favour & (~favour + {{(WIDTH-1){1'b0}}, 1'b1});
  assign favour_first = (|favour_masked) ? favour_masked_first : favour_any_first;

  always @(posedge clk) begin
    if (reset)
      above <= {WIDTH{1'b1}};
    else if (|favour)
      above <= ~(favour_first - {{(WIDTH-1){1'b0}}, 1'b1});
    else if (advance && (|request))
      above <= ~winner_and_below;
  end

endmodule
