// Reset synchronizer
module atc_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic              stage1;
  logic [STAGES-1:0] stage;
  logic              test_mode_n;

  // Assert and release through the stages, the first kept by name for the scan flow
  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
  end

  assign stage[0] = stage1;

  for (genvar s = 1; s < STAGES; s++) begin : g_stage
    always_ff @(posedge clk) begin
      stage[s] <= stage[s-1];
    end
  end

  // Take the pin directly in test mode so that scan controls the reset.
  // The bypass is built from kit cells so that synthesis cannot merge it into other logic, and the
  // timer can then cut the pin's path through it when test_mode is held low.
  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(rst_pin_n),
    .B1(test_mode_n),
    .B2(stage[STAGES-1]),
    .Y(rst_n)
  );

endmodule
