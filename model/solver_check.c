#include "fivept.h"
#include "fp32.h"
#include "solver.h"

#include <complex.h>
#include <math.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

typedef long double complex complex_value;

/* RANDOM NUMBERS */
static uint64_t state = 0x2545F4914F6CDD1Dull;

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

static double from_bits(uint32_t bits)
{
    return (double)fp32_to_float(bits);
}

/* REFERENCE ROOTS */
static int reference_roots(const uint32_t *f, long double *roots)
{
    long double monic[11];
    complex_value estimate[10];
    complex_value seed = 0.4L + 0.9L * I;
    complex_value power = 1.0L;

    for (int i = 0; i <= 10; i++)
        monic[i] = (long double)from_bits(f[i]) / (long double)from_bits(f[10]);
    for (int k = 0; k < 10; k++) {
        estimate[k] = power;
        power *= seed;
    }
    for (int iteration = 0; iteration < 4000; iteration++) {
        for (int k = 0; k < 10; k++) {
            complex_value value = 1.0L;
            complex_value product = 1.0L;
            for (int i = 9; i >= 0; i--)
                value = value * estimate[k] + monic[i];
            for (int j = 0; j < 10; j++)
                if (j != k)
                    product *= estimate[k] - estimate[j];
            if (cabsl(product) > 0)
                estimate[k] -= value / product;
        }
    }

    int count = 0;
    for (int k = 0; k < 10; k++)
        if (fabsl(cimagl(estimate[k])) <= 1e-12L * (1.0L + fabsl(creall(estimate[k]))))
            roots[count++] = creall(estimate[k]);
    for (int i = 1; i < count; i++)
        for (int j = i; j > 0 && roots[j] < roots[j - 1]; j--) {
            long double swap = roots[j];
            roots[j] = roots[j - 1];
            roots[j - 1] = swap;
        }
    return count;
}

/* SAMPLES */
static void random_rest(uint32_t *words)
{
    for (int i = 11; i < SOLVER_WORDS; i++)
        words[i] = to_bits(uniform(-1.0, 1.0));
}

static void polynomial_from_roots(const double *real, int real_count, uint32_t *words)
{
    long double c[11] = {1.0L};
    int degree = 0;

    for (int i = 0; i < real_count; i++) {
        for (int j = degree + 1; j > 0; j--)
            c[j] = c[j - 1] - real[i] * c[j];
        c[0] = -real[i] * c[0];
        degree++;
    }
    while (degree < 10) {
        long double re = uniform(-3.0, 3.0);
        long double im = uniform(0.2, 3.0);
        long double p = -2 * re;
        long double q = re * re + im * im;
        long double next[11] = {0};
        for (int j = 0; j <= degree; j++) {
            next[j + 2] += c[j];
            next[j + 1] += p * c[j];
            next[j] += q * c[j];
        }
        memcpy(c, next, sizeof c);
        degree += 2;
    }
    long double scale = uniform(0.5, 2.0) * (uniform(0, 1) < 0.5 ? -1 : 1);
    for (int i = 0; i <= 10; i++)
        words[i] = to_bits((double)(c[i] * scale));
}

/* Error that FP32 evaluation of f allows at a root, with a margin of 64 */
static long double attainable(const uint32_t *f, long double root)
{
    long double size = 0;
    long double slope = 0;
    long double power = 1;

    for (int i = 0; i <= 10; i++) {
        size += fabsl((long double)from_bits(f[i]) * power);
        if (i < 10)
            slope += (i + 1) * (long double)from_bits(f[i + 1]) * power;
        power *= root;
    }
    if (slope == 0)
        return 1;
    return 64 * 0x1p-24L * size / fabsl(slope);
}

/* DIRECTION OF THE RECURRENCE */
static float fma_float(float a, float b, float c)
{
    return fp32_to_float(fp32_fma(fp32_from_float(a), fp32_from_float(b), fp32_from_float(c)));
}

static int float_changes(const float *value)
{
    int changes = 0;
    int last = -1;

    for (int k = 0; k <= 10; k++) {
        if (value[k] == 0)
            continue;
        if (last >= 0 && (value[k] < 0) != last)
            changes++;
        last = value[k] < 0;
    }
    return changes;
}

/* Counts on a grid over the Cauchy bound, upward as the solver runs and downward from f and f',
   against the same stored sequence evaluated in long double */
