// Atomic ALU lane
module atc_alu_lane
  import atc_pkg::*;
(
  input  logic        clk,
  input  logic        load,
  input  logic [3:0]  operation,
  input  logic        selected,
  input  logic        signed_compare,
  input  logic [31:0] old,
  input  logic [31:0] operand,
  input  logic [31:0] swap_value,
  input  logic [31:0] compare_value,
  input  logic        carry_in,
  output logic        carry_out,
  output logic        less,
  output logic        equal,
  output logic        match,
  input  logic        element_less,
  input  logic        element_match,
  output logic [31:0] result
);

  logic        is_fadd;
  logic [31:0] sum;
  logic [31:0] integer_value;
  logic [31:0] next_value;
  logic        fp_next;
  logic        fp_taken;
  logic [31:0] held_value;
  logic [31:0] fp_result;
  logic        fp_sign;
  logic        fp_subtract;
  logic        fp_nan;
  logic        fp_infinite;
  logic [7:0]  fp_exponent;
  logic [23:0] fp_large;
  logic [25:0] fp_small;
  logic        fp_sticky;
  logic        aligned_sign;
  logic        aligned_subtract;
  logic        aligned_nan;
  logic        aligned_infinite;
  logic [7:0]  aligned_exponent;
  logic [23:0] aligned_large;
  logic [25:0] aligned_small;
  logic        aligned_sticky;

  // Add and compare
  assign is_fadd = operation == OP_FADD[3:0];
  assign {carry_out, sum} = {1'b0, old} + {1'b0, operand} + {32'd0, carry_in};
  assign less = $signed({signed_compare && old[31], old}) < $signed({signed_compare && operand[31], operand});
  assign equal = old == operand;
  assign match = old == compare_value;

  // Select the integer result
  always_comb begin
    case (operation)
      OP_ADD[3:0]: integer_value = sum;
      OP_SMIN[3:0], OP_UMIN[3:0]: integer_value = element_less ? old : operand;
      OP_SMAX[3:0], OP_UMAX[3:0]: integer_value = element_less ? operand : old;
      OP_AND[3:0]: integer_value = old & operand;
      OP_OR[3:0]: integer_value = old | operand;
      OP_XOR[3:0]: integer_value = old ^ operand;
      OP_XCHG[3:0]: integer_value = operand;
      OP_CAS[3:0]: integer_value = element_match ? swap_value : old;
      default: integer_value = old;
    endcase
  end
  assign next_value = selected ? integer_value : old;
  assign fp_next = selected && is_fadd;

  // Align the FP operands
  atc_fp32_add_align u_align (
    .augend(old),
    .addend(operand),
    .sign(aligned_sign),
    .subtract(aligned_subtract),
    .nan(aligned_nan),
    .infinite(aligned_infinite),
    .exponent(aligned_exponent),
    .large_significand(aligned_large),
    .small_significand(aligned_small),
    .sticky(aligned_sticky)
  );

  // Register the integer result or the aligned FP operands
  always_ff @(posedge clk) begin
    if (load) begin
      fp_taken <= fp_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load && !fp_next) begin
      held_value <= next_value;
    end
  end

  always_ff @(posedge clk) begin
    if (load && fp_next) begin
      fp_sign <= aligned_sign;
      fp_subtract <= aligned_subtract;
      fp_nan <= aligned_nan;
      fp_infinite <= aligned_infinite;
      fp_exponent <= aligned_exponent;
      fp_large <= aligned_large;
      fp_small <= aligned_small;
      fp_sticky <= aligned_sticky;
    end
  end

  // Normalize, round and select
  atc_fp32_add_round u_round (
    .sign(fp_sign),
    .subtract(fp_subtract),
    .nan(fp_nan),
    .infinite(fp_infinite),
    .exponent(fp_exponent),
    .large_significand(fp_large),
    .small_significand(fp_small),
    .sticky(fp_sticky),
    .result(fp_result)
  );

  assign result = fp_taken ? fp_result : held_value;

endmodule
