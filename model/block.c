/* =============================================================================
 * block.c             Streams, availability, memories and realignment
 * ============================================================================= */

#include <stdlib.h>
#include <string.h>

#include "irec_model.h"

#define LINE_COLUMNS  7680
#define CORNER_SPAN   32

/* =============================================================================
 * State
 * ============================================================================= */

struct irec_block {
    irec_beat_sink sink;
    void          *context;
    irec_job_sink  job_sink;
    void          *job_context;

    /* Registers */
    unsigned errors;
    unsigned pictures;
    unsigned cus;

    /* Input queues */
    uint64_t             *descriptors;
    size_t                descriptor_head, descriptor_tail, descriptor_size;
    struct irec_res_beat *residuals;
    size_t                residual_head, residual_tail, residual_size;

    /* Picture */
    int aligning;
    int width;            /* samples */
    int height;
    int expect_first;
    int first_pending;

    /* Memories as the block keeps them */
    uint16_t line_buffer[LINE_COLUMNS];
    uint16_t left_column[IREC_CTU];
    uint16_t corner_store[2 * CORNER_SPAN + 1];
    uint16_t saved_corner;
    uint8_t  ctu_map[IREC_CTU / 4][IREC_CTU / 4];
    int      ctu_x, ctu_y;  /* samples, -1 before the first CU */

    /* Whole picture, kept to check the memories and the decoding order */
    uint16_t *frame;
    uint8_t  *decoded;
    int       order_faults;
};

/* =============================================================================
 * Queues
 * ============================================================================= */

static void *grow(void *buffer, size_t *size, size_t element)
{
    size_t next = *size ? 2 * *size : 1024;
    void *larger = realloc(buffer, next * element);

    if (!larger)
        abort();
    *size = next;
    return larger;
}

static void compact_descriptors(struct irec_block *block)
{
    size_t count = block->descriptor_tail - block->descriptor_head;

    memmove(block->descriptors, block->descriptors + block->descriptor_head,
            count * sizeof *block->descriptors);
    block->descriptor_head = 0;
    block->descriptor_tail = count;
}

static void compact_residuals(struct irec_block *block)
{
    size_t count = block->residual_tail - block->residual_head;

    memmove(block->residuals, block->residuals + block->residual_head,
            count * sizeof *block->residuals);
    block->residual_head = 0;
    block->residual_tail = count;
}

static size_t residuals_waiting(const struct irec_block *block)
{
    return block->residual_tail - block->residual_head;
}

static size_t descriptors_waiting(const struct irec_block *block)
{
    return block->descriptor_tail - block->descriptor_head;
}

/* =============================================================================
 * Availability
 * ============================================================================= */

/* Unit (ux, uy) in units of 4 samples, seen from the CTU being decoded */
static int unit_available(const struct irec_block *block, int ux, int uy)
{
    int ctu_column, ctu_row, own_column, own_row;

    if (ux < 0 || uy < 0 || ux * 4 >= block->width || uy * 4 >= block->height)
        return 0;

    ctu_column = ux * 4 / IREC_CTU;
    ctu_row = uy * 4 / IREC_CTU;
    own_column = block->ctu_x / IREC_CTU;
    own_row = block->ctu_y / IREC_CTU;

    if (ctu_row < own_row)
        return 1;
    if (ctu_row > own_row)
        return 0;
    if (ctu_column < own_column)
        return 1;
    if (ctu_column > own_column)
        return 0;
    return block->ctu_map[uy % (IREC_CTU / 4)][ux % (IREC_CTU / 4)];
}

static int unit_decoded(const struct irec_block *block, int ux, int uy)
{
    if (ux < 0 || uy < 0 || ux * 4 >= block->width || uy * 4 >= block->height)
        return 0;
    return block->decoded[(size_t)uy * (block->width / 4) + ux];
}

/* A CU that reaches outside the picture writes its outer samples nowhere */
static uint16_t *frame_at(struct irec_block *block, int x, int y)
{
    static uint16_t outside;

    if (x < 0 || y < 0 || x >= block->width || y >= block->height)
        return &outside;
    return &block->frame[(size_t)y * block->width + x];
}

/* =============================================================================
 * CTU start
 * ============================================================================= */

