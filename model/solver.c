#include "solver.h"
#include "fp32.h"

#include <string.h>

#define NEGATIVE_ZERO 0x80000000u

/* WORD OFFSETS */
#define WORD_F 0
#define WORD_GX 11
#define WORD_GY 19
#define WORD_GW 27
#define WORD_BASIS 34

static uint32_t fma3(uint32_t a, uint32_t b, uint32_t c)
{
    return fp32_fma(a, b, c);
}

static uint32_t multiply(uint32_t a, uint32_t b)
{
    return fp32_fma(a, b, NEGATIVE_ZERO);
}

static uint32_t exponent_field(uint32_t x)
{
    return (x >> 23) & 0xFFu;
}

static int is_bad_lead(uint32_t x)
{
    return exponent_field(x) == 0 || exponent_field(x) == 0xFFu;
}

static uint32_t power_of_two(int exponent)
{
    return (uint32_t)(exponent + 127) << 23;
}

/* Exact FP32 of 1..10 */
static uint32_t small_integer(uint32_t n)
{
    int top = 31 - __builtin_clz(n);
    return (uint32_t)(top + 127) << 23 | ((n << (23 - top)) & 0x7FFFFFu);
}

/* RECIPROCAL */
static uint32_t seed_entry(uint32_t index)
{
    uint32_t divisor = 257 + 2 * index;
    return (262144u + divisor) / (2 * divisor) - 256;
}

uint32_t solver_seed(uint32_t x)
{
    uint32_t sign = x & 0x80000000u;
    uint32_t exponent = exponent_field(x);

    if (exponent == 0xFFu && (x & 0x7FFFFFu) != 0)
        return FP32_CANONICAL_NAN;
    if (exponent == 0xFFu)
        return sign;
    if (exponent == 0)
        return sign | FP32_POSITIVE_INF;
    if (exponent >= 253)
        return sign;
    return sign | ((253 - exponent) << 23) | (seed_entry((x >> 16) & 0x7Fu) << 15);
}

uint32_t solver_reciprocal(uint32_t x)
{
    uint32_t r = solver_seed(x);

    for (int step = 0; step < 2; step++) {
        uint32_t error = fma3(fp32_neg(x), r, FP32_ONE);
        r = fma3(r, error, r);
    }
    return r;
}

/* Q1.14 rounding to nearest even with saturation */
uint16_t solver_q14(uint32_t x)
{
    uint32_t exponent = exponent_field(x);
    uint32_t negative = x >> 31;
    uint32_t magnitude;

    if (exponent == 0)
        return 0;
    if (exponent >= 136) {
        magnitude = 0xFFFFu;
    } else {
        uint32_t mantissa = (x & 0x7FFFFFu) | 0x800000u;
        uint32_t shift = 136 - exponent;
        if (shift > 25) {
            magnitude = 0;
        } else {
            uint32_t kept = mantissa >> shift;
            uint32_t rest = mantissa & ((1u << shift) - 1);
            uint32_t half = 1u << (shift - 1);
            if (rest > half || (rest == half && (kept & 1)))
                kept++;
            magnitude = kept;
        }
    }
    if (negative) {
        if (magnitude > 32768)
            magnitude = 32768;
        return (uint16_t)(0x10000u - magnitude);
    }
    if (magnitude > 32767)
        magnitude = 32767;
    return (uint16_t)magnitude;
}

/* ROOT BOUND */
static int ceil_divide(int numerator, int divisor)
{
    if (numerator >= 0)
        return (numerator + divisor - 1) / divisor;
    return -((-numerator) / divisor);
}

static int bound_exponent(const uint32_t *f)
{
    int lead = (int)exponent_field(f[10]) - 127;
    int largest = SOLVER_BOUND_MIN - 1;

    for (int i = 0; i < 10; i++) {
        if (exponent_field(f[i]) == 0)
            continue;
        int ratio = (int)exponent_field(f[i]) - 127 - lead + 1;
        int term = ceil_divide(ratio, 10 - i);
        if (term > largest)
            largest = term;
    }
    largest += 1;
    if (largest < SOLVER_BOUND_MIN)
        largest = SOLVER_BOUND_MIN;
    if (largest > SOLVER_BOUND_MAX)
        largest = SOLVER_BOUND_MAX;
    return largest;
}

