=====================================
SATSUMA-IREC Luma Intra Prediction
=====================================

1 Design
========

The block predicts every job exactly as the luma intra prediction of the
AVS3 decoding process for 10-bit samples in the Main-10 profile, as defined
in *Information technology - Intelligent media coding - Part 2: Video*,
section "Intra prediction" of the decoding process, with the partition
rules of its section "Coding unit" (derived tree) and the reconstruction
rule of its section "Reconstruction". The clause text was not at hand, so
the mode tables, filter weights and padding rules below were read from the
tables of a public conforming decoder (uavs3d) and are given here in full.
The C model in ``model/`` implements this chapter and generates the cases in
``tests/cases/``.

A job is one prediction of a CU, or of one quarter of a derived-tree CU
(section 10), of W x H samples with W and H in 4, 8, 16, 32 and 64. Samples
are 10-bit unsigned. Every right shift in this chapter is arithmetic, so it
rounds toward minus infinity, and clip(v) limits v to 0 to 1023.

2 Modes
=======

The legal luma modes are 0 to 32. They are listed below.

======  ===============  =================================================
Mode    Name             Reference samples read
======  ===============  =================================================
0       DC               left and above, by availability (section 5)
1       plane            left, above and corner (section 6)
2       bilinear         left and above (section 7)
3-11    angular          above, and the corner for the first rows
12      vertical         above
13-23   angular          left, corner and above
24      horizontal       left
25-32   angular          left, and the corner for the first columns
======  ===============  =================================================

Mode 33 is the PCM mode, which carries coded samples instead of a
prediction. The block has no input for such samples, so the value is
illegal here, and the decoder core must not hand PCM CUs to the block.
Modes 34 and above would be the extended angular modes of the enhanced
profiles, which the Main-10 profile does not have. Any mode value above 32
is therefore illegal and is replaced by 0 (DC) as the Interface
Specification, section 3, states.

3 Reference samples
===================

3.1 Sides
---------

A W x H job at picture position (x0, y0) reads three groups of samples:
``above[i]`` for i = 0 to 2W-1 from row y0-1, starting at column x0,
``left[i]`` for i = 0 to 2H-1 from column x0-1, starting at row y0, and the
``corner`` at (x0-1, y0-1). The second half of each side is the above-right
or below-left part.

3.2 Availability
----------------

Availability is decided per 4x4 unit. A unit is available when it lies
inside the picture and has been reconstructed earlier in the same picture.
The block decides it as the decoding order allows: a unit in a CTU row
above the job's CTU is available, a unit in the same CTU row and a CTU to
the left is available, a unit of the job's own CTU is available when the
availability map of that CTU marks it reconstructed, and every other unit
is unavailable. The map is cleared at every CTU start and marked by every
finished job. A picture is one patch.

