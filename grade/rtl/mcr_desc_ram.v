// Descriptor queue store of one branch: 32 words of 46 bits, one read and one masked write port
module mcr_desc_ram (
  input         clk,
  input         write,
  input  [4:0]  write_address,
  input  [45:0] write_data,
  input  [45:0] write_mask,
  input         read,
  input  [4:0]  read_address,
  output [45:0] read_data
);

  fakeregfile_32x46 u_macro (
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
