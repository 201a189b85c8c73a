======================================
Floorplan from the reference data flow
======================================

1 Result
========

The edge statistics, the reference file and the window network are now
placed in three fenced columns below the line banks, in the order in which
the reference samples flow. With this floorplan the global route has no
overflow on the frozen RTL (02568d9) and on the RTL of commit 76d34c2, which
assigns the lazy corner samples by a fixed index and overflowed by 29 tracks
on the old floorplan (`route_rtl_fix`_). Setup is met at global route at SS
in ``func`` on both. The command was ``make route_global`` on 8 threads,
once in a worktree of each RTL, with the flow of commit 8c4e3c5. The table
compares the old floorplan (global placement alone at a density of 0.50)
with the new one.

=============================  ==============  ==============  ==============  ==============
Figure                         76d34c2, old    76d34c2, new    02568d9, old    02568d9, new
=============================  ==============  ==============  ==============  ==============
Overflow, first route          29              0               1               0
Overflow, last route           29              0               0               0
Window region M2               23.8%           16.7%           20.8%           18.1%
Window region M3               28.4%           22.5%           27.9%           22.0%
Window region M4               38.9%           30.1%           32.9%           31.9%
Window region M5               23.4%           16.2%           21.2%           15.9%
Fullest gcell, M2 to M5        100.0% (M2)     87.5% (M4)      87.5% (M4)      87.5% (M4)
Gcells above 85%, M2 to M5     0.02% (M4)      0.01% (M4)      0.02% (M4)      0.01% (M4)
WNS after placement            +9.5 ps         +21.3 ps        +9.2 ps         +8.7 ps
WNS at global route            +10.1 ps        +8.4 ps         +8.8 ps         +16.2 ps
TNS at global route            0               0               0               0
Hold at global route           +0.9 ps         +4.5 ps         +4.3 ps         -0.3 ps
Cell and SRAM area             26,854 um2      26,876 um2      26,740 um2      26,894 um2
=============================  ==============  ==============  ==============  ==============

The shares are those of ``scripts/congestion.tcl`` over the window region of
the new floorplan of each RTL, (183.1, 5.0) to (217.7, 121.1) um on 76d34c2
and (183.0, 5.0) to (217.7, 121.1) um on 02568d9, against the full
track capacity (section 12.8 of the specification). The old layouts have no
region, so they were measured over the same box with ``CONGESTION_REGION``.
The old floorplan of 76d34c2 stopped at the congestion check, and its WNS
and hold are those of its last route, which still overflowed.

The window region's own report of the new floorplan on 76d34c2
(``build/flow/reports/congestion_8_groute.txt``):

::

  layer   capacity    demand   share  overflow   worst at (um)        over_85.0%  verdict
  M2        130251     21689   16.7%         0   75.0% (183.3, 64.1)      0.00%     PASS
  M3        188636     42366   22.5%         0   75.0% (186.1, 28.2)      0.00%     PASS
  M4        140427     42281   30.1%         0   87.5% (194.7, 97.8)      0.01%     PASS
  M5        133574     21597   16.2%         0   66.7% (185.0, 59.6)      0.00%     PASS

  Overflow over the whole die, M2 to M7: 0 tracks

2 Cause
=======

On the old floorplan the placer alone decided where the window network and
the reference file went. On 76d34c2 it packed the window and lane cells
over 123 x 199 um with the reference file east of the window and the edge
statistics west of it, so every reference sample crossed the window band on
its way to the edge statistics. A change of 0.6% in the netlist moved the
first global route from 1 to 29 tracks of overflow.

The reference file feeds two readers, each of which takes all 264 samples:
the window network and the edge statistics. Placing the file between them
lets each reader take the samples across the full height of a column edge
that it shares with the file, and no sample crosses another unit.

3 Floorplan
===========

``flow/regions.tcl``, sourced by ``flow/place_global.tcl``, finds the
residual and line banks and the keep-out by query and fills the centre
below the line banks, from the residual banks to the keep-out column, with
three columns west to east. Each column is an inclusive region whose group
holds the unit's cells, found by their hierarchical prefix. Its width
follows the unit's cell area over a target density. A strip of 5 um along
the south edge stays outside the regions for the buffers of the register
and scan pins. The table gives the columns of 76d34c2.

============  ================  ========  ===============================  ======
Region        Cells             Density   Box (um)                         Full
============  ================  ========  ===============================  ======
edge_stats    ``u_edge_stats``  0.45      (93.5, 5.0) to (135.0, 121.1)    50%
reference     ``u_reference``   0.45      (135.0, 5.0) to (183.1, 121.1)   50%
window        ``u_window``      0.35      (183.1, 5.0) to (217.7, 121.1)   39%
============  ================  ========  ===============================  ======

