=========================================
First full pass of release 1.1
=========================================

1 Result
========

The area-recovered RTL (4b578e4, 72,087 synthesized cells at 4 lanes) was
taken through the whole flow on the outline of release 1.1, 250.020 x
200.070 um (50,021.5 um2), fixed at 47% of its scan netlist, and the
sign-off command was run in both modes on the result, twice.

In the first run (A) the flow reached routing, the GDS and the hand-off
views with no router DRC violation, setup met at every stage from placement
on and hold met after repair, but one track of global-route overflow
outside the window region stopped ``make route_global`` at its congestion
check, and the run was continued by hand from the saved global route. The
flow ran with ``make views THREADS=8`` at commit 8182116, the commit that
fixed the outline. Sign-off ran as ``signoff run signoff/irec.toml --out
build/signoff/pass1 -j 8``.

The second run (B) is the same flow with the global route of the repaired
design moved into a session of its own (``flow/route_final.tcl``, commit
89a1099, section 3). It left no overflow, and ``make views THREADS=8`` ran
from the clock tree's database to the views with no step by hand. Sign-off
ran as ``signoff run signoff/irec.toml --out build/signoff/pass2 -j 8``.

The project's own checks passed on both builds: clock skew at the port
registers (0 misses), the SLVT share (9.5% of 82,294 cells), the views
(pins by edge, keep-out open on M1 to M4, 23 supply straps a net on M7,
port margins), the scan shift simulation (16 chains, 1,587 cycles, 0
mismatches), the four-state simulation (506 core and 90 register cycles, 0
unknown), the outline check (0 sites and 0 rows from the rule) and the
floorplan check (0 failed).

2 Stages
========

The table gives setup and hold at SS in ``func`` (hold from the clock tree
on is the worst of SS and FF in both modes) as each stage reports them, with
the cell and SRAM area. The two runs are the same up to the repair at
global route.

==================  ==============  =========  ===============  ===========  ========
Stage               WNS (ps)        TNS (ns)   Hold (ps)        Area (um2)   Overflow
                    A / B                      A / B                         A / B
==================  ==============  =========  ===============  ===========  ========
global placement    -49.9           -0.094     --               24,205       --
detailed placement  +11.4           0.0        --               24,207       --
clock tree          +2.6            0.0        +3.3             24,754       --
first global route  +13.5           0.0        -0.7             24,754       1
global route        +5.3 / +10.7    0.0        +1.0 / +0.4      24,755       1 / 0
detailed route      +18.4 / +18.0   0.0        +4.3 / +4.5      24,755       --
ECO                 +18.4 / +18.0   0.0        +4.3 / +4.5      24,755       --
==================  ==============  =========  ===============  ===========  ========

Global placement is timed before repair with ideal clocks. The router left
0 DRC violations in both runs (``build/flow/reports/route_drc.rpt``).

3 Congestion
============

In run A the congestion report of the global route over the window region,
(170.9, 5.0) to (210.0, 112.5) um, met the target on every layer, with one
track of overflow elsewhere.

::

   layer   capacity    demand   share  overflow   worst at (um)        over_85.0%  verdict
   M2        131311     20172   15.4%         0  100.0% (173.6, 15.7)      0.01%     PASS
   M3        195564     42254   21.6%         0   75.0% (173.0, 33.9)      0.00%     PASS
   M4        145621     42560   29.2%         0   87.5% (173.0, 20.8)      0.04%     PASS
   M5        139308     24563   17.6%         0   83.3% (175.3, 43.6)      0.00%     PASS

   Overflow over the whole die, M2 to M7: 1 tracks

The one track of overflow lay in a single gcell at (61.6, 9.1) um, at the
east pin edge of residual bank 2 near the south edge, on horizontal
routing, among nets of the residual unit and the clock leaf of bank 3. The
router reported free tracks beside it, and detailed routing completed
without a violation. The congestion check counts overflow over the whole
die as a miss, so ``make route_global`` failed and
``build/flow/route_global.done`` was written by hand to continue.

Cells are not crowded there: the channel between banks 2 and 3 holds 27%
of its area in cells (32% in its lowest 20 um) against 48% in the centre,
so the demand is the pin access of bank 2's east edge. Routes were then
tried from the saved databases, outside the flow, to find what clears it.
Within the stage, where every route after the repair starts from the wires
of the last, neither two more routes nor one with 100 congestion rounds
cleared the track, and a route that weighs no net by its slack
(``-critical_nets_percentage 0``) cleared it but left hold at -16.1 ps. A
route of the saved repaired design in a new session, with its placement
parasitics estimated, left no overflow at +10.7 ps of setup and +0.4 ps of
hold. The flow now does exactly that: ``flow/route_global.tcl`` saves the
repaired design, and ``flow/route_final.tcl`` routes it in a session of its
own (commit 89a1099). Run B gave this report.

::

   layer   capacity    demand   share  overflow   worst at (um)        over_85.0%  verdict
   M2        131311     20179   15.4%         0   75.0% (171.3, 21.4)      0.00%     PASS
   M3        195564     42279   21.6%         0   75.0% (173.0, 33.9)      0.00%     PASS
   M4        145621     42658   29.3%         0   87.5% (173.0, 20.8)      0.04%     PASS
   M5        139308     24736   17.8%         0   83.3% (174.7, 41.3)      0.00%     PASS

   Overflow over the whole die, M2 to M7: 0 tracks

