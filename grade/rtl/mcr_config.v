// AHB-Lite slave for the configuration registers. ID and STATUS answer at
// once on the fabric clock. Core-side registers are reached through the
// clock crossing, with wait states until the core acknowledges, and end with
// an ERROR response when the core is or goes into reset.
module mcr_config (
  input         hclk,
  input         hresetn,
  input         clk,
  input         core_reset,
  input         scan_mode,

  // AHB-Lite
  input         ahb_hsel,
  input  [11:0] ahb_haddr,
  // NONSEQ and SEQ are served alike, as are IDLE and BUSY, and no register
  // keeps a write data bit above 4, so htrans[0] and hwdata[31:5] go unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input         ahb_hwrite,
  input  [2:0]  ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input         ahb_hready,
  output        ahb_hreadyout,
  output [31:0] ahb_hrdata,
  output        ahb_hresp,

  // Core events and state
  input         event_in_packet,
  input         event_in_flit,
  input         event_link_error,
  input  [4:0]  event_error,
  input  [7:0]  event_egress_flit,
  input  [9:0]  free_cells,

  // Settings
  output        config_enable,
  output [15:0] config_cap
);

  localparam [31:0] ID_VALUE = 32'h4D43_5201;

  wire        fabric_reset;
  wire        transfer;
  wire        word_access;
  wire        id_hit;
  wire        status_hit;
  wire [4:0]  core_index;
  wire        core_hit;
  wire        transfer_error;
  wire        core_start;

  reg         ready;
  reg         response;
  reg         id_read;
  reg         status_read;
  reg         core_read;

  wire        fabric_done;
  wire        fabric_read_done;
  wire        fabric_abort;
  wire [31:0] fabric_read_data;
  wire        core_in_reset;

  wire        request;
  wire [4:0]  request_index;
  wire        request_write;
  wire [4:0]  request_write_data;
  wire [31:0] request_read_data;

  // hresetn is timed as an AHB input and used as a synchronous reset, so that
  // the slave takes a transfer in the first cycle after it
  assign fabric_reset = ~hresetn;

  // Address phase
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign word_access = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);
  assign id_hit = (ahb_haddr[11:2] == 10'h000);
  assign status_hit = (ahb_haddr[11:2] == 10'h001);

  // Core-side registers at 0x100 to 0x15C, with holes at 0x10C and 0x12C to 0x13C
  assign core_index = ahb_haddr[6:2];
  assign core_hit = (ahb_haddr[11:7] == 5'b00010) &
                    (core_index != 5'd3) &
                    ((core_index < 5'd11) | (core_index[4:3] == 2'b10));

  assign transfer_error = transfer &
                          (~word_access | ~(id_hit | status_hit | core_hit) | (core_hit & core_in_reset));
  assign core_start = transfer & word_access & core_hit & ~core_in_reset & ready;

  // Data phase. Ready and response make four states: ready, waiting for the
  // core, and the two cycles of an ERROR response.
  always @(posedge hclk) begin
    if (fabric_reset) begin
      ready <= 1'b1;
      response <= 1'b0;
    end else if (!ready && response) begin
      ready <= 1'b1;
    end else if (!ready) begin
      ready <= fabric_done;
      response <= fabric_abort;
    end else begin
      ready <= ~(transfer_error | core_start);
      response <= transfer_error;
    end
  end

  always @(posedge hclk) begin
    if (fabric_reset) begin
      id_read <= 1'b0;
      status_read <= 1'b0;
      core_read <= 1'b0;
    end else begin
      id_read <= ready & transfer & word_access & ~ahb_hwrite & id_hit;
      status_read <= ready & transfer & word_access & ~ahb_hwrite & status_hit;
      core_read <= fabric_read_done;
    end
  end

  assign ahb_hreadyout = ready;
  assign ahb_hresp = response;
  assign ahb_hrdata = ({32{id_read}} & ID_VALUE) |
                      {31'd0, status_read & core_in_reset} |
                      ({32{core_read}} & fabric_read_data);

  // Clock crossing
  mcr_cdc u_cdc (
    .hclk                 (hclk),
    .fabric_reset         (fabric_reset),
    .fabric_start         (core_start),
    .fabric_index         (core_index),
    .fabric_write         (ahb_hwrite),
    .fabric_write_data    (ahb_hwdata[4:0]),
    .fabric_done          (fabric_done),
    .fabric_read_done     (fabric_read_done),
    .fabric_abort         (fabric_abort),
    .fabric_read_data     (fabric_read_data),
    .fabric_core_in_reset (core_in_reset),
    .clk                  (clk),
    .core_reset           (core_reset),
    .core_request         (request),
    .core_index           (request_index),
    .core_write           (request_write),
    .core_write_data      (request_write_data),
    .core_read_data       (request_read_data),
    .scan_mode            (scan_mode)
  );

  // Core-side registers
  mcr_core_registers u_core_registers (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_mode         (scan_mode),
    .request           (request),
    .index             (request_index),
    .write             (request_write),
    .write_data        (request_write_data),
    .read_data         (request_read_data),
    .event_in_packet   (event_in_packet),
    .event_in_flit     (event_in_flit),
    .event_link_error  (event_link_error),
    .event_error       (event_error),
    .event_egress_flit (event_egress_flit),
    .free_cells        (free_cells),
    .config_enable     (config_enable),
    .config_cap        (config_cap)
  );

endmodule
