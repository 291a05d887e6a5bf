#include <math.h>
#include <stdio.h>
#include <stdlib.h>

#include "fp32.h"

static uint64_t random_state = 0x9E3779B97F4A7C15ull;

static uint32_t next_random(void)
{
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return (uint32_t)(random_state >> 16);
}

static uint32_t random_normal(int low_exponent, int high_exponent)
{
    uint32_t exponent = low_exponent + next_random() % (uint32_t)(high_exponent - low_exponent + 1);
    return (next_random() & 0x80000000u) | (exponent << 23) | (next_random() & 0x7FFFFFu);
}

/* PRODUCT TIES */
/* A product of two significands rounds at bit 22, or at bit 23 from 2^47 up. It is
   an exact tie when the trailing zeros of the significands add up to that bit. A
   near tie takes an odd significand for a and solves for b with its inverse. */
static uint64_t significand_with_zeros(int zeros)
{
    uint64_t value = (0x800000u | (next_random() & 0x7FFFFFu)) >> zeros << zeros;
    return value | (1ull << zeros);
}

static void product_tie(uint32_t *a, uint32_t *b, uint32_t *c)
{
    uint64_t significand_a;
    uint64_t significand_b;
    uint64_t product;
    int round_bit;

    for (;;) {
        round_bit = 22 + (int)(next_random() % 2);
        uint64_t modulus = 1ull << (round_bit + 1);
        if (next_random() % 3 == 0) {
            int64_t offset = (int64_t)(1 + next_random() % 3) << (next_random() % 9);
            if (next_random() & 1)
                offset = -offset;
            significand_a = 0x800001u | (next_random() & 0x7FFFFEu);
            uint64_t inverse = significand_a;
            for (int step = 0; step < 5; step++)
                inverse *= 2 - significand_a * inverse;
            significand_b = (((1ull << round_bit) + (uint64_t)offset) * inverse) & (modulus - 1);
            if (round_bit == 22)
                significand_b |= 0x800000u;
        } else {
            int zeros_a = (int)(next_random() % (uint32_t)(round_bit + 1));
            significand_a = significand_with_zeros(zeros_a);
            significand_b = significand_with_zeros(round_bit - zeros_a);
        }
        product = significand_a * significand_b;
        if (significand_b >> 23 == 1 && (int)(product >> 47) == (round_bit == 23))
            break;
    }

    int distance = 26 + (int)(next_random() % 175);
    int product_exponent = distance + 1 + (int)(next_random() % (uint32_t)(253 - distance));
    int low = product_exponent - 127 < 1 ? 1 : product_exponent - 127;
    int high = product_exponent + 126 > 254 ? 254 : product_exponent + 126;
    uint32_t exponent_a = (uint32_t)(low + (int)(next_random() % (uint32_t)(high - low + 1)));
    uint32_t exponent_b = (uint32_t)product_exponent + 127 - exponent_a;

    *a = (next_random() & 0x80000000u) | exponent_a << 23 | (uint32_t)(significand_a & 0x7FFFFFu);
    *b = (next_random() & 0x80000000u) | exponent_b << 23 | (uint32_t)(significand_b & 0x7FFFFFu);
    *c = random_normal(product_exponent - distance, product_exponent - distance);
}

/* DIRECTED CASES */
struct directed_case {
    uint32_t a, b, c, expected;
};

