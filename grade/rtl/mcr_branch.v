// One egress branch. Descriptors queue per VC in the descriptor store, and the
// first two of each VC sit in a head and a next register so that a VC can start
// a packet every cycle. Reads of the buffer go out one flit a cycle before the
// grant of the read ahead is known, so a lost read is issued again and the read
// behind it is dropped when its data returns. Flits reach the egress register in
// order, and the cell is released once its tail is read. Whether the read in
// flight was granted is known late in the cycle, so the next state is prepared
// for both outcomes and the grant only selects between them at the registers.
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
  wire [3:0] choice;
  wire       chosen;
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

  // read_hit arrives from the bank arbiters across the die. Every decision
  // below is made as if this cycle issues, from registers alone, and fresh
  // (or pick, fresh for one VC) only decides at the registers whether it counts.

  // Packet in progress
  reg             active;
  reg [1:0]       active_vc;
  reg [WIDTH-1:0] active_desc;
  reg [2:0]       active_flit;

  wire       active_readable;
  wire       active_ready;
  wire       active_issue;
  wire       active_last;
  wire [3:0] active_bank;
  wire [7:0] active_row;

  assign active_readable = (active_desc[8:0] != track_cell[active_vc]) | ({1'b0, active_flit} < track_written[active_vc]);
  assign active_ready = active & active_readable;
  assign active_issue = fresh & active_ready;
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

  // New packet. The order moves only in a cycle that issues.
  assign pick_request = eligible & {4{~active}};

  mcr_round_robin #(
    .WIDTH (4)
  ) u_vc_order (
    .clk     (gated_clk),
    .reset   (reset),
    .advance (fresh),
    .request (pick_request),
    .favour  (4'b0),
    .grant   (choice)
  );

  assign chosen = |pick_request;
  assign pick = choice & {4{fresh}};
  assign picked = fresh & chosen;
  assign pick_vc = {choice[3] | choice[2], choice[3] | choice[1]};

  wire [WIDTH-1:0] pick_desc;
  wire [3:0]       pick_bank;
  wire [7:0]       pick_row;

  assign pick_desc = ({WIDTH{choice[0]}} & head_desc[0])
                   | ({WIDTH{choice[1]}} & head_desc[1])
                   | ({WIDTH{choice[2]}} & head_desc[2])
                   | ({WIDTH{choice[3]}} & head_desc[3]);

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

  // Taken only in a cycle that issues
  assign new_valid = active_ready | chosen;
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

  // Egress register, all fields zero when no flit. The crossbar gives zero data
  // when no bank granted, so previous_live masks the data exactly as
  // previous_done would, and read_hit does not fan out to the 128 data flops.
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
      out_data <= {128{previous_live}} & read_data;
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
      wire       full;
      wire [5:0] started;
      wire [5:0] waiting;

      // A start leaves room for the returned credit
      assign full = (credit[v] == 6'd63);
      assign started = credit[v] - ({3'b0, head_desc[v][11:9]} + 6'd1) + {5'b0, credit_return[v]};
      assign waiting = credit[v] + {5'b0, credit_return[v] & ~full};
      assign overflow[v] = credit_return[v] & ~pick[v] & full;

      always @(posedge gated_clk) begin
        if (reset)
          credit[v] <= 6'd0;
        else
          credit[v] <= pick[v] ? started : waiting;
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
  wire [3:0]       read_both;
  wire [3:0]       store;
  wire [1:0]       taken_half [0:3];
  wire [3:0]       refill;

  assign slot_low = word_read[WIDTH-1:0];
  assign slot_high = word_read[23 +: WIDTH];

  generate
    for (v = 0; v < 4; v = v + 1) begin : vc_queue
      wire [3:0]       slot;
      wire             cached;
      wire             arriving;

      assign slot = read_pointer[v][3:0];

      // Halves of the last word read that are still to be taken always start at the read pointer
      assign cached = (cache_vc == v) & (cache_word == slot[3:1]) & cache_half[slot[0]];
      assign arriving = arrival_valid & (arrival_vc == v);

      // Next state with a start of this VC and without, selected by pick
      wire [1:0]       leave_count;
      wire [4:0]       leave_read;
      wire [4:0]       leave_write;
      wire             leave_load;
      wire [WIDTH-1:0] leave_head;
      wire [WIDTH-1:0] leave_next;
      wire [1:0]       leave_taken;
      wire             leave_store;
      wire [1:0]       stay_count;
      wire [4:0]       stay_read;
      wire [4:0]       stay_write;
      wire             stay_load;
      wire [WIDTH-1:0] stay_head;
      wire [WIDTH-1:0] stay_next;
      wire [1:0]       stay_taken;
      wire             stay_store;

      mcr_front_next #(
        .WIDTH (WIDTH)
      ) u_leave (
        .start              (1'b1),
        .front_count        (front_count[v]),
        .head_desc          (head_desc[v]),
        .next_desc          (next_desc[v]),
        .read_pointer       (read_pointer[v]),
        .write_pointer      (write_pointer[v]),
        .cached             (cached),
        .cache_high         (cache_half[1]),
        .slot_low           (slot_low),
        .slot_high          (slot_high),
        .arriving           (arriving),
        .arrival            (arrival),
        .front_count_next   (leave_count),
        .read_pointer_next  (leave_read),
        .write_pointer_next (leave_write),
        .load               (leave_load),
        .head_next          (leave_head),
        .next_next          (leave_next),
        .taken_half         (leave_taken),
        .store              (leave_store)
      );

      mcr_front_next #(
        .WIDTH (WIDTH)
      ) u_stay (
        .start              (1'b0),
        .front_count        (front_count[v]),
        .head_desc          (head_desc[v]),
        .next_desc          (next_desc[v]),
        .read_pointer       (read_pointer[v]),
        .write_pointer      (write_pointer[v]),
        .cached             (cached),
        .cache_high         (cache_half[1]),
        .slot_low           (slot_low),
        .slot_high          (slot_high),
        .arriving           (arriving),
        .arrival            (arrival),
        .front_count_next   (stay_count),
        .read_pointer_next  (stay_read),
        .write_pointer_next (stay_write),
        .load               (stay_load),
        .head_next          (stay_head),
        .next_next          (stay_next),
        .taken_half         (stay_taken),
        .store              (stay_store)
      );

      assign taken_half[v] = pick[v] ? leave_taken : stay_taken;
      assign store[v] = pick[v] ? leave_store : stay_store;

      // Halves of the last word read that this edge takes whether the VC starts or not: one while the front
      // holds one descriptor or none, two while it is empty
      wire own_cache = (cache_vc == v) & (|cache_half);
      wire one_half = cache_half[0] ^ cache_half[1];

      assign clears[v] = own_cache & ((front_count[v] == 2'd0) | ((front_count[v] == 2'd1) & one_half));
      assign read_next[v] = read_pointer[v] + (own_cache ? {3'b0, ~one_half, one_half} : 5'd0);

      // Slots written behind the read's start, counted per VC ahead of the read order so that the order only
      // selects
      wire [4:0] behind = write_pointer[v] - read_next[v];

      assign read_both[v] = (behind > 5'd1);

      // Read the store ahead while the front has room, or while its head can start now. A VC whose cached
      // halves all go at this edge reads the slot after them at the same edge, so that a word that brings
      // a single descriptor, after a read that came before its second slot was written, costs no start.
      assign want[v] = (behind != 5'd0)
                     & (~own_cache | clears[v])
                     & ((front_count[v] != 2'd2) | eligible[v]);
      assign refill[v] = (cache_vc == v) & (|cache_half) & (front_count[v] != 2'd2);

      always @(posedge gated_clk) begin
        if (reset) begin
          front_count[v] <= 2'd0;
          read_pointer[v] <= 5'd0;
          write_pointer[v] <= 5'd0;
        end else begin
          front_count[v] <= pick[v] ? leave_count : stay_count;
          read_pointer[v] <= pick[v] ? leave_read : stay_read;
          write_pointer[v] <= pick[v] ? leave_write : stay_write;
        end
      end

      always @(posedge gated_clk) begin
        if (pick[v] ? leave_load : stay_load) begin
          head_desc[v] <= pick[v] ? leave_head : stay_head;
          next_desc[v] <= pick[v] ? leave_next : stay_next;
        end
      end
    end
  endgenerate

  // Store read, one word of two descriptors
  wire [3:0] read_pick;
  wire       reading;
  wire [1:0] read_vc;
  wire [3:0] read_from;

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
  assign read_from = ({4{read_pick[0]}} & read_next[0][3:0])
                   | ({4{read_pick[1]}} & read_next[1][3:0])
                   | ({4{read_pick[2]}} & read_next[2][3:0])
                   | ({4{read_pick[3]}} & read_next[3][3:0]);

  // Only slots written before this edge count, because the store returns the old word for a slot written now
  always @(posedge gated_clk) begin
    if (reset) begin
      cache_half <= 2'b00;
    end else if (reading) begin
      cache_half <= {read_from[0] | (|(read_pick & read_both)), ~read_from[0]};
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
