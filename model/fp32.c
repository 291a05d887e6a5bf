#include "fp32.h"

#include <string.h>

__extension__ typedef unsigned __int128 u128;

/* FIELDS */
static uint32_t sign_of(uint32_t x) { return x >> 31; }
static uint32_t exponent_of(uint32_t x) { return (x >> 23) & 0xFFu; }
static uint32_t fraction_of(uint32_t x) { return x & 0x7FFFFFu; }

int fp32_is_nan(uint32_t x)
{
    return exponent_of(x) == 0xFFu && fraction_of(x) != 0;
}

int fp32_is_inf(uint32_t x)
{
    return exponent_of(x) == 0xFFu && fraction_of(x) == 0;
}

int fp32_is_zero(uint32_t x)
{
    return exponent_of(x) == 0;
}

uint32_t fp32_neg(uint32_t x)
{
    return x ^ 0x80000000u;
}

uint32_t fp32_abs(uint32_t x)
{
    return x & 0x7FFFFFFFu;
}

uint32_t fp32_from_float(float value)
{
    uint32_t x;
    memcpy(&x, &value, sizeof x);
    return x;
}

float fp32_to_float(uint32_t x)
{
    float value;
    memcpy(&value, &x, sizeof value);
    return value;
}

static uint32_t signed_zero(uint32_t sign)
{
    return sign << 31;
}

/* Shift right, ORing every lost bit into bit 0 */
static u128 shift_right_sticky(u128 value, int amount)
{
    if (amount <= 0)
        return value;
    if (amount >= 128)
        return value != 0;
    return (value >> amount) | ((value & (((u128)1 << amount) - 1)) != 0);
}

static int top_bit(u128 value)
{
    int position = -1;
    while (value != 0) {
        value >>= 1;
        position++;
    }
    return position;
}

/* Round magnitude * 2^scale to 24 bits, then flush or saturate */
static uint32_t round_and_pack(uint32_t sign, u128 magnitude, int scale)
{
    int msb = top_bit(magnitude);
    int shift = msb - 23;
    u128 significand;

    if (shift > 0) {
        u128 remainder = magnitude & (((u128)1 << shift) - 1);
        u128 half = (u128)1 << (shift - 1);
        significand = magnitude >> shift;
        if (remainder > half || (remainder == half && (significand & 1)))
            significand++;
        if (significand >> 24) {
            significand >>= 1;
            shift++;
        }
    } else {
        significand = magnitude << -shift;
    }

    int biased = scale + shift + 23 + 127;
    if (biased >= 0xFF)
        return (sign << 31) | FP32_POSITIVE_INF;
    if (biased < 1)
        return signed_zero(sign);
    return (sign << 31) | ((uint32_t)biased << 23) | ((uint32_t)significand & 0x7FFFFFu);
}

uint32_t fp32_fma(uint32_t a, uint32_t b, uint32_t c)
{
    /* SPECIAL OPERANDS */
    if (fp32_is_nan(a) || fp32_is_nan(b) || fp32_is_nan(c))
        return FP32_CANONICAL_NAN;

    uint32_t product_sign = sign_of(a) ^ sign_of(b);
    uint32_t addend_sign = sign_of(c);
    int product_inf = fp32_is_inf(a) || fp32_is_inf(b);
    int product_zero = fp32_is_zero(a) || fp32_is_zero(b);

    if (product_inf && product_zero)
        return FP32_CANONICAL_NAN;
    if (product_inf) {
        if (fp32_is_inf(c) && addend_sign != product_sign)
            return FP32_CANONICAL_NAN;
        return (product_sign << 31) | FP32_POSITIVE_INF;
    }
    if (fp32_is_inf(c))
        return c;

    if (product_zero) {
        if (fp32_is_zero(c))
            return signed_zero(product_sign & addend_sign);
        return c;
    }

    /* EXACT PRODUCT AND ADDEND */
    u128 product = (u128)(fraction_of(a) | 0x800000u) * (fraction_of(b) | 0x800000u);
    int product_scale = (int)exponent_of(a) + (int)exponent_of(b) - 300;

    if (fp32_is_zero(c))
        return round_and_pack(product_sign, product, product_scale);

    u128 addend = fraction_of(c) | 0x800000u;
    int addend_scale = (int)exponent_of(c) - 150;

    /* ALIGNMENT */
    /* The larger scale keeps 74 guard bits below it, which is enough for the
       sticky bit of the other operand to round correctly after cancellation. */
    int common = (product_scale > addend_scale ? product_scale : addend_scale) - 74;
    u128 product_aligned;
    u128 addend_aligned;
    if (product_scale >= common)
        product_aligned = product << (product_scale - common);
    else
        product_aligned = shift_right_sticky(product, common - product_scale);
    if (addend_scale >= common)
        addend_aligned = addend << (addend_scale - common);
    else
        addend_aligned = shift_right_sticky(addend, common - addend_scale);

    /* SUM */
    u128 magnitude;
    uint32_t sign;
    if (product_sign == addend_sign) {
        magnitude = product_aligned + addend_aligned;
        sign = product_sign;
    } else if (product_aligned > addend_aligned) {
        magnitude = product_aligned - addend_aligned;
        sign = product_sign;
    } else if (addend_aligned > product_aligned) {
        magnitude = addend_aligned - product_aligned;
        sign = addend_sign;
    } else {
        return 0;
    }

    return round_and_pack(sign, magnitude, common);
}

uint32_t fp32_mul(uint32_t a, uint32_t b)
{
    return fp32_fma(a, b, 0x80000000u);
}

uint32_t fp32_add(uint32_t a, uint32_t b)
{
    return fp32_fma(a, FP32_ONE, b);
}

uint32_t fp32_sub(uint32_t a, uint32_t b)
{
    return fp32_fma(a, FP32_ONE, fp32_neg(b));
}
