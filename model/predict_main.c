/* =============================================================================
 * predict_main.c      Predict one job from a text job and reference file
 * ============================================================================= */

#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "irec_model.h"

static void usage(void)
{
    fprintf(stderr,
            "usage: irec_predict [FILE]\n"
            "       irec_predict -t [FILE]   (taps of every segment instead)\n"
            "       irec_predict -s          (widest window span of every angular mode)\n"
            "input: mode M width W height H ipf I left L above A ref R0 ... R%d\n"
            "(x, y and columns, as irec_run -j prints them, are also taken)\n"
            "The reference file is in the job's own orientation (exchanged sides\n"
            "for a job computed by columns).  The prediction is printed in raster\n"
            "order of the picture, one row a line.\n", IREC_REF_SIZE - 1);
}

/* One line a segment: line, segment, span start, then for every lane the
 * entries of taps t0 to t3 and the phase */
static void print_taps(const struct irec_job *job)
{
    int line_length = job->by_columns ? job->height : job->width;
    int lines = job->by_columns ? job->width : job->height;
    int line, segment, lane;

    for (line = 0; line < lines; line += line_length == 4 ? 2 : 1)
        for (segment = 0; segment < (line_length == 4 ? 1 : line_length / IREC_LANES); segment++) {
            struct irec_lane_taps lanes[IREC_LANES];
            int first, last;

            if (!irec_segment_taps(job->mode, job->width, job->height, job->by_columns,
                                   line, segment, lanes))
                return;
            if (!irec_segment_span(job->mode, job->width, job->height, job->by_columns,
                                   line, segment, &first, &last))
                first = lanes[0].entry[0];
            printf("line %d segment %d start %d", line, segment, first);
            for (lane = 0; lane < IREC_LANES; lane++)
                printf("  %d %d %d %d %d", lanes[lane].entry[0], lanes[lane].entry[1],
                       lanes[lane].entry[2], lanes[lane].entry[3], lanes[lane].phase);
            printf("\n");
        }
}

int main(int argc, char **argv)
{
    FILE *input = stdin;
    struct irec_job job;
    uint16_t ref[IREC_REF_SIZE];
    uint16_t prediction[64 * 64];
    char word[64];
    int have_ref = 0, columns = -1, taps = 0, x, y;

    if (argc == 2 && !strcmp(argv[1], "-s")) {
        int mode;

        printf("mode  direction  span  pairs  span by rows  span by columns\n");
        for (mode = 3; mode < IREC_MODE_COUNT; mode++) {
            int columns = irec_by_columns(mode);

            printf("%4d  %-9s  %4d  %5d  %12d  %15d\n", mode, columns ? "columns" : "rows",
                   irec_widest_span(mode, columns, 8), irec_widest_span(mode, columns, 4),
                   irec_widest_span(mode, 0, 8), irec_widest_span(mode, 1, 8));
        }
        return 0;
    }
    if (argc == 3 && !strcmp(argv[1], "-t")) {
        taps = 1;
        argv++;
        argc--;
    }
    if (argc > 2 || (argc == 2 && !strcmp(argv[1], "-h"))) {
        usage();
        return 2;
    }
    if (argc == 2 && !(input = fopen(argv[1], "r"))) {
        perror(argv[1]);
        return 2;
    }

    memset(&job, 0, sizeof job);
    job.mode = -1;

    while (fscanf(input, "%63s", word) == 1) {
        int value, index;

        if (word[0] == '#') {
            int c;

            while ((c = fgetc(input)) != EOF && c != '\n')
                ;
            continue;
        }
        if (!strcmp(word, "ref")) {
            for (index = 0; index < IREC_REF_SIZE; index++) {
                if (fscanf(input, "%d", &value) != 1) {
                    fprintf(stderr, "irec_predict: reference file needs %d entries\n",
                            IREC_REF_SIZE);
                    return 2;
                }
                ref[index] = (uint16_t)value;
            }
            have_ref = 1;
            continue;
        }
        if (fscanf(input, "%d", &value) != 1) {
            fprintf(stderr, "irec_predict: no value for %s\n", word);
            return 2;
        }
        if (!strcmp(word, "mode"))
            job.mode = value;
        else if (!strcmp(word, "width"))
            job.width = value;
        else if (!strcmp(word, "height"))
            job.height = value;
        else if (!strcmp(word, "ipf"))
            job.ipf = value;
        else if (!strcmp(word, "left"))
            job.left_available = value;
        else if (!strcmp(word, "above"))
            job.above_available = value;
        else if (!strcmp(word, "columns"))
            columns = value;
        else if (!strcmp(word, "x") || !strcmp(word, "y"))
            continue;
        else {
            fprintf(stderr, "irec_predict: unknown field %s\n", word);
            return 2;
        }
    }

    if (!have_ref) {
        fprintf(stderr, "irec_predict: no reference file\n");
        return 2;
    }
    job.by_columns = irec_by_columns(job.mode);
    if (columns >= 0 && columns != job.by_columns) {
        fprintf(stderr, "irec_predict: mode %d is computed by %s\n", job.mode,
                job.by_columns ? "columns" : "rows");
        return 2;
    }
    if (irec_predict(&job, ref, prediction) != 0) {
        fprintf(stderr, "irec_predict: illegal job\n");
        return 2;
    }

    if (taps) {
        print_taps(&job);
        return 0;
    }

    for (y = 0; y < job.height; y++)
        for (x = 0; x < job.width; x++)
            printf("%d%c", prediction[y * job.width + x], x + 1 < job.width ? ' ' : '\n');
    return 0;
}
