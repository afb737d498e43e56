// Reset distribution stage
module atc_reset_stage (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage;
  logic test_mode_n;

  // Retime the reset near its loads
  always_ff @(posedge clk) begin
    stage <= rst_in_n;
  end

  // Pass the incoming reset in test mode, which is then the pin through every stage above.
  // Kit cells keep the bypass whole, as in the synchronizer.
  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(rst_in_n),
    .B1(test_mode_n),
    .B2(stage),
    .Y(rst_n)
  );

endmodule
