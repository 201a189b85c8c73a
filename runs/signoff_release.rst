==============================
Sign-off of the closure design
==============================

1 Result
========

Release 1.0 is commit 0d949b8. A clean clone of it, with an empty build
folder, ran ``make signoff``, which rebuilt the design from synthesis to GDS
and the hand-off views, ran the sign-off command in both modes at SS, TT and
FF, and then the project's own checks. Every check of both passed:

::

  SIGNOFF PASS irec: 30 passed; not applicable: frozen, antenna, levels, record

On the same build, the release run of the sign-off command followed,
``signoff run signoff/irec.toml --release -j 8``, with the release bars and
nothing open. It passed every check, and its ``record`` check found each of
the 22 recorded figures within its bound of ``runs/signoff.csv``:

::

  SIGNOFF PASS irec: 31 passed; not applicable: frozen, antenna, levels

``make signoff`` took 121 minutes of wall time (06:14 to 08:15 on 21
December 2026): 8 for the rebuild to the views on 8 threads, and the rest
for the sign-off command with 4 jobs and the project's checks. The release
run took 75 minutes with 8 jobs (08:27 to 09:42). Its testbench runs took
53 s in all, beside the other jobs, and the command noted that over 40 s
slows its gate-level simulation and mutant runs; in ``make signoff`` with 4
jobs they stayed under 40 s, and no note was given. The rebuilt views equal
the committed ones byte for byte, and ``rebuilt`` passed in both runs.
``--record`` wrote the figures to ``runs/signoff.csv`` with the same values
as the sign-off of d059b7e, so the file did not change.

Commit 0d949b8 differs from d059b7e, the closure design signed off before
(section 6), only in documents, run records, the recorded figures and the
``make worst_paths`` report script, which no build step reads. The RTL is
that of the first sign-off (``runs/signoff_first.rst``) with three changes,
each listed in the README's freeze table: the lazy corner samples by a fixed
index (76d34c2), the reference file sized to the 195 entries that a mode can
read (2ef9ec0) and the parallel count of available 4x4 units (312d66a). The
floorplan is the data-flow floorplan of ``runs/floorplan_dataflow.rst``, and
the layout repair keeps 12 ps of hold margin at the data inputs (ee0f3b7).
The pending list is empty.

The check lines of the release run, with their times in seconds from its
start (notes left out):

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 2 s
  PASS  size         2 of 2 items passed, 70 s
  PASS  structure    7 of 7 items passed, 85 s
  PASS  design       14 of 14 items passed, 96 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        16 of 16 items passed, 229 s
  PASS  coverage     12 of 12 items passed, 371 s
  PASS  crossings    6 of 6 items passed, 378 s
  PASS  equiv        6 of 6 items passed, 382 s
  PASS  placement    4 of 4 items passed, 1525 s
  PASS  grid         7 of 7 items passed, 1629 s
  PASS  gatesim      24 of 24 items passed, 1782 s
  PASS  macros       7 of 7 items passed, 1803 s
  PASS  lvs          7 of 7 items passed, 1886 s
  PASS  parasitics   3 of 3 items passed, 2010 s
  PASS  electrical   13 of 13 items passed, 2010 s
  PASS  slack        36 of 36 items passed, 2016 s
  PASS  corners      11 of 11 items passed, 2017 s
  PASS  power        4 of 4 items passed, 2190 s
  PASS  drc          3 of 3 items passed, 2601 s
  PASS  rtl          7 of 7 items passed, 2617 s
  PASS  ir           2 of 2 items passed, 2634 s
  PASS  mutants      2 of 2 items passed, 2859 s
  PASS  exceptions   3 of 3 items passed, 3502 s
  PASS  clocks       16 of 16 items passed, 3503 s
  PASS  constrained  19 of 19 items passed, 3503 s
  PASS  sdc          21 of 21 items passed, 3503 s
  PASS  routing      5 of 5 items passed, 4080 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       4 of 4 items passed, 385 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS irec: 31 passed; not applicable: frozen, antenna, levels

2 Figures
=========

The figures below are those of release 1.0. ``make signoff`` and the release
run read the same values, and so did the sign-off of d059b7e (section 6).
The table gives the worst slack of each mode and corner on sign-off's own
extraction, with 5% OCV. Setup in ``shift`` is that of the 200 MHz shift
clock, with the crossings' 888.9 ps bound. TNS is 0 in every mode and
corner.

=======  ======  ==============  ==============
Mode     Corner  Setup           Hold
=======  ======  ==============  ==============
func     SS      +19.2 ps        +15.4 ps
func     TT      +188.5 ps       +12.3 ps
func     FF      +235.9 ps       +4.8 ps
shift    SS      +256.9 ps       +15.4 ps
shift    TT      +468.4 ps       +9.9 ps
shift    FF      +584.3 ps       +2.3 ps
=======  ======  ==============  ==============

