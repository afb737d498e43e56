// Atomic operation reference model
package atc_ref_pkg;

  import atc_pkg::*;

  typedef logic [DATA_W-1:0] word_t;
  typedef logic [ADDR_W-5:0] word_addr_t;

  // Request legality
  function automatic bit is_illegal(logic [4:0] opcode, logic [3:0] mask, logic [1:0] scope);
    logic [3:0] operation = opcode[3:0];
    bit wide = opcode[OP_SIZE_BIT];

    if (operation > 4'hA) return 1;
    if (operation == OP_FADD[3:0] && wide) return 1;
    if (scope == 2'd3) return 1;
    if (wide && (mask[1] != mask[0] || mask[3] != mask[2])) return 1;
    if (operation == OP_CAS[3:0]) begin
      if (wide) return !(mask == 4'b0011 || mask == 4'b1100);
      return $countones(mask) != 1;
    end
    return 0;
  endfunction

  // Binary32 addition, inputs and results flushed, one quiet NaN
  function automatic logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b);
    logic sign_a, sign_b, sign_big, sign_small;
    logic [7:0] exp_a, exp_b, exp_big, exp_small;
    logic [22:0] frac_a, frac_b;
    logic [63:0] mant_big, mant_small, sum, shifted_out;
    logic [23:0] mantissa;
    int shift, lead, exponent;
    bit round, sticky;

    sign_a = a[31];
    sign_b = b[31];
    exp_a = a[30:23];
    exp_b = b[30:23];
    frac_a = a[22:0];
    frac_b = b[22:0];

    // Take subnormal inputs as zero of the same sign
    if (exp_a == 8'd0) frac_a = '0;
    if (exp_b == 8'd0) frac_b = '0;

    // Resolve special operands
    if ((exp_a == 8'hFF && frac_a != 0) || (exp_b == 8'hFF && frac_b != 0)) return 32'h7FC0_0000;
    if (exp_a == 8'hFF && exp_b == 8'hFF) return (sign_a == sign_b) ? a : 32'h7FC0_0000;
    if (exp_a == 8'hFF) return a;
    if (exp_b == 8'hFF) return b;
    if (exp_a == 8'd0 && exp_b == 8'd0) return {sign_a & sign_b, 31'd0};
    if (exp_a == 8'd0) return b;
    if (exp_b == 8'd0) return a;

    // Order by magnitude
    if ({exp_a, frac_a} >= {exp_b, frac_b}) begin
      sign_big = sign_a;
      exp_big = exp_a;
      mant_big = {40'd1, frac_a};
      sign_small = sign_b;
      exp_small = exp_b;
      mant_small = {40'd1, frac_b};
    end else begin
      sign_big = sign_b;
      exp_big = exp_b;
      mant_big = {40'd1, frac_b};
      sign_small = sign_a;
      exp_small = exp_a;
      mant_small = {40'd1, frac_a};
    end

    // Align with 26 guard bits and fold the lost bits into a sticky bit
    mant_big = mant_big << 26;
    mant_small = mant_small << 26;
    shift = exp_big - exp_small;
    if (shift > 52) begin
      mant_small = 64'd1;
    end else if (shift > 0) begin
      shifted_out = mant_small & ((64'd1 << shift) - 1);
      mant_small = (mant_small >> shift) | 64'(shifted_out != 0);
    end

    sum = (sign_big == sign_small) ? mant_big + mant_small : mant_big - mant_small;
    if (sum == 0) return 32'd0;

    // Normalize: the leading one of an unshifted operand sits at bit 49
    lead = 63;
    while (!sum[lead]) lead--;
    exponent = int'(exp_big) + lead - 49;

    // Round to nearest, ties to even
    mantissa = 24'(sum >> (lead - 23));
    round = sum[lead-24];
    sticky = (sum & ((64'd1 << (lead - 24)) - 1)) != 0;
    if (round && (sticky || mantissa[0])) begin
      mantissa = mantissa + 1;
      if (mantissa == 0) begin
        mantissa = 24'h80_0000;
        exponent++;
      end
    end

    // Saturate or flush
    if (exponent >= 255) return {sign_big, 8'hFF, 23'd0};
    if (exponent <= 0) return {sign_big, 31'd0};
    return {sign_big, 8'(exponent), mantissa[22:0]};
  endfunction

  // One element operation
  function automatic logic [63:0] element_op(logic [3:0] operation, bit wide, logic [63:0] old,
                                             logic [63:0] operand);
    logic [63:0] result;
    logic signed [63:0] old_signed, operand_signed;

    if (!wide) begin
      old = {32'd0, old[31:0]};
      operand = {32'd0, operand[31:0]};
      old_signed = {{32{old[31]}}, old[31:0]};
      operand_signed = {{32{operand[31]}}, operand[31:0]};
    end else begin
      old_signed = old;
      operand_signed = operand;
    end

    case (operation)
      OP_ADD[3:0]: result = old + operand;
      OP_SMIN[3:0]: result = (old_signed < operand_signed) ? old : operand;
      OP_SMAX[3:0]: result = (old_signed > operand_signed) ? old : operand;
      OP_UMIN[3:0]: result = (old < operand) ? old : operand;
      OP_UMAX[3:0]: result = (old > operand) ? old : operand;
      OP_AND[3:0]: result = old & operand;
      OP_OR[3:0]: result = old | operand;
      OP_XOR[3:0]: result = old ^ operand;
      OP_XCHG[3:0]: result = operand;
      OP_FADD[3:0]: result = {32'd0, fp32_add(old[31:0], operand[31:0])};
      default: result = old;
    endcase
    return result;
  endfunction

  // New word after a legal operation
  function automatic word_t execute(word_t old, word_t operand, logic [4:0] opcode, logic [3:0] mask);
    word_t result = old;
    logic [3:0] operation = opcode[3:0];
    bit wide = opcode[OP_SIZE_BIT];
    int element;

    // Compare and swap on the selected element
    if (operation == OP_CAS[3:0]) begin
      if (wide) begin
        element = mask[0] ? 0 : 1;
        if (old[64*element +: 64] == operand[127:64]) result[64*element +: 64] = operand[63:0];
      end else begin
        for (int i = 0; i < 4; i++) begin
          if (mask[i]) element = i;
        end
        if (old[32*element +: 32] == operand[95:64]) result[32*element +: 32] = operand[31:0];
      end
      return result;
    end

    // Update every selected element
    if (wide) begin
      for (int j = 0; j < 2; j++) begin
        if (mask[2*j]) result[64*j +: 64] = element_op(operation, 1'b1, old[64*j +: 64], operand[64*j +: 64]);
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (mask[i]) result[32*i +: 32] = 32'(element_op(operation, 1'b0, {32'd0, old[32*i +: 32]},
                                                         {32'd0, operand[32*i +: 32]}));
      end
    end
    return result;
  endfunction

  // Initial contents of a word, distinct for every address
  function automatic word_t initial_word(word_addr_t address);
    logic [63:0] state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(address);
    word_t result;

    for (int i = 0; i < 2; i++) begin
      state = state + 64'h9E37_79B9_7F4A_7C15;
      state = (state ^ (state >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      state = (state ^ (state >> 27)) * 64'h94D0_49BB_1331_11EB;
      state = state ^ (state >> 31);
      result[64*i +: 64] = state;
    end
    return result;
  endfunction

  // Memory image of 16-byte words
  class atc_memory;
    word_t words[word_addr_t];

    function word_t read(word_addr_t address);
      if (words.exists(address)) return words[address];
      return initial_word(address);
    endfunction

    function void write(word_addr_t address, word_t value);
      words[address] = value;
    endfunction
  endclass

endpackage
