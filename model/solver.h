#ifndef SOLVER_H
#define SOLVER_H

#include <stdint.h>

#define SOLVER_WORDS 70
#define SOLVER_MAX_ROOTS 10
#define SOLVER_DEPTH 22             /* isolation levels */
#define SOLVER_NEWTON 2             /* Newton steps a root */
#define SOLVER_BOUND_MIN (-16)      /* clamp of the root bound exponent */
#define SOLVER_BOUND_MAX 32

/* Root status */
#define SOLVER_ROOT_KEPT 0
#define SOLVER_ROOT_SHARED 1        /* same final interval as the root before it */
#define SOLVER_ROOT_DROPPED 2       /* gw(z) zero, or scale zero, infinite or NaN */

struct solver_info {
    int cut;                        /* a leading coefficient was zero, infinite or NaN */
    int bound_exponent;             /* roots are searched in (-2^e, 2^e] */
    int count_low;                  /* sign changes at -2^e and 2^e */
    int count_high;
    int roots;                      /* count_low - count_high, clamped to 0..10 */
    uint32_t interval_low[SOLVER_MAX_ROOTS];
    uint32_t root[SOLVER_MAX_ROOTS];
    int status[SOLVER_MAX_ROOTS];
    int candidates;
    int dropped;
    int cycles;                     /* fixed-schedule solve time of the RTL */
    uint32_t sturm[21];             /* p10, p9[0], p9[1], then a(k), b(k) for k = 1..9 */
};

/* Parts of the solver, for tests */
uint32_t solver_seed(uint32_t x);
uint32_t solver_reciprocal(uint32_t x);
uint16_t solver_q14(uint32_t x);
int solver_cycles(int cut, int roots);

int solver_solve(const uint32_t words[SOLVER_WORDS], uint16_t candidates[SOLVER_MAX_ROOTS][9],
                 struct solver_info *info);

#endif
