// Fan-out of each accepted head: its descriptor to every branch in the mask,
// and the reference count of its cell to the reclaimer
module mcr_replicator (
  input            clk,
  input            reset,

  // Head arrival
  input            head_accept,
  input      [1:0] head_vc,
  input      [2:0] head_len,
  input      [7:0] head_mask,
  input      [8:0] head_cell,

  // Descriptor to the branches
  output     [7:0] descriptor_valid,
  output     [1:0] descriptor_vc,
  output     [8:0] descriptor_cell,
  output     [2:0] descriptor_len,
  output     [7:0] descriptor_mask,

  // Reference count of the new saved_cell
  output           count_valid,
  output     [8:0] count_cell,
  output     [3:0] count_value,

  output           clock_enable
);

  reg [7:0] branch_valid;
  reg [1:0] vc;
  reg [8:0] saved_cell;
  reg [2:0] length;
  reg [7:0] mask;
  reg       set_valid;
  reg [3:0] references;

  wire [3:0] population;

  assign population = {3'b0, head_mask[0]} + {3'b0, head_mask[1]} + {3'b0, head_mask[2]} + {3'b0, head_mask[3]}
                    + {3'b0, head_mask[4]} + {3'b0, head_mask[5]} + {3'b0, head_mask[6]} + {3'b0, head_mask[7]};

  always @(posedge clk) begin
    if (reset) begin
      branch_valid <= 8'b0;
      set_valid <= 1'b0;
    end else begin
      branch_valid <= head_accept ? head_mask : 8'b0;
      set_valid <= head_accept;
    end
  end

  // Each branch still to read the saved_cell, and the ingress until the tail is written
  always @(posedge clk) begin
    if (head_accept) begin
      vc <= head_vc;
      saved_cell <= head_cell;
      length <= head_len;
      mask <= head_mask;
      references <= population + 4'd1;
    end
  end

  assign descriptor_valid = branch_valid;
  assign descriptor_vc = vc;
  assign descriptor_cell = saved_cell;
  assign descriptor_len = length;
  assign descriptor_mask = mask;

  assign count_valid = set_valid;
  assign count_cell = saved_cell;
  assign count_value = references;

  assign clock_enable = head_accept | set_valid;

endmodule
