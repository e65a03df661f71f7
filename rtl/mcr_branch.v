// One egress branch. Descriptors queue per VC in the descriptor store, and the
// first two of each VC sit in a head and a next register so that a VC can start
// a packet every cycle. Reads of the buffer go out one flit a cycle before the
// grant of the read ahead is known, so a lost read is issued again and the read
// behind it is dropped when its data returns. Flits reach the egress register in
// order, and the cell is released once its tail is read.
module mcr_branch #(
  parameter BANKS = 12
) (
  input                  clk,
  input                  gated_clk,
  input                  reset,

  // Descriptor from the replicator
  input                  descriptor_valid,
  input  [1:0]           descriptor_vc,
  input  [8:0]           descriptor_cell,
  input  [2:0]           descriptor_len,
  input  [7:0]           descriptor_mask,

  // Writes done at the ingress
  input                  written_valid,
  input  [1:0]           written_vc,
  input  [8:0]           written_cell,
  input  [2:0]           written_flit,

  // Buffer reads
  output [BANKS-1:0]     read_bank,
  output [7:0]           read_row,
  input                  read_hit,
  input  [127:0]         read_data,

  // Descriptor store
  output                 queue_write,
  output [4:0]           queue_write_address,
  output [45:0]          queue_write_data,
  output [45:0]          queue_write_mask,
  output                 queue_read,
  output [4:0]           queue_read_address,
  input  [45:0]          queue_read_data,

  // Egress link
  output                 eg_valid,
  output [1:0]           eg_vc,
  output                 eg_head,
  output                 eg_tail,
  output [2:0]           eg_len,
  output [7:0]           eg_mask,
  output [127:0]         eg_data,
  input  [3:0]           eg_credit,

  // To the west units
  output                 release_valid,
  output [8:0]           release_cell,
  output [1:0]           release_vc,
  output                 dequeue_valid,
  output [1:0]           dequeue_vc,
  output                 event_credit_overflow,

  output                 clock_enable
);

  // Descriptor: cell [8:0], length [11:9], mask [19:12]
  localparam WIDTH = 20;

  integer vc;

  // Input registers
  reg             arrival_valid;
  reg [1:0]       arrival_vc;
  reg [WIDTH-1:0] arrival;
  reg [3:0]       credit_return;

  always @(posedge gated_clk) begin
    if (reset)
      arrival_valid <= 1'b0;
    else
      arrival_valid <= descriptor_valid;
  end

  always @(posedge gated_clk) begin
    if (descriptor_valid) begin
      arrival_vc <= descriptor_vc;
      arrival <= {descriptor_mask, descriptor_len, descriptor_cell};
    end
  end

  // Credits are sampled on the free-running clock, so none is lost while the branch sleeps
  always @(posedge clk) begin
    if (reset)
      credit_return <= 4'b0;
    else
      credit_return <= eg_credit;
  end

  // Newest packet per VC at the ingress, and how many of its flits are written.
  // A packet of another cell on the same VC is older, so it is written whole.
  reg [8:0] track_cell [0:3];
  reg [3:0] track_written [0:3];

  always @(posedge gated_clk) begin
    if (reset) begin
      for (vc = 0; vc < 4; vc = vc + 1) begin
        track_cell[vc] <= 9'd0;
        track_written[vc] <= 4'd0;
      end
    end else if (written_valid) begin
      track_cell[written_vc] <= written_cell;
      track_written[written_vc] <= {1'b0, written_flit} + 4'd1;
    end
  end

  // Queue state per VC
  reg [WIDTH-1:0] head_desc [0:3];
  reg [WIDTH-1:0] next_desc [0:3];
  reg [1:0]       front_count [0:3];
  reg [4:0]       read_pointer [0:3];
  reg [4:0]       write_pointer [0:3];
  reg [5:0]       credit [0:3];

  // Last word read from the store: its VC, word, and which halves are still to be taken
  reg [1:0] cache_vc;
  reg [2:0] cache_word;
  reg [1:0] cache_half;

  // Packet start: round-robin among VCs whose head packet is written and has credits for all its flits
  wire [3:0] eligible;
  wire [3:0] pick_request;
  wire [3:0] pick;
  wire       picked;
  wire [1:0] pick_vc;

  genvar v;

  generate
    for (v = 0; v < 4; v = v + 1) begin : start_check
      wire [11:0] head = head_desc[v][11:0];

      assign eligible[v] = (front_count[v] != 2'd0)
                         & (credit[v] > {3'b0, head[11:9]})
                         & ((head[8:0] != track_cell[v]) | (track_written[v] != 4'd0));
    end
  endgenerate

  // Request pipeline: the request of this cycle, and the one of the cycle before whose data returns now
  reg [BANKS-1:0] current_bank;
  reg [7:0]       current_row;
  reg [1:0]       current_vc;
  reg [WIDTH-1:0] current_desc;
  reg [BANKS-1:0] previous_bank;
  reg [7:0]       previous_row;
  reg [1:0]       previous_vc;
  reg [WIDTH-1:0] previous_desc;
  reg             previous_dropped;

  wire current_valid;
  wire previous_valid;
  wire previous_live;
  wire previous_done;
  wire retry;
  wire replay;
  wire fresh;

  assign current_valid = |current_bank;
  assign previous_valid = |previous_bank;
  assign previous_live = previous_valid & ~previous_dropped;
  assign previous_done = previous_live & read_hit;

  // A lost read is issued again at once, and the read issued behind it is
  // dropped. In the cycle after, that dropped read is issued again in turn.
  assign retry = previous_live & ~read_hit;
  assign replay = previous_valid & previous_dropped;
  assign fresh = ~retry & ~replay;

  // Packet in progress
  reg             active;
  reg [1:0]       active_vc;
  reg [WIDTH-1:0] active_desc;
  reg [2:0]       active_flit;

  wire       active_readable;
  wire       active_issue;
  wire       active_last;
  wire [3:0] active_bank;
  wire [7:0] active_row;

  assign active_readable = (active_desc[8:0] != track_cell[active_vc]) | ({1'b0, active_flit} < track_written[active_vc]);
  assign active_issue = fresh & active & active_readable;
  assign active_last = (active_flit == active_desc[11:9]);

  mcr_flit_address #(
    .BANKS (BANKS)
  ) u_active_address (
    .cell_row    (active_desc[8:4]),
    .cell_column (active_desc[3:0]),
    .flit        (active_flit),
    .bank        (active_bank),
    .row         (active_row)
  );

  // New packet
  assign pick_request = eligible & {4{fresh & ~active}};

  mcr_round_robin #(
    .WIDTH (4)
  ) u_vc_order (
    .clk     (gated_clk),
    .reset   (reset),
    .advance (1'b1),
    .request (pick_request),
    .favour  (4'b0),
    .grant   (pick)
  );

  assign picked = |pick_request;
  assign pick_vc = {pick[3] | pick[2], pick[3] | pick[1]};

  wire [WIDTH-1:0] pick_desc;
  wire [3:0]       pick_bank;
  wire [7:0]       pick_row;

  assign pick_desc = ({WIDTH{pick[0]}} & head_desc[0])
                   | ({WIDTH{pick[1]}} & head_desc[1])
                   | ({WIDTH{pick[2]}} & head_desc[2])
                   | ({WIDTH{pick[3]}} & head_desc[3]);

  mcr_flit_address #(
    .BANKS (BANKS)
  ) u_pick_address (
    .cell_row    (pick_desc[8:4]),
    .cell_column (pick_desc[3:0]),
    .flit        (3'd0),
    .bank        (pick_bank),
    .row         (pick_row)
  );

  always @(posedge gated_clk) begin
    if (reset)
      active <= 1'b0;
    else if (picked)
      active <= (pick_desc[11:9] != 3'd0);
    else if (active_issue && active_last)
      active <= 1'b0;
  end

  always @(posedge gated_clk) begin
    if (picked) begin
      active_vc <= pick_vc;
      active_desc <= pick_desc;
      active_flit <= 3'd1;
    end else if (active_issue) begin
      active_flit <= active_flit + 3'd1;
    end
  end

  // Next request
  wire             new_valid;
  wire [3:0]       new_bank_index;
  wire [BANKS-1:0] new_bank;
  wire [7:0]       new_row;
  wire [1:0]       new_vc;
  wire [WIDTH-1:0] new_desc;

  assign new_valid = active_issue | picked;
  assign new_bank_index = active ? active_bank : pick_bank;
  assign new_bank = new_valid ? ({{(BANKS-1){1'b0}}, 1'b1} << new_bank_index) : {BANKS{1'b0}};
  assign new_row = active ? active_row : pick_row;
  assign new_vc = active ? active_vc : pick_vc;
  assign new_desc = active ? active_desc : pick_desc;

  always @(posedge gated_clk) begin
    if (reset) begin
      current_bank <= {BANKS{1'b0}};
      previous_bank <= {BANKS{1'b0}};
      previous_dropped <= 1'b0;
    end else begin
      current_bank <= fresh ? new_bank : previous_bank;
      previous_bank <= current_bank;
      previous_dropped <= retry;
    end
  end

  always @(posedge gated_clk) begin
    previous_row <= current_row;
    previous_vc <= current_vc;
    previous_desc <= current_desc;
    if (fresh) begin
      current_row <= new_row;
      current_vc <= new_vc;
      current_desc <= new_desc;
    end else begin
      current_row <= previous_row;
      current_vc <= previous_vc;
      current_desc <= previous_desc;
    end
  end

  assign read_bank = current_bank;
  assign read_row = current_row;

  // Egress register, all fields zero when no flit
  wire [2:0] previous_flit;
  wire [2:0] previous_len;
  wire       previous_head;
  wire       previous_tail;

  assign previous_flit = previous_row[2:0];
  assign previous_len = previous_desc[11:9];
  assign previous_head = (previous_flit == 3'd0);
  assign previous_tail = (previous_flit == previous_len);

  reg         out_valid;
  reg [1:0]   out_vc;
  reg         out_head;
  reg         out_tail;
  reg [2:0]   out_len;
  reg [7:0]   out_mask;
  reg [127:0] out_data;

  always @(posedge gated_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_vc <= 2'd0;
      out_head <= 1'b0;
      out_tail <= 1'b0;
      out_len <= 3'd0;
      out_mask <= 8'd0;
      out_data <= 128'd0;
    end else begin
      out_valid <= previous_done;
      out_vc <= {2{previous_done}} & previous_vc;
      out_head <= previous_done & previous_head;
      out_tail <= previous_done & previous_tail;
      out_len <= {3{previous_done & previous_head}} & previous_len;
      out_mask <= {8{previous_done & previous_head}} & previous_desc[19:12];
      out_data <= {128{previous_done}} & read_data;
    end
  end

  assign eg_valid = out_valid;
  assign eg_vc = out_vc;
  assign eg_head = out_head;
  assign eg_tail = out_tail;
  assign eg_len = out_len;
  assign eg_mask = out_mask;
  assign eg_data = out_data;

  // Release once the tail is read
  reg       freeing;
  reg [8:0] freeing_cell;
  reg [1:0] freeing_vc;

  always @(posedge gated_clk) begin
    if (reset)
      freeing <= 1'b0;
    else
      freeing <= previous_done & previous_tail;
  end

  always @(posedge gated_clk) begin
    if (previous_done && previous_tail) begin
      freeing_cell <= previous_desc[8:0];
      freeing_vc <= previous_vc;
    end
  end

  assign release_valid = freeing;
  assign release_cell = freeing_cell;
  assign release_vc = freeing_vc;

  // The queue slot counts as taken until the head flit is on the link
  assign dequeue_valid = out_valid & out_head;
  assign dequeue_vc = out_vc;

  // Egress credits: a start takes the whole packet, a returned credit above 63 is lost
  wire [3:0] overflow;
  reg        overflowed;

  generate
    for (v = 0; v < 4; v = v + 1) begin : credit_count
      wire [5:0] charge;

      assign charge = pick[v] ? ({3'b0, head_desc[v][11:9]} + 6'd1) : 6'd0;
      assign overflow[v] = credit_return[v] & ~pick[v] & (credit[v] == 6'd63);

      always @(posedge gated_clk) begin
        if (reset)
          credit[v] <= 6'd0;
        else
          credit[v] <= credit[v] - charge + {5'b0, credit_return[v] & ~overflow[v]};
      end
    end
  endgenerate

  always @(posedge gated_clk) begin
    if (reset)
      overflowed <= 1'b0;
    else
      overflowed <= |overflow;
  end

  assign event_credit_overflow = overflowed;

  // Queue fill. The order is the remaining front, then the words from the
  // store, then a descriptor that arrives while the store holds none of its VC.
  wire [WIDTH-1:0] slot_low;
  wire [WIDTH-1:0] slot_high;

  // The three spare bits of each slot are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  wire [45:0] word_read = queue_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [3:0]       want;
  wire [3:0]       clears;
  wire [4:0]       read_next [0:3];
  wire [3:0]       store;
  wire [1:0]       taken_half [0:3];
  wire [3:0]       refill;

  assign slot_low = word_read[WIDTH-1:0];
  assign slot_high = word_read[23 +: WIDTH];

  generate
    for (v = 0; v < 4; v = v + 1) begin : vc_queue
      wire [1:0]       kept;
      wire [4:0]       stored;
      wire [3:0]       slot;
      wire             cached;
      wire             absorb_first;
      wire             absorb_second;
      wire             arriving;
      wire             bypass;
      wire             changed;
      wire [WIDTH-1:0] first_item;
      wire [WIDTH-1:0] incoming;
      wire [WIDTH-1:0] kept_head;
      wire [WIDTH-1:0] head_next;
      wire [WIDTH-1:0] next_next;

      assign kept = front_count[v] - {1'b0, pick[v]};
      assign stored = write_pointer[v] - read_pointer[v];
      assign slot = read_pointer[v][3:0];

      // Halves of the last word read that are still to be taken always start at the read pointer
      assign cached = (cache_vc == v) & (cache_word == slot[3:1]) & cache_half[slot[0]];
      assign absorb_first = cached & (kept != 2'd2);
      assign absorb_second = absorb_first & ~slot[0] & cache_half[1] & (kept == 2'd0);
      assign taken_half[v] = {absorb_second | (absorb_first & slot[0]), absorb_first & ~slot[0]};

      assign arriving = arrival_valid & (arrival_vc == v);
      assign bypass = arriving & (stored == 5'd0) & (kept != 2'd2);
      assign store[v] = arriving & ~bypass;

      assign first_item = slot[0] ? slot_high : slot_low;
      assign incoming = absorb_first ? first_item : arrival;
      assign kept_head = pick[v] ? next_desc[v] : head_desc[v];
      assign head_next = (kept != 2'd0) ? kept_head : incoming;
      assign next_next = (kept == 2'd2) ? next_desc[v] : ((kept == 2'd1) ? incoming : slot_high);
      assign changed = pick[v] | absorb_first | bypass;

      // Halves of the last word read that this edge takes whether the VC starts or not: one while the front
      // holds one descriptor or none, two while it is empty
      wire own_cache = (cache_vc == v) & (|cache_half);
      wire one_half = cache_half[0] ^ cache_half[1];

      assign clears[v] = own_cache & ((front_count[v] == 2'd0) | ((front_count[v] == 2'd1) & one_half));
      assign read_next[v] = read_pointer[v] + (own_cache ? {3'b0, ~one_half, one_half} : 5'd0);

      // Read the store ahead while the front has room, or while its head can start now. A VC whose cached
      // halves all go at this edge reads the slot after them at the same edge, so that a word that brings
      // a single descriptor, after a read that came before its second slot was written, costs no start.
      assign want[v] = (write_pointer[v] != read_next[v])
                     & (~own_cache | clears[v])
                     & ((front_count[v] != 2'd2) | eligible[v]);
      assign refill[v] = (cache_vc == v) & (|cache_half) & (front_count[v] != 2'd2);

      always @(posedge gated_clk) begin
        if (reset) begin
          front_count[v] <= 2'd0;
          read_pointer[v] <= 5'd0;
          write_pointer[v] <= 5'd0;
        end else begin
          front_count[v] <= kept + {1'b0, absorb_first} + {1'b0, absorb_second} + {1'b0, bypass};
          read_pointer[v] <= read_pointer[v] + {4'b0, absorb_first} + {4'b0, absorb_second};
          write_pointer[v] <= write_pointer[v] + {4'b0, store[v]};
        end
      end

      always @(posedge gated_clk) begin
        if (changed) begin
          head_desc[v] <= head_next;
          next_desc[v] <= next_next;
        end
      end
    end
  endgenerate

  // Store read, one word of two descriptors
  wire [3:0] read_pick;
  wire       reading;
  wire [1:0] read_vc;
  wire [4:0] read_from;
  wire [4:0] read_stored;

  mcr_round_robin #(
    .WIDTH (4)
  ) u_read_order (
    .clk     (gated_clk),
    .reset   (reset),
    .advance (1'b1),
    .request (want),
    .favour  (4'b0),
    .grant   (read_pick)
  );

  assign reading = |want;
  assign read_vc = {read_pick[3] | read_pick[2], read_pick[3] | read_pick[1]};
  assign read_from = ({5{read_pick[0]}} & read_next[0])
                   | ({5{read_pick[1]}} & read_next[1])
                   | ({5{read_pick[2]}} & read_next[2])
                   | ({5{read_pick[3]}} & read_next[3]);
  assign read_stored = (({5{read_pick[0]}} & write_pointer[0])
                     | ({5{read_pick[1]}} & write_pointer[1])
                     | ({5{read_pick[2]}} & write_pointer[2])
                     | ({5{read_pick[3]}} & write_pointer[3])) - read_from;

  // Only slots written before this edge count, because the store returns the old word for a slot written now
  always @(posedge gated_clk) begin
    if (reset) begin
      cache_half <= 2'b00;
    end else if (reading) begin
      cache_half <= {read_from[0] | (read_stored > 5'd1), ~read_from[0]};
    end else begin
      cache_half <= cache_half & ~(taken_half[0] | taken_half[1] | taken_half[2] | taken_half[3]);
    end
  end

  always @(posedge gated_clk) begin
    if (reading) begin
      cache_vc <= read_vc;
      cache_word <= read_from[3:1];
    end
  end

  assign queue_read = reading;
  assign queue_read_address = {read_vc, read_from[3:1]};

  // Store write, into one half of a word
  wire [3:0] write_at;

  assign write_at = write_pointer[arrival_vc][3:0];
  assign queue_write = |store;
  assign queue_write_address = {arrival_vc, write_at[3:1]};
  assign queue_write_data = {3'b0, arrival, 3'b0, arrival};
  assign queue_write_mask = write_at[0] ? {{23{1'b1}}, 23'b0} : {23'b0, {23{1'b1}}};

  assign clock_enable = descriptor_valid | arrival_valid | written_valid | (|credit_return)
                      | active | current_valid | previous_valid | out_valid
                      | freeing | overflowed
                      | (|eligible) | (|want) | (|refill);

endmodule
