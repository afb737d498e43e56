// FP32 add normalization and rounding
module atc_fp32_add_round (
  input  logic        sign,
  input  logic        subtract,
  input  logic        nan,
  input  logic        infinite,
  input  logic [7:0]  exponent,
  input  logic [23:0] large_significand,
  input  logic [25:0] small_significand,
  input  logic        sticky,
  output logic [31:0] result
);

  logic [27:0] large_extended;
  logic [27:0] small_extended;
  logic [27:0] sum;
  logic        carry;
  logic [4:0]  leading_zeros;
  logic        zero;
  logic [25:0] normalized;
  logic [22:0] significand;
  logic        guard;
  logic        below_guard;
  logic        round_up;
  logic [9:0]  exponent_normalized;
  logic        underflow;
  logic        overflow;
  logic [30:0] rounded;

  // Add or subtract the aligned significands
  // The larger magnitude is always on the left, so a difference is never negative.
  assign large_extended = {1'b0, large_significand, 3'b000};
  assign small_extended = {1'b0, small_significand, sticky};
  assign sum = subtract ? large_extended - small_extended : large_extended + small_extended;
  assign carry = sum[27];

  // Count leading zeros
  always_comb begin
    leading_zeros = 5'd0;
    for (int i = 0; i <= 26; i++) begin
      if (sum[i]) begin
        leading_zeros = 5'(26 - i);
      end
    end
  end
  assign zero = ~|sum;

  // Normalize
  assign normalized = sum[25:0] << leading_zeros;
  assign significand = carry ? sum[26:4] : normalized[25:3];
  assign guard = carry ? sum[3] : normalized[2];
  assign below_guard = carry ? (|sum[2:0]) : (|normalized[1:0]);
  assign exponent_normalized = carry ? {2'b00, exponent} + 10'd1 : {2'b00, exponent} - {5'd0, leading_zeros};

  // Round to nearest even, carrying into the exponent
  // A result below the normal range is exact, so flushing it before rounding loses nothing.
  assign underflow = $signed(exponent_normalized) <= 0;
  assign overflow = exponent_normalized == 10'd255;
  assign round_up = guard && (below_guard || significand[0]);
  assign rounded = {exponent_normalized[7:0], significand} + {30'd0, round_up};

  // Pack
  always_comb begin
    if (nan) begin
      result = 32'h7FC0_0000;
    end else if (infinite || overflow) begin
      result = {sign, 8'hFF, 23'd0};
    end else if (zero) begin
      result = {sign && !subtract, 31'd0};
    end else if (underflow) begin
      result = {sign, 31'd0};
    end else begin
      result = {sign, rounded};
    end
  end

endmodule