Three flags of the job follow from this: ``left_available`` (the unit left
of the job's top-left sample), ``above_available`` (the unit above it) and
``corner_available`` (the unit above and to the left of it).

3.3 Padding
-----------

Unavailable samples are replaced as follows, in this order.

==============================  ============================================
Case                            Samples used
==============================  ============================================
above available                 ``above[0..W-1]`` from the picture, then
                                ``above[W..2W-1]`` four at a time for every
                                above-right unit that is available, up to
                                the first unavailable one; the rest of the
                                side repeats the last sample taken
above unavailable               every ``above[i]`` is 512
left available                  ``left[0..H-1]`` from the picture, then
                                below-left units four at a time up to the
                                first unavailable one; the rest repeats the
                                last sample taken
left unavailable                every ``left[i]`` is 512
corner                          the picture sample when the corner unit is
                                available, else ``above[0]`` when above is
                                available, else ``left[0]`` when left is
                                available, else 512
==============================  ============================================

Note that an unavailable side is never filled from the other side.

3.4 Reference file
------------------

The reference file holds 195 entries ``ref[0]`` to ``ref[194]`` as one line
(Unit Interfaces, section 5). For a job computed by rows it is filled as
shown below.

==================  ===================================================
Entry               Contents
==================  ===================================================
``ref[66]``         corner
``ref[65-i]``       ``left[i]``, i = 0 to 65
``ref[67+i]``       ``above[i]``, i = 0 to 127
==================  ===================================================

For a job computed by columns the roles of the sides are exchanged:
``ref[67+i]`` holds ``left[i]`` and ``ref[65-i]`` holds ``above[i]``.
Seen from the file, a job therefore has an upper side along its lines and a
lower side across them, in both directions. A job with lines of length N and
M lines has an upper side of 2N samples and a lower side of 2M.

The upper side is held in full, 128 entries for N = 64, because the modes
that read one side reach its last sample (section 3.5). The lower side is
held only as far as a mode can read it, 66 entries, as derived below for
M = 64.

* Modes 13 to 23 read the lower side only at lines y >= c (section 4.3), at
  sample L = y - c <= M - 1, with taps ``L-2`` to ``L+1``. Their lowest tap
  is therefore lower sample M, entry 65-M, which is entry 1 for M = 64.
* The window span starts one entry below the lowest tap of lane 0 (section
  4.5), which adds lower sample 65, entry 0.
* DC, plane, bilinear and the intra prediction filter read lower samples 0
  to M-1 only. Modes 3 to 12 and 24 to 32 read the lower side only through
  the filter.

Lower samples 66 to 2M-1 are still defined by the padding of section 3.3,
but no mode and no job shape reads them. ``make -C model range`` runs the
model over every mode, every job shape (4 to 64 on each side, including the
quarter jobs of every split) and both settings of the filter, and prints the
entries read. The table gives the lowest and highest entry read in each group of modes,
over the prediction and the span, with the job shape that reads it.

=========  =========  ============================  ============================
Modes      Direction  Lowest entry                  Highest entry
=========  =========  ============================  ============================
0 to 2     rows       2 (4x64)                      130 (64x4)
3 to 6     rows       2 (4x64, filter)              194 (64x32 or 64x64)
7 to 11    rows       2 (4x64, filter)              182 (mode 7) to 144 (mode
                                                    11), 64x64
12         rows       2 (4x64, filter)              130 (64x4)
13 to 17   columns    0 (64x4, span)                127 (mode 13) to 134 (mode
                                                    17), 4x64
18         rows       1 (4x64, span)                134 (64x4)
19 to 23   rows       0 (4x64, span)                134 (mode 19) to 127 (mode
                                                    23), 64x4
24         columns    2 (64x4, filter)              130 (4x64)
25 to 29   columns    2 (64x4, filter)              144 (mode 25) to 182 (mode
                                                    29), 64x64
30 to 32   columns    2 (64x4, filter)              194 (64x64 or 32x64)
=========  =========  ============================  ============================

Over all modes and shapes the entries read run from 0 to 194, the whole
file. The same run on the earlier layout of 264 entries with the corner at
128 gave entries 62 to 256, so its entries 0 to 61 and 257 to 263 were read
by no mode.

3.5 Clamping
------------

A reference position beyond the last sample of its side is clamped to that
sample, as the padding of the decoding process makes every such position
equal to it. In edge positions, where e = 0 is the corner, e = i+1 is
``above[i]`` and e = -(i+1) is ``left[i]``, every tap position is limited to
-2H to 2W. In file entries of a job with lines of length N and M lines, every
tap is limited to 66-2M to 66+2N. Modes 3 to 11 can reach the upper limit in
their last rows and modes 25 to 32 in their last columns, most of all at steep
angles and in tall or wide jobs (a 64x64 job in mode 3 needs ``above[241]``
in row 63). Modes 13 to 23 never reach it, and no mode reaches the lower
limit, so no tap reads outside ``ref[1]`` to ``ref[194]``.

The window network applies the upper limit to the whole span. Every span
entry above 66+2N is replaced by entry 66+2N, the last sample of the upper
side, so a lane can read its four taps as consecutive span entries, with the
same result as clamping each tap, and the span never reads beyond
``ref[194]``.

4 Angular prediction
====================

4.1 Interpolation filter
------------------------

Every angular mode except 12 and 24 uses one 4-tap filter with 32 phases.
For phase p (0 to 31) the weights of taps t0 to t3 are 32-p, 64-p, 32+p and
p, which sum to 128.

    pred = (t0 (32-p) + t1 (64-p) + t2 (32+p) + t3 p + 64) >> 7

The weights never go negative, so the result needs no clipping. The weights
for every phase are listed below.

=====  ================  =====  ================
Phase  t0, t1, t2, t3    Phase  t0, t1, t2, t3
=====  ================  =====  ================
0      32, 64, 32, 0     16     16, 48, 48, 16
1      31, 63, 33, 1     17     15, 47, 49, 17
2      30, 62, 34, 2     18     14, 46, 50, 18
3      29, 61, 35, 3     19     13, 45, 51, 19
4      28, 60, 36, 4     20     12, 44, 52, 20
5      27, 59, 37, 5     21     11, 43, 53, 21
6      26, 58, 38, 6     22     10, 42, 54, 22
7      25, 57, 39, 7     23     9, 41, 55, 23
8      24, 56, 40, 8     24     8, 40, 56, 24
9      23, 55, 41, 9     25     7, 39, 57, 25
10     22, 54, 42, 10    26     6, 38, 58, 26
11     21, 53, 43, 11    27     5, 37, 59, 27
12     20, 52, 44, 12    28     4, 36, 60, 28
13     19, 51, 45, 13    29     3, 35, 61, 29
14     18, 50, 46, 14    30     2, 34, 62, 30
15     17, 49, 47, 15    31     1, 33, 63, 31
=====  ================  =====  ================

4.2 Mode table
--------------

Each angular mode has two displacement rules, one per row (used against the
above side) and one per column (used against the left side). A distance n
moves a projected position by d(n) = (n * mult * 32) >> shift thirty-seconds
of a sample, whose whole part is d(n) >> 5 and whose phase is d(n) & 31. The
table gives mult and shift, the displacement for n = 1 in thirty-seconds, and
the computation direction of section 4.4.

====  ============  ============  ======  ======  =========
Mode  Row rule      Column rule   d(1)    d(1)    Direction
      mult, shift   mult, shift   row     column
====  ============  ============  ======  ======  =========
3     11, 2         93, 8         88      11      rows
4     2, 0          1, 1          64      16      rows
5     11, 3         93, 7         44      23      rows
6     1, 0          1, 0          32      32      rows
7     93, 7         11, 3         23      44      rows
8     1, 1          2, 0          16      64      rows
9     93, 8         11, 2         11      88      rows
10    1, 2          4, 0          8       128     rows
11    1, 3          8, 0          4       256     rows
12    --            --            --      --      rows
13    1, 3          8, 0          4       256     columns
14    1, 2          4, 0          8       128     columns
15    93, 8         11, 2         11      88      columns
16    1, 1          2, 0          16      64      columns
17    93, 7         11, 3         23      44      columns
18    1, 0          1, 0          32      32      rows
19    11, 3         93, 7         44      23      rows
20    2, 0          1, 1          64      16      rows
21    11, 2         93, 8         88      11      rows
22    4, 0          1, 2          128     8       rows
23    8, 0          1, 3          256     4       rows
24    --            --            --      --      columns
25    8, 0          1, 3          256     4       columns
26    4, 0          1, 2          128     8       columns
27    11, 2         93, 8         88      11      columns
28    2, 0          1, 1          64      16      columns
29    11, 3         93, 7         44      23      columns
30    1, 0          1, 0          32      32      columns
31    93, 7         11, 3         23      44      columns
32    1, 1          2, 0          16      64      columns
====  ============  ============  ======  ======  =========

Modes 3 to 11 use only the row rule and modes 25 to 32 only the column
rule. Mode 3 has no mirror among the legal modes, because mode 33 is PCM.

4.3 Sample formulas
-------------------

The sample at (x, y) of the job, with x = 0 to W-1 and y = 0 to H-1, is
computed as below. Taps are given as edge positions (section 3.5), each
clamped to -2H to 2W.

=========  ==================================================================
Modes      Taps t0, t1, t2, t3 and phase p
=========  ==================================================================
12         ``above[x]``, no filter
24         ``left[y]``, no filter
3-11       with s = x + (d(y+1) >> 5) from the row rule and p = d(y+1) & 31:
           ``above[s-1]``, ``above[s]``, ``above[s+1]``, ``above[s+2]``
25-32      with s = y + (d(x+1) >> 5) from the column rule and p = d(x+1) & 31:
           ``left[s-1]``, ``left[s]``, ``left[s+1]``, ``left[s+2]``
13-23,     with c = d(x+1) >> 5 from the column rule, when y < c: k = x -
above      (d(y+1) >> 5) and p = d(y+1) & 31 from the row rule, taps
           ``above[k+1]``, ``above[k]``, ``above[k-1]``, ``above[k-2]``
13-23,     when y >= c: L = y - c and p = d(x+1) & 31 from the column rule,
left       taps ``left[L+1]``, ``left[L]``, ``left[L-1]``, ``left[L-2]``
=========  ==================================================================

In these formulas ``above[-1]`` and ``left[-1]`` are the corner,
``above[-2]`` is ``left[0]``, ``above[-3]`` is ``left[1]`` and
``left[-2]`` is ``above[0]``. Modes 13 to 23 read taps in the direction
opposite to modes 3 to 11 and 25 to 32, so t0 lies on the far side of t1
from the corner.

4.4 Computation direction
-------------------------

The block computes a job line by line, with ``LANES`` lanes on consecutive
positions of a line. The direction of each mode is chosen so that adjacent
lanes step at most one reference sample on every side they read. A job is computed by
rows in modes 0 to 12 and 18 to 23, and by columns in modes 13 to 17 and 24
to 32.

Modes 13 to 17 are near vertical but read the left column with a column
step of 2 to 8 samples, so across a row the left taps of adjacent lanes
would lie up to 8 entries apart (mode 13). Down a column they move by one
entry, and their above taps move by at most one entry. Modes 19 to 23 are
the mirror case and are computed by rows. Mode 18 steps one entry either
way and is computed by rows.

In a job computed by columns, line n is column x = n and lane position m is
row y = m. Every lane then chooses its own taps and phase: in modes 13 to
23 the lanes of one line take different phases, and lanes that project onto
different sides read their taps in opposite directions.

4.5 Window span
---------------

The window span is the number of consecutive file entries that holds every
tap of every lane in one segment. Adjacent lanes step at most one entry, so
the span is at most ``LANES`` + 3 entries, 7 at 4 lanes and 11 at 8. The
model computes the span for 8 lanes over all angular modes, all 25 job
shapes and every segment, with the directions of section 4.4 and the
clamping of section 3.5, and ``irec_predict -s`` prints it for every mode.
The widest spans at 8 lanes are given below.

========================================  ==========================
Segment                                   Widest span, entries
========================================  ==========================
8 positions of one line                   11
two lines of 4 positions                  8
modes 13 to 17 computed by rows instead   59 (mode 13)
modes 19 to 23 computed by columns        60 (mode 23)
========================================  ==========================

A 4-lane segment is half of an 8-lane segment of the same line, or one line
of 4 positions, so its span stays within the bound of 7 entries.

The window network places the span from lane 0 alone, so that no minimum
over the lanes is needed. The span starts one entry below the lowest tap of
lane 0, on the side that lane 0 projects onto. Every tap of the segment then
lies at an offset of 0 to 11 at 8 lanes and 1 to 7 at 4 lanes. The network
therefore delivers ``LANES`` + 4 entries, 12 at 8 lanes and 8 at 4, and each
lane selects its four consecutive taps from its own first offset, 0 to 8 at
8 lanes and 1 to 4 at 4 lanes. At 4 lanes entry 0 of the span is never read. Modes 12 and 24 read one
entry per lane, and DC, plane and bilinear read the edges through the edge
statistics.

5 DC
====

DC fills the job with one value. With S the sum of the used samples:

=======================  ====================================================
Available                Value
=======================  ====================================================
left and above           ((S + ((W+H) >> 1)) * (4096 / (W+H))) >> 12, S over
                         ``left[0..H-1]`` and ``above[0..W-1]``
left only                (S + (H >> 1)) >> log2(H), S over ``left[0..H-1]``
above only               (S + (W >> 1)) >> log2(W), S over ``above[0..W-1]``
neither                  512
=======================  ====================================================

The quotient 4096 / (W+H) is an integer division. For square jobs it is a
power of two, and for rectangular jobs it takes the values below.

=====  ==============  =====  ==============
W+H    4096 / (W+H)    W+H    4096 / (W+H)
=====  ==============  =====  ==============
12     341             48     85
20     204             68     60
24     170             72     56
36     113             80     51
40     102             96     42
=====  ==============  =====  ==============

6 Plane
=======

Plane prediction reads both sides and the corner. With edge positions e()
(section 3.5), half sizes w = W/2 and h = H/2, and a size index
i = log2(size) - 2:

    Gx = sum over k = 1..w of k (e(w+k) - e(w-k))

    Gy = sum over k = 1..h of k (e(-h-k) - e(-h+k))

    a = 16 (``left[H-1]`` + ``above[W-1]``)

    b = (32 Gx mult(iW) + 2^(shift(iW)-1)) >> shift(iW)

    c = (32 Gy mult(iH) + 2^(shift(iH)-1)) >> shift(iH)

    pred(x, y) = clip((a + (x - (w-1)) b + (y - (h-1)) c + 16) >> 5)

The terms e(0) at k = w and k = h are the corner. The constants are listed
below.

=========  ====  =====
Size       mult  shift
=========  ====  =====
4          13    7
8          17    10
16         5     11
32         11    15
64         23    19
=========  ====  =====

The block computes the gradients from moments about the center of each
side. Every position j = 0..W of the above side, the corner included,
appears in Gx with the weight j - w, so

    Gx = M1 - w M0, with M1 = sum over j = 1..W of j e(j) and
    M0 = sum over j = 0..W of e(j)

and Gy is the same on the left side with e(-j) and h. M1 and the sum of
e(1) to e(W) are formed as the edges are written, and the corner is added
to M0 in the edge statistics. Because every shift is at least 6, the
factor 32 can be taken out of the rounding:

    b = (Gx mult(iW) + 2^(shift(iW)-6)) >> (shift(iW) - 5)

which leaves one product by a constant of at most 5 bits for each size.

7 Bilinear
==========

Bilinear prediction reads both sides without the corner. With
A = ``above[W-1]``, B = ``left[H-1]``, lw = log2(W), lh = log2(H) and
m = min(lw, lh):

    C = (A + B + 1) >> 1 when W = H, otherwise
    C = (((A << lw) + (B << lh)) weight + 2^(m+5)) >> (m+6)

    T = 2C - A - B

    u(x, y) = (``left[y]`` << lw) + (x+1) (A - ``left[y]``)

    v(x, y) = (``above[x]`` << lh) + (y+1) (B - ``above[x]``)

    pred(x, y) = clip(((u << lh) + (v << lw) + x y T + 2^(lw+lh)) >> (lw+lh+1))

The weight depends on the size ratio as listed below.

=================  ======
abs(lw - lh)       weight
=================  ======
1                  21
2                  13
3                  7
4                  4
=================  ======

8 Intra prediction filter
=========================

When the CU's ``ipf`` flag is set, every sample near the left or above edge
is blended with the edge sample of its row or column after prediction:

    out(x, y) = (wl(x) ``left[y]`` + wa(y) ``above[x]``
                 + (64 - wl(x) - wa(y)) pred(x, y) + 32) >> 6

The left weight wl(x) is taken from the row of the table for W at distance
x, and is 0 for x >= 10. The above weight wa(y) is taken from the row for H
at distance y, and is 0 for y >= 10. The weights are listed below.

====  ==========================================
Size  Weight at distance 0 to 9
====  ==========================================
4     24, 6, 2, 0
8     44, 25, 14, 8, 4, 2, 1, 1
16    40, 27, 19, 13, 9, 6, 4, 3, 2, 1
32    36, 27, 21, 16, 12, 9, 7, 5, 4, 3
64    52, 44, 37, 31, 26, 22, 18, 15, 13, 11
====  ==========================================

The filter depends on the mode as follows.

=============  ============================================================
Modes          Filter
=============  ============================================================
0, 1, 2        both weights
3-18           wa = 0: only the left edge is blended
19-32          wl = 0: only the above edge is blended
=============  ============================================================

For DC and the angular modes the filter reads the prediction, which is
already within 0 to 1023. For plane and bilinear it reads the value before
the clip of sections 6 and 7, and the clip is applied after the filter. The
result is always clipped. The filter applies only to CUs without a split
(section 10).

9 Reconstruction
================

Every reconstructed sample is clip(pred + residual), with the 16-bit
residual taken as signed.

10 Derived tree
===============

10.1 Legal splits
-----------------

A derived-tree split is legal for a W x H CU as listed below. The largest
derived-tree size is taken as 64, which is the largest CU of the block.

==================================  ===================================
Splits                              Legal when
==================================  ===================================
1 (2NxhN), 3 (2NxnU), 4 (2NxnD)     H >= 16 and W < 4H
2 (hNx2N), 5 (nLx2N), 6 (nRx2N)     W >= 16 and H < 4W
==================================  ===================================

So every split is legal at 16x16, 32x32, 64x64, 16x32, 32x16, 32x64 and
64x32. Only the horizontal splits are legal at 16x64 and at widths 4 and 8
with heights 16 to 64, and only the vertical splits at 64x16 and at widths
16 to 64 with heights 4 and 8. Any other split is illegal and is replaced by
0 (none).

10.2 Jobs and parts
-------------------

A CU with a split is predicted as four quarter-size jobs, because the
decoding process predicts and reconstructs every transform block of a
derived-tree CU from the reconstruction of the one before. The jobs run top
to bottom for splits 1, 3 and 4, each W x H/4, and left to right for splits
2, 5 and 6, each W/4 x H. Each job is one transform block, so its residuals
arrive as one block in raster order. The mode of each job is listed below.

=====  ==========  =======  =======  =======  =======
Split  Name        Job 0    Job 1    Job 2    Job 3
=====  ==========  =======  =======  =======  =======
1      2NxhN       mode0    mode1    mode2    mode3
2      hNx2N       mode0    mode1    mode2    mode3
3      2NxnU       mode0    mode1    mode1    mode1
4      2NxnD       mode0    mode0    mode0    mode1
5      nLx2N       mode0    mode1    mode1    mode1
6      nRx2N       mode0    mode0    mode0    mode1
=====  ==========  =======  =======  =======  =======

Only the modes of the parts that a split uses are checked (``mode0`` for
split 0, ``mode0`` and ``mode1`` for splits 3 to 6, all four for splits 1
and 2). Every job takes its availability and references after the jobs
before it have been reconstructed, so a later job reads the earlier jobs of
its own CU as neighbors.

The decoding process codes no IPF flag for a CU with a split. A descriptor
with ``ipf`` set and a split that, after replacement (Interface
Specification, section 3), is not 0 is treated as an illegal field: the flag
is replaced by 0 and ``ERROR.ILLEGAL_FIELD`` is set.

11 Choices
==========

The points below are not fixed by the standard's text as it was available,
or are left open by the interface, and were decided as stated.

* The legal modes are 0 to 32. PCM (mode 33) is left out because the block
  has no sample input for it, and the extended angular modes are taken to
  be absent from the Main-10 profile.
* Mode tables, filter weights and padding rules follow the public decoder
  named in section 1.
* A picture is one patch, so availability stops only at the picture edges.
* The largest derived-tree size is 64.
* ``ipf`` with a split, after replacement, is an illegal field (section
  10.2).
* A descriptor of kind 2 or 3 sets ``ERROR.RESERVED_KIND`` also when it is
  discarded during realignment.
* After a ``MARKER`` error on a beat with ``res_first`` where none was
  expected, that beat is the first one the realignment looks at, so it is
  kept when its picture number matches. The beats of the abandoned CU
  before it are discarded.

12 Reference model
==================

The C model in ``model/`` implements this chapter and the stream behavior
of the Interface Specification. It keeps the line buffer, left column and
corner store as the block does, and checks them on every job against a copy
of the whole picture and its decoded map. The generator refuses a case in
which the two differ, so every generated case is in decoding order. The
model is built with ``make -C model`` into ``build/model/out`` and provides
the programs below.

========================  ======================================================
Program or library        Use
========================  ======================================================
``libirec_model.a``       ``irec_predict()`` predicts one job from a reference
                          file and a job description; ``irec_block_*()`` runs
                          the whole block on descriptors and residual beats
``irec_predict``          one job from a text file: ``mode``, ``width``,
                          ``height``, ``ipf``, ``left``, ``above`` and ``ref``
                          followed by the 195 entries; prints the prediction
                          in raster order, or with ``-t`` the lowest tap entry
                          and every lane's tap entries and phase for each
                          segment of 8 lanes
``irec_run``              a case directory, optionally with a core reset after
                          a given number of descriptors and residual beats;
                          prints or compares the output beats, or prints every
                          job with its reference file in the input format of
                          ``irec_predict``
``irec_cases``            writes the cases of ``tests/cases``
``irec_reference_range``  the lowest and highest reference file entry read by
                          every mode and every job shape, from the prediction
                          and from the window span (``make -C model range``)
========================  ======================================================
