#include "fivept.h"
#include "fp32.h"
#include "solver.h"

#include <math.h>
#include <string.h>

static uint64_t state;

static double uniform(double low, double high)
{
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return low + (high - low) * (double)(state >> 11) / 9007199254740992.0;
}

static uint32_t to_bits(double value)
{
    return fp32_from_float((float)value);
}

/* Coefficients of the product of (z - root) and random complex pairs, degree 10 */
static void from_roots(const double *real, int real_count, int pairs_random, uint32_t *words)
{
    long double c[11] = {1.0L};
    int degree = 0;

    for (int i = 0; i < real_count; i++) {
        for (int j = degree + 1; j > 0; j--)
            c[j] = c[j - 1] - real[i] * c[j];
        c[0] = -real[i] * c[0];
        degree++;
    }
    while (degree < 10 && pairs_random) {
        long double re = uniform(-3.0, 3.0);
        long double im = uniform(0.2, 3.0);
        long double next[11] = {0};
        for (int j = 0; j <= degree; j++) {
            next[j + 2] += c[j];
            next[j + 1] += -2 * re * c[j];
            next[j] += (re * re + im * im) * c[j];
        }
        memcpy(c, next, sizeof c);
        degree += 2;
    }
    for (int i = 0; i <= 10; i++)
        words[i] = to_bits((double)c[i]);
}

static void random_rest(uint32_t *words)
{
    for (int i = 11; i < SOLVER_WORDS; i++)
        words[i] = to_bits(uniform(-1.0, 1.0));
}

/* KINDS */
enum {
    KIND_RANDOM,
    KIND_FIVEPT,
    KIND_HALVES,
    KIND_PAIRS,
    KIND_ZERO_BASIS,
    KIND_SUBNORMAL_W,
    KIND_GW_ROOT,
    KIND_ZERO_LEAD,
    KIND_NOT_FINITE,
    KIND_SHARED,
    KIND_WIDE,
    KINDS
};

int solver_kinds(void)
{
    return KINDS;
}

void solver_make_sample(int kind, int number, unsigned int *words)
{
    static const double halves[10] = {-3, -2.5, -2, -1.5, -1, 1, 1.5, 2, 2.5, 3};
    double real[10];
    uint32_t sample[SOLVER_WORDS];

    state = 0x9E3779B97F4A7C15ull ^ ((uint64_t)(number + 1) * 0xD1B54A32D192ED03ull);
    random_rest(sample);
    switch (kind) {
    case KIND_FIVEPT: {
        double x1[5], y1[5], x2[5], y2[5];
        struct fivept_sample built;
        do {
            for (int i = 0; i < 5; i++) {
                x1[i] = uniform(-1, 1);
                y1[i] = uniform(-1, 1);
                x2[i] = uniform(-1, 1);
                y2[i] = uniform(-1, 1);
            }
        } while (fivept_build(x1, y1, x2, y2, &built) != 0);
        fivept_normalise(&built);
        fivept_pack(&built, sample);
        break;
    }
    case KIND_HALVES:
        from_roots(halves, 10, 0, sample);
        break;
    case KIND_PAIRS: {
        static const double centre[5] = {-0.24, -0.12, 0.03, 0.15, 0.27};
        for (int i = 0; i < 5; i++) {
            real[2 * i] = centre[i];
            real[2 * i + 1] = centre[i] + 1e-4;
        }
        from_roots(real, 10, 0, sample);
        break;
    }
    case KIND_ZERO_BASIS:
        from_roots(halves, 6, 1, sample);
        for (int i = 34; i < 70; i++)
            sample[i] = (number & 1) ? 0x80000000u : 0;
        break;
    case KIND_SUBNORMAL_W:
        from_roots(halves, 4, 1, sample);
        for (int i = 34; i < 61; i++)
            sample[i] = 0;
        for (int i = 61; i < 70; i++)
            sample[i] = 0x00400000u | (uint32_t)i;
        break;
    case KIND_GW_ROOT: {
        /* gw = (z - 1)(z^5 + 2 z^3 - z + 3) has small integer coefficients, so gw(1) is exactly zero */
        static const double gw[7] = {-3, 4, -1, -2, 2, -1, 1};
        from_roots(halves, 10, 0, sample);
        for (int i = 0; i < 7; i++)
            sample[27 + i] = to_bits(gw[i]);
        break;
    }
    case KIND_ZERO_LEAD:
        from_roots(halves, 6, 1, sample);
        sample[10] = (number & 1) ? 0x00000001u : 0;
        break;
    case KIND_SHARED:
        /* A pair closer than the last level, searched until the model reports a shared root */
        for (int attempt = 0; attempt < 100000; attempt++) {
            uint16_t candidates[SOLVER_MAX_ROOTS][9];
            struct solver_info info;
            int shared = 0;
            real[0] = uniform(-0.1, 0.1);
            real[1] = real[0] * (1.0 + uniform(1e-8, 1e-6));
            for (int i = 2; i < 10; i++)
                real[i] = uniform(-3.0, 3.0);
            from_roots(real, 10, 0, sample);
            solver_solve(sample, candidates, &info);
            for (int j = 0; j < info.roots; j++)
                shared |= info.status[j] == SOLVER_ROOT_SHARED;
            if (shared)
                break;
        }
        break;
    case KIND_WIDE:
        /* Coefficients of any size, so that the bound clamps and counts overflow */
        for (int i = 0; i <= 10; i++) {
            int exponent = (int)uniform(-60.0, 61.0);
            sample[i] = to_bits(ldexp(uniform(1.0, 2.0), exponent) * (uniform(0, 1) < 0.5 ? -1 : 1));
        }
        break;
    case KIND_NOT_FINITE:
        from_roots(halves, 6, 1, sample);
        sample[number % 10] = (number & 2) ? 0x7FC00000u : 0xFF800000u;
        break;
    default: {
        int count = 2 * (int)uniform(0, 6);
        if (count > 10)
            count = 10;
        for (int i = 0; i < count; i++)
            real[i] = uniform(-8.0, 8.0);
        from_roots(real, count, 1, sample);
        long double scale = uniform(0.5, 2.0) * (uniform(0, 1) < 0.5 ? -1 : 1);
        for (int i = 0; i <= 10; i++)
            sample[i] = to_bits((double)((long double)fp32_to_float(sample[i]) * scale));
        break;
    }
    }
    memcpy(words, sample, sizeof sample);
}

int solver_reference(const unsigned int *words, unsigned short *candidates, int *dropped, int *cycles,
                     int *roots, int *bound)
{
    uint16_t result[SOLVER_MAX_ROOTS][9];
    struct solver_info info;
    int count = solver_solve(words, result, &info);

    memcpy(candidates, result, sizeof result);
    *dropped = info.dropped;
    *cycles = info.cycles;
    *roots = info.roots;
    *bound = info.bound_exponent;
    return count;
}
