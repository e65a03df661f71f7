module mcr #(
  parameter BANKS = 10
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

  // Core reset
  wire core_reset;

  mcr_reset_sync u_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset)
  );

  // Clock gates of the west units
  wire ingress_clk;
  wire admission_clk;
  wire free_map_clk;
  wire replicator_clk;
  wire reclaimer_clk;
  wire ingress_enable;
  wire admission_enable;
  wire free_map_enable;
  wire replicator_enable;
  wire reclaimer_enable;

  mcr_clock_gate u_ingress_gate (
    .clk         (clk),
    .enable      (ingress_enable | core_reset),
    .test_enable (scan_mode),
    .gated_clk   (ingress_clk)
  );

  mcr_clock_gate u_admission_gate (
    .clk         (clk),
    .enable      (admission_enable | core_reset),
    .test_enable (scan_mode),
    .gated_clk   (admission_clk)
  );

  mcr_clock_gate u_free_map_gate (
    .clk         (clk),
    .enable      (free_map_enable | core_reset),
    .test_enable (scan_mode),
    .gated_clk   (free_map_clk)
  );

  mcr_clock_gate u_replicator_gate (
    .clk         (clk),
    .enable      (replicator_enable | core_reset),
    .test_enable (scan_mode),
    .gated_clk   (replicator_clk)
  );

  mcr_clock_gate u_reclaimer_gate (
    .clk         (clk),
    .enable      (reclaimer_enable | core_reset),
    .test_enable (scan_mode),
    .gated_clk   (reclaimer_clk)
  );

  // Settings and counters
  wire        config_enable;
  wire [15:0] config_cap;
  wire [9:0]  free_cells;
  wire        event_packet;
  wire        event_flit;
  wire        event_link_error;
  wire [3:0]  event_ingress_error;
  wire [7:0]  event_egress_flit;
  wire [7:0]  event_credit_overflow;

  mcr_config u_config (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_mode         (scan_mode),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .event_in_packet   (event_packet),
    .event_in_flit     (event_flit),
    .event_link_error  (event_link_error),
    .event_error       ({|event_credit_overflow, event_ingress_error}),
    .event_egress_flit (event_egress_flit),
    .free_cells        (free_cells),
    .config_enable     (config_enable),
    .config_cap        (config_cap)
  );

  // Ingress
  wire [3:0]       credit_available;
  wire [8:0]       free_cell;
  wire             head_accept;
  wire [1:0]       head_vc;
  wire [2:0]       head_len;
  wire [7:0]       head_mask;
  wire [8:0]       head_cell;
  wire [BANKS-1:0] write_bank;
  wire [7:0]       write_row;
  wire [127:0]     write_data;
  wire [7:0]       held_row;
  wire [127:0]     held_data;
  wire             written_valid;
  wire [1:0]       written_vc;
  wire [8:0]       written_cell;
  wire [2:0]       written_flit;
  wire             ingress_release_valid;
  wire [8:0]       ingress_release_cell;
  wire [1:0]       ingress_release_vc;

  mcr_ingress #(
    .BANKS (BANKS)
  ) u_ingress (
    .clk              (clk),
    .gated_clk        (ingress_clk),
    .reset            (core_reset),
    .in_valid         (in_valid),
    .in_vc            (in_vc),
    .in_head          (in_head),
    .in_tail          (in_tail),
    .in_len           (in_len),
    .in_mask          (in_mask),
    .in_data          (in_data),
    .credit_available (credit_available),
    .free_cell        (free_cell),
    .head_accept      (head_accept),
    .head_vc          (head_vc),
    .head_len         (head_len),
    .head_mask        (head_mask),
    .head_cell        (head_cell),
    .write_bank       (write_bank),
    .write_row        (write_row),
    .write_data       (write_data),
    .held_row         (held_row),
    .held_data        (held_data),
    .written_valid    (written_valid),
    .written_vc       (written_vc),
    .written_cell     (written_cell),
    .written_flit     (written_flit),
    .release_valid    (ingress_release_valid),
    .release_cell     (ingress_release_cell),
    .release_vc       (ingress_release_vc),
    .event_packet     (event_packet),
    .event_flit       (event_flit),
    .event_link_error (event_link_error),
    .event_error      (event_ingress_error),
    .clock_enable     (ingress_enable)
  );

  // Admission
  wire [15:0] release_count;
  wire [3:0]  freed;
  wire [7:0]  dequeue_valid;
  wire [15:0] dequeue_vc;

  mcr_admission #(
    .BANKS (BANKS)
  ) u_admission (
    .clk              (admission_clk),
    .reset            (core_reset),
    .config_enable    (config_enable),
    .config_cap       (config_cap),
    .head_accept      (head_accept),
    .head_vc          (head_vc),
    .head_mask        (head_mask),
    .release_count    (release_count),
    .freed            (freed),
    .dequeue_valid    (dequeue_valid),
    .dequeue_vc       (dequeue_vc),
    .in_credit        (in_credit),
    .credit_available (credit_available),
    .free_cells       (free_cells),
    .clock_enable     (admission_enable)
  );

  // Free map
  wire [32*BANKS-1:0] free_vector;
  wire                free_pending;

  mcr_free_map #(
    .BANKS (BANKS)
  ) u_free_map (
    .clk          (free_map_clk),
    .reset        (core_reset),
    .free_vector  (free_vector),
    .free_pending (free_pending),
    .take         (head_accept),
    .free_cell    (free_cell),
    .clock_enable (free_map_enable)
  );

  // Replicator
  wire [7:0] descriptor_valid;
  wire [1:0] descriptor_vc;
  wire [8:0] descriptor_cell;
  wire [2:0] descriptor_len;
  wire [7:0] descriptor_mask;
  wire       count_valid;
  wire [8:0] count_cell;
  wire [3:0] count_value;

  mcr_replicator u_replicator (
    .clk              (replicator_clk),
    .reset            (core_reset),
    .head_accept      (head_accept),
    .head_vc          (head_vc),
    .head_len         (head_len),
    .head_mask        (head_mask),
    .head_cell        (head_cell),
    .descriptor_valid (descriptor_valid),
    .descriptor_vc    (descriptor_vc),
    .descriptor_cell  (descriptor_cell),
    .descriptor_len   (descriptor_len),
    .descriptor_mask  (descriptor_mask),
    .count_valid      (count_valid),
    .count_cell       (count_cell),
    .count_value      (count_value),
    .clock_enable     (replicator_enable)
  );

  // Reclaimer: ports 0 to 7 are the branches, port 8 the ingress
  wire [7:0]  branch_release_valid;
  wire [71:0] branch_release_cell;
  wire [15:0] branch_release_vc;

  mcr_reclaimer #(
    .BANKS (BANKS)
  ) u_reclaimer (
    .clk           (reclaimer_clk),
    .reset         (core_reset),
    .count_valid   (count_valid),
    .count_cell    (count_cell),
    .count_value   (count_value),
    .release_valid ({ingress_release_valid, branch_release_valid}),
    .release_cell  ({ingress_release_cell, branch_release_cell}),
    .release_vc    ({ingress_release_vc, branch_release_vc}),
    .free_vector   (free_vector),
    .free_pending  (free_pending),
    .release_count (release_count),
    .freed         (freed),
    .clock_enable  (reclaimer_enable)
  );

  // Banks
  wire [8*BANKS-1:0]   branch_read_bank;
  wire [63:0]          branch_read_row;
  wire [8*BANKS-1:0]   bank_grant;
  wire [BANKS*128-1:0] bank_read_data;

  genvar bank;
  genvar branch;

  generate
    for (bank = 0; bank < BANKS; bank = bank + 1) begin : bank_slice
      wire         bank_clk;
      wire         bank_enable;
      wire [7:0]   read_request;
      wire [7:0]   read_grant;
      wire         ram_enable;
      wire         ram_write;
      wire [7:0]   ram_address;
      wire [127:0] ram_write_data;

      for (branch = 0; branch < 8; branch = branch + 1) begin : request
        assign read_request[branch] = branch_read_bank[branch*BANKS+bank];
        assign bank_grant[branch*BANKS+bank] = read_grant[branch];
      end

      mcr_clock_gate u_gate (
        .clk         (clk),
        .enable      (bank_enable | core_reset),
        .test_enable (scan_mode),
        .gated_clk   (bank_clk)
      );

      mcr_bank_arbiter u_arbiter (
        .clk            (bank_clk),
        .reset          (core_reset),
        .read_request   (read_request),
        .read_row       (branch_read_row),
        .read_grant     (read_grant),
        .write_request  (write_bank[bank]),
        .write_row      (write_row),
        .write_data     (write_data),
        .held_row       (held_row),
        .held_data      (held_data),
        .ram_enable     (ram_enable),
        .ram_write      (ram_write),
        .ram_address    (ram_address),
        .ram_write_data (ram_write_data),
        .clock_enable   (bank_enable)
      );

      mcr_bank_ram u_ram (
        .clk        (bank_clk),
        .enable     (ram_enable),
        .write      (ram_write),
        .address    (ram_address),
        .write_data (ram_write_data),
        .read_data  (bank_read_data[bank*128 +: 128])
      );
    end
  endgenerate

  // Branches
  wire [7:0]   eg_valid;
  wire [15:0]  eg_vc;
  wire [7:0]   eg_head;
  wire [7:0]   eg_tail;
  wire [23:0]  eg_len;
  wire [63:0]  eg_mask;
  wire [1023:0] eg_data;
  wire [31:0]  eg_credit;

  assign eg_credit = {eg7_credit, eg6_credit, eg5_credit, eg4_credit, eg3_credit, eg2_credit, eg1_credit, eg0_credit};

  generate
    for (branch = 0; branch < 8; branch = branch + 1) begin : branch_slice
      wire         branch_clk;
      wire         branch_enable;
      wire [127:0] read_data;
      wire         read_hit;
      wire         queue_write;
      wire [4:0]   queue_write_address;
      wire [45:0]  queue_write_data;
      wire [45:0]  queue_write_mask;
      wire         queue_read;
      wire [4:0]   queue_read_address;
      wire [45:0]  queue_read_data;

      mcr_clock_gate u_gate (
        .clk         (clk),
        .enable      (branch_enable | core_reset),
        .test_enable (scan_mode),
        .gated_clk   (branch_clk)
      );

      mcr_read_crossbar #(
        .BANKS (BANKS)
      ) u_crossbar (
        .bank_data (bank_read_data),
        .select    (bank_grant[branch*BANKS +: BANKS]),
        .data      (read_data),
        .hit       (read_hit)
      );

      mcr_branch #(
        .BANKS (BANKS)
      ) u_branch (
        .clk                   (clk),
        .gated_clk             (branch_clk),
        .reset                 (core_reset),
        .descriptor_valid      (descriptor_valid[branch]),
        .descriptor_vc         (descriptor_vc),
        .descriptor_cell       (descriptor_cell),
        .descriptor_len        (descriptor_len),
        .descriptor_mask       (descriptor_mask),
        .written_valid         (written_valid),
        .written_vc            (written_vc),
        .written_cell          (written_cell),
        .written_flit          (written_flit),
        .read_bank             (branch_read_bank[branch*BANKS +: BANKS]),
        .read_row              (branch_read_row[branch*8 +: 8]),
        .read_hit              (read_hit),
        .read_data             (read_data),
        .queue_write           (queue_write),
        .queue_write_address   (queue_write_address),
        .queue_write_data      (queue_write_data),
        .queue_write_mask      (queue_write_mask),
        .queue_read            (queue_read),
        .queue_read_address    (queue_read_address),
        .queue_read_data       (queue_read_data),
        .eg_valid              (eg_valid[branch]),
        .eg_vc                 (eg_vc[branch*2 +: 2]),
        .eg_head               (eg_head[branch]),
        .eg_tail               (eg_tail[branch]),
        .eg_len                (eg_len[branch*3 +: 3]),
        .eg_mask               (eg_mask[branch*8 +: 8]),
        .eg_data               (eg_data[branch*128 +: 128]),
        .eg_credit             (eg_credit[branch*4 +: 4]),
        .release_valid         (branch_release_valid[branch]),
        .release_cell          (branch_release_cell[branch*9 +: 9]),
        .release_vc            (branch_release_vc[branch*2 +: 2]),
        .dequeue_valid         (dequeue_valid[branch]),
        .dequeue_vc            (dequeue_vc[branch*2 +: 2]),
        .event_credit_overflow (event_credit_overflow[branch]),
        .clock_enable          (branch_enable)
      );

      mcr_desc_ram u_queue_ram (
        .clk           (branch_clk),
        .write         (queue_write),
        .write_address (queue_write_address),
        .write_data    (queue_write_data),
        .write_mask    (queue_write_mask),
        .read          (queue_read),
        .read_address  (queue_read_address),
        .read_data     (queue_read_data)
      );
    end
  endgenerate

  assign event_egress_flit = eg_valid;

  // Egress ports
  assign eg0_valid = eg_valid[0];
  assign eg0_vc = eg_vc[1:0];
  assign eg0_head = eg_head[0];
  assign eg0_tail = eg_tail[0];
  assign eg0_len = eg_len[2:0];
  assign eg0_mask = eg_mask[7:0];
  assign eg0_data = eg_data[127:0];

  assign eg1_valid = eg_valid[1];
  assign eg1_vc = eg_vc[3:2];
  assign eg1_head = eg_head[1];
  assign eg1_tail = eg_tail[1];
  assign eg1_len = eg_len[5:3];
  assign eg1_mask = eg_mask[15:8];
  assign eg1_data = eg_data[255:128];

  assign eg2_valid = eg_valid[2];
  assign eg2_vc = eg_vc[5:4];
  assign eg2_head = eg_head[2];
  assign eg2_tail = eg_tail[2];
  assign eg2_len = eg_len[8:6];
  assign eg2_mask = eg_mask[23:16];
  assign eg2_data = eg_data[383:256];

  assign eg3_valid = eg_valid[3];
  assign eg3_vc = eg_vc[7:6];
  assign eg3_head = eg_head[3];
  assign eg3_tail = eg_tail[3];
  assign eg3_len = eg_len[11:9];
  assign eg3_mask = eg_mask[31:24];
  assign eg3_data = eg_data[511:384];

  assign eg4_valid = eg_valid[4];
  assign eg4_vc = eg_vc[9:8];
  assign eg4_head = eg_head[4];
  assign eg4_tail = eg_tail[4];
  assign eg4_len = eg_len[14:12];
  assign eg4_mask = eg_mask[39:32];
  assign eg4_data = eg_data[639:512];

  assign eg5_valid = eg_valid[5];
  assign eg5_vc = eg_vc[11:10];
  assign eg5_head = eg_head[5];
  assign eg5_tail = eg_tail[5];
  assign eg5_len = eg_len[17:15];
  assign eg5_mask = eg_mask[47:40];
  assign eg5_data = eg_data[767:640];

  assign eg6_valid = eg_valid[6];
  assign eg6_vc = eg_vc[13:12];
  assign eg6_head = eg_head[6];
  assign eg6_tail = eg_tail[6];
  assign eg6_len = eg_len[20:18];
  assign eg6_mask = eg_mask[55:48];
  assign eg6_data = eg_data[895:768];

  assign eg7_valid = eg_valid[7];
  assign eg7_vc = eg_vc[15:14];
  assign eg7_head = eg_head[7];
  assign eg7_tail = eg_tail[7];
  assign eg7_len = eg_len[23:21];
  assign eg7_mask = eg_mask[63:56];
  assign eg7_data = eg_data[1023:896];

  // Chains are stitched in the layout
  assign scan_out = 16'b0;

endmodule