The other figures, with those of the first sign-off beside them, are these.
The column "This run" holds release 1.0's.

======================================  ================  ================  ===========
Figure                                  First sign-off    This run          Limit
======================================  ================  ================  ===========
RTL comparison                          fail (639         pass              pass
                                        registers, 320
                                        loops)
Synthesized cells                       89,330            89,486            --
Placed cells in the final DEF           101,937           103,335           --
Cell area                               16,716 um2        16,740 um2        --
Outline                                 53,747.7 um2      53,747.7 um2      53,747.0 to
                                                                            53,748.5
Setup, func SS                          +21.9 ps          +19.2 ps          0
Hold, worst                             +3.2 ps           +2.3 ps           0
Window region, M2 / M3 / M4 / M5        at most 39.3%     17.2 / 21.8 /     85%
                                        (cell box)        31.7 / 15.6%
Global route overflow                   0                 0                 0
Static drop                             0.64%             0.72%             3%
Power, ``workload`` at TT               70.1 mW           69.5 mW           --
SLVT share                              18.0%             18.8%             32%
Port registers from the mean arrival    5.5 ps            7.0 ps            30 ps
Mutants, all and control                26 / 30, 14 / 20  26 / 30, 19 / 20  26, 14
Planted faults caught                   none planted      4 of 4            all
======================================  ================  ================  ===========

The congestion of the first sign-off was taken over the bounding box of the
window and lane cells, and this run's over the window region of the
floorplan, as the specification now defines it (section 12.8), so the two
are not the same measure. The hold figure of this run is the shift mode at
FF, where scan paths between neighbouring flip-flops have the least margin.

3 Project checks
================

After the sign-off command, ``make signoff`` ran the project's own checks on
the final design. Each passed.

* Port registers within 7.0 ps (SS) and 4.5 ps (FF) of the mean clock
  arrival on ``clk``, 1.4 and 1.5 ps on ``reg_clk``.
* SLVT share 18.8% of 103,335 cells (LVT 18,026, RVT 65,845, SLVT 19,464).
* ``read_views.py`` on the views: every item passes, including the keep-out open
  on M1 to M4, the supply pins on M7 alone and every port's margin against
  its budget (``doc/integration.rst``, section 6).
* Scan shift through all 16 chains (1,432 or 1,433 flip-flops on ``clk``, 80
  on ``reg_clk``) with no mismatch.
* Four-state check of the RTL and the final netlist: no unknown control
  output after reset.

4 Worst paths
=============

``make worst_paths`` on the layout of d059b7e, which the release rebuilt with
the same views and the same congestion and timing reports, reads the 20 worst setup paths at SS on the flow's own
extraction. They fall into four classes:

=================================  =====  ============
Class                              Paths  Worst
=================================  =====  ============
inside the edge statistics         16     +12.6 ps
window network to lanes            1      +22.4 ps
inside the lanes                   2      +26.5 ps
inside the sequencer               1      +27.2 ps
=================================  =====  ============

The edge statistics' bilinear corner and plane slope registers lead. The
sequencer's count of available 4x4 units, the worst placed path of the first
layout, now has +27.2 ps.

5 What was not checked
======================

The sign-off command's notes name what it left out. DRC ran on 110 of the
die's 546 windows. LVS traced the metal to the cells' pins, as the kit has no
LVS deck. The SRAM has a typical view only, so its paths, its power and the
static drop are estimates. The RTL comparison and the equivalence check held
``scan_en`` at 0, and 1,118 of 65,749 compare points of the RTL comparison
rest on 20,000 random cycles. There are no antenna rules in the kit.

The commit that records this release, f3f2975, changes documents only. A
clone of it ran the release run once more on the same build
(``--out build/signoff/release_head``, 8 jobs, 09:43 to 11:10, 87 minutes),
so that the README that names the release is signed off too. It gave the
same verdict, every figure again within its recorded bound, and testbench
runs of 43 s:

::

  SIGNOFF PASS irec: 31 passed; not applicable: frozen, antenna, levels

6 Earlier runs
==============

``make signoff`` in a clean clone at commit d059b7e, the closure design,
gave the same verdict and the same figures as the release above, in 145
minutes. Its figures were written with ``--record`` and committed in
d2098b5. A release run started at d2098b5 on that build with 8 jobs was
stopped after 53 minutes, at a session's landing deadline, with 20 checks
passed, 2 not applicable and none failed, and gave no verdict. The release
run at 0d949b8 in section 1 replaces it.
