// Lease clock
module atc_lease_clock
  import atc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LEASE_DIV_W-1:0] divisor,
  output logic [EXPIRY_W-1:0]    now,
  output logic                   tick
);

  logic [LEASE_DIV_W-1:0] count_q;
  logic [EXPIRY_W-1:0]    now_q;
  logic                   tick_q;
  logic                   wrap;

  // Compare against the divisor each cycle, so that a smaller divisor takes effect at once
  assign wrap = count_q >= divisor - 1'b1;

  // Count the core cycles of one tick
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (wrap) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + 1'b1;
    end
  end

  // Advance the clock and mark the tick
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now_q <= '0;
    end else if (wrap) begin
      now_q <= now_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_q <= 1'b0;
    end else begin
      tick_q <= wrap;
    end
  end

  assign now = now_q;
  assign tick = tick_q;

endmodule
