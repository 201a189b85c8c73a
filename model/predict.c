/* =============================================================================
 * predict.c           Luma intra prediction of one job
 * ============================================================================= */

#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "irec_model.h"

/* =============================================================================
 * Mode tables
 * ============================================================================= */

/* Displacement per row (horizontal table) and per column (vertical table),
 * as multiplier and shift: a distance n moves (n * mult * 32) >> shift
 * thirty-seconds of a sample. */
static const int step_horizontal[IREC_MODE_COUNT][2] = {
    {0, 0},  {0, 0},  {0, 0},  {11, 2}, {2, 0},  {11, 3}, {1, 0},  {93, 7},
    {1, 1},  {93, 8}, {1, 2},  {1, 3},  {0, 0},  {1, 3},  {1, 2},  {93, 8},
    {1, 1},  {93, 7}, {1, 0},  {11, 3}, {2, 0},  {11, 2}, {4, 0},  {8, 0},
    {0, 0},  {8, 0},  {4, 0},  {11, 2}, {2, 0},  {11, 3}, {1, 0},  {93, 7},
    {1, 1}
};

static const int step_vertical[IREC_MODE_COUNT][2] = {
    {0, 0},  {0, 0},  {0, 0},  {93, 8}, {1, 1},  {93, 7}, {1, 0},  {11, 3},
    {2, 0},  {11, 2}, {4, 0},  {8, 0},  {0, 0},  {8, 0},  {4, 0},  {11, 2},
    {2, 0},  {11, 3}, {1, 0},  {93, 7}, {1, 1},  {93, 8}, {1, 2},  {1, 3},
    {0, 0},  {1, 3},  {1, 2},  {93, 8}, {1, 1},  {93, 7}, {1, 0},  {11, 3},
    {2, 0}
};

/* IPF weights by log2 size minus 2 and distance from the edge */
static const int ipf_weight[5][10] = {
    {24,  6,  2,  0,  0,  0,  0,  0,  0,  0},
    {44, 25, 14,  8,  4,  2,  1,  1,  0,  0},
    {40, 27, 19, 13,  9,  6,  4,  3,  2,  1},
    {36, 27, 21, 16, 12,  9,  7,  5,  4,  3},
    {52, 44, 37, 31, 26, 22, 18, 15, 13, 11}
};

static const int plane_mult[5]  = {13, 17, 5, 11, 23};
static const int plane_shift[5] = {7, 10, 11, 15, 19};
static const int bilinear_weight[5] = {0, 21, 13, 7, 4};

/* =============================================================================
 * Mode classes
 * ============================================================================= */

int irec_mode_legal(int mode)
{
    return mode >= 0 && mode < IREC_MODE_COUNT;
}

/* Computation direction.  A job is computed by columns when lanes on one
 * column step at most one reference sample on every edge they read. */
int irec_by_columns(int mode)
{
    if (mode >= 13 && mode <= 17)
        return 1;
    return mode >= IREC_MODE_HORIZONTAL;
}

static int mode_reads_above_only(int mode)
{
    return mode >= 3 && mode <= 11;
}

static int mode_reads_left_only(int mode)
{
    return mode >= 25 && mode <= 32;
}

static int mode_reads_both(int mode)
{
    return mode >= 13 && mode <= 23;
}

void irec_step(int mode, int vertical_table, int distance, int *whole, int *phase)
{
    const int *entry = vertical_table ? step_vertical[mode] : step_horizontal[mode];
    int position = (distance * entry[0] * 32) >> entry[1];

    *whole = position >> 5;
    *phase = position & 31;
}

static int log2_of(int value)
{
    int result = 0;

    while ((1 << result) < value)
        result++;
    return result;
}

static int clip_sample(int value)
{
    if (value < 0)
        return 0;
    if (value > IREC_SAMPLE_MAX)
        return IREC_SAMPLE_MAX;
    return value;
}

/* Arithmetic right shift that rounds toward minus infinity */
static int shift_down(long value, int shift)
{
    if (value >= 0)
        return (int)(value >> shift);
    return (int)(-((-value + (1L << shift) - 1) >> shift));
}

/* =============================================================================
 * Reference line
 * ============================================================================= */

/* Edge position e: 0 is the corner, e > 0 is above sample e - 1, e < 0 is
 * left sample -e - 1.  Positions past 2W (above) or 2H (left) are clamped.
 * The file holds a shorter lower side, so positions beyond it are marked as
 * not held, and reading one stops the model. */
