// Signals named as the ports of mcr, for an instance connected with .*
logic clk, hclk, rst_n, hresetn;
logic scan_en, scan_mode;
logic [15:0] scan_in, scan_out;
logic in_valid, in_head, in_tail;
logic [1:0] in_vc;
logic [127:0] in_data;
logic [2:0] in_len;
logic [7:0] in_mask;
logic [3:0] in_credit;
logic eg0_valid, eg0_head, eg0_tail; logic [1:0] eg0_vc; logic [2:0] eg0_len; logic [7:0] eg0_mask; logic [127:0] eg0_data; logic [3:0] eg0_credit;
logic eg1_valid, eg1_head, eg1_tail; logic [1:0] eg1_vc; logic [2:0] eg1_len; logic [7:0] eg1_mask; logic [127:0] eg1_data; logic [3:0] eg1_credit;
logic eg2_valid, eg2_head, eg2_tail; logic [1:0] eg2_vc; logic [2:0] eg2_len; logic [7:0] eg2_mask; logic [127:0] eg2_data; logic [3:0] eg2_credit;
logic eg3_valid, eg3_head, eg3_tail; logic [1:0] eg3_vc; logic [2:0] eg3_len; logic [7:0] eg3_mask; logic [127:0] eg3_data; logic [3:0] eg3_credit;
logic eg4_valid, eg4_head, eg4_tail; logic [1:0] eg4_vc; logic [2:0] eg4_len; logic [7:0] eg4_mask; logic [127:0] eg4_data; logic [3:0] eg4_credit;
logic eg5_valid, eg5_head, eg5_tail; logic [1:0] eg5_vc; logic [2:0] eg5_len; logic [7:0] eg5_mask; logic [127:0] eg5_data; logic [3:0] eg5_credit;
logic eg6_valid, eg6_head, eg6_tail; logic [1:0] eg6_vc; logic [2:0] eg6_len; logic [7:0] eg6_mask; logic [127:0] eg6_data; logic [3:0] eg6_credit;
logic eg7_valid, eg7_head, eg7_tail; logic [1:0] eg7_vc; logic [2:0] eg7_len; logic [7:0] eg7_mask; logic [127:0] eg7_data; logic [3:0] eg7_credit;
logic ahb_hsel, ahb_hwrite, ahb_hready, ahb_hreadyout, ahb_hresp;
logic [11:0] ahb_haddr;
logic [1:0] ahb_htrans;
logic [2:0] ahb_hsize;
logic [31:0] ahb_hwdata, ahb_hrdata;

// Idle values on every functional input
task automatic drive_idle();
  {in_valid, in_head, in_tail, in_vc, in_data, in_len, in_mask} = '0;
  {eg0_credit, eg1_credit, eg2_credit, eg3_credit, eg4_credit, eg5_credit, eg6_credit, eg7_credit} = '0;
  {ahb_hsel, ahb_hwrite, ahb_haddr, ahb_htrans, ahb_hsize, ahb_hwdata} = '0;
  ahb_hready = 1'b1;
endtask
