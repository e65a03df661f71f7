// One bank arbiter with the read pipelines of eight branches, whose new reads are left free
module arbiter_bound #(
  parameter int TRACK = 5,
  parameter logic [7:0] READERS = 8'hFF,
  parameter bit WRITES = 0,
  parameter int LOSSES = 1,
  parameter int PASSED = 63
) (
  input logic        clk,
  input logic [7:0]  new_valid,
  input logic [7:0]  new_here,
  input logic [63:0] new_row,
  input logic        write_request
);

  logic        reset = 1'b1;
  logic [7:0]  read_grant;
  logic [7:0]  current_valid;
  logic [7:0]  current_here;
  logic [63:0] current_row;
  logic [7:0]  previous_valid;
  logic [7:0]  previous_here;
  logic [63:0] previous_row;
  logic [7:0]  previous_dropped;
  logic [7:0]  live;
  logic [7:0]  retry;
  logic [7:0]  replay;
  logic [5:0]  losses;
  logic [5:0]  passed;

  mcr_bank_arbiter u_arbiter (
    .clk            (clk),
    .reset          (reset),
    .read_request   (current_valid & current_here),
    .read_row       (current_row),
    .read_grant     (read_grant),
    .write_request  (write_request & WRITES),
    .write_row      (8'd0),
    .write_data     (128'd0),
    .held_row       (8'd0),
    .held_data      (128'd0),
    .ram_enable     (),
    .ram_write      (),
    .ram_address    (),
    .ram_write_data (),
    .clock_enable   ()
  );

  // Branch pipelines as in mcr_branch: a lost read goes again at once, the read behind it is
  // dropped and goes again in the cycle after. Reads of other banks always win.
  assign live = previous_valid & ~previous_dropped;
  assign retry = live & previous_here & ~read_grant;
  assign replay = previous_valid & previous_dropped;

  always_ff @(posedge clk) begin
    reset <= 1'b0;
    for (int b = 0; b < 8; b++) begin
      if (reset) begin
        current_valid[b] <= 1'b0;
        previous_valid[b] <= 1'b0;
        previous_dropped[b] <= 1'b0;
      end else begin
        if (retry[b] || replay[b]) begin
          current_valid[b] <= previous_valid[b];
          current_here[b] <= previous_here[b];
          current_row[b*8 +: 8] <= previous_row[b*8 +: 8];
        end else begin
          current_valid[b] <= new_valid[b] & READERS[b];
          current_here[b] <= new_here[b];
          current_row[b*8 +: 8] <= new_row[b*8 +: 8];
        end
        previous_valid[b] <= current_valid[b];
        previous_here[b] <= current_here[b];
        previous_row[b*8 +: 8] <= current_row[b*8 +: 8];
        previous_dropped[b] <= retry[b];
      end
    end
  end

  // Losses of the tracked branch's read at this bank, and grants to others meanwhile
  always_ff @(posedge clk) begin
    if (reset) begin
      losses <= 6'd0;
      passed <= 6'd0;
    end else if (live[TRACK] && previous_here[TRACK] && read_grant[TRACK]) begin
      losses <= 6'd0;
      passed <= 6'd0;
    end else begin
      if (retry[TRACK] && losses != 6'd63)
        losses <= losses + 6'd1;
      if ((losses != 6'd0 || retry[TRACK]) && (|(read_grant & ~(8'd1 << TRACK))) && passed != 6'd63)
        passed <= passed + 6'd1;
    end
  end

  always_comb
    if (!reset) begin
      assert (losses <= LOSSES);
      assert (passed <= PASSED);
    end

endmodule