static const struct directed_case directed[] = {
    {0x3F800000, 0x3F800000, 0x00000000, 0x3F800000},
    {0x7FC00000, 0x3F800000, 0x3F800000, 0x7FC00000},
    {0x3F800000, 0x7F800001, 0x3F800000, 0x7FC00000},
    {0x3F800000, 0x3F800000, 0xFFC12345, 0x7FC00000},
    {0x7F800000, 0x00000000, 0x3F800000, 0x7FC00000},
    {0x00000001, 0xFF800000, 0x3F800000, 0x7FC00000},
    {0x00000000, 0x7F800000, 0x7FC00000, 0x7FC00000},
    {0x7F800000, 0x3F800000, 0xFF800000, 0x7FC00000},
    {0x7F800000, 0xBF800000, 0x7F800000, 0x7FC00000},
    {0x7F800000, 0x3F800000, 0x7F800000, 0x7F800000},
    {0x7F800000, 0xBF800000, 0x3F800000, 0xFF800000},
    {0x3F800000, 0x3F800000, 0x7F800000, 0x7F800000},
    {0x3F800000, 0x3F800000, 0xFF800000, 0xFF800000},
    {0x00000001, 0x3F800000, 0x00000000, 0x00000000},
    {0x00000001, 0x3F800000, 0x80000000, 0x00000000},
    {0x80000001, 0x3F800000, 0x80000000, 0x80000000},
    {0x3F800000, 0x3F800000, 0x007FFFFF, 0x3F800000},
    {0x80000000, 0x3F800000, 0x80000000, 0x80000000},
    {0x00000000, 0xBF800000, 0x80000000, 0x80000000},
    {0x00000000, 0x3F800000, 0x80000000, 0x00000000},
    {0x80000000, 0xBF800000, 0x80000000, 0x00000000},
    {0x00000000, 0x3F800000, 0xC0400000, 0xC0400000},
    {0x3F800000, 0x3F800000, 0xBF800000, 0x00000000},
    {0xBF800000, 0x3F800000, 0x3F800000, 0x00000000},
    {0x7F7FFFFF, 0x40000000, 0x00000000, 0x7F800000},
    {0xFF7FFFFF, 0x40000000, 0x00000000, 0xFF800000},
    {0x7F7FFFFF, 0x3F800000, 0x7F7FFFFF, 0x7F800000},
    {0x7F7FFFFF, 0x3F800000, 0x73000000, 0x7F800000},
    {0x7F7FFFFF, 0x3F800000, 0x72FFFFFF, 0x7F7FFFFF},
    {0x00800000, 0x3F000000, 0x00000000, 0x00000000},
    {0x80800000, 0x3F000000, 0x00000000, 0x80000000},
    {0x00800000, 0x3F800000, 0x00000000, 0x00800000},
    {0x00FFFFFF, 0x3F000000, 0x00000000, 0x00000000},
    {0x00FFFFFF, 0x3F000001, 0x00000000, 0x00800000},
    {0x00800001, 0x3F800000, 0x80800000, 0x00000000},
    {0x3F800000, 0x3F800000, 0x33800000, 0x3F800000},
    {0x3F800001, 0x3F800000, 0x33800000, 0x3F800002},
    {0x3F800001, 0x3F800001, 0xBF800000, 0x34800000},
    {0x33800000, 0x3F800001, 0x3F800000, 0x3F800001},
    {0x337FFFFF, 0x3F800000, 0x3F800000, 0x3F800000},
    {0x0D800000, 0x0D800000, 0x3F800000, 0x3F800000},
    {0x8D800000, 0x0D800000, 0x3F800000, 0x3F800000},
    {0x8D800000, 0x0D800000, 0x3F800001, 0x3F800001},
    {0x7F000000, 0x7F000000, 0xFF7FFFFF, 0x7F800000},
    {0x5AD2E80C, 0xC1100000, 0x2B8F1D72, 0xDC6D450D},
    {0x3F800003, 0x3FC00000, 0x0D800000, 0x3FC00005},
    {0x3F800003, 0x3FC00000, 0x8D800000, 0x3FC00004},
    {0x3F800003, 0x3FC00000, 0x21800000, 0x3FC00005},
};

int main(void)
{
    long failures = 0;

    for (size_t i = 0; i < sizeof directed / sizeof directed[0]; i++) {
        const struct directed_case *t = &directed[i];
        uint32_t y = fp32_fma(t->a, t->b, t->c);
        if (y != t->expected) {
            printf("FAIL directed %zu: fma(%08X, %08X, %08X) = %08X, expected %08X\n",
                   i, t->a, t->b, t->c, y, t->expected);
            failures++;
        }
    }

    /* HOST COMPARISON */
    /* The host keeps subnormal results, so results below 2^-125 are skipped. */
    long compared = 0;
    long skipped = 0;
    for (long i = 0; i < 5000000; i++) {
        uint32_t a, b, c;
        switch (i % 5) {
        case 0:
            a = random_normal(1, 254);
            b = random_normal(1, 254);
            c = random_normal(1, 254);
            break;
        case 1:
            a = random_normal(100, 154);
            b = random_normal(100, 154);
            c = random_normal(80, 174);
            break;
        case 2:
            a = random_normal(120, 134);
            b = random_normal(120, 134);
            c = fp32_neg(fp32_fma(a, b, 0x80000000u)) ^ (next_random() & 0xFu);
            break;
        case 3:
            a = random_normal(120, 134);
            b = random_normal(120, 134);
            c = random_normal(100, 154);
            break;
        default:
            product_tie(&a, &b, &c);
            break;
        }
        uint32_t host = fp32_from_float(fmaf(fp32_to_float(a), fp32_to_float(b), fp32_to_float(c)));
        if (((host >> 23) & 0xFF) < 2 && (host & 0x7FFFFFFFu) != 0) {
            skipped++;
            continue;
        }
        uint32_t y = fp32_fma(a, b, c);
        compared++;
        if (y != host) {
            if (failures < 20)
                printf("FAIL random: fma(%08X, %08X, %08X) = %08X, host %08X\n", a, b, c, y, host);
            failures++;
        }
    }

    printf("directed %zu, compared %ld, skipped %ld, failures %ld\n",
           sizeof directed / sizeof directed[0], compared, skipped, failures);
    return failures != 0;
}
