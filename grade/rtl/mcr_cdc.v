// Register access handshake between the fabric clock and the core clock. The
// fabric raises request with the register index and write data held in its
// own flops, and the core applies the access once, holds the read data and
// raises acknowledge. Both return to zero before the next access, and each
// half is held in reset while either domain is in reset.
module mcr_cdc (
  // Fabric side
  input         hclk,
  input         fabric_reset,
  input         fabric_start,
  input  [4:0]  fabric_index,
  input         fabric_write,
  input  [4:0]  fabric_write_data,
  output        fabric_done,
  output        fabric_read_done,
  output        fabric_abort,
  output [31:0] fabric_read_data,
  output        fabric_core_in_reset,

  // Core side
  input         clk,
  input         core_reset,
  output        core_request,
  output [4:0]  core_index,
  output        core_write,
  output [4:0]  core_write_data,
  input  [31:0] core_read_data,

  input         scan_mode
);

  // Fabric side
  reg         pending;
  reg         request;
  reg  [4:0]  held_index;
  reg         held_write;
  reg  [4:0]  held_write_data;
  reg  [31:0] fabric_read_data_q;

  wire        acknowledge_sync;
  wire        core_in_reset_sync;
  wire        fabric_half_reset;
  wire        launch;
  wire        write_data_clk;
  wire        read_data_clk;

  // Core side
  reg         acknowledge;
  reg  [31:0] held_read_data;

  wire        request_sync;
  wire        fabric_in_reset_sync;
  wire        core_half_reset;
  wire        held_read_data_clk;

  // Reset state of each domain, seen from the other
  mcr_sync u_core_reset_sync (
    .clk   (hclk),
    .reset (1'b0),
    .d     (core_reset),
    .q     (core_in_reset_sync)
  );

  mcr_sync u_fabric_reset_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (fabric_reset),
    .q     (fabric_in_reset_sync)
  );

  assign fabric_half_reset = fabric_reset | core_in_reset_sync;
  assign core_half_reset = core_reset | fabric_in_reset_sync;

  // Fabric half. An acknowledge counts only while the request is up, because
  // the one of the previous access may still be on its way back to zero. A
  // core reset seen before it ends the access with abort.
  assign fabric_done = pending & request & acknowledge_sync & ~core_in_reset_sync;
  assign fabric_read_done = fabric_done & ~held_write;
  assign fabric_abort = pending & core_in_reset_sync;

  always @(posedge hclk) begin
    if (fabric_reset)
      pending <= 1'b0;
    else if (fabric_start)
      pending <= 1'b1;
    else if (fabric_done | fabric_abort)
      pending <= 1'b0;
  end

  always @(posedge hclk) begin
    if (fabric_start) begin
      held_index <= fabric_index;
      held_write <= fabric_write;
    end
  end

  // A new request waits until the previous acknowledge has returned to zero
  assign launch = pending & ~request & ~acknowledge_sync;

  always @(posedge hclk) begin
    if (fabric_half_reset)
      request <= 1'b0;
    else
      request <= launch | (request & ~acknowledge_sync);
  end

  // Write data is taken in the data phase, at the edge where the request
  // rises. The held data has no reset, so that a reset cannot tear it.
  mcr_clock_gate u_write_data_gate (
    .clk         (hclk),
    .enable      (launch),
    .test_enable (scan_mode),
    .gated_clk   (write_data_clk)
  );

  always @(posedge write_data_clk) begin
    if (launch)
      held_write_data <= fabric_write_data;
  end

  mcr_sync u_acknowledge_sync (
    .clk   (hclk),
    .reset (fabric_half_reset),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  mcr_clock_gate u_read_data_gate (
    .clk         (hclk),
    .enable      (fabric_read_done),
    .test_enable (scan_mode),
    .gated_clk   (read_data_clk)
  );

  always @(posedge read_data_clk) begin
    if (fabric_read_done)
      fabric_read_data_q <= held_read_data;
  end

  assign fabric_read_data = fabric_read_data_q;
  assign fabric_core_in_reset = core_in_reset_sync;

  // Core half
  mcr_sync u_request_sync (
    .clk   (clk),
    .reset (core_half_reset),
    .d     (request),
    .q     (request_sync)
  );

  // The synchronizer still shows an old request for two edges into a reset,
  // which must not be taken as a new access
  assign core_request = request_sync & ~acknowledge & ~core_half_reset;
  assign core_index = held_index;
  assign core_write = held_write;
  assign core_write_data = held_write_data;

  always @(posedge clk) begin
    if (core_half_reset)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_sync;
  end

  mcr_clock_gate u_held_read_data_gate (
    .clk         (clk),
    .enable      (core_request),
    .test_enable (scan_mode),
    .gated_clk   (held_read_data_clk)
  );

  always @(posedge held_read_data_clk) begin
    if (core_request)
      held_read_data <= core_read_data;
  end

endmodule
