=====================
Release 1.1 sign-off
=====================

1 Result
========

Release 1.1 is commit 16636e3. A clean clone of it, with an empty build
folder that was a link into the machine's cache, ran ``make signoff``,
which rebuilt the design from synthesis to GDS and the hand-off views, ran
the sign-off command in both modes at SS, TT and FF with ``--record``, and
then the project's own checks.

::

  SIGNOFF PASS irec: 30 passed; not applicable: frozen, antenna, levels, record

On the same build, the release run of the sign-off command followed,
``signoff run signoff/irec.toml --release -j 8``, with the release bars and
nothing open.

::

  SIGNOFF PASS irec: 31 passed; not applicable: frozen, antenna, levels

``make signoff`` took 97 minutes of wall time (22:22 to 23:59 on 21
December 2026): 8.5 for the rebuild to the views on 8 threads, 87 for the
sign-off command with 4 jobs, and the rest for the project's own checks.
The release run took 54 minutes with 8 jobs (23:59 to 00:53). Its
``record`` check found each of the 22 recorded figures within its bound of
``runs/signoff.csv``, ``rebuilt`` found the committed LEF equal to the one
just built and 0 entries differing in either Liberty model, and ``lock``
found the project's copies equal to the locked files. The testbench's runs
took 44 s in ``make signoff``.

The rebuild is run C of ``runs/closure_1_1.rst`` cell for cell: the final
DEF and netlist, the LEF and both Liberty models of the clone hash equal to
run C's. The global route padded the same 101 scan inputs, left no
overflow, and the ECO changed the same 32 cells' threshold flavour.
``--record`` wrote the same figures as run C's, so ``runs/signoff.csv`` did
not change. The pending list ``tb/pending`` is empty.

2 Check lines
=============

The check lines of the release run, with their times in seconds from its
start (notes left out):

::

  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      3 of 3 items passed, 2 s
  PASS  lock         3 of 3 items passed, 3 s
  PASS  size         2 of 2 items passed, 89 s
  PASS  structure    7 of 7 items passed, 103 s
  PASS  design       14 of 14 items passed, 106 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        16 of 16 items passed, 224 s
  PASS  crossings    6 of 6 items passed, 275 s
  PASS  equiv        6 of 6 items passed, 302 s
  PASS  coverage     9 of 9 items passed, 316 s
  PASS  lvs          7 of 7 items passed, 737 s
  PASS  placement    4 of 4 items passed, 822 s
  PASS  grid         7 of 7 items passed, 926 s
  PASS  electrical   13 of 13 items passed, 1292 s
  PASS  parasitics   3 of 3 items passed, 1292 s
  PASS  slack        36 of 36 items passed, 1296 s
  PASS  corners      11 of 11 items passed, 1296 s
  PASS  macros       7 of 7 items passed, 1354 s
  PASS  gatesim      24 of 24 items passed, 1685 s
  PASS  power        4 of 4 items passed, 1884 s
  PASS  rtl          7 of 7 items passed, 2309 s
  PASS  ir           2 of 2 items passed, 2585 s
  PASS  drc          3 of 3 items passed, 2772 s
  PASS  exceptions   3 of 3 items passed, 2829 s
  PASS  constrained  19 of 19 items passed, 2831 s
  PASS  clocks       16 of 16 items passed, 2831 s
  PASS  sdc          21 of 21 items passed, 2832 s
  PASS  mutants      2 of 2 items passed, 2882 s
  PASS  routing      5 of 5 items passed, 2991 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       5 of 5 items passed, 208 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS irec: 31 passed; not applicable: frozen, antenna, levels

3 Own checks
============

``make signoff`` ran these after the sign-off command, and each passed.

=============================  =============================================================
Check                          Result
=============================  =============================================================
Clock skew at port registers   0 misses: ``clk`` within 6.0 ps of the mean at SS and 5.8 ps
                               at FF, ``reg_clk`` within 0.7 and 0.6 ps (limit 30 ps)
