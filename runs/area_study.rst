=====================================
Area study for release 1.1
=====================================

Release 1.0 (commit 0d949b8) is signed off at 89,486 synthesized cells at
``LANES`` = 4, 1.8 times the specification's 50,000. The lanes hold less than
a tenth of that. Most of the rest is logic that a job uses in a few of its
cycles. This record gives the baseline, breaks the large units down by
function, estimates each change before the RTL is touched, and then follows
the changes to the freeze of release 1.1. The target is at most 73,000
synthesized cells at 4 lanes.

1 Baseline
==========

The release commit was synthesized once more (``make synth`` in a worktree
of 0d949b8, 4 threads), so that every later count compares with a synthesis
of the same script and libraries. The table gives its cells by unit
(``build/flow/synth/cells_by_unit.txt``). The release record's own counts
differ by up to 3.4% in one unit (the reference builder, 16,264 there) with
the same total within 0.01%, so unit counts below are compared with this
column only.

=========================  ========  ==========
Unit                       Cells     Area (um2)
=========================  ========  ==========
``u_edge_stats``           18,229    2,342.1
``u_reference``            16,824    2,475.1
``u_window``               9,198     1,388.6
``g_lane`` (4 copies)      8,700     1,120.5
``u_sequencer``            7,919     1,159.4
``u_residual``             6,951     1,445.3
``u_reconstruct``          5,403     1,209.7
``u_left_column``          4,900     831.5
``u_line_buffer``          3,809     775.4
top level                  2,422     163.2
``u_sample_buffer``        1,369     226.7
others                     3,769     9,506.6
total                      89,493    23,644.7
=========================  ========  ==========

"Others" holds the SRAM wrappers with their input registers, the descriptor
and residual skid buffers and the register port. The synthesis estimate,
with ideal clocks and wires by fan-out, has a worst slack of -169.3 ps and a
total of -61.6 ns. Its nine worst endpoints are the edge statistics' block
moments and sums in P1 (``build/flow/synth/paths.txt``). Placement and
repair close these paths, so the estimate is used only to compare changes.

2 Cells by function
===================

``scripts/cells_by_function.py`` reads the synthesized netlist and counts,
for each unit, the registers of every array and the combinational cells
that feed it. A cell that feeds several arrays is shared out among them in
equal parts, and full adders, majority and exclusive-or gates are counted
apart as arithmetic. The figures below are from the baseline netlist.

2.1 Edge statistics
-------------------

The edge statistics sum the 64 above and 64 left positions of the reference
file in nine blocks a side at the issue of every DC, plane and bilinear
segment. The file is stable for the whole job, so every segment after the
first recomputes the same sums. The function needs the side sum S and
first moment M1 of each side once a job, complete when P2 of the job's
first segment starts.

=======================================  =========  ======  ==========  ===================================
Part                                     Registers  Logic   Arithmetic  Use at 4 lanes
=======================================  =========  ======  ==========  ===================================
P1 block sums and moments, both sides    522        6,848   2,711       once a job, recomputed each segment
P2 side totals and first moments         126        1,486   810         once a job
P2 DC sum with rounding                  18         696     242         once a job
P2 bilinear corner weight                11         552     94          once a job
P3 plane slopes, x and y                 32         2,717   882         once a job
P3 DC value (sum times 4096 / (W + H))   10         399     85          once a job
P2, P3 line terms (gap, far-left rows,   202        1,280   296         line 0 only; line 1 serves a
constant, block row, centered row)                                      paired segment at 8 lanes
P4 base and step of each line            96         2,814   748         line 0 only, as above
segment, far samples, corner, twist,     167        249     29          every segment
reciprocal, plane origin, controls
=======================================  =========  ======  ==========  ===================================

2.2 Reference builder
---------------------

=======================================  =========  ======  ========================================
Part                                     Registers  Logic   Use
=======================================  =========  ======  ========================================
reference file, 195 entries, write port  1,950      7,516   loaded once a job, by chunks of 16 a side
                                                            or by the staged load in one cycle
corner store, 65 entries, two write      650        1,800   one write a 4x4 unit; the second port
ports and the CTU-start load                                serves the second quad of 8 lanes only
staging array, 64 entries                640        850     one write a line end or last-line segment
next-job buffer, 32 entries              320        696     filled during the job before
clock gate enables (356 gates)           --         480     every cycle
first, last and corner samples, read     ~120       ~1,300  once a job
sequencing and counters
=======================================  =========  ======  ========================================

Each top entry of the file has five write inputs: the staged side, the
staged pad, the next-job buffer, the side chunk and the pad. The next-job
buffer has 32 entries and enables only the file's first 32 entries of a
side, yet its input also reaches the 96 top and 34 bottom entries above
them, where it never writes.

2.3 Other units
---------------

=====================  ======================================  =========  ======
Unit                   Part                                    Registers  Logic
=====================  ======================================  =========  ======
``u_window``           region capture (p1_region)              1,360      2,418
                       span selection (p2_span)                120        2,117
                       lower and upper sides, crossings        160        1,307
