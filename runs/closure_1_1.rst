==========================
Closure of release 1.1
==========================

1 Result
========

The frozen RTL of release 1.1 (4b578e4) on its fixed outline of 250.020 x
200.070 um was closed by three changes to the flow, each made at the cause
that the first full pass showed (``runs/pass_1_1.rst``, run B). No RTL,
constraint or floorplan changed.

* Scan chains are ordered by the clock tree's trunk (ec6e73e), so that few
  scan links join branches whose clock paths part near the root.
* Scan inputs with under 10 ps of hold at global route get one delay cell
  (ad9a087).
* The ECO on the routed wires ends with a setup pass that changes threshold
  flavours only, to a margin of 25 ps (a3a7486).

Run C is the flow at a3a7486, built with ``make views THREADS=8``. The
build is reproduced exactly by ``make signoff`` from a clean clone, since
synthesis gave a byte-identical netlist in a build of its own and the layout
stages repeat exactly at a fixed thread count. Sign-off ran on run C's
build as ``signoff run signoff/irec.toml --record -j 8``.

Every check of the function, logic, layout and timing passed. Setup at SS in
``func`` is +28.8 ps, against run B's +23.9 ps, and hold at FF is +5.9 ps in
both modes, against release 1.0's +4.8 ps in ``func`` and +2.3 ps in
``shift``. Only two items failed, and both for the hand-off rather than the
layout. The views in ``views/`` of that commit were still release 1.0's,
and ``record`` found the pending row ``irec:record`` with nothing failing
under it while ``--record`` wrote 20 figures to ``runs/signoff.csv``. The
views were then committed from run C (b3edd89), and ``--only rebuilt`` on
run C's build found the LEF equal byte for byte and 0 entries differing in
either model. The figures it wrote are the ones committed, and both rows
leave ``tb/pending``.

::

   SIGNOFF FAIL irec (not signed off): 28 passed; failed: record; open: rebuilt;
   not applicable: lock, frozen, antenna, levels

The checkout that ran it was a work tree outside the project's usual place,
where the lock is not found, so ``lock`` was not compared in this run. The
release run compares it.

2 Hold at FF
============

2.1 Cause
---------

The worst hold path of run B, at +3.2 ps at FF in both modes, was the scan
link from ``u_residual.g_tile[1].g_pair[2].stored[69]`` into
``u_res_bank2.read_data[104]``. Its data path is the launching flip-flop's
clock-to-output and 0.7 ps of wire. The two clock paths part right below
the root buffer, one through ``clkbuf_2_1_0_clk`` and the other through
``clkbuf_2_0_0_clk``, so each side carries about 130 ps of its own
latency.

::

   launch  u_residual.g_tile[1].g_pair[2].stored[69]/CLK   early 162.0 ps
   capture u_res_bank2.read_data[104]/CLK                 late  194.5 ps
   clock reconvergence pessimism                                 -4.6 ps
   slack                                                         +3.2 ps

The nominal arrivals of the two clock pins lie 3.4 ps apart (171.8 and
175.3 ps at FF). The rest of the 32.5 ps is sign-off's 5% derate on both
unshared branches, which the clock reconvergence credit does not reach
because the branches share only the root buffer. Run B had 339 scan links
between groups whose clock paths part in the top two levels of the tree
(141 at the root buffer and 198 one level down), because the chain stitch
of ``flow/cts.tcl`` grouped the flip-flops of one clock net and then put
the groups in the order of their place along the chain.

The flow's own timing read the same path at +7.7 ps, so hold repair, which
pads only the ends that miss, left it alone. Read with sign-off's extracted
parasitics, the flow's timer gave +3.2 ps for the path, so the gap lies in
the extraction and not in the constraints. A flow extraction that gave the
cut layers the platform's via resistances wrote the same SPEF, byte for
byte, and was not kept.

2.2 Fix
-------

The stitch now orders each chain's groups by the clock tree's trunk, depth
first, each branch at the mean chain position of its members, so that a
link between groups joins the branches whose paths part lowest. Ordering by
the whole tree, down to the leaves and the clock gates' own trees, was tried
first and made the scan links 44% longer. Ordering by the trunk alone kept
most of the gain. Scan inputs that the flow still reads under 10 ps at
global route then get one delay cell each, because a scan link's hold rests
on clock skew alone and sign-off read such links up to 4.5 ps worse than
the flow.

