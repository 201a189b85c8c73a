// =============================================================================
// prediction_test.cpp Random jobs through the prediction pipeline
// =============================================================================

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <random>
#include <vector>

#include "Vprediction_tb.h"
#include "verilated.h"

extern "C" {
#include "irec_model.h"
}

// Lane count of the build, 8 or 4, as irec_pkg sets it
#ifndef PREDICTION_LANES
#define PREDICTION_LANES 8
#endif

static const int lanes = PREDICTION_LANES;
static const int segment_bits = lanes == 8 ? 3 : 4;

// -----------------------------------------------------------------------------
// Segment fields, most significant first as in irec_pkg::segment_t
// -----------------------------------------------------------------------------

struct Job {
    int      mode;
    int      log2_width;
    int      log2_height;
    int      ipf;
    int      left_available;
    int      above_available;
    uint16_t reference[IREC_REF_SIZE];
    std::vector<uint16_t> expected;
};

struct Segment {
    int job;
    int line;
    int segment;
    int last;
};

struct Pending {
    long     cycle;
    uint32_t bits;
    int      job;
    int      line;
    int      segment;
};

static uint32_t pack_segment(const Job &job, const Segment &segment)
{
    uint32_t bits = 0;

    bits = (bits << 7) | (uint32_t)job.mode;
    bits = (bits << 3) | (uint32_t)job.log2_width;
    bits = (bits << 3) | (uint32_t)job.log2_height;
    bits = (bits << 1) | (uint32_t)irec_by_columns(job.mode);
    bits = (bits << 1) | (uint32_t)job.ipf;
    bits = (bits << 1) | (uint32_t)job.left_available;
    bits = (bits << 1) | (uint32_t)job.above_available;
    bits = (bits << 1) | 0u;
    bits = (bits << 1) | 0u;
    bits = (bits << 6) | (uint32_t)segment.line;
    bits = (bits << segment_bits) | (uint32_t)segment.segment;
    bits = (bits << 1) | (uint32_t)segment.last;
    return bits;
}

template <std::size_t WORDS>
static void put_bits(VlWide<WORDS> &wide, int lsb, int width, uint32_t value)
{
    for (int bit = 0; bit < width; bit++) {
        int      position = lsb + bit;
        uint32_t mask = 1u << (position % 32);

        if ((value >> bit) & 1u)
            wide[position / 32] |= mask;
        else
            wide[position / 32] &= ~mask;
    }
}

static uint32_t get_bits(uint64_t value, int lsb, int width)
{
    return (uint32_t)((value >> lsb) & ((1ull << width) - 1));
}

template <std::size_t WORDS>
static uint32_t get_bits(const VlWide<WORDS> &wide, int lsb, int width)
{
    uint32_t value = 0;

    for (int bit = 0; bit < width; bit++) {
        int position = lsb + bit;

        value |= ((wide[position / 32] >> (position % 32)) & 1u) << bit;
    }
    return value;
}

// -----------------------------------------------------------------------------
// Random jobs
// -----------------------------------------------------------------------------

static void fill_reference(std::mt19937 &random, uint16_t *reference)
{
    int pattern = (int)(random() % 5);
    int base = (int)(random() % 1024);
    int slope = (int)(random() % 33) - 16;
    int noise = 1 + (int)(random() % 64);

    for (int entry = 0; entry < IREC_REF_SIZE; entry++) {
        int value;

        switch (pattern) {
        case 0:
            value = (int)(random() % 1024);
            break;
        case 1:
            value = base + slope * (entry - IREC_REF_CORNER) / 4 + (int)(random() % noise) - noise / 2;
            break;
        case 2:
            value = (random() & 1) ? 1023 : 0;
            break;
        case 3:
            value = base;
            break;
        default:
            value = ((entry / (1 + (int)(random() % 8))) & 1) ? base : 1023 - base;
            break;
        }
        reference[entry] = (uint16_t)(value < 0 ? 0 : value > 1023 ? 1023 : value);
    }
}

