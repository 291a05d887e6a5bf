#ifndef FIVEPT_H
#define FIVEPT_H

#include <stdint.h>

#define FIVEPT_WORDS 70

/* E = x X + y Y + z Z + W, and x = gx(z)/gw(z), y = gy(z)/gw(z) at each root of f */
struct fivept_sample {
    double basis[4][9];                 /* X, Y, Z, W, row-major */
    double f[11];                       /* ascending powers of z */
    double gx[8];
    double gy[8];
    double gw[7];
};

int fivept_build(const double x1[5], const double y1[5], const double x2[5], const double y2[5],
                 struct fivept_sample *sample);
void fivept_normalise(struct fivept_sample *sample);
void fivept_pack(const struct fivept_sample *sample, uint32_t words[FIVEPT_WORDS]);
void fivept_unpack(const uint32_t words[FIVEPT_WORDS], struct fivept_sample *sample);

double fivept_poly_eval(const double *coefficient, int degree, double z);
void fivept_poly_expand(const double *roots, int count, double *coefficient);
int fivept_real_roots(const double f[11], double roots[10]);
int fivept_essential(const struct fivept_sample *sample, double z, double essential[9]);
double fivept_distance(const double first[9], const double second[9]);

#endif
