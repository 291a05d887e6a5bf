#ifndef SCORE_H
#define SCORE_H

#include <stdint.h>

#ifdef __cplusplus
extern "C" {
#endif

/* Largest shift of the residual window and its mantissa bound */
#define SCORE_SHIFT_MAX 12
#define SCORE_MANTISSA_LIMIT 65536u

/* Intermediate values of one test, as the lane holds them */
struct score_terms {
    int64_t line[5];            /* E x1 (three) and E^T x2 (two), units 2^-27 */
    int32_t gradient[4];        /* line values >> 15, units 2^-12 */
    int64_t low;                /* low partial products of the residual, units 2^-40 */
    int64_t residual;           /* floor(r * 2^25) */
    int64_t gradient_sum;       /* sum of squared gradients, units 2^-24 */
    int32_t gradient_scaled;    /* gradient_sum >> 13, saturated to 17 bits */
    int32_t residual_window;    /* residual >> shift, saturated to 18 bits */
    int shift;
    uint32_t mantissa;
    int64_t difference;         /* residual_window^2 - mantissa * gradient_scaled */
    int outlier;
};

void score_scale(uint32_t threshold, int *shift, uint32_t *mantissa);
void score_terms(const uint16_t E[9], uint64_t correspondence, uint32_t threshold, struct score_terms *terms);
int score_outlier(const uint16_t E[9], uint64_t correspondence, uint32_t threshold);

/* Inliers counted; counting stops at the abort_limit-th outlier (never when abort_limit <= 0).
   aborted and inlier_flags may be NULL. Flags past the abort point are 0. */
int score_candidate(const uint16_t E[9], const uint64_t *corr, int n, uint32_t threshold, int abort_limit,
                    int *aborted, uint8_t *inlier_flags);

#ifdef __cplusplus
}
#endif

#endif
