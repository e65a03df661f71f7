module mcr #(
  parameter BANKS = 12
) (
  input          clk,
  input          rst_n,
  input          hclk,
  input          hresetn,

  // Ingress link
  input          in_valid,
  input  [1:0]   in_vc,
  input          in_head,
  input          in_tail,
  input  [2:0]   in_len,
  input  [7:0]   in_mask,
  input  [127:0] in_data,
  output [3:0]   in_credit,

  // Egress link 0
  output         eg0_valid,
  output [1:0]   eg0_vc,
  output         eg0_head,
  output         eg0_tail,
  output [2:0]   eg0_len,
  output [7:0]   eg0_mask,
  output [127:0] eg0_data,
  input  [3:0]   eg0_credit,

  // Egress link 1
  output         eg1_valid,
  output [1:0]   eg1_vc,
  output         eg1_head,
  output         eg1_tail,
  output [2:0]   eg1_len,
  output [7:0]   eg1_mask,
  output [127:0] eg1_data,
  input  [3:0]   eg1_credit,

  // Egress link 2
  output         eg2_valid,
  output [1:0]   eg2_vc,
  output         eg2_head,
  output         eg2_tail,
  output [2:0]   eg2_len,
  output [7:0]   eg2_mask,
  output [127:0] eg2_data,
  input  [3:0]   eg2_credit,

  // Egress link 3
  output         eg3_valid,
  output [1:0]   eg3_vc,
  output         eg3_head,
  output         eg3_tail,
  output [2:0]   eg3_len,
  output [7:0]   eg3_mask,
  output [127:0] eg3_data,
  input  [3:0]   eg3_credit,

  // Egress link 4
  output         eg4_valid,
  output [1:0]   eg4_vc,
  output         eg4_head,
  output         eg4_tail,
  output [2:0]   eg4_len,
  output [7:0]   eg4_mask,
  output [127:0] eg4_data,
  input  [3:0]   eg4_credit,

  // Egress link 5
  output         eg5_valid,
  output [1:0]   eg5_vc,
  output         eg5_head,
  output         eg5_tail,
  output [2:0]   eg5_len,
  output [7:0]   eg5_mask,
  output [127:0] eg5_data,
  input  [3:0]   eg5_credit,

  // Egress link 6
  output         eg6_valid,
  output [1:0]   eg6_vc,
  output         eg6_head,
  output         eg6_tail,
  output [2:0]   eg6_len,
  output [7:0]   eg6_mask,
  output [127:0] eg6_data,
  input  [3:0]   eg6_credit,

  // Egress link 7
  output         eg7_valid,
  output [1:0]   eg7_vc,
  output         eg7_head,
  output         eg7_tail,
  output [2:0]   eg7_len,
  output [7:0]   eg7_mask,
  output [127:0] eg7_data,
  input  [3:0]   eg7_credit,

  // AHB-Lite
  input          ahb_hsel,
  input  [11:0]  ahb_haddr,
  input  [1:0]   ahb_htrans,
  input          ahb_hwrite,
  input  [2:0]   ahb_hsize,
  input  [31:0]  ahb_hwdata,
  input          ahb_hready,
  output         ahb_hreadyout,
  output [31:0]  ahb_hrdata,
  output         ahb_hresp,

  // Scan
  input          scan_en,
  input          scan_mode,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  // Chains are stitched in the layout
  assign scan_out = 16'b0;

endmodule