/* STURM SEQUENCE */
struct sturm {
    uint32_t last;          /* p10, a constant */
    uint32_t linear[2];     /* p9 */
    uint32_t a[10];         /* q_k = a_k z + b_k, k = 1..9 */
    uint32_t b[10];
};

static int build_sturm(const uint32_t *f, uint32_t *derivative, struct sturm *sequence)
{
    uint32_t previous[11];
    uint32_t current[11];
    uint32_t next[11];
    int cut = is_bad_lead(f[10]);

    for (int i = 0; i <= 10; i++)
        previous[i] = f[i];
    for (int i = 0; i < 10; i++) {
        current[i] = multiply(f[i + 1], small_integer(i + 1));
        derivative[i] = current[i];
    }

    for (int k = 1; k <= 9; k++) {
        int degree = 10 - k;
        uint32_t lead = current[degree];
        cut |= is_bad_lead(lead);

        uint32_t r = solver_reciprocal(lead);
        uint32_t a = multiply(previous[degree + 1], r);
        uint32_t t = fma3(fp32_neg(a), current[degree - 1], previous[degree]);
        uint32_t b = multiply(t, r);
        sequence->a[k] = a;
        sequence->b[k] = b;

        for (int i = 0; i < degree; i++) {
            uint32_t inner = fma3(b, current[i], fp32_neg(previous[i]));
            uint32_t left = i > 0 ? current[i - 1] : 0;
            next[i] = fma3(a, left, inner);
        }
        memcpy(previous, current, sizeof previous);
        memcpy(current, next, sizeof current);
    }

    sequence->linear[0] = previous[0];
    sequence->linear[1] = previous[1];
    sequence->last = current[0];
    cut |= is_bad_lead(sequence->last);
    return cut;
}

/* Sign changes of p_0(z) .. p_10(z), evaluated upward from p_10 */
static int sign_changes(const struct sturm *sequence, uint32_t z)
{
    uint32_t upper = sequence->last;
    uint32_t upper_sign = upper >> 31;
    uint32_t last_sign = upper_sign;
    uint32_t value = fma3(sequence->linear[1], z, sequence->linear[0]);
    uint32_t product_sign = (sequence->linear[1] ^ z) >> 31;
    int changes = 0;

    for (int k = 9; k >= 0; k--) {
        uint32_t sign = value >> 31;
        if (exponent_field(value) == 0xFFu)
            sign = product_sign;
        if (exponent_field(value) != 0) {
            changes += sign != last_sign;
            last_sign = sign;
        }
        if (k == 0)
            break;

        uint32_t q = fma3(sequence->a[k], z, sequence->b[k]);
        uint32_t lower = fma3(q, value, fp32_neg(upper));
        product_sign = (q ^ value) >> 31;
        upper = value;
        value = lower;
    }
    return changes;
}

/* HORNER EVALUATION */
static uint32_t horner(const uint32_t *coefficient, int degree, uint32_t z)
{
    uint32_t value = fma3(coefficient[degree], z, coefficient[degree - 1]);

    for (int i = degree - 2; i >= 0; i--)
        value = fma3(value, z, coefficient[i]);
    return value;
}

/* CANDIDATE ASSEMBLY */
static int assemble(const uint32_t *words, uint32_t z, uint16_t candidate[9])
{
    uint32_t denominator = horner(words + WORD_GW, 6, z);

    if (exponent_field(denominator) == 0)
        return 0;

    uint32_t r = solver_reciprocal(denominator);
    uint32_t x = multiply(horner(words + WORD_GX, 7, z), r);
    uint32_t y = multiply(horner(words + WORD_GY, 7, z), r);
    uint32_t element[9];
    uint32_t largest = 0;

    for (int i = 0; i < 9; i++) {
        uint32_t sum = fma3(z, words[WORD_BASIS + 18 + i], words[WORD_BASIS + 27 + i]);
        sum = fma3(y, words[WORD_BASIS + 9 + i], sum);
        element[i] = fma3(x, words[WORD_BASIS + i], sum);
        uint32_t magnitude = exponent_field(element[i]) == 0 ? 0 : element[i] & 0x7FFFFFFFu;
        if (magnitude > largest)
            largest = magnitude;
    }
    if (exponent_field(largest) == 0 || exponent_field(largest) == 0xFFu)
        return 0;

    uint32_t scale = solver_reciprocal(largest);
    for (int i = 0; i < 9; i++)
        candidate[i] = solver_q14(multiply(element[i], scale));
    return 1;
}

