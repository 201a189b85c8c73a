==============================
Release 1.2 candidate sign-off
==============================

1 Result
========

Commit acb7bdd holds release 1.2's RTL, flow and hand-off views: the
``REVISION`` register, the spare cell islands and the pins of release 1.1.
A clean clone of it, with an empty build folder that was a link into the
machine's cache, ran ``make signoff SIGNOFF_JOBS=8``, which rebuilt the
design from synthesis to GDS and the views, ran the sign-off command in
both modes at SS, TT and FF with ``--record``, and then the project's own
checks.

::

  SIGNOFF PASS irec: 30 passed; not applicable: frozen, antenna, levels, record

``make signoff`` took 71 minutes of wall time (03:57 to 05:08 on 22
December 2026): about 10 for the rebuild to the views on 8 threads, 53 for
the sign-off command with 8 jobs and 8 for the faults check and the
project's own checks, which all passed. ``--record`` wrote the figures
that ``runs/signoff.csv`` now holds (commit 9c6a087). The final DEF is the
same file, byte for byte, as the preview build of the same commit in the
development tree, so the rebuild repeats.

This is not the release run. The release commit and its ``--release`` run
follow the drills (``README.md``, section Release 1.2).

2 Check lines
=============

The check lines of the sign-off command, with their times in seconds from
its start (notes left out). The faults check starts its own clock.

::

  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      3 of 3 items passed, 1 s
  PASS  lock         3 of 3 items passed, 2 s
  PASS  size         2 of 2 items passed, 61 s
  PASS  design       14 of 14 items passed, 61 s
  PASS  structure    7 of 7 items passed, 80 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        16 of 16 items passed, 189 s
  PASS  crossings    6 of 6 items passed, 290 s
  PASS  coverage     10 of 10 items passed, 301 s
  PASS  equiv        6 of 6 items passed, 327 s
  PASS  placement    4 of 4 items passed, 668 s
  PASS  lvs          7 of 7 items passed, 758 s
  PASS  grid         7 of 7 items passed, 1314 s
  PASS  electrical   13 of 13 items passed, 1364 s
  PASS  parasitics   3 of 3 items passed, 1369 s
  PASS  corners      11 of 11 items passed, 1375 s
  PASS  slack        36 of 36 items passed, 1375 s
  PASS  macros       7 of 7 items passed, 1636 s
  PASS  power        4 of 4 items passed, 1672 s
  PASS  gatesim      24 of 24 items passed, 2024 s
  PASS  rtl          7 of 7 items passed, 2512 s
  PASS  ir           2 of 2 items passed, 2599 s
  PASS  drc          3 of 3 items passed, 2961 s
  PASS  routing      5 of 5 items passed, 3132 s
  PASS  mutants      2 of 2 items passed, 3161 s
  PASS  exceptions   3 of 3 items passed, 3177 s
  PASS  constrained  19 of 19 items passed, 3178 s
  PASS  clocks       16 of 16 items passed, 3178 s
  PASS  sdc          21 of 21 items passed, 3179 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       5 of 5 items passed, 450 s

3 Figures against release 1.1
=============================

The table compares the figures of this run with those of release 1.1's
release run (``runs/signoff_release_1_1.rst``).

================================  ========================  ========================
Figure                            Release 1.1 (16636e3)     Candidate 1.2 (acb7bdd)
================================  ========================  ========================
Setup, ``func``, SS / TT / FF     +28.8 / +189.8 / +244.7   +35.1 / +178.4 / +232.5 ps
Hold, ``func``, SS / TT / FF      +24.6 / +12.9 / +5.9      +15.3 / +12.9 / +6.4 ps
Setup, ``shift``, SS / TT / FF    +197.7 / +428.2 / +556.1  +214.2 / +444.1 / +567.5 ps
Hold, ``shift``, SS / TT / FF     +24.6 / +12.9 / +5.9      +15.3 / +12.9 / +6.4 ps
Synthesized cells                 72,087                    72,557
Placed cells                      81,988                    84,662, 1,789 of them spares
Cell area, SRAM area              14,701, 9,831.4 um2       14,974, 9,831.4 um2
Utilization (sign-off)            49.41%                    49.96%
Power at TT, ``workload``         66.5 mW                   66.55 mW
Static IR drop                    0.67%                     0.70%
Wire length                       777,186 um                787,902 um
Mutants, all and control          29 of 30, 19 of 20        29 of 30, 19 of 20
Coverage, lines and branches      100%, 100%                100%, 100%
================================  ========================  ========================

Setup at SS in ``func`` and hold at FF in both modes are at or above
release 1.1's figures, as the plan requires. Hold at SS in ``func`` fell
from +24.6 to +15.3 ps, which no budget names.

4 The project's own checks
==========================

Lines from the project's checks in the same ``make signoff``:

::

  M2        131266     19122   14.6%         0   80.0% (171.3, 16.8)      0.00%     PASS
  M3        195564     43976   22.5%         0   75.0% (173.0, 42.5)      0.00%     PASS
  M4        145621     43196   29.7%         0   87.5% (173.0, 61.8)      0.02%     PASS
  M5        139308     25579   18.4%         0   83.3% (175.8, 42.5)      0.00%     PASS
  Overflow over the whole die, M2 to M7: 0 tracks
  PASS  keep-out: no cells and no M1 to M4 shapes
  PASS  clk      slow  port registers within 6.6 ps of the mean (limit 30)
  PASS  clk      fast  port registers within 9.8 ps of the mean (limit 30)
  PASS  SLVT share                   7.9% of 84662 cells (LVT 14353, RVT 63651, SLVT 6658; limit 32%)
  read_views: every item passes
  scanshift: PASS
  fourstate: PASS

``scripts/spare_report.py`` on the final DEF of the same build:

::

  spare cells: 1789 in 65 islands, 191.6 um2
  utilization: cells 14974.3 um2 (spares 191.6), SRAMs 9831.4 um2, die 50021.5 um2: 49.59%, 49.21% without spares
  register to island centre: 21957 registers, median 9.6 um, largest 21.0 um
  PASS  spare reach: every register within 25.0 um of an island

The abstract ``views/irec.lef`` that this build wrote is the same file,
byte for byte, as release 1.1's committed LEF (``git show
16636e3:views/irec.lef``), so the outline, the 411 signal pins by name,
layer, shape and place, and the keep-out are release 1.1's.

5 Not run
=========

The REVISION unit test on the netlist (``make revision-netlist``) ran on
the preview build of the same commit, whose final DEF equals this one, and
not inside ``make signoff``. CI was not run on this commit.