static void start_ctu(struct irec_block *block, int ctu_x, int ctu_y)
{
    int entry;

    memset(block->ctu_map, 0, sizeof block->ctu_map);

    /* The corner of a job at the CTU's top-left is the last sample of the
     * row above in the previous CTU.  That line buffer column has already
     * been overwritten, so it comes from the copy taken at the previous CTU
     * start. */
    if (ctu_x > 0 && block->ctu_y == ctu_y && block->ctu_x == ctu_x - IREC_CTU)
        block->corner_store[CORNER_SPAN] = block->saved_corner;
    else
        block->corner_store[CORNER_SPAN] = block->line_buffer[ctu_x > 0 ? ctu_x - 1 : 0];

    for (entry = 1; entry <= CORNER_SPAN; entry++) {
        int column = ctu_x + 4 * entry - 1;

        block->corner_store[CORNER_SPAN + entry] =
            block->line_buffer[column < LINE_COLUMNS ? column : LINE_COLUMNS - 1];
        block->corner_store[CORNER_SPAN - entry] = block->left_column[4 * entry - 1];
    }

    block->saved_corner = block->line_buffer[ctu_x + IREC_CTU - 1];
    block->ctu_x = ctu_x;
    block->ctu_y = ctu_y;
}

/* =============================================================================
 * Reference file
 * ============================================================================= */

struct sides {
    int above[128];
    int left[128];
    int corner;
    int above_available;
    int left_available;
};

/* Sides of a job from the block's memories (from_frame = 0) or from the
 * whole picture and the decoded map (from_frame = 1) */
static void build_sides(struct irec_block *block, int x0, int y0, int width, int height,
                        int from_frame, struct sides *sides)
{
    int ux = x0 / 4, uy = y0 / 4;
    int count, index, unit, last;
    int (*available)(const struct irec_block *, int, int) =
        from_frame ? unit_decoded : unit_available;

    sides->above_available = available(block, ux, uy - 1);
    sides->left_available = available(block, ux - 1, uy);

    /* Above and above-right */
    if (sides->above_available) {
        count = width;
        for (unit = 0; unit < width / 4; unit++) {
            if (!available(block, ux + width / 4 + unit, uy - 1))
                break;
            count += 4;
        }
        for (index = 0; index < count; index++)
            sides->above[index] = from_frame ? *frame_at(block, x0 + index, y0 - 1)
                                             : block->line_buffer[x0 + index];
        last = sides->above[count - 1];
        for (; index < 128; index++)
            sides->above[index] = last;
    } else {
        for (index = 0; index < 128; index++)
            sides->above[index] = IREC_SAMPLE_DEFAULT;
    }

    /* Left and below-left */
    if (sides->left_available) {
        count = height;
        for (unit = 0; unit < height / 4; unit++) {
            if (!available(block, ux - 1, uy + height / 4 + unit))
                break;
            count += 4;
        }
        for (index = 0; index < count; index++)
            sides->left[index] = from_frame ? *frame_at(block, x0 - 1, y0 + index)
                                            : block->left_column[(y0 + index) % IREC_CTU];
        last = sides->left[count - 1];
        for (; index < 128; index++)
            sides->left[index] = last;
    } else {
        for (index = 0; index < 128; index++)
            sides->left[index] = IREC_SAMPLE_DEFAULT;
    }

    /* Corner */
    if (available(block, ux - 1, uy - 1)) {
        if (from_frame) {
            sides->corner = *frame_at(block, x0 - 1, y0 - 1);
        } else {
            int diagonal = (x0 - block->ctu_x) / 4 - (y0 - block->ctu_y) / 4;

            sides->corner = block->corner_store[CORNER_SPAN + diagonal];
        }
    } else if (sides->above_available) {
        sides->corner = sides->above[0];
    } else if (sides->left_available) {
        sides->corner = sides->left[0];
    } else {
        sides->corner = IREC_SAMPLE_DEFAULT;
    }
}

static void fill_file(const struct sides *sides, int by_columns, uint16_t ref[IREC_REF_SIZE])
{
    const int *upper = by_columns ? sides->left : sides->above;
    const int *lower = by_columns ? sides->above : sides->left;
    int index;

    ref[IREC_REF_CORNER] = (uint16_t)sides->corner;
    for (index = 0; index < IREC_REF_UPPER; index++)
        ref[IREC_REF_CORNER + 1 + index] = (uint16_t)upper[index];
    for (index = 0; index < IREC_REF_LOWER; index++)
        ref[IREC_REF_CORNER - 1 - index] = (uint16_t)lower[index];
}

/* Entries that a job can read differ between the two sources */
static int files_differ(const uint16_t *first, const uint16_t *second,
                        int line_length, int lines)
{
    int low = IREC_REF_CORNER - 2 * lines;
    int entry;

    if (low < 0)
        low = 0;
    for (entry = low; entry <= IREC_REF_CORNER + 2 * line_length; entry++)
        if (first[entry] != second[entry])
            return 1;
    return 0;
}

/* =============================================================================
 * One job
 * ============================================================================= */