static int compare_directions(const uint32_t *words, double bound, int levels)
{
    uint16_t candidates[SOLVER_MAX_ROOTS][9];
    struct solver_info info;
    float f[11], slope[10], a[10], b[10];
    int points = 0, upward_wrong = 0, downward_wrong = 0;

    solver_solve(words, candidates, &info);
    for (int i = 0; i <= 10; i++)
        f[i] = fp32_to_float(words[i]);
    for (int i = 0; i < 10; i++)
        slope[i] = fp32_to_float(fp32_fma(words[i + 1], fp32_from_float((float)(i + 1)), 0x80000000u));
    for (int k = 1; k <= 9; k++) {
        a[k] = fp32_to_float(info.sturm[1 + 2 * k]);
        b[k] = fp32_to_float(info.sturm[2 + 2 * k]);
    }
    float last = fp32_to_float(info.sturm[0]);
    float linear0 = fp32_to_float(info.sturm[1]);
    float linear1 = fp32_to_float(info.sturm[2]);

    for (int level = 0; level <= levels; level++) {
        for (int m = 0; m <= (1 << level); m++) {
            float z = (float)(-bound + 2 * bound * m / (1 << level));
            long double exact[11];
            float reference[11], upward[11], downward[11];

            exact[10] = last;
            exact[9] = (long double)linear1 * z + linear0;
            for (int k = 9; k >= 1; k--)
                exact[k - 1] = ((long double)a[k] * z + b[k]) * exact[k] - exact[k + 1];
            for (int k = 0; k <= 10; k++)
                reference[k] = (float)exact[k];

            upward[10] = last;
            upward[9] = fma_float(linear1, z, linear0);
            for (int k = 9; k >= 1; k--)
                upward[k - 1] = fma_float(fma_float(a[k], z, b[k]), upward[k], -upward[k + 1]);

            downward[0] = f[10];
            for (int i = 9; i >= 0; i--)
                downward[0] = fma_float(downward[0], z, f[i]);
            downward[1] = slope[9];
            for (int i = 8; i >= 0; i--)
                downward[1] = fma_float(downward[1], z, slope[i]);
            for (int k = 1; k <= 9; k++)
                downward[k + 1] = fma_float(fma_float(a[k], z, b[k]), downward[k], -downward[k - 1]);

            points++;
            upward_wrong += float_changes(upward) != float_changes(reference);
            downward_wrong += float_changes(downward) != float_changes(reference);
        }
    }
    printf("directions: %d points in (-%g, %g), upward %d wrong, downward %d wrong\n", points, bound, bound,
           upward_wrong, downward_wrong);
    return upward_wrong;
}

/* COMPARISON */
struct tally {
    int samples;
    int reference;
    int found;
    int missed;
    int extra;
    int shared;
    int count_differs;
    int cut;
    int candidates;
    int unscaled;                 /* candidates whose largest element is not 16384 */
    double worst_error;
};

static void compare(const char *name, const uint32_t *words, struct tally *tally, int verbose)
{
    uint16_t candidates[SOLVER_MAX_ROOTS][9];
    struct solver_info info;
    long double reference[10];
    int reference_count = reference_roots(words, reference);
    int used[10] = {0};

    int count = solver_solve(words, candidates, &info);
    tally->samples++;
    tally->candidates += count;
    for (int c = 0; c < count; c++) {
        int largest = 0;
        for (int i = 0; i < 9; i++) {
            int value = abs((int16_t)candidates[c][i]);
            if (value > largest)
                largest = value;
        }
        tally->unscaled += largest != 16384;
    }
    tally->reference += reference_count;

    for (int i = 0; i < reference_count; i++) {
        long double limit = attainable(words, reference[i]);
        long double tolerance = 2e-5L * (1.0L + fabsl(reference[i]));
        int match = -1;
        if (limit > tolerance)
            tolerance = limit;
        for (int j = 0; j < info.roots; j++) {
            if (info.status[j] == SOLVER_ROOT_SHARED || used[j])
                continue;
            if (fabsl((long double)from_bits(info.root[j]) - reference[i]) <= tolerance) {
                match = j;
                break;
            }
        }
        if (match < 0) {
            tally->missed++;
            if (verbose)
                printf("%s: missed root %.9Lg\n", name, reference[i]);
            continue;
        }
        used[match] = 1;
        tally->found++;
        if (limit > 2e-5L * (1.0L + fabsl(reference[i])))
            continue;
        double error = (double)(fabsl((long double)from_bits(info.root[match]) - reference[i]) /
                                (1.0L + fabsl(reference[i])));
        if (error > tally->worst_error)
            tally->worst_error = error;
    }
    for (int j = 0; j < info.roots; j++) {
        if (info.status[j] == SOLVER_ROOT_SHARED) {
            tally->shared++;
            continue;
        }
        if (!used[j]) {
            tally->extra++;
            if (verbose)
                printf("%s: extra root %.9g\n", name, from_bits(info.root[j]));
        }
    }
    if (info.roots != reference_count)
        tally->count_differs++;
    tally->cut += info.cut;
    if (verbose)
        printf("%s: %d reference roots, %d isolated, %d candidates, bound 2^%d, cycles %d\n", name,
               reference_count, info.roots, info.candidates, info.bound_exponent, info.cycles);
}

