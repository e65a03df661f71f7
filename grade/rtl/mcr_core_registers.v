// Core-side registers and event counters. An access arrives from the clock
// crossing as a one-cycle request, with the register index, direction and
// write data held still, and the read value is taken in the same cycle. No
// register keeps a write data bit above 4, so only bits 4:0 cross. Each
// counter, and the control group, has a clock gate of its own that opens for
// an event, an access or the core reset.
module mcr_core_registers (
  input         clk,
  input         core_reset,
  input         scan_mode,

  // Access from the crossing
  input         request,
  input  [4:0]  index,
  input         write,
  input  [4:0]  write_data,
  output [31:0] read_data,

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

  localparam COUNTERS = 11;

  // Register index (word offset from 0x100)
  localparam [4:0] INDEX_CTRL = 5'd0;
  localparam [4:0] INDEX_ERROR = 5'd1;
  localparam [4:0] INDEX_FREE_CELLS = 5'd2;
  localparam [4:0] INDEX_CAP0 = 5'd4;

  // IN_PACKETS, IN_FLITS, LINK_ERRORS, EG_FLITS0 to EG_FLITS7
  localparam [5*COUNTERS-1:0] COUNTER_INDEX = {
    5'd23, 5'd22, 5'd21, 5'd20, 5'd19, 5'd18, 5'd17, 5'd16, 5'd10, 5'd9, 5'd8
  };

  wire                    write_request;
  reg  [COUNTERS-1:0]     events;
  reg  [4:0]              error_events;
  wire [32*COUNTERS-1:0]  counts;

  reg                     enable;
  wire [15:0]             cap;
  reg  [4:0]              error;
  wire                    control_clk;
  reg  [31:0]             read_value;

  integer n;

  assign write_request = request & write;

  // Event inputs are registered first, because they arrive from across the die
  always @(posedge clk) begin
    events <= {event_egress_flit, event_link_error, event_in_flit, event_in_packet};
    error_events <= event_error;
  end

  // Counters, each on its own gated clock
  genvar k;
  generate
    for (k = 0; k < COUNTERS; k = k + 1) begin : g_counter
      localparam [4:0] INDEX = COUNTER_INDEX[5*k +: 5];

      wire        clear;
      wire        counter_clk;
      reg  [31:0] count;
      reg         low_full;

      assign clear = write_request & (index == INDEX);

      mcr_clock_gate u_gate (
        .clk         (clk),
        .enable      (core_reset | clear | events[k]),
        .test_enable (scan_mode),
        .gated_clk   (counter_clk)
      );

      // A write clears the counter and drops an event of the same cycle. The
      // increment is split in halves to be short, and low_full, which is set
      // exactly when the low half is all ones, carries into the high half.
      always @(posedge counter_clk) begin
        if (core_reset | clear) begin
          count <= 32'd0;
          low_full <= 1'b0;
        end else if (events[k]) begin
          count[15:0] <= count[15:0] + 16'd1;
          low_full <= (count[15:0] == 16'hfffe);
          if (low_full)
            count[31:16] <= count[31:16] + 16'd1;
        end
      end

      assign counts[32*k +: 32] = count;
    end
  endgenerate

  // CTRL, CAP and ERROR
  mcr_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (core_reset | write_request | (|error_events)),
    .test_enable (scan_mode),
    .gated_clk   (control_clk)
  );

  always @(posedge control_clk) begin
    if (core_reset)
      enable <= 1'b1;
    else if (write_request & (index == INDEX_CTRL))
      enable <= write_data[0];
  end

  genvar v;
  generate
    for (v = 0; v < 4; v = v + 1) begin : g_cap
      localparam [4:0] INDEX = INDEX_CAP0 + v;

      reg [3:0] limit;

      always @(posedge control_clk) begin
        if (core_reset)
          limit <= 4'd4;
        else if (write_request & (index == INDEX))
          limit <= write_data[3:0];
      end

      assign cap[4*v +: 4] = limit;
    end
  endgenerate

  // Write one to clear. An error of the same cycle keeps its bit set.
  always @(posedge control_clk) begin
    if (core_reset)
      error <= 5'd0;
    else if (write_request & (index == INDEX_ERROR))
      error <= (error & ~write_data[4:0]) | error_events;
    else
      error <= error | error_events;
  end

  // Read
  always @(*) begin
    case (index)
      INDEX_CTRL:       read_value = {31'd0, enable};
      INDEX_ERROR:      read_value = {27'd0, error};
      INDEX_FREE_CELLS: read_value = {22'd0, free_cells};
      INDEX_CAP0:       read_value = {28'd0, cap[3:0]};
      INDEX_CAP0 + 1:   read_value = {28'd0, cap[7:4]};
      INDEX_CAP0 + 2:   read_value = {28'd0, cap[11:8]};
      INDEX_CAP0 + 3:   read_value = {28'd0, cap[15:12]};
      default:          read_value = 32'd0;
    endcase
    for (n = 0; n < COUNTERS; n = n + 1) begin
      if (index == COUNTER_INDEX[5*n +: 5])
        read_value = counts[32*n +: 32];
    end
  end

  assign read_data = read_value;
  assign config_enable = enable;
  assign config_cap = cap;

endmodule
