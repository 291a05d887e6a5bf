#ifndef FRAME_H
#define FRAME_H

#include <stdint.h>

#define FRAME_MAX_CORR 1024
#define FRAME_MIN_CORR 5
#define FRAME_SAMPLE_BEATS 36
#define FRAME_TABLE_SIZE 32
#define FRAME_MAX_WORDS 520         /* bound of expect.hex, a frame sends at most 518 */
#define FRAME_COUNT_MAX 65535u      /* the saturating 16-bit counters */

/* Header flags, also the flags line of meta.hex */
#define FRAME_NO_CANDIDATE 0x1u
#define FRAME_OVERFLOW 0x2u
#define FRAME_STOP_BY_MAXIMUM 0x4u

struct frame_config {
    uint32_t threshold;
    uint32_t max_samples;               /* register value, [15:0] used, 0 taken as 1 */
    uint16_t table[FRAME_TABLE_SIZE];
};

struct frame_input {
    const uint64_t *corr;
    int corr_count;                     /* as offered, may exceed 1,024 */
    const uint64_t *dsp_data;
    const uint8_t *dsp_last;
    int dsp_count;
    struct frame_config config;
};

struct frame_result {
    int word_count;
    uint32_t word[FRAME_MAX_WORDS];
    uint8_t last[FRAME_MAX_WORDS];
    uint32_t samples_done;
    uint32_t best_inliers;
    uint32_t flags;
    uint32_t dropped;                   /* in samples up to the stop sample */
    uint32_t framing_errors;            /* in beats up to the stop sample */
    uint32_t valid_samples;             /* in the whole DSP stream */
    uint32_t largest_roots;             /* over every valid sample of the stream */
    uint32_t late_dropped;              /* in valid samples after the stop sample */
    uint32_t late_framing_errors;       /* in beats after the stop sample */
    uint32_t candidates;                /* scored in the samples done, saturating */
    uint32_t aborted;                   /* aborted among them, saturating */
    uint16_t best_matrix[9];
};

/* One sample or broken group of the DSP stream */
struct frame_group {
    int first;                          /* beat index */
    int beats;
    int valid;
};

int frame_ratio_index(uint32_t best, uint32_t n);
uint32_t frame_header(uint32_t inliers, uint32_t flags);
uint32_t frame_default_table(int index);
void frame_default_config(struct frame_config *config);
int frame_split(const uint64_t *data, const uint8_t *last, int count, struct frame_group *group, int limit);
void frame_sample_words(const uint64_t *data, uint32_t words[70]);

/* 0 on success; otherwise a negative code and a message in error */
int frame_run(const struct frame_input *input, struct frame_result *result, char *error, int error_size);

#endif