struct edge {
    int sample[2 * 128 + 1];
    int width, height;
};

#define NOT_HELD (-1)

/* Lowest and highest edge position read by the last prediction */
static int read_low, read_high;

static int edge_at(const struct edge *edge, int position)
{
    if (position > 2 * edge->width)
        position = 2 * edge->width;
    if (position < -2 * edge->height)
        position = -2 * edge->height;
    if (position < read_low)
        read_low = position;
    if (position > read_high)
        read_high = position;
    if (edge->sample[position + 128] == NOT_HELD) {
        fprintf(stderr, "irec_predict: edge position %d lies outside the reference file\n",
                position);
        abort();
    }
    return edge->sample[position + 128];
}

static int above(const struct edge *edge, int index)
{
    return edge_at(edge, index + 1);
}

static int left(const struct edge *edge, int index)
{
    return edge_at(edge, -index - 1);
}

/* Four-tap filter centered on base, reading toward step for a growing phase */
static int interpolate(const struct edge *edge, int base, int step, int phase)
{
    int sum = edge_at(edge, base - step) * (32 - phase)
            + edge_at(edge, base) * (64 - phase)
            + edge_at(edge, base + step) * (32 + phase)
            + edge_at(edge, base + 2 * step) * phase;

    return (sum + 64) >> 7;
}

/* =============================================================================
 * Angular sample
 * ============================================================================= */

/* Edge position of the 64 - phase tap, the direction of the taps and the
 * phase of sample (x, y).  Returns 0 for modes without taps. */
static int angular_taps(int mode, int x, int y, int *base, int *step, int *phase)
{
    int whole, fraction;

    if (mode_reads_above_only(mode)) {
        irec_step(mode, 0, y + 1, &whole, &fraction);
        *base = x + whole + 1;
        *step = 1;
        *phase = fraction;
        return 1;
    }

    if (mode_reads_left_only(mode)) {
        irec_step(mode, 1, x + 1, &whole, &fraction);
        *base = -(y + whole) - 1;
        *step = -1;
        *phase = fraction;
        return 1;
    }

    if (mode_reads_both(mode)) {
        int column_step, column_phase;

        irec_step(mode, 1, x + 1, &column_step, &column_phase);
        if (y < column_step) {
            irec_step(mode, 0, y + 1, &whole, &fraction);
            *base = x - whole + 1;
            *step = -1;
            *phase = fraction;
        } else {
            *base = -(y - column_step) - 1;
            *step = 1;
            *phase = column_phase;
        }
        return 1;
    }

    return 0;
}

static int angular_sample(const struct edge *edge, int mode, int x, int y)
{
    int base, step, phase;

    if (mode == IREC_MODE_VERTICAL)
        return above(edge, x);
    if (mode == IREC_MODE_HORIZONTAL)
        return left(edge, y);
    angular_taps(mode, x, y, &base, &step, &phase);
    return interpolate(edge, base, step, phase);
}

/* =============================================================================
 * DC, plane and bilinear
 * ============================================================================= */

static int dc_value(const struct edge *edge, const struct irec_job *job)
{
    int width = job->width;
    int height = job->height;
    int sum = 0;
    int index;

    if (job->left_available)
        for (index = 0; index < height; index++)
            sum += left(edge, index);
    if (job->above_available)
        for (index = 0; index < width; index++)
            sum += above(edge, index);

    if (job->left_available && job->above_available)
        return ((sum + ((width + height) >> 1)) * (4096 / (width + height))) >> 12;
    if (job->left_available)
        return (sum + (height >> 1)) >> log2_of(height);
    if (job->above_available)
        return (sum + (width >> 1)) >> log2_of(width);
    return IREC_SAMPLE_DEFAULT;
}

/* Unclipped plane prediction for the whole job */
static void plane(const struct edge *edge, int width, int height, int *out)
{
    int half_width = width >> 1;
    int half_height = height >> 1;
    int size_x = log2_of(width) - 2;
    int size_y = log2_of(height) - 2;
    long gradient_x = 0;
    long gradient_y = 0;
    long slope_x, slope_y, origin;
    int x, y, k;

    for (k = 1; k <= half_width; k++)
        gradient_x += k * (edge_at(edge, half_width + k) - edge_at(edge, half_width - k));
    for (k = 1; k <= half_height; k++)
        gradient_y += k * (edge_at(edge, -half_height - k) - edge_at(edge, -half_height + k));

    origin = 16L * (left(edge, height - 1) + above(edge, width - 1));
    slope_x = shift_down(gradient_x * 32 * plane_mult[size_x] + (1L << (plane_shift[size_x] - 1)),
                         plane_shift[size_x]);
    slope_y = shift_down(gradient_y * 32 * plane_mult[size_y] + (1L << (plane_shift[size_y] - 1)),
                         plane_shift[size_y]);

    for (y = 0; y < height; y++)
        for (x = 0; x < width; x++) {
            long value = origin + (x - (half_width - 1)) * slope_x
                       + (y - (half_height - 1)) * slope_y + 16;
            out[y * width + x] = shift_down(value, 5);
        }
}