static Job random_job(std::mt19937 &random, int number, int only_mode)
{
    Job job;
    struct irec_job model;

    job.mode = only_mode >= 0 ? only_mode : number % IREC_MODE_COUNT;
    job.log2_width = 2 + (int)(random() % 5);
    job.log2_height = 2 + (int)(random() % 5);
    job.ipf = (int)(random() % 2);
    job.left_available = (int)(random() % 4 != 0);
    job.above_available = (int)(random() % 4 != 0);
    fill_reference(random, job.reference);

    model.mode = job.mode;
    model.width = 1 << job.log2_width;
    model.height = 1 << job.log2_height;
    model.ipf = job.ipf;
    model.left_available = job.left_available;
    model.above_available = job.above_available;
    model.by_columns = irec_by_columns(job.mode);
    job.expected.resize((size_t)(model.width * model.height));
    if (irec_predict(&model, job.reference, job.expected.data()) != 0) {
        std::fprintf(stderr, "model refused mode %d %dx%d\n", job.mode, model.width, model.height);
        std::exit(2);
    }
    return job;
}

// Segments of a job in line order
static void job_segments(const Job &job, int number, std::vector<Segment> &out)
{
    int columns = irec_by_columns(job.mode);
    int length = 1 << (columns ? job.log2_height : job.log2_width);
    int lines = 1 << (columns ? job.log2_width : job.log2_height);
    std::size_t first = out.size();

    if (lanes == 8 && length == 4) {
        for (int line = 0; line < lines; line += 2)
            out.push_back({number, line, 0, 0});
    } else {
        for (int line = 0; line < lines; line++)
            for (int segment = 0; segment < length / lanes; segment++)
                out.push_back({number, line, segment, 0});
    }
    if (out.size() > first)
        out.back().last = 1;
}

// Sample of lane `lane` of a segment, in the job's raster order
static int lane_sample(const Job &job, int line, int segment, int lane)
{
    int columns = irec_by_columns(job.mode);
    int width = 1 << job.log2_width;
    int length = 1 << (columns ? job.log2_height : job.log2_width);
    int this_line = line;
    int position;
    int x, y;

    if (lanes == 8 && length == 4) {
        this_line = line + lane / 4;
        position = lane % 4;
    } else {
        position = segment * lanes + lane;
    }
    x = columns ? this_line : position;
    y = columns ? position : this_line;
    return job.expected[(size_t)(y * width + x)];
}

// -----------------------------------------------------------------------------
// Run
// -----------------------------------------------------------------------------

