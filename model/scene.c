#include <math.h>
#include <string.h>

#include "scene.h"

/* RANDOM NUMBERS */

static uint64_t rotate_left(uint64_t value, int shift)
{
    return (value << shift) | (value >> (64 - shift));
}

void rng_seed(struct rng *rng, uint64_t seed)
{
    for (int i = 0; i < 4; i++) {
        seed += 0x9E3779B97F4A7C15ull;
        uint64_t mixed = seed;
        mixed = (mixed ^ (mixed >> 30)) * 0xBF58476D1CE4E5B9ull;
        mixed = (mixed ^ (mixed >> 27)) * 0x94D049BB133111EBull;
        rng->state[i] = mixed ^ (mixed >> 31);
    }
}

uint64_t rng_next(struct rng *rng)
{
    uint64_t *s = rng->state;
    uint64_t result = rotate_left(s[1] * 5, 7) * 9;
    uint64_t shifted = s[1] << 17;

    s[2] ^= s[0];
    s[3] ^= s[1];
    s[1] ^= s[2];
    s[0] ^= s[3];
    s[2] ^= shifted;
    s[3] = rotate_left(s[3], 45);
    return result;
}

double rng_uniform(struct rng *rng)
{
    return (double)(rng_next(rng) >> 11) * 0x1.0p-53;
}

double rng_range(struct rng *rng, double low, double high)
{
    return low + (high - low) * rng_uniform(rng);
}

/* The sum of twelve uniform draws stands in for a Gaussian. It needs no libm call,
   whose last bit may differ between hosts, and keeps the cases byte-identical. */
double rng_gauss(struct rng *rng)
{
    double sum = 0.0;

    for (int i = 0; i < 12; i++)
        sum += rng_uniform(rng);
    return sum - 6.0;
}

int rng_below(struct rng *rng, int limit)
{
    return (int)((rng_next(rng) >> 33) % (uint64_t)limit);
}

/* POSE */

static void random_direction(struct rng *rng, double direction[3])
{
    double length2;

    do {
        for (int i = 0; i < 3; i++)
            direction[i] = rng_range(rng, -1.0, 1.0);
        length2 = direction[0] * direction[0] + direction[1] * direction[1] + direction[2] * direction[2];
    } while (length2 > 1.0 || length2 < 0.01);

    double length = sqrt(length2);
    for (int i = 0; i < 3; i++)
        direction[i] /= length;
}

/* A quaternion (1, v) with v in a small cube gives rotations of up to about 0.4 rad
   using sqrt alone. */
void scene_random_pose(struct rng *rng, struct pose *pose)
{
    double q[4] = {1.0, 0.0, 0.0, 0.0};

    for (int i = 1; i < 4; i++)
        q[i] = rng_range(rng, -0.12, 0.12);
    double norm = sqrt(q[0] * q[0] + q[1] * q[1] + q[2] * q[2] + q[3] * q[3]);
    for (int i = 0; i < 4; i++)
        q[i] /= norm;

    double w = q[0], a = q[1], b = q[2], c = q[3];
    double *r = pose->rotation;
    r[0] = 1.0 - 2.0 * (b * b + c * c);
    r[1] = 2.0 * (a * b - w * c);
    r[2] = 2.0 * (a * c + w * b);
    r[3] = 2.0 * (a * b + w * c);
    r[4] = 1.0 - 2.0 * (a * a + c * c);
    r[5] = 2.0 * (b * c - w * a);
    r[6] = 2.0 * (a * c - w * b);
    r[7] = 2.0 * (b * c + w * a);
    r[8] = 1.0 - 2.0 * (a * a + b * b);

    random_direction(rng, pose->translation);

    const double *t = pose->translation;
    double cross[9] = {0.0, -t[2], t[1], t[2], 0.0, -t[0], -t[1], t[0], 0.0};
    double sum = 0.0;
    for (int i = 0; i < 3; i++) {
        for (int j = 0; j < 3; j++) {
            double value = 0.0;
            for (int k = 0; k < 3; k++)
                value += cross[3 * i + k] * r[3 * k + j];
            pose->essential[3 * i + j] = value;
            sum += value * value;
        }
    }
    double scale = 1.0 / sqrt(sum);
    for (int i = 0; i < 9; i++)
        pose->essential[i] *= scale;
}

