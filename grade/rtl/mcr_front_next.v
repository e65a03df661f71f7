// Next state of one VC's front and queue pointers, for a cycle in which its head packet starts or stays
module mcr_front_next #(
  parameter WIDTH = 20
) (
  input              start,

  // State of the VC
  input  [1:0]       front_count,
  input  [WIDTH-1:0] head_desc,
  input  [WIDTH-1:0] next_desc,
  input  [4:0]       read_pointer,
  input  [4:0]       write_pointer,

  // Last word read from the store, and a descriptor arriving
  input              cached,
  input              cache_high,
  input  [WIDTH-1:0] slot_low,
  input  [WIDTH-1:0] slot_high,
  input              arriving,
  input  [WIDTH-1:0] arrival,

  output [1:0]       front_count_next,
  output [4:0]       read_pointer_next,
  output [4:0]       write_pointer_next,
  output             load,
  output [WIDTH-1:0] head_next,
  output [WIDTH-1:0] next_next,
  output [1:0]       taken_half,
  output             store
);

  wire [1:0]       kept;
  wire [4:0]       stored;
  wire             odd;
  wire             absorb_first;
  wire             absorb_second;
  wire             bypass;
  wire [WIDTH-1:0] first_item;
  wire [WIDTH-1:0] incoming;
  wire [WIDTH-1:0] kept_head;

  assign kept = front_count - {1'b0, start};
  assign stored = write_pointer - read_pointer;
  assign odd = read_pointer[0];

  // Halves of the last word read
  assign absorb_first = cached & (kept != 2'd2);
  assign absorb_second = absorb_first & ~odd & cache_high & (kept == 2'd0);
  assign taken_half = {absorb_second | (absorb_first & odd), absorb_first & ~odd};

  // Arrival straight into the front, or into the store
  assign bypass = arriving & (stored == 5'd0) & (kept != 2'd2);
  assign store = arriving & ~bypass;

  // Fill order: the remaining front, the words from the store, the arrival
  assign first_item = odd ? slot_high : slot_low;
  assign incoming = absorb_first ? first_item : arrival;
  assign kept_head = start ? next_desc : head_desc;
  assign head_next = (kept != 2'd0) ? kept_head : incoming;
  assign next_next = (kept == 2'd2) ? next_desc : ((kept == 2'd1) ? incoming : slot_high);
  assign load = start | absorb_first | bypass;

  assign front_count_next = kept + {1'b0, absorb_first} + {1'b0, absorb_second} + {1'b0, bypass};
  assign read_pointer_next = read_pointer + {4'b0, absorb_first} + {4'b0, absorb_second};
  assign write_pointer_next = write_pointer + {4'b0, store};

endmodule