The regions act as fences during global placement. Their groups are then
removed and the regions kept as guides, so that repair, the clock tree and
legalization can put buffers anywhere, and so that the congestion check and
the floorplan picture read the window region by name. The other units are
placed freely around the columns. The lanes and the left column settle east
of the window, reconstruction between the line banks and the keep-out, the
sequencer and the residual unit in the west. The picture below was drawn by
``make runs/floorplan.png`` (``scripts/floorplan_picture.py``) from the
placed DEF of 76d34c2, and is kept as ``runs/floorplan_1_0.png``.

.. image:: floorplan_1_0.png
   :alt: Placed cells coloured by unit, with the three regions

4 Tries
=======

Each try ran from the floorplan to global route on both RTLs, side by side
on 4 threads. The final run on 8 threads gave the same figures as try 1 on
76d34c2. The table gives the overflow of the first route and the last
route, and the WNS at global route.

=====================================  ============  ============  ============  ============
Try                                    76d34c2       76d34c2       02568d9       02568d9
                                       overflow      WNS           overflow      WNS
=====================================  ============  ============  ============  ============
1 columns at 0.45, 0.45, 0.35          0, 0          +8.4 ps       0, 0          +16.2 ps
2 residual channels of 18 um,          1, 0          +12.6 ps      2, 0          +10.7 ps
  columns at 0.55, 0.45, 0.40
3 channels of 12 um,                   1, 0          +9.9 ps       1, 0          +9.1 ps
  columns at 0.55, 0.45, 0.40
=====================================  ============  ============  ============  ============

In try 1 the reference column was the fullest part of the die: M4 and M6
ran at 55% and 57% there, against about 30% in the two outer columns, and
the one track of overflow in a reroute of 02568d9 lay there. Try 3
gave the reference file a lower density, but its share of M4 and M6 stayed
at 55% and 56%, because every sample crosses the column towards one of its
readers however the cells are spaced. The first routes of tries 2 and 3 each
had one or two tracks of overflow (in the reference column and at the pins
of line bank 1), which the flow's reroutes cleared, so try 1 was kept.

5 Residual channel
==================

The dark red area at the south edge of ``runs/congestion_1_0.png`` is M6 over
residual banks 1 and 2. Over an SRAM only M5 to M7 are open and M6 is the
one horizontal layer, and the core straps take about a third of it. The
nets that fill it come from the channel of banks 0 and 1: on the new
floorplan 112 nets cross banks 1 and 2 below y = 10 um on M6, of which 41
join bank 0 to the residual unit's read logic, which stands east of the
second channel, and the rest join bank wrappers to their macros. The
region's M6 ran at 80 to 87% there.

Try 2 widened both residual channels from 12 to 18 um to give the read
registers room beside their pins. M6 over the two banks stayed at 84 to 85%,
because the reads of banks 0 and 1 still cross to the residual unit, and the
centre lost 12 um. The channels were set back to 12 um. The area has no
overflow in any run of the new floorplan, and its figure is that of a layer
that carries all horizontal traffic over the SRAM row.

6 Worst paths at global route
=============================

The 20 worst setup paths at global route on 76d34c2 (``reports/8_groute.setup``)
fall into four classes.

==================  ==================  =========  =====  ====================
Start unit          End unit            Kind       Paths  Slack (ps)
==================  ==================  =========  =====  ====================
``g_lane``          ``g_lane``          reg-reg    14     +11.7 to +14.6
``u_edge_stats``    ``u_edge_stats``    reg-reg    4      +8.4 to +12.1
``u_reference``     ``u_edge_stats``    reg-reg    1      +11.1
``u_window``        ``g_lane``          reg-reg    1      +13.4
==================  ==================  =========  =====  ====================

The worst path runs inside the edge statistics, from the row gap to the
row base of the plane predictor:

::

  Startpoint: u_edge_stats.p3_gap[19]$_DFF_P_
  Endpoint: u_edge_stats.row_base[54]$_DFF_P_
                                 8.4   slack (MET)

On 02568d9 the 20 worst paths at global route fall into five classes.

==================  ==================  =========  =====  ====================
Start unit          End unit            Kind       Paths  Slack (ps)
==================  ==================  =========  =====  ====================
``u_reference``     ``u_edge_stats``    reg-reg    11     +16.2 to +28.2
``u_edge_stats``    ``g_lane``          reg-reg    4      +25.3 to +28.1
``u_sequencer``     ``u_sequencer``     reg-reg    2      +24.4, +25.7
``u_sequencer``     ``u_edge_stats``    reg-reg    2      +24.6, +24.8
``u_edge_stats``    ``u_edge_stats``    reg-reg    1      +25.5
==================  ==================  =========  =====  ====================

