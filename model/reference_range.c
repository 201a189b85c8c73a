/* =============================================================================
 * reference_range.c   Reference file entries read by every mode and job
 * ============================================================================= */

#include <stdio.h>
#include <string.h>

#include "irec_model.h"

#define SPAN_ENTRIES 12

struct extreme {
    int value;
    int width, height;
};

struct range {
    struct extreme low, high;
};

static void range_clear(struct range *range)
{
    range->low.value = 1 << 30;
    range->high.value = -(1 << 30);
}

static void range_add(struct range *range, int low, int high, int width, int height)
{
    if (low < range->low.value) {
        range->low.value = low;
        range->low.width = width;
        range->low.height = height;
    }
    if (high > range->high.value) {
        range->high.value = high;
        range->high.width = width;
        range->high.height = height;
    }
}

static void range_join(struct range *range, const struct range *other)
{
    if (other->low.value <= other->high.value) {
        range_add(range, other->low.value, other->low.value, other->low.width,
                  other->low.height);
        range_add(range, other->high.value, other->high.value, other->high.width,
                  other->high.height);
    }
}

static int one_side(int mode)
{
    return (mode >= 3 && mode <= 11) || (mode >= 25 && mode <= 32);
}

/* -----------------------------------------------------------------------------
 * Job shapes
 * ----------------------------------------------------------------------------- */

/* Shapes a job can take: every CU, and every quarter of a legal split */
static int shape_cu[5][5];
static int shape_quarter[5][5];

static int log2_of(int value)
{
    int log2 = 0;

    while ((1 << log2) < value)
        log2++;
    return log2;
}

static void find_shapes(void)
{
    int log2_width, log2_height, split, job;

    for (log2_width = 0; log2_width < 5; log2_width++)
        for (log2_height = 0; log2_height < 5; log2_height++) {
            int width = 4 << log2_width;
            int height = 4 << log2_height;

            shape_cu[log2_width][log2_height] = 1;
            for (split = IREC_SPLIT_2NxhN; split <= IREC_SPLIT_nRx2N; split++) {
                if (!irec_split_allowed(split, width, height))
                    continue;
                for (job = 0; job < 4; job++) {
                    int x, y, w, h;

                    irec_split_jobs(split, width, height, job, &x, &y, &w, &h);
                    shape_quarter[log2_of(w) - 2][log2_of(h) - 2]++;
                }
            }
        }
}

/* -----------------------------------------------------------------------------
 * Entries of one mode and shape
 * ----------------------------------------------------------------------------- */

/* Entries that the prediction reads, with and without the filter */
static void predicted_reads(int mode, int width, int height, struct range *range)
{
    static uint16_t ref[IREC_REF_SIZE];
    static uint16_t prediction[64 * 64];
    struct irec_job job;
    int ipf, low, high;

    for (ipf = 0; ipf < 2; ipf++) {
        memset(&job, 0, sizeof job);
        job.mode = mode;
        job.width = width;
        job.height = height;
        job.ipf = ipf;
        job.left_available = 1;
        job.above_available = 1;
        job.by_columns = irec_by_columns(mode);
        if (irec_predict(&job, ref, prediction) == 0 && irec_predict_reads(&job, &low, &high))
            range_add(range, low, high, width, height);
    }
}

/* Window span of every segment of lanes lanes, placed from lane 0 one entry
 * below its lowest tap.  Entries past the last sample of the upper side are
 * replaced by that sample, so they are not read from the file. */
static void span_reads(int mode, int width, int height, int lanes, struct range *range)
{
    int by_columns = irec_by_columns(mode);
    int length = by_columns ? height : width;
    int lines = by_columns ? width : height;
    int upper_last = IREC_REF_CORNER + 2 * length;
    int line, segment, first;

    if (mode < 3 || mode == IREC_MODE_VERTICAL || mode == IREC_MODE_HORIZONTAL)
        return;

    for (line = 0; line < lines; line += length == 4 ? 2 : 1)
        for (segment = 0; segment < (length == 4 ? 1 : length / IREC_LANES); segment++) {
            struct irec_lane_taps taps[IREC_LANES];

            irec_segment_taps(mode, width, height, by_columns, line, segment, taps);
            for (first = 0; first < IREC_LANES; first += lanes) {
                int base = taps[first].entry[0], end, tap;

                for (tap = 1; tap < 4; tap++)
                    if (taps[first].entry[tap] < base)
                        base = taps[first].entry[tap];
                base--;
                end = base + SPAN_ENTRIES - 1;
                if (one_side(mode) && end > upper_last)
                    end = upper_last;
                if (base > end)
                    base = end;
                range_add(range, base, end, width, height);
            }
        }
}

