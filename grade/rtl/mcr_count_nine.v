// Number of ones among nine bits, for WIDTH positions side by side, as a tree of full adders
module mcr_count_nine #(
  parameter WIDTH = 1
) (
  input  [9*WIDTH-1:0] bits,
  output [4*WIDTH-1:0] count
);

  wire [WIDTH-1:0] a;
  wire [WIDTH-1:0] b;
  wire [WIDTH-1:0] c;
  wire [WIDTH-1:0] d;
  wire [WIDTH-1:0] e;
  wire [WIDTH-1:0] f;
  wire [WIDTH-1:0] g;
  wire [WIDTH-1:0] h;
  wire [WIDTH-1:0] i;
  wire [WIDTH-1:0] sum_low;
  wire [WIDTH-1:0] sum_middle;
  wire [WIDTH-1:0] sum_high;
  wire [WIDTH-1:0] carry_low;
  wire [WIDTH-1:0] carry_middle;
  wire [WIDTH-1:0] carry_high;
  wire [WIDTH-1:0] ones;
  wire [WIDTH-1:0] ones_carry;
  wire [WIDTH-1:0] twos;
  wire [WIDTH-1:0] twos_carry;
  wire [WIDTH-1:0] twos_sum;
  wire [WIDTH-1:0] twos_sum_carry;

  assign {i, h, g, f, e, d, c, b, a} = bits;

  // Ones, in three groups of three
  assign sum_low = a ^ b ^ c;
  assign carry_low = (a & b) | (a & c) | (b & c);
  assign sum_middle = d ^ e ^ f;
  assign carry_middle = (d & e) | (d & f) | (e & f);
  assign sum_high = g ^ h ^ i;
  assign carry_high = (g & h) | (g & i) | (h & i);

  assign ones = sum_low ^ sum_middle ^ sum_high;
  assign ones_carry = (sum_low & sum_middle) | (sum_low & sum_high) | (sum_middle & sum_high);

  // Twos
  assign twos = carry_low ^ carry_middle ^ carry_high;
  assign twos_carry = (carry_low & carry_middle) | (carry_low & carry_high) | (carry_middle & carry_high);
  assign twos_sum = twos ^ ones_carry;
  assign twos_sum_carry = twos & ones_carry;

  // Fours and eights
  assign count = {twos_carry & twos_sum_carry, twos_carry ^ twos_sum_carry, twos_sum, ones};

endmodule
