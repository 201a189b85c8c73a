/* =============================================================================
 * run_main.c          Run the block model on a test case
 * ============================================================================= */

#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "caseio.h"

static void usage(void)
{
    fprintf(stderr,
            "usage: irec_run [-c | -j] [-r DESCRIPTORS RESIDUALS] CASE_DIRECTORY\n"
            "  -c   compare with the case's rec.hex instead of printing beats\n"
            "  -j   print every job and its reference file instead of beats\n"
            "  -r   reset the core after that many descriptors and residual\n"
            "       beats have been taken\n");
}

/* One line a job: position, size, mode, flags, then the reference file */
static void print_job(void *context, int x, int y, const struct irec_job *job,
                      const uint16_t ref[IREC_REF_SIZE])
{
    int entry;

    (void)context;
    printf("x %d y %d width %d height %d mode %d ipf %d left %d above %d columns %d ref",
           x, y, job->width, job->height, job->mode, job->ipf, job->left_available,
           job->above_available, job->by_columns);
    for (entry = 0; entry < IREC_REF_SIZE; entry++)
        printf(" %d", ref[entry]);
    printf("\n");
}

int main(int argc, char **argv)
{
    struct case_data input, output;
    struct irec_block *block;
    const char *directory = NULL;
    long reset_descriptors = -1, reset_residuals = -1;
    int compare = 0, jobs = 0, argument;
    size_t index, mismatches = 0;

    for (argument = 1; argument < argc; argument++) {
        if (!strcmp(argv[argument], "-c")) {
            compare = 1;
        } else if (!strcmp(argv[argument], "-j")) {
            jobs = 1;
        } else if (!strcmp(argv[argument], "-r") && argument + 2 < argc) {
            reset_descriptors = strtol(argv[++argument], NULL, 0);
            reset_residuals = strtol(argv[++argument], NULL, 0);
        } else if (argv[argument][0] != '-' && !directory) {
            directory = argv[argument];
        } else {
            usage();
            return 2;
        }
    }
    if (!directory) {
        usage();
        return 2;
    }
    if (case_read(&input, directory) != 0) {
        fprintf(stderr, "irec_run: cannot read %s\n", directory);
        return 2;
    }

    memset(&output, 0, sizeof output);
    block = irec_block_new(case_add_beat, &output);
    if (jobs)
        irec_block_trace(block, print_job, NULL);

    /* Streams up to the reset point, the reset, then the rest */
    for (index = 0; index < input.descriptor_count && (long)index != reset_descriptors; index++)
        irec_block_descriptor(block, input.descriptors[index]);
    for (index = 0; index < input.residual_count && (long)index != reset_residuals; index++)
        irec_block_residual(block, &input.residuals[index]);
    if (reset_descriptors >= 0) {
        irec_block_reset(block);
        for (index = (size_t)reset_descriptors; index < input.descriptor_count; index++)
            irec_block_descriptor(block, input.descriptors[index]);
        for (index = (size_t)reset_residuals; index < input.residual_count; index++)
            irec_block_residual(block, &input.residuals[index]);
    }
    irec_block_flush(block);

    fprintf(stderr, "irec_run: %zu beats, ERROR 0x%x, PICTURES %u, CUS %u\n",
            output.beat_count, irec_block_errors(block), irec_block_pictures(block),
            irec_block_cus(block));

    if (jobs)
        return 0;
    if (!compare) {
        for (index = 0; index < output.beat_count; index++) {
            char text[25];

            case_format_beat(&output.beats[index], text);
            printf("%s\n", text);
        }
        return 0;
    }

    if (output.beat_count != input.beat_count) {
        fprintf(stderr, "irec_run: %zu beats expected\n", input.beat_count);
        mismatches++;
    }
    for (index = 0; index < output.beat_count && index < input.beat_count; index++)
        if (memcmp(&output.beats[index], &input.beats[index], sizeof output.beats[index])) {
            if (mismatches < 10)
                fprintf(stderr, "irec_run: beat %zu differs\n", index);
            mismatches++;
        }
    printf("%s: %s\n", directory, mismatches ? "FAIL" : "PASS");
    return mismatches ? 1 : 0;
}
