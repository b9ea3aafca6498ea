module rge_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic core_clk
);

  // test_mode is static within a mode, so the select never switches under a running clock
  assign core_clk = test_mode ? scan_clk : clk;

endmodule
