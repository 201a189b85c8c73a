=================================
Release 1.2 sign-off
=================================

1 Result
========

Commit 2549778 holds release 1.2's RTL, flow and hand-off views: the
``REVISION`` register, the spare cell islands with the fast mix in the west
input zone, and the pins of release 1.1. A clean clone of it, made in the
machine's cache with an empty build folder, ran ``make signoff
SIGNOFF_JOBS=6`` with an empty HOME. It rebuilt the design from synthesis
to GDS and the views, ran the sign-off command in both modes at SS, TT and
FF with ``--record``, and then the project's own checks, which all passed.

::

  SIGNOFF PASS irec: 29 passed; not applicable: lock, frozen, antenna, levels, record

``make signoff`` took 98 minutes of wall time (11:31 to 13:10 on 22
December 2026): 16 minutes for the rebuild to the views on 8 threads, 81
for the sign-off command with 6 jobs, then the project's own checks. The
drill builds of D1 and D2 ran beside it on 8 threads for its first 42
minutes. The lock check was not applicable in that clone, because the clone
stood in the cache and not beside the lock of the limits; the release run
below, on the same build, compared the lock and passed it.

``--record`` wrote the figures that ``runs/signoff.csv`` holds from commit
fbce84b. The final DEF is the same file, byte for byte, as the preview
build of the same commit in the development tree, so the rebuild repeats.
The views that this build wrote equal the committed ``views/``.

2 Check lines of make signoff
=============================

The check lines of the sign-off command, with their times in seconds from
its start (notes left out). The faults check starts its own clock.

::

  N/A   lock         there is no ../shared/lock, so nothing was compared
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      3 of 3 items passed, 2 s
  PASS  design       14 of 14 items passed, 92 s
  PASS  size         2 of 2 items passed, 96 s
  PASS  structure    7 of 7 items passed, 116 s
  N/A   antenna      the kit has no antenna rules
  PASS  crossings    6 of 6 items passed, 361 s
  PASS  bench        16 of 16 items passed, 431 s
  PASS  placement    4 of 4 items passed, 436 s
  PASS  equiv        6 of 6 items passed, 605 s
  PASS  coverage     10 of 10 items passed, 913 s
  PASS  lvs          7 of 7 items passed, 1175 s
  PASS  grid         7 of 7 items passed, 1307 s
  PASS  macros       7 of 7 items passed, 1612 s
  PASS  power        4 of 4 items passed, 1723 s
  PASS  parasitics   3 of 3 items passed, 1979 s
  PASS  electrical   13 of 13 items passed, 1979 s
  PASS  slack        36 of 36 items passed, 1986 s
  PASS  corners      11 of 11 items passed, 1986 s
  PASS  rtl          7 of 7 items passed, 2544 s
  PASS  ir           2 of 2 items passed, 3116 s
  PASS  gatesim      24 of 24 items passed, 3165 s
  PASS  exceptions   3 of 3 items passed, 3773 s
  PASS  constrained  19 of 19 items passed, 3774 s
  PASS  clocks       16 of 16 items passed, 3775 s
  PASS  sdc          21 of 21 items passed, 3775 s
  PASS  routing      5 of 5 items passed, 3985 s
  PASS  drc          3 of 3 items passed, 4296 s
  PASS  mutants      2 of 2 items passed, 4442 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       5 of 5 items passed, 454 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared

3 Figures against release 1.1
=============================

The table compares the figures of this run (``build/signoff/full/report.json``)
with those of release 1.1's release run (``runs/signoff_release_1_1.rst``).
Slack is sign-off's, on its own extraction with 5% OCV; TNS is 0 in every
mode and corner.

================================  ========================  ===========================
Figure                            Release 1.1 (16636e3)     Release 1.2 (2549778)
================================  ========================  ===========================
Setup, ``func``, SS / TT / FF     +28.8 / +189.8 / +244.7   +30.7 / +168.8 / +232.8 ps
Hold, ``func``, SS / TT / FF      +24.6 / +12.9 / +5.9      +26.2 / +15.3 / +5.8 ps
Setup, ``shift``, SS / TT / FF    +197.7 / +428.2 / +556.1  +164.1 / +410.4 / +544.5 ps
Hold, ``shift``, SS / TT / FF     +24.6 / +12.9 / +5.9      +26.2 / +15.3 / +5.8 ps
Synthesized cells                 72,087                    72,557
Registers                         21,957                    21,957
Placed cells                      81,988                    85,103, 2,047 of them spares
Cell area, SRAM area              14,701, 9,831.4 um2       14,982.7, 9,831.4 um2
Utilization (sign-off)            49.41%                    49.98%
Power at TT, ``workload``         66.5 mW                   66.29 mW
Static IR drop                    0.67%                     0.74% (5.2 mV)
Wire length                       777,186 um                778,876 um
Router violations, DRC            0, 0                      0, 0
Mutants, all and control          29 of 30, 19 of 20        29 of 30, 19 of 20
Coverage, lines and branches      100%, 100%                100%, 100%
================================  ========================  ===========================

