// FP32 add alignment
module atc_fp32_add_align (
  input  logic [31:0] augend,
  input  logic [31:0] addend,
  output logic        sign,
  output logic        subtract,
  output logic        nan,
  output logic        infinite,
  output logic [7:0]  exponent,
  output logic [23:0] large_significand,
  output logic [25:0] small_significand,
  output logic        sticky
);

  logic [7:0] augend_exponent;
  logic [7:0] addend_exponent;
  logic       augend_normal;
  logic       addend_normal;
  logic       augend_special;
  logic       addend_special;
  logic [23:0] augend_significand;
  logic [23:0] addend_significand;
  logic       augend_larger;
  logic [7:0] forward_difference;
  logic [7:0] reverse_difference;
  logic [7:0] difference;
  logic [4:0] shift;
  logic [23:0] small_unshifted;
  logic [54:0] aligned;

  // Unpack with subnormal inputs read as zero
  assign augend_exponent = augend[30:23];
  assign addend_exponent = addend[30:23];
  assign augend_normal = |augend_exponent;
  assign addend_normal = |addend_exponent;
  assign augend_special = &augend_exponent;
  assign addend_special = &addend_exponent;
  assign augend_significand = augend_normal ? {1'b1, augend[22:0]} : 24'd0;
  assign addend_significand = addend_normal ? {1'b1, addend[22:0]} : 24'd0;

  // Classify special results
  assign nan = (augend_special && (|augend[22:0]))
            || (addend_special && (|addend[22:0]))
            || (augend_special && addend_special && (augend[31] != addend[31]));
  assign infinite = augend_special || addend_special;

  // Order by magnitude
  // A subnormal input has a zero exponent field, so comparing the raw fields still orders it
  // below every normal number, and the order between two such inputs does not matter.
  assign augend_larger = augend[30:0] >= addend[30:0];
  assign forward_difference = augend_exponent - addend_exponent;
  assign reverse_difference = addend_exponent - augend_exponent;
  assign difference = augend_larger ? forward_difference : reverse_difference;
  assign shift = (|difference[7:5]) ? 5'd31 : difference[4:0];

  assign sign = augend_larger ? augend[31] : addend[31];
  assign subtract = augend[31] != addend[31];
  assign exponent = augend_larger ? augend_exponent : addend_exponent;
  assign large_significand = augend_larger ? augend_significand : addend_significand;
  assign small_unshifted = augend_larger ? addend_significand : augend_significand;

  // Align the smaller significand with guard, round and sticky
  assign aligned = {small_unshifted, 31'd0} >> shift;
  assign small_significand = aligned[54:29];
  assign sticky = |aligned[28:0];

endmodule