SLVT share                     9.9% of 81,988 cells (LVT 14,883, RVT 58,954, SLVT 8,151;
                               limit 32%)
Views (``make check-views``)   every item passes: outline, 411 pins on their edges, keep-out
                               open on M1 to M4, 23 M7 straps a net, port margins
Scan shift                     16 chains flushed and compared, PASS
Four-state                     RTL and placed netlist, 506 core and 90 register cycles,
                               0 unknown, PASS
Congestion (flow)              no overflow over the die; window region M2 15.1%, M3 21.9%,
                               M4 28.7%, M5 17.7%
Keep-out (flow)                no cells and no M1 to M4 shapes
=============================  =============================================================

4 Figures
=========

The table gives the main figures of the release run against release 1.0's
release run (``runs/signoff_release.rst``).

=================================  ====================  ====================
Figure                             Release 1.0           Release 1.1
=================================  ====================  ====================
Setup, ``func``, SS / TT / FF      +19.2 / +188.5 /      +28.8 / +189.8 /
                                   +235.9 ps             +244.7 ps
Hold, ``func``, SS / TT / FF       +15.4 / +12.3 /       +24.6 / +12.9 /
                                   +4.8 ps               +5.9 ps
Setup, ``shift``, SS / TT / FF     +256.9 / +468.4 /     +197.7 / +428.2 /
                                   +584.3 ps             +556.1 ps
Hold, ``shift``, SS / TT / FF      +15.4 / +9.9 /        +24.6 / +12.9 /
                                   +2.3 ps               +5.9 ps
Synthesized cells                  89,486                72,080
Placed cells                       103,335               81,988
Cell area                          16,740 um2            14,701 um2
Die area                           53,747.7 um2          50,021.5 um2
Utilization                        --                    49.4%
Static IR drop                     0.72%                 0.67%
Power at TT, workload              69.5 mW               66.5 mW
Wire length                        963,580 um            777,186 um
Timed endpoints                    89,784                91,614
DRC, sampled windows               0 in 110 of 546       0 in 110 of 546
Coverage, lines and branches       100%, 100%            100%, 100%
Mutants, all / control             26 of 30 / 19 of 20   29 of 30 / 19 of 20
Planted faults                     4 of 4                5 of 5
Testbench runs, in all             53 s                  44 s
=================================  ====================  ====================

The IR drop and power rest on the SRAM's typical-only view and are
estimates. The two mutants that survive are those of the Block
Specification, section 15.2: an output tile sample's gate with its clock
inverted, and ``tile_closed`` stuck at 1 in ``beat_last``, neither of which
changes an output.

The commit that records this release, e387113, changes documents only. A
clone of it ran the release run once more on the same build (``--out
build/signoff/release_head``, 8 jobs, 01:05 to 02:01, 56 minutes), so that
the README that names the release is signed off too. It gave the same
verdict, with ``record`` again 22 of 22:

::

  SIGNOFF PASS irec: 31 passed; not applicable: frozen, antenna, levels

5 Continuous integration
========================

``make ci`` ran in a clean clone of 16636e3 with an empty ``HOME``, with 6
jobs for sign-off's function checks and 4 layout threads, while the release
run of section 1 used 8 of the machine's 15 cores. All 14 steps passed in
1,914 s. The testbench's build took most of the 619 s of ``bench-probes``,
and sign-off's function checks took 580 s. The CI that the landing runs is
the record of its time on an idle machine.

::

  ci: 1914 s in all
  14 passed, 0 failed

6 Not checked
=============

DRC ran on 110 of the die's 546 windows. The kit has no LVS deck, so LVS
traced the GDS's metal and vias to the cells' pins and extracted no device.
The SRAM has a typical timing view only, so the paths through it, its power
and the static drop are estimates. The RTL comparison and the equivalence
check held ``scan_en`` at 0. There are no antenna rules in the kit.