No path of either RTL ends at a port, an SRAM or a clock gate among the 20.
The paths from the reference file into the edge statistics are the samples
crossing from the reference column into its western neighbour.

The serial count of available 4x4 units in the sequencer ends at
``u_sequencer.g_queue[*].stored``. At global route its worst path has
+23.9 ps on 76d34c2 (from ``cu_split[0]``) and +24.4 ps on 02568d9 (from
``job_index[0]``), so it is not within 15 ps of the period there. After
placement, with ideal clocks, it was the worst path of 02568d9 at +8.7 ps,
which is within 15 ps, and +29.5 ps on 76d34c2. The figures at global route
come from ``report_checks -to`` on the ``8_groute`` database with wires
estimated from the global routes.

The count's slack moves with the placement of the sequencer. In tries 2 and
3 on 02568d9 it was the worst path at global route, at +10.7 ps and
+11.3 ps, and so within 15 ps of the period. It therefore has no margin
that the floorplan can be relied on to keep.

The classes of the 20 worst paths at global route in the other layouts were
these (paths of each class in brackets):

==================  ======================================================
Layout              Classes
==================  ======================================================
76d34c2, old        lanes (14), reference to edge statistics (4), edge
                    statistics (1), sequencer to window (1)
02568d9, old        edge statistics (10), lanes (6), reference to edge
                    statistics (2), sequencer to edge statistics (1),
                    sequencer to window (1)
76d34c2, try 2      edge statistics (8), sequencer (7), sequencer to edge
                    statistics (4), lanes (1)
02568d9, try 2      sequencer (20), all the serial count
76d34c2, try 3      lanes (11), edge statistics (4), sequencer to edge
                    statistics (2), window to lanes (2), edge statistics
                    to lanes (1)
02568d9, try 3      sequencer (11), edge statistics (7), reference to
                    edge statistics (1), sequencer to edge statistics (1)
==================  ======================================================

Every one is a path between registers of the core clock.

7 Detailed route and checks
===========================

Both RTLs were then taken through detailed routing and the ECO stage on
the new floorplan (``make route`` and ``make eco``, 8 threads). The router
counted no violation on either, in under 20 s of routing each. It left 2
violations among cells uncounted on each (DRT-9916, the first a
``Lef58EolKeepOut`` on M2), which were not examined further. The table gives
the slack on the flow's extraction.

======================  ==============  ==============
Figure                  76d34c2         02568d9
======================  ==============  ==============
Setup after route       +15.0 ps        +16.4 ps
Hold after route        +3.4 ps         -7.0 ps
Setup after ECO         +15.0 ps        +16.4 ps
Hold after ECO          +3.4 ps         +7.7 ps
Wire length             959,525 um      967,916 um
======================  ==============  ==============

On 02568d9 the routed hold misses were a scan input into a reconstruction
flop in ``shift`` at FF (-7.0 ps) and the register port's request
synchronizer in ``func`` at FF (-4.9 ps), both repaired by the ECO. On
76d34c2 the ECO found nothing to repair, and the final stage put no cell and
no M1 to M4 shape in the keep-out (``scripts/check_keepout.py``).

After ``make finish`` on 76d34c2, the sign-off command's slack and
electrical checks passed on the final DEF (``signoff run signoff/irec.toml
--only slack,electrical``, 18 minutes with 4 jobs), with setup slack of
+20.1 ps and hold slack of +2.7 ps over both modes and all corners, on its
own extraction:

::

  PASS  electrical   13 of 13 items passed, 1061 s
  PASS  slack        36 of 36 items passed, 1063 s
  figures: period_ns=0.88889 setup_slack_ns=0.020079 hold_slack_ns=0.002655

The paths that touch the SRAMs rest on their typical-only view and are
estimates.

The congestion gate was seen to fail on the old floorplan of 76d34c2, on
its 29 tracks of overflow, and on a database without a window region. The
floorplan check (``make check-floorplan``) passes on the placed design of
both RTLs. The placed design check (``make check-placed``) fails on both
RTLs and in both modes on the 63 clock gates of reference entries 0 to 61,
which drive no load, and passes every other item:

::

  FAIL  unloaded cells: 63 clock gates, 0 flip-flops, 0 other cells drive no load
  placed design check: 1 failed

That miss is listed in ``signoff/pending`` until the reference file is
resized. The expected-fail case ``placed_unloaded`` passes, with the check
naming the flip-flop that the case cuts from its net.

8 Not checked
=============

The hand-off views and a whole sign-off run were not made on the new
floorplan, and 02568d9 was not taken past the ECO stage. The worst gcell and
the share of gcells above 85% are reported and not limited.

.. _route_rtl_fix: route_rtl_fix.rst