static void run_job(struct irec_block *block, int x0, int y0, int width, int height,
                    int mode, int ipf, const struct irec_res_beat *beats,
                    uint16_t *output, int output_stride)
{
    struct irec_job job;
    struct sides sides, check;
    uint16_t ref[IREC_REF_SIZE], ref_check[IREC_REF_SIZE];
    uint16_t prediction[64 * 64];
    int by_columns = irec_by_columns(mode);
    int line_length = by_columns ? height : width;
    int lines = by_columns ? width : height;
    int beat, lane, x, y, ux, uy;

    build_sides(block, x0, y0, width, height, 0, &sides);
    build_sides(block, x0, y0, width, height, 1, &check);
    fill_file(&sides, by_columns, ref);
    fill_file(&check, by_columns, ref_check);
    if (sides.above_available != check.above_available
        || sides.left_available != check.left_available
        || files_differ(ref, ref_check, line_length, lines))
        block->order_faults++;

    job.mode = mode;
    job.width = width;
    job.height = height;
    job.ipf = ipf;
    job.left_available = sides.left_available;
    job.above_available = sides.above_available;
    job.by_columns = by_columns;
    if (block->job_sink)
        block->job_sink(block->job_context, x0, y0, &job, ref);
    if (irec_predict(&job, ref, prediction) != 0)
        abort();

    /* Residual add in the raster order of the job */
    for (beat = 0; beat < width * height / 8; beat++)
        for (lane = 0; lane < 8; lane++) {
            int value;

            if (width == 4) {
                x = lane % 4;
                y = 2 * beat + lane / 4;
            } else {
                x = (beat % (width / 8)) * 8 + lane;
                y = beat / (width / 8);
            }
            value = prediction[y * width + x] + beats[beat].residual[lane];
            if (value < 0)
                value = 0;
            if (value > IREC_SAMPLE_MAX)
                value = IREC_SAMPLE_MAX;
            output[y * output_stride + x] = (uint16_t)value;
            *frame_at(block, x0 + x, y0 + y) = (uint16_t)value;
        }

    /* Edge write-back */
    for (x = 0; x < width && x0 + x < LINE_COLUMNS; x++)
        block->line_buffer[x0 + x] = output[(height - 1) * output_stride + x];
    for (y = 0; y < height; y++)
        block->left_column[(y0 + y) % IREC_CTU] = output[y * output_stride + width - 1];
    for (uy = 0; uy < height / 4; uy++)
        for (ux = 0; ux < width / 4; ux++) {
            int unit_x = (x0 - block->ctu_x) / 4 + ux;
            int unit_y = (y0 - block->ctu_y) / 4 + uy;

            if (unit_x >= IREC_CTU / 4 || unit_y >= IREC_CTU / 4)
                continue;
            block->corner_store[CORNER_SPAN + unit_x - unit_y] =
                output[(4 * uy + 3) * output_stride + 4 * ux + 3];
            block->ctu_map[unit_y][unit_x] = 1;
            if ((x0 / 4 + ux) * 4 < block->width && (y0 / 4 + uy) * 4 < block->height)
                block->decoded[(size_t)(y0 / 4 + uy) * (block->width / 4) + x0 / 4 + ux] = 1;
        }
}

/* =============================================================================
 * Output beats
 * ============================================================================= */

static void send_cu(struct irec_block *block, int x0, int y0, int width, int height,
                    int job_width, const uint16_t *samples)
{
    int rows_per_beat = job_width == 4 ? 2 : 1;
    int beats_per_row = job_width == 4 ? width / 4 : width / 8;
    int total = width * height / 8;
    int row, column, count = 0;

    for (row = 0; row < height; row += rows_per_beat)
        for (column = 0; column < beats_per_row; column++) {
            struct irec_beat beat;
            int bx = x0 + column * (job_width == 4 ? 4 : 8);
            int lane;

            for (lane = 0; lane < 8; lane++) {
                int x, y;

                if (job_width == 4) {
                    x = bx - x0 + lane % 4;
                    y = row + lane / 4;
                } else {
                    x = bx - x0 + lane;
                    y = row;
                }
                beat.sample[lane] = samples[y * width + x];
            }

            count++;
            beat.tag = (uint16_t)(((bx % IREC_CTU) / 4)
                                  | (((y0 + row) % IREC_CTU) << 5)
                                  | ((job_width == 4) << 12)
                                  | ((count == total) << 13)
                                  | ((count == 1 && block->first_pending) << 14));
            block->sink(block->context, &beat);
        }

    block->first_pending = 0;
    block->cus++;
}

/* =============================================================================
 * Descriptors
 * ============================================================================= */

