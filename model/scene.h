#ifndef SCENE_H
#define SCENE_H

#include <stdint.h>

#define SCENE_MAX_POINTS 1100
#define SCENE_FOCAL_PX 500.0
#define SCENE_Q213_ONE 8192.0

struct rng {
    uint64_t state[4];
};

struct pose {
    double rotation[9];                 /* row-major */
    double translation[3];              /* unit length */
    double essential[9];                /* [t]x R, unit Frobenius norm */
};

struct scene_settings {
    int count;
    double outlier_fraction;
    double noise_px;
};

struct scene {
    int count;
    struct pose pose;
    double x1[SCENE_MAX_POINTS];        /* noisy and quantised, as the block sees them */
    double y1[SCENE_MAX_POINTS];
    double x2[SCENE_MAX_POINTS];
    double y2[SCENE_MAX_POINTS];
    double clean[SCENE_MAX_POINTS][4];  /* exact projections before noise and quantisation */
    uint8_t outlier[SCENE_MAX_POINTS];
    uint64_t word[SCENE_MAX_POINTS];    /* {y2, x2, y1, x1} in Q2.13 */
};

void rng_seed(struct rng *rng, uint64_t seed);
uint64_t rng_next(struct rng *rng);
double rng_uniform(struct rng *rng);
double rng_range(struct rng *rng, double low, double high);
double rng_gauss(struct rng *rng);
int rng_below(struct rng *rng, int limit);

void scene_random_pose(struct rng *rng, struct pose *pose);
void scene_generate(struct rng *rng, const struct scene_settings *settings, struct scene *scene);

int16_t scene_quantise(double value);
uint64_t scene_pack(const double point[4]);
void scene_unpack(uint64_t word, double point[4]);

#endif