/* Unclipped bilinear prediction for the whole job */
static void bilinear(const struct edge *edge, int width, int height, int *out)
{
    int log2_width = log2_of(width);
    int log2_height = log2_of(height);
    int far_above = above(edge, width - 1);
    int far_left = left(edge, height - 1);
    int corner_weight, twist, x, y;

    if (width == height) {
        corner_weight = (far_above + far_left + 1) >> 1;
    } else {
        int small = log2_width < log2_height ? log2_width : log2_height;
        int ratio = abs(log2_width - log2_height);

        corner_weight = (((far_above << log2_width) + (far_left << log2_height))
                         * bilinear_weight[ratio] + (1 << (small + 5))) >> (small + 6);
    }
    twist = 2 * corner_weight - far_above - far_left;

    for (y = 0; y < height; y++)
        for (x = 0; x < width; x++) {
            long horizontal = ((long)left(edge, y) << log2_width)
                            + (long)(x + 1) * (far_above - left(edge, y));
            long vertical = ((long)above(edge, x) << log2_height)
                          + (long)(y + 1) * (far_left - above(edge, x));
            long value = (horizontal << log2_height) + (vertical << log2_width)
                       + (long)x * y * twist + (1L << (log2_width + log2_height));

            out[y * width + x] = shift_down(value, log2_width + log2_height + 1);
        }
}

/* =============================================================================
 * Intra prediction filter
 * ============================================================================= */

static void filter(const struct edge *edge, int mode, int width, int height, int *out)
{
    int columns = width < 10 ? width : 10;
    int rows = height < 10 ? height : 10;
    const int *weight_x = ipf_weight[log2_of(width) - 2];
    const int *weight_y = ipf_weight[log2_of(height) - 2];
    int x, y;

    /* Modes 3 to 18 filter against the left column only, 19 to 32 against
     * the above row only, DC, plane and bilinear against both. */
    if (mode >= 3 && mode <= 18)
        rows = 0;
    if (mode >= 19)
        columns = 0;

    for (y = 0; y < height; y++)
        for (x = 0; x < width; x++) {
            int weight_left = x < columns ? weight_x[x] : 0;
            int weight_above = y < rows ? weight_y[y] : 0;
            int value = out[y * width + x];

            out[y * width + x] = (weight_left * left(edge, y) + weight_above * above(edge, x)
                                  + (64 - weight_left - weight_above) * value + 32) >> 6;
        }
}

/* =============================================================================
 * Job prediction
 * ============================================================================= */

int irec_predict(const struct irec_job *job, const uint16_t ref[IREC_REF_SIZE],
                 uint16_t *prediction)
{
    static int work[64 * 64];
    struct edge edge;
    int width = job->width;
    int height = job->height;
    int position, x, y;

    if (!irec_mode_legal(job->mode) || width < 4 || width > 64 || height < 4 || height > 64)
        return -1;
    if ((width & (width - 1)) || (height & (height - 1)))
        return -1;
    if (job->by_columns != irec_by_columns(job->mode))
        return -1;
    read_low = 1 << 30;
    read_high = -(1 << 30);

    /* File to edge positions, undoing the exchange of a column job */
    edge.width = width;
    edge.height = height;
    for (position = -128; position <= 128; position++) {
        int entry = job->by_columns ? IREC_REF_CORNER - position : IREC_REF_CORNER + position;

        if (entry < 0 || entry >= IREC_REF_SIZE)
            edge.sample[position + 128] = NOT_HELD;
        else
            edge.sample[position + 128] = ref[entry] & IREC_SAMPLE_MAX;
    }

    if (job->mode == IREC_MODE_DC) {
        int value = dc_value(&edge, job);

        for (position = 0; position < width * height; position++)
            work[position] = value;
    } else if (job->mode == IREC_MODE_PLANE) {
        plane(&edge, width, height, work);
    } else if (job->mode == IREC_MODE_BILINEAR) {
        bilinear(&edge, width, height, work);
    } else {
        for (y = 0; y < height; y++)
            for (x = 0; x < width; x++)
                work[y * width + x] = angular_sample(&edge, job->mode, x, y);
    }

    if (job->ipf)
        filter(&edge, job->mode, width, height, work);

    for (position = 0; position < width * height; position++)
        prediction[position] = (uint16_t)clip_sample(work[position]);
    return 0;
}

