#ifndef FP32_H
#define FP32_H

#include <stdint.h>

#ifdef __cplusplus
extern "C" {
#endif

#define FP32_CANONICAL_NAN 0x7FC00000u
#define FP32_POSITIVE_INF 0x7F800000u
#define FP32_ONE 0x3F800000u

/* Fused a*b + c with flush to zero on inputs and outputs and round to nearest even */
uint32_t fp32_fma(uint32_t a, uint32_t b, uint32_t c);

/* a*b and a + b, each one rounding of the fused operation */
uint32_t fp32_mul(uint32_t a, uint32_t b);
uint32_t fp32_add(uint32_t a, uint32_t b);
uint32_t fp32_sub(uint32_t a, uint32_t b);

int fp32_is_nan(uint32_t x);
int fp32_is_inf(uint32_t x);
int fp32_is_zero(uint32_t x);   /* true for subnormals too */
uint32_t fp32_neg(uint32_t x);
uint32_t fp32_abs(uint32_t x);

/* Host conversions, for tests only */
uint32_t fp32_from_float(float value);
float fp32_to_float(uint32_t x);

#ifdef __cplusplus
}
#endif

#endif
