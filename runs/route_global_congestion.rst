=====================================
Global route over the window network
=====================================

1 Result
========

The global route of RTL commit 02568d9 (4 lanes) has no overflow anywhere on
the die, and over the window network no routing layer from M2 to M5 is more
than 40% full. Setup slack was +8.8 ps and hold slack +4.3 ps on the global
route wires after repair. The command was ``make route_global``, and the
table is ``build/flow/reports/congestion_8_groute.txt``, written by
``scripts/congestion.tcl``.

The region is the bounding box of the 17,652 ``u_window`` and ``g_lane``
cells, from (116.0, 1.0) to (239.0, 200.0) um. Demand counts the routes' tracks, and capacity the tracks left to
routes after blockages and the layer adjustment, so the share is that of
the global router's own table.

=======  ==========  ==========  =======  ========  ==========
Layer    Capacity    Demand      Share    Overflow  Gcells
                                                    over 85%
=======  ==========  ==========  =======  ========  ==========
M2       476,067     114,788     24.1%    0         0.7%
M3       740,596     273,412     36.9%    0         2.4%
M4       560,599     220,527     39.3%    0         2.3%
M5       678,223     167,570     24.7%    0         0.8%
=======  ==========  ==========  =======  ========  ==========

The congestion map is ``build/flow/reports/congestion_8_groute.png``, drawn
by ``scripts/congestion_picture.tcl``. Its hottest spots lie in the
reference file east of the window network and in the M5 to M7 tracks over
the line banks. A small copy of the same map, drawn by ``make
layout_picture`` from the global route of the ``make signoff`` run at commit
eb08afb, is committed below.

.. image:: congestion_1_0.png
   :alt: Routing congestion map of the global route

2 Cause
=======

The first global route of the 4-lane netlist (RTL commit c011b00), placed at
a target density of 0.60 and with a quarter of every layer kept back, ended
with 1,008 tracks of overflow on 924 gcell edges, all on the horizontal
layers. The overflow lay in a band at x = 120 to 160 um, y = 40 to 140 um,
where the window network sits between the reference file to its east and
the edge statistics to its west, and every reference sample crosses the
band on its way to both.

::

  [INFO GRT-9010] 924 gcell edges exceed the adjusted capacity by 1008 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (124.3, 114.0) (126.5, 116.3) um: 112% of what detailed routing can fill

Clock nets were not the cause. Clearing the non-default rule of the 52
clock nets that had one left 1,009 tracks.

3 Fix
=====

Each change was tried from global placement on. The rows up to the
adjustment of 0.20 ran on the netlist of RTL commit c011b00, and the last
row is the flow's own run on 02568d9, which differs from it in three array
reads.

=========================================================  ==========  =========
Change                                                     Overflow    Setup at
                                                           (tracks)    global
                                                                       route
=========================================================  ==========  =========
density 0.60, adjustment 0.25 (first route)                1,008       -7.2 ps
padding of one site on every window and reference cell     1,445       -48.1 ps
routability-driven placement                               1,385       -18.0 ps
density 0.50                                               35          +13.2 ps
density 0.45                                               16          -0.1 ps
density 0.50, adjustment 0.20 on M4 to M7                  3           +12.8 ps
density 0.50, padding of the wide selects, adjustment      0           +8.8 ps
0.25 on M2 and M3, 0.20 on M4 and 0.10 on M5 to M7
=========================================================  ==========  =========

Padding every window and reference cell spread the network further and
lengthened its buses, so it was dropped. The density of 0.50 spreads the
logic over the free area, which is about a third full. The window's eight-
and nine-input selects (``OA33*``, ``AO33*``, ``OA222``, ``AO222``) keep a
site free on each side, because their pins crowded the tracks where they
stood together in the reference file. The last few tracks lay over the
SRAMs, where only M5 to M7 are open and the straps take a third of M6, and
beside the pins of ``u_res_bank1`` at the south edge. The smaller
adjustment on M5 to M7 cleared the first. For the second the stage routes
the repaired design afresh and, where a track of overflow is left, once
more from that route's wires, which has cleared it.

4 Not checked
=============

The share counts the layer adjustment as used, so it is higher than a share
of the raw tracks. Overflow is judged on the global route only, and the
detailed route of the same design closed with no violation
(`route_first`_).

.. _route_first: route_first.rst
