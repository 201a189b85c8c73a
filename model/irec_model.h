/* =============================================================================
 * irec_model.h        Reference model of the luma reconstruction block
 * ============================================================================= */

#ifndef IREC_MODEL_H
#define IREC_MODEL_H

#include <stdint.h>

#ifdef __cplusplus
extern "C" {
#endif

/* =============================================================================
 * Constants
 * ============================================================================= */

#define IREC_SAMPLE_MAX      1023
#define IREC_SAMPLE_DEFAULT  512
#define IREC_REF_LOWER       66
#define IREC_REF_UPPER       128
#define IREC_REF_CORNER      IREC_REF_LOWER
#define IREC_REF_SIZE        (IREC_REF_LOWER + 1 + IREC_REF_UPPER)
#define IREC_MODE_COUNT      33
#define IREC_LANES           8
#define IREC_CTU             128
#define IREC_MAX_WIDTH_UNITS 1920
#define IREC_MAX_HEIGHT_UNITS 2047

#define IREC_MODE_DC         0
#define IREC_MODE_PLANE      1
#define IREC_MODE_BILINEAR   2
#define IREC_MODE_VERTICAL   12
#define IREC_MODE_HORIZONTAL 24

/* Descriptor kinds and splits */
enum {
    IREC_KIND_PICTURE = 0,
    IREC_KIND_CU      = 1
};

enum {
    IREC_SPLIT_NONE  = 0,
    IREC_SPLIT_2NxhN = 1,
    IREC_SPLIT_hNx2N = 2,
    IREC_SPLIT_2NxnU = 3,
    IREC_SPLIT_2NxnD = 4,
    IREC_SPLIT_nLx2N = 5,
    IREC_SPLIT_nRx2N = 6
};

/* ERROR register bits */
#define IREC_ERROR_ILLEGAL_FIELD    0x1u
#define IREC_ERROR_RESERVED_KIND    0x2u
#define IREC_ERROR_MARKER           0x4u
#define IREC_ERROR_PICTURE_MISMATCH 0x8u

/* =============================================================================
 * One prediction job
 * ============================================================================= */

/* The reference file is in the orientation of the job: for a job computed by
 * columns, entries above the corner hold the left column and entries below it
 * hold the above row.  The prediction is returned in raster order of the
 * picture (width x height), whatever the direction. */
struct irec_job {
    int mode;             /* 0 to 32 */
    int width;            /* 4 to 64 */
    int height;           /* 4 to 64 */
    int ipf;              /* intra prediction filter */
    int left_available;   /* left neighbor unit available (DC) */
    int above_available;  /* above neighbor unit available (DC) */
    int by_columns;       /* must equal irec_by_columns(mode) */
};

int  irec_mode_legal(int mode);
int  irec_by_columns(int mode);
void irec_step(int mode, int vertical_table, int distance, int *whole, int *phase);
int  irec_predict(const struct irec_job *job, const uint16_t ref[IREC_REF_SIZE],
                  uint16_t *prediction);
int  irec_predict_reads(const struct irec_job *job, int *low_entry, int *high_entry);

/* Reference file entries of taps t0 to t3 and the phase of one lane.  Modes
 * 12 and 24 read one entry, given in all four places with copy set. */
struct irec_lane_taps {
    int entry[4];
    int phase;
    int copy;
};

int  irec_segment_taps(int mode, int width, int height, int by_columns, int line,
                       int segment, struct irec_lane_taps lanes[IREC_LANES]);

/* Window span of one segment, in reference file entries (angular modes) */
int  irec_segment_span(int mode, int width, int height, int by_columns, int line,
                       int segment, int *first_entry, int *last_entry);
int  irec_widest_span(int mode, int by_columns, int line_length);

/* =============================================================================
 * Descriptor fields and split rules
 * ============================================================================= */

struct irec_cu {
    int x, y;             /* units of 4 samples */
    int log2_width;       /* 0 to 4 */
    int log2_height;
    int split;
    int ipf;
    int mode[4];
};

int      irec_split_allowed(int split, int width, int height);
int      irec_split_jobs(int split, int width, int height, int job,
                         int *x, int *y, int *w, int *h);
int      irec_split_part(int split, int job);
int      irec_part_count(int split);
uint64_t irec_pack_cu(const struct irec_cu *cu);
uint64_t irec_pack_picture(int width_units, int height_units, int picture);

/* =============================================================================
 * Whole block
 * ============================================================================= */

struct irec_beat {
    uint16_t sample[8];
    uint16_t tag;
};

/* A residual beat: eight residuals, the picture marker and its number */
struct irec_res_beat {
    int16_t residual[8];
    int     first;
    int     picture;
};

typedef void (*irec_beat_sink)(void *context, const struct irec_beat *beat);

/* Called for every job with its picture position and reference file */
typedef void (*irec_job_sink)(void *context, int x, int y, const struct irec_job *job,
                              const uint16_t ref[IREC_REF_SIZE]);

struct irec_block;

struct irec_block *irec_block_new(irec_beat_sink sink, void *context);
void     irec_block_free(struct irec_block *block);
void     irec_block_trace(struct irec_block *block, irec_job_sink sink, void *context);
void     irec_block_reset(struct irec_block *block);
void     irec_block_descriptor(struct irec_block *block, uint64_t descriptor);
void     irec_block_residual(struct irec_block *block, const struct irec_res_beat *beat);
void     irec_block_flush(struct irec_block *block);
unsigned irec_block_errors(const struct irec_block *block);
unsigned irec_block_pictures(const struct irec_block *block);
unsigned irec_block_cus(const struct irec_block *block);
int      irec_block_order_faults(const struct irec_block *block);

#ifdef __cplusplus
}
#endif

#endif