/* Reference file entries read by the last irec_predict() call.  Returns 0
 * when it read none. */
int irec_predict_reads(const struct irec_job *job, int *low_entry, int *high_entry)
{
    if (read_low > read_high)
        return 0;
    if (job->by_columns) {
        *low_entry = IREC_REF_CORNER - read_high;
        *high_entry = IREC_REF_CORNER - read_low;
    } else {
        *low_entry = IREC_REF_CORNER + read_low;
        *high_entry = IREC_REF_CORNER + read_high;
    }
    return 1;
}

/* =============================================================================
 * Window span
 * ============================================================================= */

/* Taps of every lane of one segment.  A segment is eight positions of a
 * line, or two lines of four.  Returns 0 for a mode without taps. */
int irec_segment_taps(int mode, int width, int height, int by_columns, int line,
                      int segment, struct irec_lane_taps lanes[IREC_LANES])
{
    int line_length = by_columns ? height : width;
    int lane;

    if (mode < 3 || mode >= IREC_MODE_COUNT)
        return 0;

    for (lane = 0; lane < IREC_LANES; lane++) {
        int this_line = line, offset, x, y, base, step, phase, tap;

        if (line_length == 4) {
            this_line = line + lane / 4;
            offset = lane % 4;
        } else {
            offset = segment * IREC_LANES + lane;
        }
        x = by_columns ? this_line : offset;
        y = by_columns ? offset : this_line;

        if (mode == IREC_MODE_VERTICAL || mode == IREC_MODE_HORIZONTAL) {
            base = mode == IREC_MODE_VERTICAL ? x + 1 : -y - 1;
            step = 0;
            phase = 0;
            lanes[lane].copy = 1;
        } else {
            angular_taps(mode, x, y, &base, &step, &phase);
            lanes[lane].copy = 0;
        }
        lanes[lane].phase = phase;

        for (tap = 0; tap < 4; tap++) {
            int position = base + (tap - 1) * step;

            if (position > 2 * width)
                position = 2 * width;
            if (position < -2 * height)
                position = -2 * height;
            lanes[lane].entry[tap] = by_columns ? IREC_REF_CORNER - position
                                                : IREC_REF_CORNER + position;
        }
    }
    return 1;
}

/* Reference entries read by one segment of a job.  Returns the span width,
 * 0 for a mode without taps. */
int irec_segment_span(int mode, int width, int height, int by_columns, int line,
                      int segment, int *first_entry, int *last_entry)
{
    struct irec_lane_taps lanes[IREC_LANES];
    int low = 1 << 30, high = -(1 << 30);
    int lane, tap;

    if (mode < 3 || mode == IREC_MODE_VERTICAL || mode == IREC_MODE_HORIZONTAL)
        return 0;
    irec_segment_taps(mode, width, height, by_columns, line, segment, lanes);

    for (lane = 0; lane < IREC_LANES; lane++)
        for (tap = 0; tap < 4; tap++) {
            if (lanes[lane].entry[tap] < low)
                low = lanes[lane].entry[tap];
            if (lanes[lane].entry[tap] > high)
                high = lanes[lane].entry[tap];
        }

    *first_entry = low;
    *last_entry = high;
    return high - low + 1;
}

/* Widest span over every shape and segment, for lines of 4 samples
 * (line_length 4) or longer lines (line_length 8) */
int irec_widest_span(int mode, int by_columns, int line_length)
{
    int widest = 0, width, height;

    for (width = 4; width <= 64; width *= 2)
        for (height = 4; height <= 64; height *= 2) {
            int length = by_columns ? height : width;
            int lines = by_columns ? width : height;
            int line, segment;

            if ((length == 4) != (line_length == 4))
                continue;
            for (line = 0; line < lines; line += length == 4 ? 2 : 1)
                for (segment = 0; segment < (length == 4 ? 1 : length / IREC_LANES); segment++) {
                    int first, last;
                    int span = irec_segment_span(mode, width, height, by_columns, line,
                                                 segment, &first, &last);

                    if (span > widest)
                        widest = span;
                }
        }
    return widest;
}