/* SOLVE */
int solver_solve(const uint32_t words[SOLVER_WORDS], uint16_t candidates[SOLVER_MAX_ROOTS][9],
                 struct solver_info *info)
{
    struct solver_info local;
    struct sturm sequence;
    uint32_t derivative[10];
    const uint32_t *f = words + WORD_F;

    if (!info)
        info = &local;
    memset(info, 0, sizeof *info);
    memset(&sequence, 0, sizeof sequence);
    memset(candidates, 0, sizeof(uint16_t) * SOLVER_MAX_ROOTS * 9);

    info->cut = build_sturm(f, derivative, &sequence);
    info->bound_exponent = bound_exponent(f);
    info->sturm[0] = sequence.last;
    info->sturm[1] = sequence.linear[0];
    info->sturm[2] = sequence.linear[1];
    for (int k = 1; k <= 9; k++) {
        info->sturm[1 + 2 * k] = sequence.a[k];
        info->sturm[2 + 2 * k] = sequence.b[k];
    }
    if (info->cut) {
        info->cycles = solver_cycles(1, 0);
        return 0;
    }

    /* Isolation by root index */
    int e = info->bound_exponent;
    uint32_t bound = power_of_two(e);
    info->count_low = sign_changes(&sequence, fp32_neg(bound));
    info->count_high = sign_changes(&sequence, bound);
    int roots = info->count_low - info->count_high;
    if (roots < 0)
        roots = 0;
    info->roots = roots;

    for (int j = 0; j < roots; j++)
        info->interval_low[j] = fp32_neg(bound);
    for (int level = 0; level < SOLVER_DEPTH; level++) {
        uint32_t half = power_of_two(e - level);
        for (int j = 0; j < roots; j++) {
            uint32_t middle = fma3(half, FP32_ONE, info->interval_low[j]);
            int below = info->count_low - sign_changes(&sequence, middle);
            if (below < j + 1)
                info->interval_low[j] = middle;
        }
    }

    /* Newton refinement from the middle of each final interval */
    uint32_t half = power_of_two(e - SOLVER_DEPTH);
    for (int j = 0; j < roots; j++) {
        uint32_t z = fma3(half, FP32_ONE, info->interval_low[j]);
        for (int step = 0; step < SOLVER_NEWTON; step++) {
            uint32_t value = horner(f, 10, z);
            uint32_t slope = horner(derivative, 9, z);
            z = fma3(fp32_neg(value), solver_reciprocal(slope), z);
        }
        info->root[j] = z;
    }

    /* Candidates in ascending root order */
    int count = 0;
    for (int j = 0; j < roots; j++) {
        if (j > 0 && info->interval_low[j] == info->interval_low[j - 1]) {
            info->status[j] = SOLVER_ROOT_SHARED;
            continue;
        }
        if (!assemble(words, info->root[j], candidates[count])) {
            info->status[j] = SOLVER_ROOT_DROPPED;
            info->dropped++;
            continue;
        }
        info->status[j] = SOLVER_ROOT_KEPT;
        count++;
    }
    info->candidates = count;
    info->cycles = solver_cycles(0, roots);
    return count;
}

/* SCHEDULE */
static int period(int threads)
{
    return threads > 6 ? threads : 6;
}

/* Cycles from leaving idle to the post state, with a free buffer. An instruction on n threads takes
   max(n, 6) cycles, n + 5 when other threads read its results next, and n + 13 when the sequencer
   decides on them. */
int solver_cycles(int cut, int roots)
{
    int lanes = period(roots);
    int cycles = 1 + 11 + 15;

    for (int degree = 9; degree >= 1; degree--)
        cycles += 8 * 6 + period(degree) + (degree > 1 ? degree + 5 : degree + 13);
    if (cut)
        return cycles;
    cycles += 19 * 6 + 2 + 13;
    if (roots == 0)
        return cycles;
    cycles += SOLVER_DEPTH * 20 * lanes;
    cycles += (1 + SOLVER_NEWTON * 25) * lanes;
    cycles += (27 + 27 + 5 + 35) * lanes + roots + 13;
    return cycles;
}