``u_sequencer``        4x4 coded map of the CTU, write port    1,024      2,158
                       map reads (column, row, left, above,    66         2,107
                       corner)
                       descriptor queue                        424        908
``u_residual``         transpose tile                          2,048      112
                       drain selection (drain_held)            64         1,707
                       head register                           64         762
``u_left_column``      128 rows, write port                    1,280      1,569
                       read port (16 rows a cycle)             160        1,525
``u_reconstruct``      output transpose tile                   1,920      449
``u_line_buffer``      write queue                             1,504      200
                       read plan                               125        916
=====================  ======================================  =========  ======

At 4 lanes the left column's second write input (mask bits 4 to 7) and the
corner store's second write port are never used, because reconstruction
writes at most four samples of a line end and one quad's corner a cycle.

3 Changes and estimates
=======================

The turnaround within a CU has no spare cycle (Block Specification, section
14.1), so every change keeps the cycles of the DC, plane and bilinear path,
of stage E and of the next job's fetch. The estimates below were made from
the counts in section 2 before any RTL change. "Timing" is the expected
effect on the synthesis estimate against the baseline netlist, and
"turnaround" the effect by kind of change (within a CU, CU to CU, picture
to picture).

=====  ====================================================  ========  ==================================  ==========
Name   Change                                                Saving    Timing                              Turnaround
=====  ====================================================  ========  ==================================  ==========
E1     side sums and moments accumulate as the file is       7,000     removes the nine worst endpoints;   none
       written (fetched chunks, pads, staged writes from R)            new paths are a 16-sample sum
       into a job register set that P2 reads; P1 keeps only            and one accumulate
       the segment, corner and far samples
E2     line-1 terms generated only at 8 lanes                2,200     none                                none
       (``SEGMENT_LINES``)
E3     plane slope as k (M1 - M0 W/2) with the size-only     1,600     shorter: one subtract and a 5-bit   none
       constant k registered at the job start, in place of             product in place of three constant
       three constant products for each of five sizes                  products
R1     next-job buffer input removed from file entries       1,500     shorter file write select           none
       that it never writes
R2     corner store's second write port only at 8 lanes      900       none                                none
L1     left column read in four banks of unit modulo 4,      800       none                                none
       each selecting one unit, then a rotation
L2     left column's second write input only at 8 lanes      800       none                                none
W1     window terms of paired segments only at 8 lanes       500       none                                none
S1     coded map written by a decoded row and column range   1,000     none                                none
D1     residual drain selection and other single-use         500       none                                none
       registers
=====  ====================================================  ========  ==================================  ==========

The estimates sum to 16,800 cells, which gives 72,700 against the target of
73,000. The study therefore reaches the target, but with a margin of 0.4%,
less than the 3% by which a unit moves between syntheses of the same RTL.
The changes E1, E2 and E3 carry 64% of the saving, so the result depends
mainly on the accumulators of E1 costing no more than the 2,500 cells
allowed for them (two 16-sample sum and moment trees, the staged-write
accumulator with its position product, the pad products and about 240
registers).

4 Changes made
==============

The changes were made in the order of section 3, each with every bench run
passing and the turnaround lines unchanged. The table gives each change's
commit and the synthesized cells of the units that it touched, from the
synthesis after it, against the baseline. Unit counts move by several
hundred cells between syntheses when other units change (the sequencer read
6,434 to 8,043 cells with its own RTL unchanged), so the last column is the
measure that counts.

=====  ============================================  ==============================  ============  ============
Name   Commits                                       Units                           Baseline      After
=====  ============================================  ==============================  ============  ============
E1     a6030ad, 1ca1d21, 858c378                     ``u_edge_stats``, new sums in   18,229 and    5,298 and
E2     e42471f                                       ``u_reference``                 16,824        18,959
E3     9039753
R1,    a52b9a2, ef8f857                              ``u_reference`` without the     16,824        13,899
R2                                                   sums
L1     2ca8838                                       ``u_left_column``               4,900         4,469
L2     3e9e40e                                       ``u_left_column``               4,469         2,854
W1     aaf5472, b3a316b, 3e7d248                     ``u_window``, lanes, top        20,320        16,700
S1     9df3091                                       ``u_sequencer``                 7,919         6,476
D1     none                                          ``u_residual``                  6,951         7,222
=====  ============================================  ==============================  ============  ============

The running sums (``rtl/irec_edge_sums.sv``, inside the reference builder)
cost 5,350 cells, twice the 2,500 allowed for them. Each side's chunk of 16
samples is first copied, cleared past the side's limit, and its sum and
moment are formed as two halves of eight in the next cycle, because the
line buffer's chunk select leaves no time for the adder tree in the cycle
that returns the chunk. The pad products and the staged accumulator make up
the rest. E1, E2 and E3 together saved 7,600 cells against the 10,800
estimated.

