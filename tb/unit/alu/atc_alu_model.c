/* Atomic ALU reference model */
#include <fenv.h>
#include <stdint.h>
#include <stdio.h>
#include <string.h>
#include "svdpi.h"

#ifdef __cplusplus
extern "C" {
#endif

enum {
  OP_ADD = 0x0,
  OP_SMIN = 0x1,
  OP_SMAX = 0x2,
  OP_UMIN = 0x3,
  OP_UMAX = 0x4,
  OP_AND = 0x5,
  OP_OR = 0x6,
  OP_XOR = 0x7,
  OP_XCHG = 0x8,
  OP_CAS = 0x9,
  OP_FADD = 0xA
};

/* Coverage counts */
static struct {
  long fp_sums;
  long fp_subtract;
  long fp_shift[4];
  long fp_inexact;
  long fp_cancel_zero;
  long fp_flushed;
  long fp_overflow;
  long fp_nan;
  long fp_subnormal_input;
  long wide_carry;
  long cas_hit;
  long cas_miss;
} coverage;

/* Flush a subnormal to zero of the same sign */
static uint32_t flush(uint32_t bits) {
  if ((bits & 0x7F800000u) == 0) {
    return bits & 0x80000000u;
  }
  return bits;
}

/* Add in binary32 on the host, which must round to nearest even */
uint32_t atc_fp32_add_model(uint32_t augend, uint32_t addend) {
  volatile float a;
  volatile float b;
  volatile float sum;
  uint32_t a_bits = flush(augend);
  uint32_t b_bits = flush(addend);
  uint32_t bits;

  int a_exponent = (int)((a_bits >> 23) & 0xFF);
  int b_exponent = (int)((b_bits >> 23) & 0xFF);
  int shift = a_exponent > b_exponent ? a_exponent - b_exponent : b_exponent - a_exponent;

  memcpy((void *)&a, &a_bits, 4);
  memcpy((void *)&b, &b_bits, 4);
  feclearexcept(FE_ALL_EXCEPT);
  sum = a + b;
  memcpy(&bits, (const void *)&sum, 4);

  /* Count the cases reached */
  coverage.fp_sums++;
  coverage.fp_subtract += (a_bits ^ b_bits) >> 31;
  coverage.fp_shift[shift == 0 ? 0 : shift == 1 ? 1 : shift < 26 ? 2 : 3]++;
  coverage.fp_inexact += fetestexcept(FE_INEXACT) != 0;
  coverage.fp_subnormal_input += (a_bits != augend) || (b_bits != addend);
  coverage.fp_cancel_zero += (bits & 0x7FFFFFFFu) == 0 && (a_bits & 0x7FFFFFFFu) != 0;
  coverage.fp_flushed += (bits & 0x7F800000u) == 0 && (bits & 0x007FFFFFu) != 0;
  coverage.fp_overflow += fetestexcept(FE_OVERFLOW) != 0;

  if ((bits & 0x7F800000u) == 0x7F800000u && (bits & 0x007FFFFFu) != 0) {
    coverage.fp_nan++;
    return 0x7FC00000u;
  }
  return flush(bits);
}

void atc_alu_model_report(void) {
  printf("model: %ld FP sums, %ld effective subtractions, %ld inexact\n", coverage.fp_sums,
         coverage.fp_subtract, coverage.fp_inexact);
  printf("model: FP exponent difference 0: %ld, 1: %ld, 2 to 25: %ld, 26 and more: %ld\n",
         coverage.fp_shift[0], coverage.fp_shift[1], coverage.fp_shift[2], coverage.fp_shift[3]);
  printf("model: FP cancelled to zero %ld, flushed results %ld, subnormal inputs %ld, overflows %ld, NaN %ld\n",
         coverage.fp_cancel_zero, coverage.fp_flushed, coverage.fp_subnormal_input, coverage.fp_overflow,
         coverage.fp_nan);
  printf("model: 64-bit carries across lanes %ld, CAS hits %ld, CAS misses %ld\n", coverage.wide_carry,
         coverage.cas_hit, coverage.cas_miss);
  fflush(stdout);
}

static uint64_t element_op(int operation, int wide, uint64_t old, uint64_t operand) {
  uint64_t mask = wide ? ~0ull : 0xFFFFFFFFull;
  uint64_t sign = wide ? 0x8000000000000000ull : 0x80000000ull;
  int signed_less = ((old ^ sign) & mask) < ((operand ^ sign) & mask);
  int unsigned_less = old < operand;

  switch (operation) {
    case OP_ADD:
      coverage.wide_carry += wide && ((old & 0xFFFFFFFFull) + (operand & 0xFFFFFFFFull)) >> 32;
      return (old + operand) & mask;
    case OP_SMIN: return signed_less ? old : operand;
    case OP_SMAX: return signed_less ? operand : old;
    case OP_UMIN: return unsigned_less ? old : operand;
    case OP_UMAX: return unsigned_less ? operand : old;
    case OP_AND: return old & operand;
    case OP_OR: return old | operand;
    case OP_XOR: return old ^ operand;
    case OP_XCHG: return operand;
    case OP_FADD: return atc_fp32_add_model((uint32_t)old, (uint32_t)operand);
    default: return old;
  }
}

void atc_alu_model(int opcode, int mask, const svBitVecVal *old, const svBitVecVal *operand,
                   svBitVecVal *result) {
  int operation = opcode & 0xF;
  int wide = (opcode >> 4) & 1;
  int elements = wide ? 2 : 4;
  int width = wide ? 2 : 1;

  for (int i = 0; i < 4; i++) {
    result[i] = old[i];
  }

  for (int e = 0; e < elements; e++) {
    int first = e * width;
    uint64_t old_value = old[first];
    uint64_t operand_value = operand[first];
    uint64_t new_value;

    if (!((mask >> first) & 1)) {
      continue;
    }
    if (wide) {
      old_value |= (uint64_t)old[first + 1] << 32;
      operand_value |= (uint64_t)operand[first + 1] << 32;
    }

    if (operation == OP_CAS) {
      uint64_t compare = wide ? operand[2] | (uint64_t)operand[3] << 32 : operand[2];
      uint64_t swap = wide ? operand[0] | (uint64_t)operand[1] << 32 : operand[0];
      new_value = old_value == compare ? swap : old_value;
      coverage.cas_hit += old_value == compare;
      coverage.cas_miss += old_value != compare;
    } else {
      new_value = element_op(operation, wide, old_value, operand_value);
    }

    result[first] = (uint32_t)new_value;
    if (wide) {
      result[first + 1] = (uint32_t)(new_value >> 32);
    }
  }
}

#ifdef __cplusplus
}
#endif