int main(int argc, char **argv)
{
    int  job_count = argc > 1 ? std::atoi(argv[1]) : 3300;
    int  seed = argc > 2 ? std::atoi(argv[2]) : 1;
    int  gap_percent = argc > 3 ? std::atoi(argv[3]) : 20;
    int  only_mode = argc > 4 ? std::atoi(argv[4]) : -1;
    const int latency = 6;

    Verilated::commandArgs(argc, argv);
    Vprediction_tb *top = new Vprediction_tb;
    std::mt19937 random((unsigned)seed);

    std::vector<Job> jobs;
    std::vector<Segment> segments;
    for (int number = 0; number < job_count; number++) {
        jobs.push_back(random_job(random, number, only_mode));
        job_segments(jobs.back(), number, segments);
    }

    std::vector<int> job_errors((size_t)job_count, 0);
    std::vector<long> mode_jobs(IREC_MODE_COUNT, 0);
    std::vector<long> mode_failures(IREC_MODE_COUNT, 0);
    std::deque<Pending> pending;
    std::size_t next = 0;
    long cycle = 0;
    long sample_errors = 0;
    long segment_errors = 0;
    long checked_segments = 0;
    int  reported = 0;

    top->clk = 0;
    top->reset_n = 0;
    top->issue_valid = 0;
    top->issue_segment = 0;
    top->eval();

    while (next < segments.size() || !pending.empty()) {
        // Issue register for this cycle
        // Outside the issue cycles the file holds noise, since the contract
        // keeps it only while a segment of its job is in the issue register.
        bool in_reset = cycle < 4;
        bool issue = !in_reset && next < segments.size() && (int)(random() % 100) >= gap_percent;

        top->reset_n = in_reset ? 0 : 1;
        top->issue_valid = issue ? 1 : 0;
        if (issue) {
            const Segment &segment = segments[next];
            const Job &job = jobs[(size_t)segment.job];

            top->issue_segment = pack_segment(job, segment);
            for (int entry = 0; entry < IREC_REF_SIZE; entry++)
                put_bits(top->reference_file, 10 * entry, 10, job.reference[entry]);
            pending.push_back({cycle, top->issue_segment, segment.job, segment.line, segment.segment});
            next++;
        } else {
            top->issue_segment = (uint32_t)random() & ((1u << (26 + segment_bits)) - 1u);
            for (int entry = 0; entry < IREC_REF_SIZE; entry++)
                put_bits(top->reference_file, 10 * entry, 10, (uint32_t)(random() % 1024));
        }

        // Clock gate latches take their enables while the clock is low
        top->eval();
        top->clk = 1;
        top->eval();
        top->clk = 0;
        top->eval();

        // Prediction register after this edge
        bool due = !pending.empty() && pending.front().cycle + latency - 1 == cycle;

        if (top->prediction_valid && !due) {
            std::printf("cycle %ld: prediction without an issued segment\n", cycle);
            segment_errors++;
        } else if (due && !top->prediction_valid) {
            std::printf("cycle %ld: prediction missing\n", cycle);
            segment_errors++;
            pending.pop_front();
        } else if (due) {
            Pending expect = pending.front();
            const Job &job = jobs[(size_t)expect.job];
            bool bad = false;

            pending.pop_front();
            checked_segments++;
            if (top->prediction_segment != expect.bits) {
                std::printf("cycle %ld: segment %08x, expected %08x\n", cycle,
                            (unsigned)top->prediction_segment, (unsigned)expect.bits);
                segment_errors++;
                bad = true;
            }
            for (int lane = 0; lane < lanes; lane++) {
                int got = (int)get_bits(top->prediction, 10 * lane, 10);
                int want = lane_sample(job, expect.line, expect.segment, lane);

                if (got != want) {
                    sample_errors++;
                    bad = true;
                    if (reported < 20) {
                        reported++;
                        std::printf("job %d mode %d %dx%d ipf %d line %d segment %d lane %d: %d, expected %d\n",
                                    expect.job, job.mode, 1 << job.log2_width, 1 << job.log2_height,
                                    job.ipf, expect.line, expect.segment, lane, got, want);
                    }
                }
            }
            if (bad)
                job_errors[(size_t)expect.job] = 1;
        }
        cycle++;
        if (cycle > 100000000L)
            break;
    }

    int failed = 0;
    for (int number = 0; number < job_count; number++) {
        failed += job_errors[(size_t)number];
        mode_jobs[(size_t)jobs[(size_t)number].mode]++;
        mode_failures[(size_t)jobs[(size_t)number].mode] += job_errors[(size_t)number];
    }
    std::printf("segments %ld, cycles %ld, sample mismatches %ld, segment faults %ld\n",
                checked_segments, cycle, sample_errors, segment_errors);
    std::printf("jobs per mode:");
    for (int mode = 0; mode < IREC_MODE_COUNT; mode++)
        std::printf(" %ld", mode_jobs[(size_t)mode]);
    std::printf("\n");
    std::printf("failed jobs per mode:");
    for (int mode = 0; mode < IREC_MODE_COUNT; mode++)
        std::printf(" %ld", mode_failures[(size_t)mode]);
    std::printf("\n");
    std::printf("jobs: %d passed, %d failed\n", job_count - failed, failed);

    top->final();
    delete top;
    return (failed || segment_errors) ? 1 : 0;
}
