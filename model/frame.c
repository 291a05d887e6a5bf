#include "frame.h"
#include "solver.h"
#include "score.h"

#include <math.h>
#include <stdarg.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define MARKER_BIT 0x1ull

/* RATIO AND TABLE */
int frame_ratio_index(uint32_t best, uint32_t n)
{
    uint32_t index = 32 * best / n;
    return index > 31 ? 31 : (int)index;
}

uint32_t frame_header(uint32_t inliers, uint32_t flags)
{
    return (inliers & 0x7FFu) << 16 | (flags & 0x7u);
}

uint32_t frame_default_table(int index)
{
    if (index == 0)
        return 65535;
    double ratio = index / 32.0;
    double required = ceil(log(0.01) / log(1.0 - pow(ratio, 5)));
    return required > 65535.0 ? 65535 : (uint32_t)required;
}

void frame_default_config(struct frame_config *config)
{
    config->threshold = 0x00004000u;
    config->max_samples = 500;
    for (int index = 0; index < FRAME_TABLE_SIZE; index++)
        config->table[index] = (uint16_t)frame_default_table(index);
}

/* DSP STREAM */
int frame_split(const uint64_t *data, const uint8_t *last, int count, struct frame_group *group, int limit)
{
    int groups = 0;
    int first = 0;

    for (int beat = 0; beat < count; beat++) {
        if (!last[beat])
            continue;
        if (groups == limit)
            return -1;
        int beats = beat - first + 1;
        group[groups].first = first;
        group[groups].beats = beats;
        group[groups].valid = beats == FRAME_SAMPLE_BEATS && !(data[first] & MARKER_BIT);
        groups++;
        first = beat + 1;
    }
    return first == count ? groups : -2;
}

void frame_sample_words(const uint64_t *data, uint32_t words[70])
{
    for (int word = 0; word < 70; word++) {
        uint64_t beat = data[1 + word / 2];
        words[word] = (uint32_t)(word & 1 ? beat >> 32 : beat);
    }
}

/* RESULT WORDS */
static void put_word(struct frame_result *result, uint32_t word)
{
    result->last[result->word_count] = 0;
    result->word[result->word_count++] = word;
}

static int fail(char *error, int error_size, int code, const char *format, ...)
{
    va_list arguments;
    va_start(arguments, format);
    if (error && error_size > 0)
        vsnprintf(error, (size_t)error_size, format, arguments);
    va_end(arguments);
    return code;
}

/* FRAME */
struct solved {
    int count;
    uint16_t candidate[SOLVER_MAX_ROOTS][9];
    struct solver_info info;
};

