// Round-robin arbiter
module atc_round_robin #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic [N-1:0] request,
  output logic [N-1:0] grant
);

  logic [N-1:0] priority_mask;
  logic [N-1:0] masked;
  logic [N-1:0] first_masked;
  logic [N-1:0] first_any;
  logic [N-1:0] above;
  logic         seen_masked;
  logic         seen_any;

  assign masked = request & priority_mask;

  // Pick the lowest request above the last grant, else the lowest of all
  always_comb begin
    seen_masked = 1'b0;
    seen_any = 1'b0;
    for (int i = 0; i < N; i++) begin
      first_masked[i] = masked[i] & !seen_masked;
      first_any[i] = request[i] & !seen_any;
      seen_masked = seen_masked | masked[i];
      seen_any = seen_any | request[i];
    end
  end

  assign grant = enable ? (seen_masked ? first_masked : first_any) : '0;

  // Move the priority past the granted request
  always_comb begin
    for (int i = 0; i < N; i++) begin
      above[i] = |(grant & ((N'(1) << i) - N'(1)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (|grant) begin
      priority_mask <= above;
    end
  end

endmodule
