// L2 epoch and drain
module atc_l2_epoch
  import atc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic full_reset,
  input  logic response_sent,
  input  logic fill_last_taken,
  input  logic release_sent,
  output logic epoch,
  output logic draining,
  output logic outstanding_zero
);

  logic                     in_reset;
  logic                     sent;
  logic                     returned;
  logic [OUTSTANDING_W-1:0] outstanding;

  // Register both events, because a core reset must not lose either
  always_ff @(posedge clk) begin
    if (full_reset) begin
      sent <= 1'b0;
      returned <= 1'b0;
    end else begin
      sent <= response_sent;
      returned <= fill_last_taken;
    end
  end

  // Count responses still owed by L2
  assign outstanding_zero = outstanding == '0;

  always_ff @(posedge clk) begin
    if (full_reset) begin
      outstanding <= '0;
    end else if (sent != (returned & !outstanding_zero)) begin
      outstanding <= sent ? outstanding + 1'b1 : outstanding - 1'b1;
    end
  end

  // Flip the epoch as each core reset ends
  always_ff @(posedge clk) begin
    in_reset <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (full_reset) begin
      epoch <= 1'b0;
    end else if (rst_n & in_reset) begin
      epoch <= !epoch;
    end
  end

  // Hold the L2 port from every core reset until RELEASE_ALL is queued
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b1;
    end else if (release_sent) begin
      draining <= 1'b0;
    end
  end

endmodule