The picture ``pass_1_1_congestion.png`` shows the routing demand at global
route, ``pass_1_1_floorplan.png`` the placed cells by unit and
``pass_1_1_layout.png`` the routed layout, all of run B. They were drawn
from its build by the scripts of ``make layout_picture``
(``flow/picture.tcl``, ``scripts/floorplan_picture.py`` and
``scripts/congestion_picture.tcl``) under these names, so that the pictures
of release 1.0 stay as they are.

4 Worst paths
=============

``make worst_paths`` reports the 20 worst setup paths of the final layout
at SS on the flow's extraction, classed by the units at each end. The
classes of run B are these (run A's differ by a path or two in each class).

::

   class                                      paths  worst (ps)
   u_edge_stats to u_edge_stats                   3       18.0
   u_window to lanes                              6       21.3
   u_sequencer to u_window                        1       24.1
   lanes to lanes                                 8       25.4
   u_reference to u_reference                     2       26.4

At release 1.0, 16 of the 20 worst paths ended in the edge statistics'
registers (worst +12.6 ps on the flow's extraction). Now three do, and the
paths are spread over the lanes, the window and the edge statistics within
10 ps of each other. The worst is the bilinear constant of P3
(``p3_constant``). No path calls for an RTL change.

5 Sign-off
==========

Run B's sign-off took 65 minutes and ended as follows (``build/signoff/pass2``).

::

   PASS  coverage     9 of 9 items passed, 351 s
   PASS  slack        36 of 36 items passed, 1883 s
   PASS  drc          3 of 3 items passed, 3139 s
   PASS  mutants      2 of 2 items passed, 3300 s
   OPEN  rebuilt      0 of 3 items passed, 1 s
   OPEN  record       15 of 22 items passed, 0 s
   SIGNOFF OPEN irec (not signed off): 29 passed; open: rebuilt, record; not applicable: frozen, antenna, levels

Every check of the function, logic, layout and timing passed. The two that
fail stand in ``tb/pending``.

* ``rebuilt`` compares the committed hand-off LEF and Liberty in ``views/``,
  which are release 1.0's, with the ones built here. They stay release 1.0's
  until release 1.1 is closed.
* ``record`` compares the run's figures with ``runs/signoff.csv``, which
  holds release 1.0's. The die and core area, cell area, synthesized cells,
  wire length, power and the count of timed endpoints moved, as the area
  recovery and the new outline make them. Neither run was made with
  ``--record``.

Run A's sign-off (70 minutes) ended ``SIGNOFF FAIL irec (not signed off): 28
passed; failed: coverage, rebuilt, record``, because ``tb/pending`` then
held only the locked row ``*``, which lists nothing by itself. Its coverage
check also failed on three exclusions in ``signoff/irec.toml`` that matched
0 points, because the code they named (the lanes' offset-8 tap, the staging
array's second group and the corner store's second write) now exists only
at 8 lanes. They were removed before run B. Its other figures are within a
picosecond or a few tenths of a percent of run B's. The design description
gained the cases ``wide_cu`` and ``tall_cu`` while run A was going, after
its ``bench`` check had passed, and run B ran with them throughout.

The table gives run B's sign-off figures against release 1.0's release run.

=================================  ====================  ====================
Figure                             Release 1.0           Release 1.1, run B
=================================  ====================  ====================
Setup, ``func``, SS / TT / FF      +19.2 / +188.5 /      +23.9 / +177.5 /
                                   +235.9 ps             +233.5 ps
Hold, ``func``, SS / TT / FF       +15.4 / +12.3 /       +20.6 / +12.9 /
                                   +4.8 ps               +3.2 ps
Setup, ``shift``, SS / TT / FF     +256.9 / +468.4 /     +204.7 / +428.2 /
                                   +584.3 ps             +554.1 ps
Hold, ``shift``, SS / TT / FF      +15.4 / +9.9 /        +20.6 / +12.9 /
                                   +2.3 ps               +3.2 ps
Port registers from the mean       7.0 ps                5.9 ps
clock arrival, ``func``
Synthesized cells                  89,486                72,080
Placed cells                       103,335               82,294
Cell area                          16,740 um2            14,739 um2
Die area                           53,748 um2            50,022 um2
Utilization                        --                    49.5%
Static IR drop, VDD / VSS          0.72%                 0.66% / 0.61%
Power at TT, workload              69.5 mW               66.6 mW
Wire length                        963,580 um            783,358 um
DRC, sampled windows               0 in 110 of 546       0 in 110 of 546
Mutants, all / control             26 of 30 / 19 of 20   29 of 30 / 19 of 20
Planted faults                     4 of 4                4 of 4
=================================  ====================  ====================

The worst setup path at SS is the bilinear constant of the edge statistics
(``p2_segment`` to ``p3_constant``). The worst hold path at FF is a scan
input, from a residual tile register into the read register of residual
bank 2, at +3.2 ps. The IR drop and power rest on the SRAM's typical-only
view and are estimates, and the mutants and power took their runs from the
bench with the case ``turnaround_kinds`` as the workload's worst-case
setting.
