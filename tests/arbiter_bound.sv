// One bank arbiter under the branch protocol, with a monitor on one of its reads
module arbiter_bound #(
  parameter int READERS = 8,
  parameter bit WRITES = 1,
  parameter int RETURNS = 14,
  parameter int CYCLES = 28,
  parameter bit LEMMAS = 0
) (
  input logic        clk,
  input logic [7:0]  request,
  input logic [63:0] row,
  input logic        write_request,
  input logic        pick
);

  function automatic logic [3:0] count(logic [7:0] set);
    count = 4'd0;
    for (int b = 0; b < 8; b++)
      count += 4'(set[b]);
  endfunction

  (* anyconst *) logic [2:0] track;
  (* anyconst *) logic [7:0] readers;

  logic        reset = 1'b1;
  logic [7:0]  read_request;
  logic [7:0]  read_grant;
  logic        ram_write;
  logic [7:0]  request_1 = 8'd0;
  logic [7:0]  request_2 = 8'd0;
  logic [63:0] row_1;
  logic [63:0] row_2;
  logic [7:0]  grant_1 = 8'd0;
  logic [7:0]  back;

  assign read_request = reset ? 8'd0 : request;

  mcr_bank_arbiter u_arbiter (
    .clk            (clk),
    .reset          (reset),
    .read_request   (read_request),
    .read_row       (row),
    .read_grant     (read_grant),
    .write_request  (write_request & WRITES),
    .write_row      (8'd0),
    .write_data     (128'd0),
    .held_row       (8'd0),
    .held_data      (128'd0),
    .ram_enable     (),
    .ram_write      (ram_write),
    .ram_address    (),
    .ram_write_data (),
    .clock_enable   ()
  );

  // Branch protocol: a read that gets no grant in the next cycle comes back in the cycle after
  always_ff @(posedge clk) begin
    reset <= 1'b0;
    request_1 <= read_request;
    request_2 <= request_1;
    row_1 <= row;
    row_2 <= row_1;
    grant_1 <= reset ? 8'd0 : read_grant;
  end

  assign back = request_2 & ~grant_1;

  always_comb begin
    if (READERS < 8) begin
      assume (count(readers) <= READERS);
      assume ((request & ~readers) == 8'd0);
    end
    for (int b = 0; b < 8; b++)
      if (back[b])
        assume (request[b] && row[b*8 +: 8] == row_2[b*8 +: 8]);
  end

  // Tracked read. It is new when its branch has no read back from two cycles before, and while
  // any read is waiting ram_write is the held flag, so misses leave out held-write cycles.
  logic             tracking = 1'b0;
  logic             verdict;
  logic             sent_held;
  logic             first;
  logic [4:0]       misses;
  logic [4:0]       passes;
  logic signed [7:0] budget;
  logic signed [7:0] spent;

  wire start = !reset && !tracking && pick && read_request[track] && !back[track];
  wire granted = read_grant[track];
  wire others = |(read_grant & ~(8'd1 << track));

  // Cycle form: CYCLES + 2w less the cycles since the first try, w counting the writes after it.
  // The budget saturates upwards, which can only make the check stricter.
  assign spent = budget - 8'sd1 + (ram_write ? 8'sd2 : 8'sd0);

  always_ff @(posedge clk) begin
    if (start) begin
      tracking <= 1'b1;
      verdict <= 1'b1;
      sent_held <= ram_write;
      first <= 1'b1;
      misses <= 5'd0;
      passes <= 5'd0;
      budget <= 8'(CYCLES - 1);
    end else if (tracking) begin
      verdict <= !verdict;
      sent_held <= ram_write;
      budget <= (spent > 8'sd63) ? 8'sd63 : spent;

      // Verdict on the request of the cycle before
      if (verdict) begin
        first <= 1'b0;
        if (granted)
          tracking <= 1'b0;
        else if (!first && !sent_held) begin
          if (misses != 5'd31)
            misses <= misses + 5'd1;
          if (others && passes != 5'd31)
            passes <= passes + 5'd1;
        end
      end
    end
  end

  always_comb
    if (tracking) begin
      if (RETURNS != 0) begin
        returns_bound: assert (misses < RETURNS);
        passes_bound: assert (passes < RETURNS);
      end
      if (CYCLES != 0 && !verdict)
        cycles_bound: assert (budget >= 0);
    end

  // Lemmas that make the bound inductive. The runner ties group_due and group_before to the
  // arbiter's due and due_before registers after flattening, since the prover reads no
  // hierarchical names. The group back in the next cycle is formed here from the port view.
  logic [7:0] group_due;
  logic [7:0] group_before;
  logic [7:0] refused;
  logic [7:0] kept;
  logic [7:0] group_next;
  logic [3:0] next_count;
  logic [3:0] due_count;
  logic       pending;

  assign refused = request_1 & ~read_grant;
  assign kept = refused & group_before;
  assign group_next = (|kept) ? kept : refused;
  assign next_count = count(group_next);
  assign due_count = count(group_due);
  assign pending = tracking && verdict && !first && !sent_held && !granted;

  // Limits of misses plus group size, with the tracked read in the group and outside it. A held
  // write in the cycle of the first try adds one, since that cycle grants none of the group ahead.
  localparam int INSIDE = 2 * READERS - 3 + WRITES;
  localparam int OUTSIDE = READERS - 2 + WRITES;

  if (LEMMAS) begin : lemmas
    always_comb
      if (!reset) begin
        assert ((read_grant & ~request_1) == 8'd0);
        assert ((grant_1 & ~request_2) == 8'd0);
        assert ((group_due & ~back) == 8'd0);
        assert (((request_1 | request_2) & ~readers) == 8'd0 || READERS == 8);
        if (tracking) begin
          assert (passes == misses);
          if (verdict) begin
            assert (request_1[track]);
            assert (sent_held ? (read_grant == 8'd0) : (read_grant != 8'd0));
            if (first)
              assert (misses == 5'd0);
            if (!granted)
              assert (misses + pending + next_count <= (group_next[track] ? INSIDE : OUTSIDE));
            if (CYCLES != 0)
              assert (int'(budget) + 2 * (int'(misses) + int'(!sent_held && !first)) + 1 >= CYCLES);
          end else begin
            assert (back[track]);
            assert (group_due != 8'd0);
            assert (misses + due_count <= (group_due[track] ? INSIDE : OUTSIDE));
            if (CYCLES != 0)
              assert (int'(budget) + 2 * int'(misses) + 2 >= CYCLES);
          end
        end
      end
  end

endmodule

// One branch with free inputs, held to the protocol above at its read ports. Its clock enable is
// checked to be on while a read is in either stage, so the gated clock runs here as the core clock.
module branch_protocol (
  input logic         clk,
  input logic         descriptor_valid,
  input logic [1:0]   descriptor_vc,
  input logic [8:0]   descriptor_cell,
  input logic [2:0]   descriptor_len,
  input logic [7:0]   descriptor_mask,
  input logic         written_valid,
  input logic [1:0]   written_vc,
  input logic [8:0]   written_cell,
  input logic [2:0]   written_flit,
  input logic         read_hit,
  input logic [127:0] read_data,
  input logic [45:0]  queue_read_data,
  input logic [3:0]   eg_credit
);

  logic        reset = 1'b1;
  logic [11:0] read_bank;
  logic [7:0]  read_row;
  logic [11:0] bank_1 = 12'd0;
  logic [11:0] bank_2 = 12'd0;
  logic [7:0]  row_1;
  logic [7:0]  row_2;
  logic        refused = 1'b0;
  logic        clock_enable;

  mcr_branch #(
    .BANKS (12)
  ) u_branch (
    .clk                   (clk),
    .gated_clk             (clk),
    .reset                 (reset),
    .descriptor_valid      (descriptor_valid),
    .descriptor_vc         (descriptor_vc),
    .descriptor_cell       (descriptor_cell),
    .descriptor_len        (descriptor_len),
    .descriptor_mask       (descriptor_mask),
    .written_valid         (written_valid),
    .written_vc            (written_vc),
    .written_cell          (written_cell),
    .written_flit          (written_flit),
    .read_bank             (read_bank),
    .read_row              (read_row),
    .read_hit              (read_hit),
    .read_data             (read_data),
    .queue_write           (),
    .queue_write_address   (),
    .queue_write_data      (),
    .queue_write_mask      (),
    .queue_read            (),
    .queue_read_address    (),
    .queue_read_data       (queue_read_data),
    .eg_valid              (),
    .eg_vc                 (),
    .eg_head               (),
    .eg_tail               (),
    .eg_len                (),
    .eg_mask               (),
    .eg_data               (),
    .eg_credit             (eg_credit),
    .release_valid         (),
    .release_cell          (),
    .release_vc            (),
    .dequeue_valid         (),
    .dequeue_vc            (),
    .event_credit_overflow (),
    .clock_enable          (clock_enable)
  );

  // Hits come only for a read sent in the cycle before
  always_comb
    if (bank_1 == 12'd0)
      assume (!read_hit);

  always_ff @(posedge clk) begin
    reset <= 1'b0;
    bank_1 <= reset ? 12'd0 : read_bank;
    bank_2 <= bank_1;
    row_1 <= read_row;
    row_2 <= row_1;
    refused <= (bank_1 != 12'd0) && !read_hit;
  end

  always_comb
    if (!reset) begin
      assert ($onehot0(read_bank));
      assert ((read_bank | bank_1) == 12'd0 || clock_enable);
      if (refused)
        protocol: assert (read_bank == bank_2 && read_row == row_2);
    end

endmodule
