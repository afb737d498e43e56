// Bank clock gate
module atc_bank_gate (
  input  logic clk,
  input  logic block_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic force_on,
  input  logic lease_tick,
  input  logic lease_live,
  input  logic active,
  input  logic offered,
  input  logic offered_next,
  output logic bank_clk,
  output logic bank_on,
  output logic need
);

  // One cycle more than the bank's own two, because busy arrives here through a column register
  localparam int HOLD_CYCLES = 3;

  logic [1:0] hold;
  logic       hold_start;

  // Keep the bank clocked after a tick or a transfer until its registered busy can follow
  assign hold_start = (lease_tick & lease_live) | offered;
  assign need = hold_start | (hold > 2'd1) | offered_next | active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= '0;
    end else if (hold_start) begin
      hold <= 2'(HOLD_CYCLES);
    end else if (hold != '0) begin
      hold <= hold - 2'd1;
    end
  end

  // Enable the gate one cycle ahead of use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_on <= 1'b1;
    end else begin
      bank_on <= need | force_on;
    end
  end

  atc_clock_gate u_gate (
    .clk(block_clk),
    .enable(bank_on),
    .test_enable(scan_en),
    .gated_clk(bank_clk)
  );

endmodule
