#include "score.h"

#include <stddef.h>

/* Floor of value / 2^bits, the arithmetic right shift of the RTL */
static int64_t shift_down(int64_t value, int bits)
{
    int64_t unit = (int64_t)1 << bits;

    if (value >= 0)
        return value / unit;
    return -((-value + unit - 1) / unit);
}

static int64_t saturate(int64_t value, int64_t low, int64_t high)
{
    if (value < low)
        return low;
    if (value > high)
        return high;
    return value;
}

void score_scale(uint32_t threshold, int *shift, uint32_t *mantissa)
{
    for (int s = 0; s <= SCORE_SHIFT_MAX; s++) {
        uint64_t m;

        if (2 * s <= 7)
            m = (uint64_t)threshold << (7 - 2 * s);
        else
            m = (uint64_t)threshold >> (2 * s - 7);
        if (m < SCORE_MANTISSA_LIMIT) {
            *shift = s;
            *mantissa = (uint32_t)m;
            return;
        }
    }
    /* not reached: threshold >> 17 always fits */
    *shift = SCORE_SHIFT_MAX;
    *mantissa = threshold >> 17;
}

void score_terms(const uint16_t E[9], uint64_t correspondence, uint32_t threshold, struct score_terms *terms)
{
    int64_t e[9];
    int64_t x1 = (int16_t)(correspondence & 0xFFFF);
    int64_t y1 = (int16_t)((correspondence >> 16) & 0xFFFF);
    int64_t x2 = (int16_t)((correspondence >> 32) & 0xFFFF);
    int64_t y2 = (int16_t)((correspondence >> 48) & 0xFFFF);

    for (int i = 0; i < 9; i++)
        e[i] = (int16_t)E[i];

    /* Epipolar lines, exact */
    int64_t a = e[0] * x1 + e[1] * y1 + e[2] * 8192;
    int64_t b = e[3] * x1 + e[4] * y1 + e[5] * 8192;
    int64_t c = e[6] * x1 + e[7] * y1 + e[8] * 8192;
    int64_t d = e[0] * x2 + e[3] * y2 + e[6] * 8192;
    int64_t f = e[1] * x2 + e[4] * y2 + e[7] * 8192;

    terms->line[0] = a;
    terms->line[1] = b;
    terms->line[2] = c;
    terms->line[3] = d;
    terms->line[4] = f;

    /* Gradient terms and low halves */
    int64_t a_high = shift_down(a, 15);
    int64_t b_high = shift_down(b, 15);
    int64_t d_high = shift_down(d, 15);
    int64_t f_high = shift_down(f, 15);
    int64_t a_low = a - a_high * 32768;
    int64_t b_low = b - b_high * 32768;

    terms->gradient[0] = (int32_t)a_high;
    terms->gradient[1] = (int32_t)b_high;
    terms->gradient[2] = (int32_t)d_high;
    terms->gradient[3] = (int32_t)f_high;

    /* Residual in two halves */
    int64_t c_high = shift_down(c, 2);
    int64_t c_low = c - c_high * 4;
    int64_t low = c_low * 8192 + x2 * a_low + y2 * b_low;
    int64_t residual = c_high + x2 * a_high + y2 * b_high + shift_down(low, 15);

    terms->low = low;
    terms->residual = residual;

    /* Gradient sum */
    int64_t sum = a_high * a_high + b_high * b_high + d_high * d_high + f_high * f_high;
    int64_t scaled = saturate(sum >> 13, 0, 131071);

    terms->gradient_sum = sum;
    terms->gradient_scaled = (int32_t)scaled;

    /* Threshold compare */
    int shift;
    uint32_t mantissa;

    score_scale(threshold, &shift, &mantissa);
    int64_t window = saturate(shift_down(residual, shift), -131072, 131071);
    int64_t difference = window * window - (int64_t)mantissa * scaled;

    terms->residual_window = (int32_t)window;
    terms->shift = shift;
    terms->mantissa = mantissa;
    terms->difference = difference;
    terms->outlier = difference > 0;
}

int score_outlier(const uint16_t E[9], uint64_t correspondence, uint32_t threshold)
{
    struct score_terms terms;

    score_terms(E, correspondence, threshold, &terms);
    return terms.outlier;
}

int score_candidate(const uint16_t E[9], const uint64_t *corr, int n, uint32_t threshold, int abort_limit,
                    int *aborted, uint8_t *inlier_flags)
{
    int inliers = 0;
    int outliers = 0;
    int stopped = 0;

    for (int i = 0; i < n; i++) {
        int inlier = 0;

        if (!stopped) {
            if (score_outlier(E, corr[i], threshold)) {
                outliers++;
                if (abort_limit > 0 && outliers >= abort_limit)
                    stopped = 1;
            } else {
                inlier = 1;
                inliers++;
            }
        }
        if (inlier_flags != NULL)
            inlier_flags[i] = (uint8_t)inlier;
    }
    if (aborted != NULL)
        *aborted = stopped;
    return inliers;
}
