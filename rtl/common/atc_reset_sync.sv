// Reset synchronizer
module atc_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  // Assert and release through three stages
  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // Take the pin directly in test mode so that scan controls the reset
  assign rst_n = test_mode ? rst_pin_n : stage3;

endmodule