static void open_picture(struct irec_block *block, uint64_t descriptor)
{
    int width = (int)(descriptor & 0x7ff);
    int height = (int)((descriptor >> 11) & 0x7ff);
    size_t units;

    if (width == 0 || width > IREC_MAX_WIDTH_UNITS) {
        width = IREC_MAX_WIDTH_UNITS;
        block->errors |= IREC_ERROR_ILLEGAL_FIELD;
    }
    if (height == 0) {
        height = IREC_MAX_HEIGHT_UNITS;
        block->errors |= IREC_ERROR_ILLEGAL_FIELD;
    }

    block->width = width * 4;
    block->height = height * 4;
    block->pictures++;
    block->expect_first = 1;
    block->first_pending = 1;
    block->ctu_x = -1;
    block->ctu_y = -1;

    units = (size_t)width * height;
    free(block->frame);
    free(block->decoded);
    block->frame = calloc(units * 16, sizeof *block->frame);
    block->decoded = calloc(units, 1);
    if (!block->frame || !block->decoded)
        abort();
}

/* Field replacement of doc/interface.rst section 3 */
static void decode_cu(struct irec_block *block, uint64_t descriptor, struct irec_cu *cu)
{
    int part;

    cu->x = (int)(descriptor & 0x7ff);
    cu->y = (int)((descriptor >> 11) & 0x7ff);
    cu->log2_width = (int)((descriptor >> 22) & 0x7);
    cu->log2_height = (int)((descriptor >> 25) & 0x7);
    cu->split = (int)((descriptor >> 28) & 0x7);
    cu->ipf = (int)((descriptor >> 31) & 0x1);
    for (part = 0; part < 4; part++)
        cu->mode[part] = (int)((descriptor >> (32 + 7 * part)) & 0x7f);

    if (cu->log2_width > 4) {
        cu->log2_width = 4;
        block->errors |= IREC_ERROR_ILLEGAL_FIELD;
    }
    if (cu->log2_height > 4) {
        cu->log2_height = 4;
        block->errors |= IREC_ERROR_ILLEGAL_FIELD;
    }
    if (!irec_split_allowed(cu->split, 4 << cu->log2_width, 4 << cu->log2_height)) {
        cu->split = IREC_SPLIT_NONE;
        block->errors |= IREC_ERROR_ILLEGAL_FIELD;
    }
    for (part = 0; part < irec_part_count(cu->split); part++)
        if (!irec_mode_legal(cu->mode[part])) {
            cu->mode[part] = IREC_MODE_DC;
            block->errors |= IREC_ERROR_ILLEGAL_FIELD;
        }
    if (cu->ipf && cu->split != IREC_SPLIT_NONE) {
        cu->ipf = 0;
        block->errors |= IREC_ERROR_ILLEGAL_FIELD;
    }
}

static void reconstruct_cu(struct irec_block *block, const struct irec_cu *cu,
                           const struct irec_res_beat *beats)
{
    static uint16_t samples[64 * 64];
    int width = 4 << cu->log2_width;
    int height = 4 << cu->log2_height;
    int x0 = cu->x * 4, y0 = cu->y * 4;
    int ctu_x = x0 / IREC_CTU * IREC_CTU, ctu_y = y0 / IREC_CTU * IREC_CTU;
    int job, jobs = 1, job_width = width;

    if (ctu_x != block->ctu_x || ctu_y != block->ctu_y)
        start_ctu(block, ctu_x, ctu_y);

    for (job = 0; job < jobs; job++) {
        int jx, jy, jw, jh;

        jobs = irec_split_jobs(cu->split, width, height, job, &jx, &jy, &jw, &jh);
        job_width = jw;
        run_job(block, x0 + jx, y0 + jy, jw, jh, cu->mode[irec_split_part(cu->split, job)],
                cu->ipf, beats, samples + jy * width + jx, width);
        beats += jw * jh / 8;
    }

    send_cu(block, x0, y0, width, height, job_width, samples);
}

/* =============================================================================
 * Stream processing
 * ============================================================================= */

static int kind_of(uint64_t descriptor)
{
    return (int)(descriptor >> 62);
}

static int picture_of(uint64_t descriptor)
{
    return (int)((descriptor >> 22) & 0xf);
}

/* Realignment of doc/interface.rst section 8.  Returns 0 while a stream has
 * to wait for more input. */
