`timescale 1ns/1ps

module rge_tb;

  logic         clk;
  logic         rst_n;
  logic [255:0] rx_tdata;
  logic [31:0]  rx_tkeep;
  logic         rx_tlast;
  logic [7:0]   rx_tuser;
  logic         rx_tvalid;
  logic         rx_tready;
  logic [63:0]  buf_tdata;
  logic         buf_tvalid;
  logic         buf_tready;
  logic [255:0] pay_tdata;
  logic [31:0]  pay_tkeep;
  logic [46:0]  pay_tuser;
  logic         pay_tlast;
  logic         pay_tvalid;
  logic         pay_tready;
  logic [127:0] desc_tdata;
  logic         desc_tvalid;
  logic         desc_tready;
  logic [31:0]  cred_data;
  logic         cred_valid;
  logic         cred_ready;
  logic         scan_clk;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  rge dut (.*);

  // the block's default residue cache size
  rge_bench #(.ENTRIES(4)) bench (.*);

endmodule