static void report(const char *name, const struct tally *tally)
{
    printf("%-7s samples %5d  roots %5d  found %5d  missed %3d  extra %3d  shared %3d  count differs %3d  "
           "cut %d  worst error %.1e  candidates %d, not scaled to 16384 %d\n",
           name, tally->samples, tally->reference, tally->found, tally->missed, tally->extra, tally->shared,
           tally->count_differs, tally->cut, tally->worst_error, tally->candidates, tally->unscaled);
}

int main(int argc, char **argv)
{
    int count = argc > 1 ? atoi(argv[1]) : 2000;
    uint32_t words[SOLVER_WORDS];
    struct tally tally;
    int failed = 0;

    /* Roots at +-1 .. +-3 */
    {
        double real[10] = {-3, -2.5, -2, -1.5, -1, 1, 1.5, 2, 2.5, 3};
        memset(&tally, 0, sizeof tally);
        random_rest(words);
        polynomial_from_roots(real, 10, words);
        compare("halves", words, &tally, 1);
        report("halves", &tally);
        failed |= compare_directions(words, 996.0, 12) != 0;
        failed |= tally.missed + tally.extra + (tally.worst_error > 2e-5);
    }

    /* Ten roots in five close pairs */
    {
        double centre[5] = {-0.24, -0.12, 0.03, 0.15, 0.27};
        double real[10];
        memset(&tally, 0, sizeof tally);
        for (int i = 0; i < 5; i++) {
            real[2 * i] = centre[i];
            real[2 * i + 1] = centre[i] + 1e-4;
        }
        random_rest(words);
        polynomial_from_roots(real, 10, words);
        compare("pairs", words, &tally, 1);
        report("pairs", &tally);
        failed |= tally.missed + tally.extra + (tally.worst_error > 2e-5);
    }

    /* Random real roots with complex pairs */
    memset(&tally, 0, sizeof tally);
    for (int n = 0; n < count; n++) {
        double real[10];
        int real_count = 2 * (int)uniform(0, 6);
        if (real_count > 10)
            real_count = 10;
        for (int i = 0; i < real_count; i++)
            real[i] = uniform(-8.0, 8.0);
        random_rest(words);
        polynomial_from_roots(real, real_count, words);
        compare("random", words, &tally, 0);
    }
    report("random", &tally);
    failed |= tally.missed * 50 > tally.reference || tally.worst_error > 2e-5 || tally.unscaled;

    /* Five-point samples from random correspondences */
    memset(&tally, 0, sizeof tally);
    for (int n = 0; n < count; n++) {
        double x1[5], y1[5], x2[5], y2[5];
        struct fivept_sample sample;
        for (int i = 0; i < 5; i++) {
            x1[i] = uniform(-1, 1);
            y1[i] = uniform(-1, 1);
            x2[i] = uniform(-1, 1);
            y2[i] = uniform(-1, 1);
        }
        if (fivept_build(x1, y1, x2, y2, &sample) != 0)
            continue;
        fivept_normalise(&sample);
        fivept_pack(&sample, words);
        compare("fivept", words, &tally, 0);
    }
    report("fivept", &tally);
    failed |= tally.missed * 100 > tally.reference || tally.worst_error > 2e-5 || tally.unscaled;

    printf(failed ? "CHECK FAIL\n" : "CHECK PASS\n");

    return failed ? 1 : 0;
}
