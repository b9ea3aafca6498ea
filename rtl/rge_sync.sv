module rge_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n,
  output logic rst
);

  logic stage_1;
  logic stage_2;

  // two-flop synchronizer on the deassertion; scan flops have no asynchronous reset,
  // so assertion also waits for the clock, and the minimum reset length covers it
  always_ff @(posedge clk) begin
    stage_1 <= !rst_n;
    stage_2 <= stage_1;
  end

  // the tester drives reset directly in test mode
  assign rst = test_mode ? !rst_n : stage_2;

endmodule
