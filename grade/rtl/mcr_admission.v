// Ingress credit issue. Each cycle at most one VC gets a credit, round-robin
// among those below their cap whose queue has room at every branch and which
// leave a free cell for every other VC that holds none. The free-cell count, its
// compare and its update by the grant and the frees form a single-cycle loop.
// Frees and queue slots arrive a few cycles late, which only makes issue stricter.
module mcr_admission #(
  parameter BANKS = 12
) (
  input         clk,
  input         reset,

  // Settings
  input         config_enable,
  input  [15:0] config_cap,

  // Head arrival
  input         head_accept,
  input  [1:0]  head_vc,
  input  [7:0]  head_mask,

  // Reclaimer: references dropped per VC, cells freed
  input  [15:0] release_count,
  input  [3:0]  freed,

  // Branches: descriptors taken out of the queues
  input  [7:0]  dequeue_valid,
  input  [15:0] dequeue_vc,

  output [3:0]  in_credit,
  output [3:0]  credit_available,
  output [9:0]  free_cells,
  output        clock_enable
);

  localparam integer CELL_COUNT = 32 * BANKS;
  localparam [9:0]   CELLS = CELL_COUNT[9:0];

  reg        ready;
  reg [3:0]  credit;
  reg [3:0]  outstanding [0:3];
  reg [11:0] references [0:3];
  reg [9:0]  free_count;
  reg [4:0]  slots [0:31];
  reg [7:0]  taken_valid;
  reg [15:0] taken_vc;

  integer vc;
  integer branch;

  // Branch dequeues arrive from across the die
  always @(posedge clk) begin
    if (reset)
      taken_valid <= 8'b0;
    else
      taken_valid <= dequeue_valid;
  end

  always @(posedge clk) begin
    taken_vc <= dequeue_vc;
  end

  // Head arrival
  wire [3:0] arrival;
  wire [3:0] head_references;

  assign arrival = {4{head_accept}} & (4'b0001 << head_vc);
  assign head_references = {3'b0, head_mask[0]} + {3'b0, head_mask[1]} + {3'b0, head_mask[2]} + {3'b0, head_mask[3]}
                         + {3'b0, head_mask[4]} + {3'b0, head_mask[5]} + {3'b0, head_mask[6]} + {3'b0, head_mask[7]}
                         + 4'd1;

  // A VC holds nothing when it has no credit out and no cell referenced
  wire [3:0] holds_none;
  wire [3:0] eligible;
  wire [3:0] grant;

  genvar v;

  generate
    for (v = 0; v < 4; v = v + 1) begin : credit_check
      wire [1:0] others_empty;
      wire       pool_ok;
      wire       room_ok;
      wire       below_cap;
      wire       below_cap_now;
      wire       below_cap_after;

      assign holds_none[v] = (outstanding[v] == 4'd0) & (references[v] == 12'd0);
      assign others_empty = ((v != 0) ? {1'b0, holds_none[0]} : 2'd0)
                          + ((v != 1) ? {1'b0, holds_none[1]} : 2'd0)
                          + ((v != 2) ? {1'b0, holds_none[2]} : 2'd0)
                          + ((v != 3) ? {1'b0, holds_none[3]} : 2'd0);
      assign pool_ok = free_count > {8'b0, others_empty};
      assign room_ok = ~(slots[0*4+v][4] | slots[1*4+v][4] | slots[2*4+v][4] | slots[3*4+v][4]
                       | slots[4*4+v][4] | slots[5*4+v][4] | slots[6*4+v][4] | slots[7*4+v][4]);
      // A head arriving now hands its credit back in the same cycle
      assign below_cap_now = outstanding[v] < config_cap[v*4 +: 4];
      assign below_cap_after = (outstanding[v] - 4'd1) < config_cap[v*4 +: 4];
      assign below_cap = arrival[v] ? below_cap_after : below_cap_now;
      assign eligible[v] = ready & config_enable & below_cap & room_ok & pool_ok;
      // A credit counts for a head only once its pulse is on in_credit, since the upstream samples it an edge
      // after the credit register loads and outstanding counts it
      assign credit_available[v] = (outstanding[v] != {3'b0, credit[v]});
    end
  endgenerate

  mcr_round_robin #(
    .WIDTH (4)
  ) u_credit_order (
    .clk     (clk),
    .reset   (reset),
    .advance (1'b1),
    .request (eligible),
    .favour  (4'b0),
    .grant   (grant)
  );

  // The first credit is driven after the fourth edge from reset release
  always @(posedge clk) begin
    if (reset)
      ready <= 1'b0;
    else
      ready <= 1'b1;
  end

  always @(posedge clk) begin
    if (reset)
      credit <= 4'b0;
    else
      credit <= grant;
  end

  assign in_credit = credit;

  // Counts
  always @(posedge clk) begin
    if (reset) begin
      free_count <= CELLS;
      for (vc = 0; vc < 4; vc = vc + 1) begin
        outstanding[vc] <= 4'd0;
        references[vc] <= 12'd0;
      end
    end else begin
      free_count <= free_count - {9'b0, |grant} + {6'b0, freed};
      for (vc = 0; vc < 4; vc = vc + 1) begin
        outstanding[vc] <= outstanding[vc] + {3'b0, grant[vc]} - {3'b0, arrival[vc]};
        references[vc] <= references[vc] + (arrival[vc] ? {8'b0, head_references} : 12'd0)
                        - {8'b0, release_count[vc*4 +: 4]};
      end
    end
  end

  // Queue slots per branch and VC: descriptors queued plus credits out
  always @(posedge clk) begin
    for (branch = 0; branch < 8; branch = branch + 1) begin
      for (vc = 0; vc < 4; vc = vc + 1) begin
        if (reset)
          slots[branch*4+vc] <= 5'd0;
        else
          slots[branch*4+vc] <= slots[branch*4+vc] + {4'b0, grant[vc]}
                              - {4'b0, taken_valid[branch] & (taken_vc[branch*2 +: 2] == vc[1:0])}
                              - {4'b0, arrival[vc] & ~head_mask[branch]};
      end
    end
  end

  assign free_cells = free_count;

  assign clock_enable = ~ready | (|credit) | (|eligible) | head_accept | (|release_count) | (|freed)
                      | (|dequeue_valid) | (|taken_valid);

endmodule
