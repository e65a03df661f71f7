// Types shared by the testbench models
`timescale 1ns/1ps
package mcr_tb_pkg;

  // A packet as the upstream sends it, with the head and tail bits of each flit
  typedef struct packed {
    logic [2:0] len;
    logic [7:0] mask;
    logic [7:0] head_bits;
    logic [7:0] tail_bits;
    logic       uncredited;
    logic       orphan;
  } packet_t;

  typedef struct packed {
    logic [1:0]  trans;
    logic        sel;
    logic [11:0] addr;
    logic        write;
    logic [2:0]  size;
    logic [31:0] wdata;
  } request_t;

endpackage