static int realign(struct irec_block *block)
{
    for (;;) {
        int difference;

        while (descriptors_waiting(block)
               && kind_of(block->descriptors[block->descriptor_head]) != IREC_KIND_PICTURE) {
            if (kind_of(block->descriptors[block->descriptor_head]) > IREC_KIND_CU)
                block->errors |= IREC_ERROR_RESERVED_KIND;
            block->descriptor_head++;
        }
        while (residuals_waiting(block) && !block->residuals[block->residual_head].first)
            block->residual_head++;
        if (!descriptors_waiting(block) || !residuals_waiting(block))
            return 0;

        difference = (picture_of(block->descriptors[block->descriptor_head])
                      - block->residuals[block->residual_head].picture) & 15;
        if (difference == 0) {
            block->aligning = 0;
            return 1;
        }

        block->errors |= IREC_ERROR_PICTURE_MISMATCH;
        if (difference >= 8)
            block->descriptor_head++;
        else
            block->residual_head++;
    }
}

static void run(struct irec_block *block)
{
    for (;;) {
        uint64_t descriptor;
        struct irec_cu cu;
        size_t needed, beat;
        int kind;

        if (block->aligning && !realign(block))
            return;
        if (!descriptors_waiting(block))
            return;

        descriptor = block->descriptors[block->descriptor_head];
        kind = kind_of(descriptor);

        if (kind > IREC_KIND_CU) {
            block->errors |= IREC_ERROR_RESERVED_KIND;
            block->descriptor_head++;
            continue;
        }

        if (kind == IREC_KIND_PICTURE) {
            open_picture(block, descriptor);
            block->descriptor_head++;
            continue;
        }

        decode_cu(block, descriptor, &cu);
        needed = (size_t)(4 << cu.log2_width) * (4 << cu.log2_height) / 8;
        if (residuals_waiting(block) < needed)
            return;

        /* Marker check; a misplaced res_first stays at the head, because
         * the realignment stops at it */
        for (beat = 0; beat < needed; beat++) {
            const struct irec_res_beat *next = &block->residuals[block->residual_head + beat];
            int expected = beat == 0 && block->expect_first;

            if (next->first != expected)
                break;
        }
        if (beat < needed) {
            block->errors |= IREC_ERROR_MARKER;
            block->descriptor_head++;
            block->residual_head += beat;
            block->aligning = 1;
            continue;
        }

        reconstruct_cu(block, &cu, &block->residuals[block->residual_head]);
        block->expect_first = 0;
        block->descriptor_head++;
        block->residual_head += needed;
    }
}

/* =============================================================================
 * Interface
 * ============================================================================= */

struct irec_block *irec_block_new(irec_beat_sink sink, void *context)
{
    struct irec_block *block = calloc(1, sizeof *block);

    if (!block)
        abort();
    block->sink = sink;
    block->context = context;
    irec_block_reset(block);
    return block;
}

void irec_block_trace(struct irec_block *block, irec_job_sink sink, void *context)
{
    block->job_sink = sink;
    block->job_context = context;
}

void irec_block_free(struct irec_block *block)
{
    free(block->descriptors);
    free(block->residuals);
    free(block->frame);
    free(block->decoded);
    free(block);
}

/* Everything taken and not yet reconstructed is lost, and the registers
 * return to their reset values */
void irec_block_reset(struct irec_block *block)
{
    block->descriptor_head = block->descriptor_tail = 0;
    block->residual_head = block->residual_tail = 0;
    block->errors = 0;
    block->pictures = 0;
    block->cus = 0;
    block->aligning = 1;
    block->expect_first = 0;
    block->first_pending = 0;
    block->ctu_x = -1;
    block->ctu_y = -1;
}

void irec_block_descriptor(struct irec_block *block, uint64_t descriptor)
{
    if (block->descriptor_tail == block->descriptor_size) {
        if (block->descriptor_head > 0)
            compact_descriptors(block);
        else
            block->descriptors = grow(block->descriptors, &block->descriptor_size,
                                      sizeof *block->descriptors);
    }
    block->descriptors[block->descriptor_tail++] = descriptor;
    run(block);
}

void irec_block_residual(struct irec_block *block, const struct irec_res_beat *beat)
{
    if (block->residual_tail == block->residual_size) {
        if (block->residual_head > 0)
            compact_residuals(block);
        else
            block->residuals = grow(block->residuals, &block->residual_size,
                                    sizeof *block->residuals);
    }
    block->residuals[block->residual_tail++] = *beat;
    run(block);
}

void irec_block_flush(struct irec_block *block)
{
    run(block);
}

unsigned irec_block_errors(const struct irec_block *block)
{
    return block->errors;
}

unsigned irec_block_pictures(const struct irec_block *block)
{
    return block->pictures;
}

unsigned irec_block_cus(const struct irec_block *block)
{
    return block->cus;
}

int irec_block_order_faults(const struct irec_block *block)
{
    return block->order_faults;
}