int frame_run(const struct frame_input *input, struct frame_result *result, char *error, int error_size)
{
    const struct frame_config *config = &input->config;
    int group_limit = input->dsp_count + 1;
    struct frame_group *group = calloc((size_t)group_limit, sizeof *group);
    struct solved *solved = calloc((size_t)group_limit, sizeof *solved);
    int code = 0;

    memset(result, 0, sizeof *result);
    if (!group || !solved) {
        code = fail(error, error_size, -1, "out of memory");
        goto done;
    }

    int n = input->corr_count > FRAME_MAX_CORR ? FRAME_MAX_CORR : input->corr_count;
    uint32_t overflow = input->corr_count > FRAME_MAX_CORR ? FRAME_OVERFLOW : 0;
    if (n < 1) {
        code = fail(error, error_size, -2, "a frame needs at least one correspondence");
        goto done;
    }

    int groups = frame_split(input->dsp_data, input->dsp_last, input->dsp_count, group, group_limit);
    if (groups < 0) {
        code = fail(error, error_size, -3, "the DSP stream ends inside a sample");
        goto done;
    }

    /* Every valid sample is solved, also those after the stop, for the root and drop counts */
    for (int g = 0; g < groups; g++) {
        if (group[g].beats == 1 && (input->dsp_data[group[g].first] & MARKER_BIT)) {
            code = fail(error, error_size, -4, "beat %d is an end-of-frame marker, which the bench adds itself",
                        group[g].first);
            goto done;
        }
        if (!group[g].valid)
            continue;
        uint32_t words[70];
        frame_sample_words(input->dsp_data + group[g].first, words);
        solved[g].count = solver_solve(words, solved[g].candidate, &solved[g].info);
        result->valid_samples++;
        if ((uint32_t)solved[g].info.roots > result->largest_roots)
            result->largest_roots = (uint32_t)solved[g].info.roots;
    }

    /* Fewer than five correspondences: no RUN, the DSP is never started */
    if (n < FRAME_MIN_CORR) {
        for (int g = 0; g < groups; g++) {
            result->late_framing_errors += !group[g].valid;
            result->late_dropped += group[g].valid ? (uint32_t)solved[g].info.dropped : 0;
        }
        result->flags = FRAME_NO_CANDIDATE;
        put_word(result, frame_header(0, result->flags));
        result->last[0] = 1;
        goto done;
    }

    uint32_t maximum = config->max_samples & 0xFFFFu;
    if (maximum == 0)
        maximum = 1;

    /* Counting: samples retire in order, a candidate must beat the best strictly */
    uint32_t best = 0;
    int stop_group = -1;
    for (int g = 0; g < groups && stop_group < 0; g++) {
        if (!group[g].valid) {
            result->framing_errors++;
            continue;
        }
        result->dropped += (uint32_t)solved[g].info.dropped;
        for (int c = 0; c < solved[g].count; c++) {
            const uint16_t *candidate = solved[g].candidate[c];
            int aborted = 0;
            int inliers = score_candidate(candidate, input->corr, n, config->threshold, n - (int)best, &aborted,
                                          NULL);
            if (result->candidates < FRAME_COUNT_MAX)
                result->candidates++;
            if (aborted && result->aborted < FRAME_COUNT_MAX)
                result->aborted++;
            if (!aborted && (uint32_t)inliers > best) {
                best = (uint32_t)inliers;
                memcpy(result->best_matrix, candidate, sizeof result->best_matrix);
            }
        }
        result->samples_done++;
        uint32_t required = config->table[frame_ratio_index(best, (uint32_t)n)];
        int table_met = result->samples_done >= required;
        int maximum_met = result->samples_done >= maximum;
        if (table_met || maximum_met) {
            stop_group = g;
            if (maximum_met && !table_met)
                result->flags |= FRAME_STOP_BY_MAXIMUM;
        }
    }
    if (stop_group < 0) {
        code = fail(error, error_size, -5, "the DSP stream ends after %u samples, before the stop",
                    result->samples_done);
        goto done;
    }
    for (int g = stop_group + 1; g < groups; g++) {
        result->late_framing_errors += !group[g].valid;
        result->late_dropped += group[g].valid ? (uint32_t)solved[g].info.dropped : 0;
    }

    /* Result words */
    result->best_inliers = best;
    result->flags |= overflow;
    if (best == 0) {
        result->flags |= FRAME_NO_CANDIDATE;
        put_word(result, frame_header(0, result->flags));
        result->last[0] = 1;
        goto done;
    }
    put_word(result, frame_header(best, result->flags));
    const uint16_t *e = result->best_matrix;
    for (int k = 1; k <= 4; k++)
        put_word(result, (uint32_t)e[2 * k - 1] << 16 | e[2 * k - 2]);
    put_word(result, e[8]);

    /* Final pass without abort */
    uint8_t inlier[FRAME_MAX_CORR];
    uint16_t index[FRAME_MAX_CORR];
    uint32_t found = (uint32_t)score_candidate(e, input->corr, n, config->threshold, 0, NULL, inlier);
    uint32_t listed = 0;
    for (int k = 0; k < n; k++)
        if (inlier[k])
            index[listed++] = (uint16_t)k;
    if (found != best || listed != best) {
        code = fail(error, error_size, -6, "the final pass finds %u inliers, the best had %u", found, best);
        goto done;
    }
    for (uint32_t m = 0; m < best; m += 2) {
        uint32_t high = m + 1 < best ? index[m + 1] : 0xFFFFu;
        put_word(result, high << 16 | index[m]);
    }
    result->last[result->word_count - 1] = 1;

done:
    free(group);
    free(solved);
    return code;
}
