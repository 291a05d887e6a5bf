#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "frame.h"
#include "score.h"
#include "solver.h"

/* STAND-INS FOR THE SOLVER AND THE SCORER
   A sample's first word gives its candidate count, the second its dropped candidates and the third its real
   roots. Candidate c carries the sample's word 3 + c as its inlier count in E[0], and a serial number in E[1].
   The scorer counts the first E[0] correspondences as inliers and the rest as outliers. */
static int serial;

int solver_solve(const uint32_t words[SOLVER_WORDS], uint16_t candidates[SOLVER_MAX_ROOTS][9],
                 struct solver_info *info)
{
    memset(info, 0, sizeof *info);
    memset(candidates, 0, sizeof(uint16_t) * SOLVER_MAX_ROOTS * 9);
    int count = (int)words[0];
    for (int c = 0; c < count; c++) {
        candidates[c][0] = (uint16_t)words[3 + c];
        candidates[c][1] = (uint16_t)serial++;
        candidates[c][8] = 0xABCD;
    }
    info->candidates = count;
    info->dropped = (int)words[1];
    info->roots = (int)words[2];
    return count;
}

int score_candidate(const uint16_t E[9], const uint64_t *corr, int n, uint32_t threshold, int abort_limit,
                    int *aborted, uint8_t *inlier_flags)
{
    (void)corr;
    (void)threshold;
    int inliers = 0;
    int outliers = 0;
    if (aborted)
        *aborted = 0;
    if (inlier_flags)
        memset(inlier_flags, 0, (size_t)n);
    for (int k = 0; k < n; k++) {
        if (k < E[0]) {
            inliers++;
            if (inlier_flags)
                inlier_flags[k] = 1;
        } else if (++outliers == abort_limit) {
            if (aborted)
                *aborted = 1;
            break;
        }
    }
    return inliers;
}

/* STREAM BUILDING */
static uint64_t data[1440];
static uint8_t last[1440];
static int beats;

static void add_sample(int candidates, int dropped, int roots, const int *inliers)
{
    uint32_t words[70] = {0};
    words[0] = (uint32_t)candidates;
    words[1] = (uint32_t)dropped;
    words[2] = (uint32_t)roots;
    for (int c = 0; c < candidates; c++)
        words[3 + c] = (uint32_t)inliers[c];
    data[beats] = 0x0000123400000000ull;
    last[beats++] = 0;
    for (int b = 1; b < 36; b++) {
        data[beats] = (uint64_t)words[2 * b - 1] << 32 | words[2 * b - 2];
        last[beats++] = b == 35;
    }
}

static void add_broken(int length, int marker)
{
    for (int b = 0; b < length; b++) {
        data[beats] = (b == 0 && marker) ? 1 : 0;
        last[beats++] = b == length - 1;
    }
}

/* CHECKS */
static int failures;

static void expect(int condition, const char *name, const char *text)
{
    if (!condition) {
        failures++;
        printf("FAIL %s: %s\n", name, text);
    }
}

static void run(const char *name, int corr_count, struct frame_config *config, struct frame_result *result,
                int expected_code)
{
    static uint64_t corr[1100];
    struct frame_input input = {corr, corr_count, data, last, beats, *config};
    char error[256] = "";
    serial = 0;
    int code = frame_run(&input, result, error, sizeof error);
    if (code != expected_code) {
        failures++;
        printf("FAIL %s: code %d (%s), expected %d\n", name, code, error, expected_code);
    }
}