The window network and the left column more than made up for it. The window
now captures the whole reference file as its region, so the span start is an
index into the file and the 2:1 base select in front of its 1,360 region
registers is gone. The region is kept inverted, because the file's
flip-flops have only an inverted output, and the 800 inverters that fed it
at the top level went too. The left column lost its second write input at 4
lanes (L2, 1,615 cells, twice the estimate). The residual unit's drain
selection (D1) was studied and left as it is, because no cheaper form was
found that keeps its queue depths.

A shared pad input for every reference file entry (ffe5fc8) was tried and
taken back (4b578e4): it put a select in front of each entry, whose write
became the worst path of the synthesis estimate at -199.3 ps, and the block
synthesized to 73,597 cells with it.

5 Result at the freeze
======================

The RTL of 4b578e4 synthesizes to 72,087 cells at 4 lanes, 17,406 fewer
than the baseline and 913 under the target of 73,000. The table compares
the units (``build/flow/synth/cells_by_unit.txt``).

=========================  ========  ========  ==========
Unit                       Baseline  4b578e4   Area (um2)
=========================  ========  ========  ==========
``u_edge_stats``           18,229    5,564     709.3
``u_reference``            16,824    19,151    2,940.7
``u_window``               9,198     6,849     1,276.0
``g_lane`` (4 copies)      8,700     8,170     1,064.6
``u_sequencer``            7,919     6,514     1,024.7
``u_residual``             6,951     7,222     1,460.0
``u_reconstruct``          5,403     5,317     1,190.0
``u_left_column``          4,900     2,844     603.8
``u_line_buffer``          3,809     3,759     771.6
top level                  2,422     1,531     126.0
``u_sample_buffer``        1,369     1,370     226.9
others                     3,769     3,796     9,506.6
total                      89,493    72,087    21,898.9
=========================  ========  ========  ==========

In ``u_reference`` the running sums hold 742 registers and 4,608 cells of
logic, the reference file's write port 5,455 (7,516 at the baseline), the
corner store's 1,000 (1,800) and the next-job buffer's 614 (696).

The synthesis estimate of 4b578e4 has a worst slack of -193.5 ps and a
total of -70.6 ns with ideal clocks and wires by fan-out, against -169.3 ps
and -61.6 ns at the baseline. The worst 16 endpoints are the line buffer's
write queue, fed by one adder that drives 16 entries unbuffered (-135.1 ps
at the baseline, with its RTL unchanged), then the staged-write terms of the
running sums (-168.3 ps) and the lanes' P5 totals (-161.5 ps). The edge
statistics no longer appear among the 20 worst. Synthesis's own estimate of
the layout meets the clock with 4 ps to spare, against 6 ps at the baseline.

5.1 Lane count
--------------

The same RTL was synthesized once at 8 lanes (``LANES`` = 8 in a copy of
the package, 4 threads). The lanes then hold 17,494 cells and synthesis's
estimate of the layout misses the clock by 32 ps. By the specification's
sizing rule the lane count is the one whose count comes nearer to 50,000.

=======  ========  =====================
Lanes    Cells     Distance from 50,000
=======  ========  =====================
4        72,087    22,087
8        90,839    40,839
=======  ========  =====================

``LANES`` therefore stays 4, and every bench run passes at it.

6 Turnaround and throughput
===========================

The testbench was run on the release RTL with the new directed case
``turnaround_kinds`` as the workload's worst-case setting, and again on
4b578e4 (``tests/run_bench.sh``, every run passing both times). The case
holds the job changes of ``turnaround`` and 4x4 jobs of 16x4 and 4x16 CUs
in quarter and asymmetric splits, in which every angular mode, by rows and
by columns, comes before and after each of DC, plane and bilinear. The
table gives the counts on R by kind of job change over all runs. Every
figure is the same before and after.

=============================  ===========  ===========
Kind of job change             Release RTL  4b578e4
=============================  ===========  ===========
within a CU, angular           8 to 10      8 to 10
angular to DC, plane or        8 to 10      8 to 10
bilinear, both directions
DC, plane or bilinear to       8 to 10      8 to 10
angular, both directions
CU to CU                       from 17      from 17
picture to picture             from 15      from 15
=============================  ===========  ===========

The workload figures are also unchanged: ``turnaround_cycles`` 10,
``cu32_cycles`` 255, ``dt16_cycles`` 91 and ``workload_samples_per_cycle``
2.624, above the 1.77 samples per cycle that one core needs for 8K at 60
pictures per second.

7 Outline
=========

The floorplan computes the outline rule from the scan netlist: every
flip-flop at the area of its scan twin, plus the SRAMs, over 47%, at 1.25:1,
rounded up to whole sites (0.054 um) and rows (0.270 um). For 4b578e4 it
gives 13,668.2 um2 of cells and 9,831.4 um2 of SRAMs, so the outline of
release 1.1 is 250.020 x 200.070 um (4,630 sites by 741 rows, 50,021.5 um2),
7% smaller than release 1.0's 259.200 x 207.360 um. The cell area falls
less than the count (11% against 19%), because the cells removed were
mostly small gates, while the window's region gained 590 flip-flops.
