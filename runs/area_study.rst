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