/* -----------------------------------------------------------------------------
 * Table
 * ----------------------------------------------------------------------------- */

static void print_extreme(const struct extreme *extreme)
{
    char shape[16];

    snprintf(shape, sizeof shape, "%dx%d", extreme->width, extreme->height);
    printf("  %4d %-6s", extreme->value, shape);
}

int main(void)
{
    struct range by_shape_read[5][5], by_shape_span[5][5];
    struct range all_read, all_span;
    int mode, log2_width, log2_height;

    find_shapes();
    range_clear(&all_read);
    range_clear(&all_span);
    for (log2_width = 0; log2_width < 5; log2_width++)
        for (log2_height = 0; log2_height < 5; log2_height++) {
            range_clear(&by_shape_read[log2_width][log2_height]);
            range_clear(&by_shape_span[log2_width][log2_height]);
        }

    printf("Reference file of %d entries, corner at %d\n\n", IREC_REF_SIZE, IREC_REF_CORNER);
    printf("Entries read by mode: prediction taps and edges (filter on and off), and\n");
    printf("the window span of %d entries from lane 0 for segments of 8 and of 4 lanes\n\n",
           SPAN_ENTRIES);
    printf("mode  direction  read low    read high   span low    span high\n");

    for (mode = 0; mode < IREC_MODE_COUNT; mode++) {
        struct range read, span;

        range_clear(&read);
        range_clear(&span);
        for (log2_width = 0; log2_width < 5; log2_width++)
            for (log2_height = 0; log2_height < 5; log2_height++) {
                struct range shape_read, shape_span;
                int width = 4 << log2_width;
                int height = 4 << log2_height;

                range_clear(&shape_read);
                range_clear(&shape_span);
                predicted_reads(mode, width, height, &shape_read);
                span_reads(mode, width, height, 8, &shape_span);
                span_reads(mode, width, height, 4, &shape_span);
                range_join(&read, &shape_read);
                range_join(&span, &shape_span);
                range_join(&by_shape_read[log2_width][log2_height], &shape_read);
                range_join(&by_shape_span[log2_width][log2_height], &shape_span);
            }

        printf("%4d  %-9s", mode, irec_by_columns(mode) ? "columns" : "rows");
        print_extreme(&read.low);
        print_extreme(&read.high);
        if (span.low.value <= span.high.value) {
            print_extreme(&span.low);
            print_extreme(&span.high);
        } else {
            printf("  %-11s  %-11s", "-", "-");
        }
        printf("\n");
        range_join(&all_read, &read);
        range_join(&all_span, &span);
    }

    printf("\nEntries read by job shape over all modes\n\n");
    printf("shape  as CU  as quarter  read low  read high  span low  span high\n");
    for (log2_width = 0; log2_width < 5; log2_width++)
        for (log2_height = 0; log2_height < 5; log2_height++) {
            char shape[16];

            snprintf(shape, sizeof shape, "%dx%d", 4 << log2_width, 4 << log2_height);
            printf("%-5s  %5s  %10d  %8d  %9d  %8d  %9d\n", shape,
                   shape_cu[log2_width][log2_height] ? "yes" : "no",
                   shape_quarter[log2_width][log2_height],
                   by_shape_read[log2_width][log2_height].low.value,
                   by_shape_read[log2_width][log2_height].high.value,
                   by_shape_span[log2_width][log2_height].low.value,
                   by_shape_span[log2_width][log2_height].high.value);
        }

    printf("\nAll modes and shapes\n\n");
    printf("read  %d to %d\n", all_read.low.value, all_read.high.value);
    printf("span  %d to %d\n", all_span.low.value, all_span.high.value);
    printf("file  %d to %d\n",
           all_read.low.value < all_span.low.value ? all_read.low.value : all_span.low.value,
           all_read.high.value > all_span.high.value ? all_read.high.value : all_span.high.value);
    return 0;
}