/* POINTS */

static void project(struct rng *rng, const struct pose *pose, double point[4])
{
    const double *r = pose->rotation;
    const double *t = pose->translation;

    for (;;) {
        double u = rng_range(rng, -0.9, 0.9);
        double v = rng_range(rng, -0.9, 0.9);
        double depth = rng_range(rng, 4.0, 12.0);
        double p[3] = {u * depth, v * depth, depth};
        double q[3];

        for (int i = 0; i < 3; i++)
            q[i] = r[3 * i] * p[0] + r[3 * i + 1] * p[1] + r[3 * i + 2] * p[2] + t[i];
        if (q[2] < 1.0)
            continue;

        double x2 = q[0] / q[2];
        double y2 = q[1] / q[2];
        if (fabs(x2) > 0.9 || fabs(y2) > 0.9)
            continue;

        point[0] = u;
        point[1] = v;
        point[2] = x2;
        point[3] = y2;
        return;
    }
}

int16_t scene_quantise(double value)
{
    double scaled = floor(value * SCENE_Q213_ONE + 0.5);

    if (scaled > 32767.0)
        scaled = 32767.0;
    if (scaled < -32768.0)
        scaled = -32768.0;
    return (int16_t)scaled;
}

uint64_t scene_pack(const double point[4])
{
    uint64_t word = 0;

    for (int i = 0; i < 4; i++)
        word |= (uint64_t)(uint16_t)scene_quantise(point[i]) << (16 * i);
    return word;
}

void scene_unpack(uint64_t word, double point[4])
{
    for (int i = 0; i < 4; i++)
        point[i] = (double)(int16_t)(uint16_t)(word >> (16 * i)) / SCENE_Q213_ONE;
}

static void set_point(struct scene *scene, int index, const double point[4], int outlier)
{
    double seen[4];

    scene->word[index] = scene_pack(point);
    scene_unpack(scene->word[index], seen);
    scene->x1[index] = seen[0];
    scene->y1[index] = seen[1];
    scene->x2[index] = seen[2];
    scene->y2[index] = seen[3];
    scene->outlier[index] = (uint8_t)outlier;
}

/* SCENE */

void scene_generate(struct rng *rng, const struct scene_settings *settings, struct scene *scene)
{
    int count = settings->count;
    int outliers = (int)floor(settings->outlier_fraction * count + 0.5);
    double sigma = settings->noise_px / SCENE_FOCAL_PX;

    memset(scene, 0, sizeof *scene);
    scene->count = count;
    scene_random_pose(rng, &scene->pose);

    for (int i = 0; i < count; i++)
        scene->outlier[i] = i < outliers;
    for (int i = count - 1; i > 0; i--) {
        int j = rng_below(rng, i + 1);
        uint8_t held = scene->outlier[i];
        scene->outlier[i] = scene->outlier[j];
        scene->outlier[j] = held;
    }

    for (int i = 0; i < count; i++) {
        double clean[4];
        double noisy[4];
        int outlier = scene->outlier[i];

        if (outlier) {
            for (int k = 0; k < 4; k++)
                clean[k] = rng_range(rng, -0.9, 0.9);
        } else {
            project(rng, &scene->pose, clean);
        }
        for (int k = 0; k < 4; k++)
            noisy[k] = outlier ? clean[k] : clean[k] + sigma * rng_gauss(rng);

        set_point(scene, i, noisy, outlier);
        memcpy(scene->clean[i], clean, sizeof clean);
    }
}