Setup at SS in ``func`` is above release 1.1's +28.8 ps, as the plan
requires. Hold at FF is +5.8 ps in both modes, 0.1 ps below release 1.1's
+5.9 ps, so the plan's floor of +5.9 ps is missed by 0.1 ps. The path, from
``timing/func/FF/hold.rpt`` of this run::

  Startpoint: u_window.p2_span[29]$_DFF_P_   (clk, gate u_window.u_p2_gate)
  Endpoint:   u_window.span[29]$_DFF_P_      (clk, gate u_window.u_p3_gate)
  launch clock at the flop  0.1638 ns, clock to QN 0.0386, INVx1 0.0065
  capture clock at the flop 0.1926 ns, uncertainty 0.0080, CRPR -0.0048,
  library hold 0.0073
  slack                     +0.0058 ns

The cause is the skew between two gated branches of the window network's
clock: the capture flop's branch (behind ``u_p3_gate``) arrives 28.8 ps
after the launch flop's (behind ``u_p2_gate``), and the data path is one
flop and one inverter. The spare islands change the tree's leaf clusters
around the window columns, which moved this skew by a few picoseconds
from release 1.1. Two endpoints are at +5.8 ps, ``u_window.span[29]``
and ``u_window.span[95]``; the next of the report's ten are at +6.2 ps and
more (``u_window.span[49]``, ``u_residual.tile_wide[1]``). Hold
at SS is +26.2 ps, above release 1.1's. Setup in ``shift`` at SS fell from
+197.7 to +164.1 ps, which no budget names.

4 The project's own checks
==========================

Lines from the project's checks in the same ``make signoff``:

::

  M2        131341     18703   14.2%         0   75.0% (171.3, 22.5)      0.00%     PASS
  M3        195564     44212   22.6%         0   75.0% (172.4, 47.6)      0.00%     PASS
  M4        145621     42684   29.3%         0   87.5% (173.0, 10.5)      0.03%     PASS
  M5        139308     26229   18.8%         0   83.3% (174.1, 45.3)      0.00%     PASS
  PASS  keep-out: no cells and no M1 to M4 shapes
  PASS  clk      slow  port registers within 9.6 ps of the mean (limit 30)
  PASS  clk      fast  port registers within 6.4 ps of the mean (limit 30)
  PASS  reg_clk  slow  port registers within 0.6 ps of the mean (limit 30)
  PASS  reg_clk  fast  port registers within 0.9 ps of the mean (limit 30)
  PASS  SLVT share                   8.9% of 85103 cells (LVT 15650, RVT 61870, SLVT 7583; limit 32%)
  scanshift: PASS
  fourstate: PASS

``scripts/spare_report.py`` on the final DEF of the same build, with the
kit's LEFs:

::

  spare cells: 2047 in 73 islands, 222.4 um2
  utilization: cells 14982.7 um2 (spares 222.4), SRAMs 9831.4 um2, die 50021.5 um2: 49.61%, 49.16% without spares
  register to island centre: 21957 registers, median 9.2 um, largest 21.2 um
  spares in use: 0
  PASS  spare reach: every register within 25.0 um of an island

Of the 2,047 spare cells, 190 are ties and 146 scan flip-flops (116 RVT,
30 SLVT); the fast mix of the west input zone is SLVT. The abstract
``views/irec.lef`` that this build wrote is the same file, byte for byte,
as release 1.1's committed LEF (``git show ace7817:views/irec.lef``), so
the outline, the signal pins by name, layer, shape and place, and the
keep-out are release 1.1's.

5 Release run
=============

At commit fbce84b, which adds the figures of section 1 to
``runs/signoff.csv``, the same clone (moved into the project's tree beside
the lock of the limits, with its build) ran ``signoff run signoff/irec.toml
--release --out build/signoff/release -j 6`` on the same build, from 14:17
to 15:31 on 22 December 2026 (74 minutes), beside the CI run below::

  PASS  rebuilt      3 of 3 items passed, 2 s
  PASS  lock         3 of 3 items passed, 3 s
  PASS  slack        36 of 36 items passed, 1815 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       5 of 5 items passed, 378 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS irec: 31 passed; not applicable: frozen, antenna, levels

Every other check passed as in section 2. ``make revision-netlist`` on
the final netlist of the same commit's preview build (the same file, byte
for byte, as this build's) read ``BASE`` 0x12 and ``METAL`` 0x00 in 11 reads
with 0 misses.

CI in a clean clone of fbce84b with an empty HOME (``.ci/run``), beside the
release run::

  ci: 1836 s in all
  15 passed, 0 failed


6 Not run
=========

The REVISION unit test on the netlist (``make revision-netlist``) is not
part of ``make signoff``; its run is in section 5. The whole sign-offs of
drills D1 and D2 on this release's mix were not run in this session. They
were run later, on drill builds of 67f78c8, and passed
(``runs/drill_d1.rst``).
