=================================
Release 1.3 sign-off
=================================

1 Result
========

Commit 4429c83 holds release 1.3: the register bank's hold after a core
reset, PICTURES and CUS counted at the ports, the hand-off SDCs and
``REVISION`` 0x00001300, on release 1.2's flow, outline and pins. A clean
clone of it beside the lock of the limits, with an empty build folder and
an empty HOME, ran ``make signoff SIGNOFF_JOBS=6`` from 08:39 to 10:13 on
23 December 2026: 11 minutes for the rebuild to the views on 8 threads, 81
for the sign-off command with 6 jobs, then the hand-off SDCs and the
project's own checks, which all passed.

::

  SIGNOFF PASS irec: 30 passed; not applicable: frozen, antenna, levels, record

The final DEF and the views equal those of the development build of the
same RTL byte for byte, and the LEF is release 1.1's. ``--record`` wrote
the figures committed in 7184f7c.

2 Check lines
=============

::

  PASS  rebuilt      3 of 3 items passed, 2 s
  PASS  lock         3 of 3 items passed, 2 s
  PASS  size         2 of 2 items passed, 70 s
  PASS  structure    7 of 7 items passed, 83 s
  PASS  design       14 of 14 items passed, 104 s
  PASS  equiv        6 of 6 items passed, 368 s
  PASS  crossings    6 of 6 items passed, 579 s
  PASS  placement    4 of 4 items passed, 669 s
  PASS  lvs          7 of 7 items passed, 777 s
  PASS  bench        16 of 16 items passed, 828 s
  PASS  grid         7 of 7 items passed, 1258 s
  PASS  power        4 of 4 items passed, 1664 s
  PASS  coverage     10 of 10 items passed, 1824 s
  PASS  macros       7 of 7 items passed, 1865 s
  PASS  electrical   13 of 13 items passed, 2163 s
  PASS  parasitics   3 of 3 items passed, 2170 s
  PASS  slack        36 of 36 items passed, 2179 s
  PASS  corners      11 of 11 items passed, 2179 s
  PASS  ir           2 of 2 items passed, 2389 s
  PASS  gatesim      24 of 24 items passed, 3152 s
  PASS  rtl          7 of 7 items passed, 3216 s
  PASS  routing      5 of 5 items passed, 3498 s
  PASS  exceptions   3 of 3 items passed, 4088 s
  PASS  constrained  19 of 19 items passed, 4088 s
  PASS  clocks       16 of 16 items passed, 4089 s
  PASS  sdc          21 of 21 items passed, 4090 s
  PASS  drc          3 of 3 items passed, 4181 s
  PASS  mutants      2 of 2 items passed, 4340 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       5 of 5 items passed, 549 s

The equivalence check proved 22,049 of 22,049 registers of the layout equal
to the synthesized netlist. The RTL check proved 21,348 of 22,033
registers' next states and left the rest, among them the lanes' edge filter
products, to 64 random runs of 20,000 cycles without a difference.

3 Timing
========

Slack on sign-off's extraction with 5% OCV, TNS 0 everywhere:

=======  ======  ==========  ==========
Mode     Corner  Setup       Hold
=======  ======  ==========  ==========
func     SS      +30.9 ps    +23.8 ps
func     TT      +191.6 ps   +12.3 ps
func     FF      +252.1 ps   +4.6 ps
shift    SS      +186.2 ps   +23.8 ps
shift    TT      +423.6 ps   +12.3 ps
shift    FF      +552.3 ps   +4.6 ps
=======  ======  ==========  ==========

Hold at FF is +4.6 ps, below the plan's floor of +5.9 ps (release 1.2:
+5.8 ps). From ``timing/func/FF/hold.rpt``::

  Startpoint: u_reference.g_file[188].stored[5]$_DFF_P_
  Endpoint:   u_window.p1_region_inverted[1885]$_DFF_P_
  launch clock at the flop  0.1521 ns (behind u_reference.g_file[188].u_gate)
  clock to QN 0.0361 ns, wire 0.0001 ns
  capture clock at the flop 0.1815 ns (behind u_window.u_region_gate and
  three buffer levels), uncertainty 0.0080, CRPR -0.0074, library hold 0.0015
  slack                     +0.0046 ns

The cause is the skew of 29.4 ps between two gated branches of the window
network's clock with a flop-to-flop data path, as at release 1.2. The next
four endpoints, in the same entries, are at +4.7 to +5.6 ps, then
``reg_wdata`` inputs at +15.3 ps. No layout change was tried to recover it.

4 The project's own checks
==========================

::

  M2        131513     20411   15.5%         0  100.0% (184.4, 25.9)      0.01%     PASS
  M3        195564     44053   22.5%         0   75.0% (178.7, 42.5)      0.00%     PASS
  M4        145621     44846   30.8%         0   87.5% (173.0, 20.8)      0.05%     PASS
  M5        139308     25812   18.5%         0   83.3% (179.8, 43.0)      0.00%     PASS
  PASS  keep-out: no cells and no M1 to M4 shapes
  PASS  clk      slow  port registers within 28.0 ps of the mean (limit 30), farthest u_residual_buffer.main_data[115]$_DFFE_PP_/CLK (res_data[115])
  PASS  clk      fast  port registers within 15.9 ps of the mean (limit 30), farthest u_residual_buffer.main_data[115]$_DFFE_PP_/CLK (res_data[115])
  PASS  reg_clk  slow  port registers within 0.5 ps of the mean (limit 30)
  PASS  reg_clk  fast  port registers within 0.6 ps of the mean (limit 30)
  PASS  SLVT share                   8.9% of 84722 cells (LVT 15288, RVT 61881, SLVT 7553; limit 32%)
  read_views: every item passes
  check_handoff_sdc: 0 failures
  PASS  handoff_sdc_release_1_2: FAIL  handoff_sdc_release_1_2.sdc source line 62: source /opt/signoff/sdc.tcl
  scanshift: 1597 cycles, 0 mismatches
  fourstate: 506 core and 90 register cycles checked, 0 unknown, 8 of 8 beats

The ``clk`` port registers lie within 28.0 ps of the mean at SS, against
9.6 ps at release 1.2. The farthest is the tree's last sink (307.2 ps
against the mean of 279.2 ps), and it passes the limit of 30 ps with 2 ps to
spare; sign-off's own port skew figure is 26.8 ps. ``rst_n`` has the least
setup margin of the core ports in the Liberty model, 96.1 ps, because it now
reaches the register bank's acknowledge and hold registers. The spare
report gives 2,047 spare cells in 73 islands, every register within 21.1 um
of an island.

5 Release run
=============

The same clone, at 7184f7c with the recorded figures, ran ``signoff run
signoff/irec.toml --release --out build/signoff/release -j 6`` on the same
build from 11:02. Its result is given below, or stated as not finished.

It ended at 12:23 (81 minutes)::

  PASS  rebuilt      3 of 3 items passed, 2 s
  PASS  lock         3 of 3 items passed, 3 s
  PASS  slack        36 of 36 items passed, 2230 s
  PASS  mutants      2 of 2 items passed, 4392 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       5 of 5 items passed, 480 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS irec: 31 passed; not applicable: frozen, antenna, levels

6 Not run
=========

CI at 3f01af7 is recorded in ``ci_time.rst``, section 7. The drills D1 to
D3 and ``make fixability`` were not run on release 1.3; they belong to
release 1.2's layout and RTL.