The table gives the scan links and their hold at each step. The flow's
figures are on its own extraction of the final layout. "Trial 1" and "trial
2" are builds of the same flow with only the stitch changed and no delay
cells, and run C has both changes.

===================================  ========  ========  ========  ========
Figure                               Run B     Trial 1   Trial 2   Run C
                                               (tree)    (trunk)
===================================  ========  ========  ========  ========
Scan link length, sum (um)           61,281    88,198    68,544    68,544
Links over 20 um                     98        670       272       272
Links parting in the top two levels  339       --        26        26
Scan inputs under 10 ps, flow        81        4         63        21
Worst scan input, flow (ps)          +5.4      +7.6      +7.0      +8.4
Worst scan link at FF, sign-off      +3.2      --        +4.8      +7.2
Worst hold at FF, sign-off (ps)      +3.2      --        +4.8      +5.9
Total wire length (um)               783,358   777,232   777,232   777,185
===================================  ========  ========  ========  ========

The delay cells went to 101 scan inputs. In run C the worst hold path at
FF is no longer a scan link (section 8). Trial 2's sign-off figure comes
from ``signoff run --only slack`` on its build, stopped once its ``func``
reports were written.

3 Setup at SS
=============

Trial 2 read +17.0 ps of setup at SS at sign-off, against run B's +23.9 ps.
Its worst path, from ``u_reference.u_edge_sums.left_copy[143]`` to
``left_term_high_moment[13]`` of the running sums, had the same clock
arrivals within 2 ps as in run B, but a data path 33 ps slower, because
four of its cells stayed LVT where run B's repair had made them SLVT.
Repair stops once its own estimate meets the clock, so the routed slack
landed anywhere from +12 to +18 ps in the flow's timing between builds of
one RTL whose scan links alone differed.

A setup margin of 10 ps in the repair at global route (trial 3) gave +22.8
ps there, but left one track of overflow at (28.5, 5.1) um, at the pin edge
of residual bank 1 next to the south edge, and was dropped. The ECO now ends
with a setup pass that changes threshold flavours only, with a margin of 25
ps on the routed and extracted layout. A threshold change keeps a cell's
footprint and pins, so no wire is routed again, and the stage stops with an
error on any change that is not one. In run C, 32 cells changed flavour and
the flow's final setup rose from +12.3 to +25.0 ps.

4 Stages
========

The table gives run C's setup and hold at each stage as the flow reports
them, with the cell and SRAM area. Hold from the clock tree on is the worst
of SS and FF in both modes, with the layout's 12 ps of hold margin at the
data inputs, which sets the figure from global route on.

==================  ========  =========  ========  ===========  ========
Stage               WNS (ps)  TNS (ns)   Hold (ps) Area (um2)   Overflow
==================  ========  =========  ========  ===========  ========
global placement    -49.9     -0.094     --        24,205       --
detailed placement  +11.4     0.0        --        24,207       --
clock tree          +23.5     0.0        +3.3      24,714       --
first global route  +19.7     0.0        +2.2      24,714       --
global route        +9.7      0.0        +4.3      24,717       0
detailed route      +12.3     0.0        +4.6      24,717       --
ECO                 +25.0     0.0        +4.6      24,717       --
==================  ========  =========  ========  ===========  ========

Global placement is timed before repair with ideal clocks. The router left
0 DRC violations (``build/flow/reports/route_drc.rpt``). The placement is
run B's, cell for cell, since nothing before the clock tree changed.

5 Congestion
============

``make route_global`` passed its congestion check with no overflow over the
whole die, and the window region, (170.9, 5.0) to (210.0, 112.5) um, met
the target on every layer. The final global route runs in a session of its
own (``flow/route_final.tcl``).

::

   layer   capacity    demand   share  overflow   worst at (um)        over_85.0%  verdict
   M2        131588     19876   15.1%         0  100.0% (179.8, 21.4)      0.01%     PASS
   M3        195564     42881   21.9%         0   75.0% (173.0, 33.9)      0.00%     PASS
   M4        145621     41813   28.7%         0   87.5% (173.0, 20.8)      0.05%     PASS
   M5        139308     24693   17.7%         0   83.3% (174.7, 43.6)      0.00%     PASS

   Overflow over the whole die, M2 to M7: 0 tracks

