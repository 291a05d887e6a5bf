#include <math.h>
#include <stdint.h>
#include <string.h>

#include "score.h"

/* The simulator may build this file as C++, and the bench imports every function below by its C name */
#ifdef __cplusplus
extern "C" {
#endif

#define BENCH_MAX_CORR 1024
#define BENCH_MAX_CANDIDATES 64

static uint64_t corr[BENCH_MAX_CORR];
static uint16_t candidate[BENCH_MAX_CANDIDATES][9];
static int corr_count;
static int candidate_count;
static uint64_t random_state;

/* RANDOM NUMBERS */

static uint32_t next_random(void)
{
    random_state = random_state * 6364136223846793005ull + 1442695040888963407ull;
    return (uint32_t)(random_state >> 33);
}

static double uniform(double low, double high)
{
    return low + (high - low) * (next_random() / 2147483648.0);
}

static uint16_t coordinate(double value)
{
    long q = lrint(value * 8192.0);

    if (q > 32767)
        q = 32767;
    if (q < -32768)
        q = -32768;
    return (uint16_t)(int16_t)q;
}

static uint64_t pack(double x1, double y1, double x2, double y2)
{
    return (uint64_t)coordinate(x1) | (uint64_t)coordinate(y1) << 16 | (uint64_t)coordinate(x2) << 32 |
           (uint64_t)coordinate(y2) << 48;
}

static void quantize(const double e[9], uint16_t out[9])
{
    double largest = 0.0;

    for (int i = 0; i < 9; i++)
        if (fabs(e[i]) > largest)
            largest = fabs(e[i]);
    for (int i = 0; i < 9; i++) {
        long q = largest > 0.0 ? lrint(e[i] / largest * 16384.0) : 0;
        out[i] = (uint16_t)(int16_t)q;
    }
}

static void set_matrix(int c, const int e[9])
{
    for (int i = 0; i < 9; i++)
        candidate[c][i] = (uint16_t)(int16_t)(e[i] * 16384);
}

/* SCENES */

/* Points seen by two cameras, E = [t]x R, with a share of outliers and noisy candidates */
void bench_random(int seed, int n, int candidates)
{
    double angle[3];
    double t[3];
    double r[9];
    double e[9];

    random_state = (uint64_t)seed * 2654435761ull + 1;
    corr_count = n;
    candidate_count = candidates;

    for (int i = 0; i < 3; i++) {
        angle[i] = uniform(-0.2, 0.2);
        t[i] = uniform(-1.0, 1.0);
    }
    double ca = cos(angle[0]), sa = sin(angle[0]);
    double cb = cos(angle[1]), sb = sin(angle[1]);
    double cc = cos(angle[2]), sc = sin(angle[2]);
    double rx[9] = {1, 0, 0, 0, ca, -sa, 0, sa, ca};
    double ry[9] = {cb, 0, sb, 0, 1, 0, -sb, 0, cb};
    double rz[9] = {cc, -sc, 0, sc, cc, 0, 0, 0, 1};
    double ryx[9];

    for (int i = 0; i < 3; i++)
        for (int j = 0; j < 3; j++) {
            ryx[3 * i + j] = 0;
            for (int k = 0; k < 3; k++)
                ryx[3 * i + j] += ry[3 * i + k] * rx[3 * k + j];
        }
    for (int i = 0; i < 3; i++)
        for (int j = 0; j < 3; j++) {
            r[3 * i + j] = 0;
            for (int k = 0; k < 3; k++)
                r[3 * i + j] += rz[3 * i + k] * ryx[3 * k + j];
        }
    double tx[9] = {0, -t[2], t[1], t[2], 0, -t[0], -t[1], t[0], 0};
    for (int i = 0; i < 3; i++)
        for (int j = 0; j < 3; j++) {
            e[3 * i + j] = 0;
            for (int k = 0; k < 3; k++)
                e[3 * i + j] += tx[3 * i + k] * r[3 * k + j];
        }

    for (int k = 0; k < n; k++) {
        double x1, y1, x2, y2;

        if (next_random() % 10 < 3) {
            x1 = uniform(-1.2, 1.2);
            y1 = uniform(-1.2, 1.2);
            x2 = uniform(-1.2, 1.2);
            y2 = uniform(-1.2, 1.2);
        } else {
            double point[3] = {uniform(-4, 4), uniform(-4, 4), uniform(4, 12)};
            double moved[3];
            for (int i = 0; i < 3; i++)
                moved[i] = r[3 * i] * point[0] + r[3 * i + 1] * point[1] + r[3 * i + 2] * point[2] + t[i];
            x1 = point[0] / point[2];
            y1 = point[1] / point[2];
            x2 = moved[0] / moved[2] + uniform(-0.0015, 0.0015);
            y2 = moved[1] / moved[2] + uniform(-0.0015, 0.0015);
        }
        corr[k] = pack(x1, y1, x2, y2);
    }

    for (int c = 0; c < candidates; c++) {
        double noisy[9];
        int kind = next_random() % 8;
        double size = kind < 2 ? 0.0 : kind < 4 ? 0.002 : kind < 6 ? 0.02 : 1.0;

        /* Even seeds improve from one candidate to the next, so the best moves often */
        if (seed % 2 == 0) {
            kind = 0;
            size = 0.02 * (candidates - c) / candidates;
        }

        for (int i = 0; i < 9; i++)
            noisy[i] = e[i] + size * uniform(-1.0, 1.0);
        quantize(noisy, candidate[c]);
        if (kind == 7 && next_random() % 4 == 0)
            for (int i = 0; i < 9; i++)
                candidate[c][i] = (uint16_t)next_random();
    }
}

/* An abort raised in the last round of candidate 1, and a better candidate 2 right after it.
   Candidate 0 (translation along x) sets the best, candidate 1 (along y) reaches N - best outliers at the
   correspondence before the last, and candidate 2 takes x and y offsets of opposite sign as inliers. */
void bench_abort_last_round(int n)
{
    static const int along_x[9] = {0, 0, 1, 0, 0, 0, -1, 0, 0};
    static const int along_y[9] = {0, 0, 0, 0, 0, -1, 0, 1, 0};
    static const int along_both[9] = {0, 0, 1, 0, 0, 1, -1, -1, 0};
    const double step = 0.01;
    int both = n >= 100 ? n * 324 / 1024 : 2;
    int only_x = n >= 100 ? n * 100 / 1024 : 0;
    int only_y = only_x;
    int abort_index = n >= 100 ? n - 2 : n - 1;
    int placed_y = 0;
    int placed_x = 0;

    corr_count = n;
    candidate_count = 3;
    set_matrix(0, along_x);
    set_matrix(1, along_y);
    set_matrix(2, along_both);

    /* both fails 0 and 1, only_x fails 0 and 2, only_y fails 1 and 2 */
    for (int k = 0; k < n; k++) {
        double x1 = 0.1 + 0.0007 * (k % 500);
        double y1 = -0.2 + 0.0005 * (k % 700);
        double dx = 0.0;
        double dy = 0.0;
        int fail_y = k == abort_index || (k % 2 == 0 && k < abort_index && placed_y < both + only_y - 1);

        if (fail_y) {
            if (placed_y < both) {
                dx = step;
                dy = -step;
            } else {
                dy = step;
            }
            placed_y++;
        } else if (k % 2 == 1 && placed_x < only_x) {
            dx = step;
            placed_x++;
        }
        corr[k] = pack(x1, y1, x1 + dx, y1 + dy);
    }
}

/* Every correspondence an inlier of a translation along x */
void bench_all_inliers(int n)
{
    static const int along_x[9] = {0, 0, 1, 0, 0, 0, -1, 0, 0};

    corr_count = n;
    candidate_count = 1;
    set_matrix(0, along_x);
    for (int k = 0; k < n; k++) {
        double x1 = -0.9 + 0.0017 * k;
        double y1 = 0.3 - 0.0011 * k;
        corr[k] = pack(x1, y1, x1, y1 + 0.05 * ((k % 7) - 3));
    }
}

/* Limits of the arithmetic: residuals exactly at the threshold, saturated windows and gradients, full-range
   elements and coordinates */
void bench_edges(int n)
{
    static const int along_x[9] = {0, 0, 1, 0, 0, 0, -1, 0, 0};
    static const int ones[9] = {1, 1, 1, 1, 1, -1, 1, -1, 1};

    corr_count = n;
    candidate_count = 3;
    random_state = 99;
    set_matrix(0, along_x);
    set_matrix(1, ones);
    for (int i = 0; i < 9; i++)
        candidate[2][i] = (uint16_t)(i % 2 ? 0x8000 : 0x7FFF);

    for (int k = 0; k < n; k++) {
        double x1 = uniform(-1.0, 1.0);
        double y1 = uniform(-1.0, 1.0);
        /* With THRESHOLD 0x8000 an offset of exactly 2^-8 along x sits on the threshold of candidate 0 */
        static const double offsets[6] = {0.0, 0.00390625, -0.00390625, 0.00390625 + 1.0 / 8192, 0.5, -3.0};

        switch (k % 4) {
        case 0:
            corr[k] = pack(x1, y1, x1 + offsets[(k / 4) % 6], y1);
            break;
        case 1:
            corr[k] = pack(3.9 * (k & 8 ? 1 : -1), 3.9 * (k & 16 ? 1 : -1), -3.9 * (k & 32 ? 1 : -1), 3.99);
            break;
        case 2:
            corr[k] = (uint64_t)next_random() << 32 | next_random();
            break;
        default:
            corr[k] = k & 4 ? 0x8000800080008000ull : 0x7FFF7FFF7FFF7FFFull;
            break;
        }
    }
}

/* ACCESS */

long long bench_corr(int index)
{
    return (long long)corr[index];
}

long long bench_candidate_part(int c, int part)
{
    uint64_t value = 0;

    for (int i = 0; i < 4 && 4 * part + i < 9; i++)
        value |= (uint64_t)candidate[c][4 * part + i] << (16 * i);
    return (long long)value;
}

int bench_candidate_count(void)
{
    return candidate_count;
}

int bench_score(int c, int threshold, int abort_limit, int *aborted)
{
    return score_candidate(candidate[c], corr, corr_count, (uint32_t)threshold, abort_limit, aborted, NULL);
}

int bench_outlier(int c, int index, int threshold)
{
    return score_outlier(candidate[c], corr[index], (uint32_t)threshold);
}

#ifdef __cplusplus
}
#endif