int main(void)
{
    struct frame_config config;
    struct frame_result result;

    /* Ratio index and default table */
    expect(frame_ratio_index(0, 100) == 0, "ratio", "0 of 100");
    expect(frame_ratio_index(99, 100) == 31, "ratio", "99 of 100");
    expect(frame_ratio_index(100, 100) == 31, "ratio", "clamp at N");
    expect(frame_ratio_index(3, 96) == 1, "ratio", "3 of 96");
    expect(frame_ratio_index(2, 96) == 0, "ratio", "2 of 96");
    expect(frame_default_table(0) == 65535, "table", "entry 0");
    expect(frame_default_table(16) == 146, "table", "entry 16");
    expect(frame_default_table(31) == 3, "table", "entry 31");
    expect(frame_default_table(1) == 65535, "table", "entry 1 clamped");

    /* Fewer than five correspondences */
    frame_default_config(&config);
    beats = 0;
    add_sample(1, 0, 1, (int[]){3});
    run("N = 4", 4, &config, &result, 0);
    expect(result.word_count == 1 && result.word[0] == 0x00000001u && result.last[0] == 1, "N = 4", "header");
    expect(result.samples_done == 0 && result.best_inliers == 0, "N = 4", "counts");
    expect(result.flags == FRAME_NO_CANDIDATE, "N = 4", "flags");
    expect(result.valid_samples == 1 && result.largest_roots == 1, "N = 4", "stream counts");

    /* Table stop, with framing errors before and after the stop sample */
    for (int k = 0; k < 32; k++)
        config.table[k] = 1000;
    config.table[frame_ratio_index(90, 100)] = 2;
    beats = 0;
    add_sample(2, 1, 4, (int[]){10, 30});
    add_broken(35, 0);
    add_broken(36, 1);
    add_sample(1, 2, 3, (int[]){90});
    add_broken(37, 0);
    add_sample(1, 5, 7, (int[]){99});
    run("table stop", 100, &config, &result, 0);
    expect(result.samples_done == 2, "table stop", "samples_done");
    expect(result.best_inliers == 90, "table stop", "best");
    expect(result.flags == 0, "table stop", "flags");
    expect(result.framing_errors == 2 && result.late_framing_errors == 1, "table stop", "framing errors");
    expect(result.dropped == 3 && result.late_dropped == 5, "table stop", "dropped");
    expect(result.valid_samples == 3 && result.largest_roots == 7, "table stop", "stream counts");
    expect(result.word_count == 6 + 45, "table stop", "word count");
    expect(result.word[0] == (90u << 16), "table stop", "header");
    expect(result.word[1] == (2u << 16 | 90u), "table stop", "matrix word 1 holds E1 and E0");
    expect(result.word[5] == 0xABCDu, "table stop", "matrix word 5 holds E8 alone");
    expect(result.word[6] == (1u << 16 | 0u) && result.word[50] == (89u << 16 | 88u), "table stop", "indices");
    expect(result.last[50] == 1 && result.last[49] == 0, "table stop", "last flag");

    /* Maximum stop, odd inlier count padded, overflow */
    for (int k = 0; k < 32; k++)
        config.table[k] = 65535;
    config.max_samples = 3;
    beats = 0;
    add_sample(0, 0, 0, NULL);
    add_sample(3, 0, 3, (int[]){41, 41, 7});
    add_sample(1, 0, 1, (int[]){41});
    add_sample(1, 0, 1, (int[]){900});
    run("maximum stop", 1100, &config, &result, 0);
    expect(result.samples_done == 3, "maximum stop", "samples_done");
    expect(result.best_inliers == 41, "maximum stop", "best");
    expect(result.flags == (FRAME_STOP_BY_MAXIMUM | FRAME_OVERFLOW), "maximum stop", "flags");
    expect(result.best_matrix[1] == 0, "maximum stop", "a tie keeps the earlier candidate");
    expect(result.word[result.word_count - 1] == (0xFFFFu << 16 | 40u), "maximum stop", "odd count padding");
    expect(result.word_count == 6 + 21, "maximum stop", "word count");

    /* Maximum of zero is one; no candidate at all */
    config.max_samples = 0;
    beats = 0;
    add_sample(0, 2, 0, NULL);
    add_sample(1, 0, 1, (int[]){900});
    run("maximum zero", 50, &config, &result, 0);
    expect(result.samples_done == 1 && result.word_count == 1, "maximum zero", "one sample, header alone");
    expect(result.flags == (FRAME_STOP_BY_MAXIMUM | FRAME_NO_CANDIDATE), "maximum zero", "flags");
    expect(result.word[0] == 0x5u && result.last[0] == 1, "maximum zero", "header");
    expect(result.dropped == 2, "maximum zero", "dropped");

    /* Table and maximum met together: the table wins the flag */
    config.max_samples = 1;
    config.table[frame_ratio_index(50, 50)] = 1;
    beats = 0;
    add_sample(1, 0, 1, (int[]){50});
    run("both met", 50, &config, &result, 0);
    expect(result.flags == 0 && result.samples_done == 1, "both met", "flags");

    /* A candidate with every correspondence an outlier is not a best */
    config.max_samples = 1;
    beats = 0;
    add_sample(1, 0, 1, (int[]){0});
    run("zero inliers", 50, &config, &result, 0);
    expect(result.best_inliers == 0 && (result.flags & FRAME_NO_CANDIDATE), "zero inliers", "no candidate");

    /* Streams that cannot give a result */
    config.max_samples = 10;
    beats = 0;
    add_sample(1, 0, 1, (int[]){5});
    run("too short", 50, &config, &result, -5);
    add_broken(1, 1);
    run("marker in the stream", 50, &config, &result, -4);
    beats = 0;
    add_sample(1, 0, 1, (int[]){5});
    last[beats - 1] = 0;
    run("open sample", 50, &config, &result, -3);

    if (failures) {
        printf("FAIL model_check: %d checks\n", failures);
        return 1;
    }
    printf("PASS model_check\n");
    return 0;
}