The pictures ``runs/congestion.png``, ``runs/floorplan.png`` and
``runs/layout.png`` are of run C.

6 Ports
=======

The layout keeps 12 ps of hold margin at every data input
(``constraints/irec_func_layout.sdc``). Read from run C's Liberty models by
``make check-views``, at 20 ps transitions and 10 fF loads, the smallest
input hold margin against the FF model is 20.8 ps (``reg_rst_n``), and the
smallest over the core's inputs 44.7 ps (``rec_ready``). The port registers
stand within 6.0 ps of the mean clock arrival at SS and 5.8 ps at FF.

7 Worst paths
=============

``make worst_paths`` gives these classes for the 20 worst setup paths of
run C at SS on the flow's extraction. They lie within 5 ps of each other,
and none calls for an RTL change.

::

   class                                      paths  worst (ps)
   u_edge_stats to u_edge_stats                   5       25.0
   lanes to lanes                                 6       25.4
   u_sequencer to u_sequencer                     1       27.6
   u_reference to u_reference                     4       29.0
   u_line_buffer to u_line_buffer                 1       29.3
   u_reconstruct to u_reference                   1       29.4
   u_sequencer to u_window                        1       29.6
   u_window to lanes                              1       29.7

8 Sign-off
==========

The table gives run C's sign-off figures against run B's and release 1.0's
release run.

=================================  ==================  ==================  ==================
Figure                             Release 1.0         Run B               Run C
=================================  ==================  ==================  ==================
Setup, ``func``, SS / TT / FF      +19.2 / +188.5 /    +23.9 / +177.5 /    +28.8 / +189.8 /
                                   +235.9 ps           +233.5 ps           +244.7 ps
Hold, ``func``, SS / TT / FF       +15.4 / +12.3 /     +20.6 / +12.9 /     +24.6 / +12.9 /
                                   +4.8 ps             +3.2 ps             +5.9 ps
Setup, ``shift``, SS / TT / FF     +256.9 / +468.4 /   +204.7 / +428.2 /   +197.7 / +428.2 /
                                   +584.3 ps           +554.1 ps           +556.1 ps
Hold, ``shift``, SS / TT / FF      +15.4 / +9.9 /      +20.6 / +12.9 /     +24.6 / +12.9 /
                                   +2.3 ps             +3.2 ps             +5.9 ps
Synthesized cells                  89,486              72,080              72,080
Placed cells                       103,335             82,294              81,988
Cell area                          16,740 um2          14,739 um2          14,701 um2
Utilization                        --                  49.5%               49.4%
Static IR drop                     0.72%               0.66%               0.67%
Power at TT, workload              69.5 mW             66.6 mW             66.5 mW
Wire length                        963,580 um          783,358 um          777,186 um
DRC, sampled windows               0 in 110 of 546     0 in 110 of 546     0 in 110 of 546
Mutants, all / control             26 of 30 / 19 of    29 of 30 / 19 of    29 of 30 / 19 of
                                   20                  20                  20
Planted faults                     4 of 4              4 of 4              4 of 4
=================================  ==================  ==================  ==================

The worst setup path at SS runs within the edge statistics, from
``p1_segment`` to ``p2_left_moment``. The worst hold path at FF is no longer
a scan link but the functional path from reference file entry 182 into the
window's ``p1_region_inverted`` register, at +5.9 ps, and the worst scan
link follows at +7.2 ps. The IR drop and power rest on the SRAM's
typical-only view and are estimates. Run C's fault count is that of its
commit, a3a7486. The fault of an early next fetch (15960f8) came later, and
is planted in the release run.

The run took 58 minutes with 8 jobs (21:22 to 22:20 on 21 December 2026).
Its testbench runs took 39 s.

9 Not checked
=============

DRC was run on 110 of 546 windows, LVS traces the connectivity of the
GDS's metal and vias to the cells' pins with no device extraction, and the
SRAM has a typical view only, as at release 1.0. The placement trials of
``runs/floorplan_reading.rst`` were judged at placement only.
