=======================================
Detailed route and the flow up to GDS
=======================================

1 Result
========

The design of RTL commit 02568d9 (4 lanes) was routed with no violation of
the router's rules, and the flow went on through the ECO, filler and final
stages to GDS and the hand-off views. The command was ``make views``. On the
wires extracted by the flow, setup slack was +15.8 ps and hold slack +2.6 ps
over both modes at SS and FF, and no pin broke a slew, capacitance or
fanout limit, so the ECO stage found nothing to repair. The keep-out held no
cell and no shape on M1 to M4 (``scripts/check_keepout.py`` on the final
DEF). Two faults were found and fixed on the way, and are described below.

The table gives the figures of the final stage.

========================================  ================================
Figure                                    Value
========================================  ================================
Outline                                   259.2 x 207.4 um
Cell and SRAM area                        26,740 um2 (50% of the outline)
Placed cells, taps and fillers aside      97,499 after placement
SLVT share after placement                14.8%
Router violations                         0
Wire length                               948,073 um, M2 to M7
Setup slack, flow's extraction            +15.8 ps
Hold slack, flow's extraction             +2.6 ps
Port registers from the mean arrival      within 4.3 ps (SS), 5.5 ps (FF)
SRAM clock lead at FF                     22 to 34 ps
========================================  ================================

2 Pins hemmed in by straps
==========================

The first detailed route ended with three violations on M5 at the south
edge, and the extraction then refused the design.

::

  Violations left: 2 Metal Spacing on M5, 1 Short on M5.
    2 at ( 113.59 0.00 ) - ( 113.69 0.08 ): pins or wires hemmed in by obstructions or supply wires
    1 at ( 151.56 0.00 ) - ( 151.58 0.08 ): pins or wires hemmed in by obstructions or supply wires
  [ERROR RCX-0577] 1 faults of the layout; no parasitics are kept.

The south pins are on M5, and the floorplan placed them before the power
grid, whose M5 strap pairs stand every 5.4 um. The pins at the markers
stood within 0.05 um of a strap, and the first extraction found
``reg_wdata[7]`` touching it. The floorplan now keeps every south pin
0.1 um clear of each strap pair. The first version of that exclusion took
the strap offset as the pair's edge rather than the first strap's centre,
and left ``reg_wdata[20]`` 0.048 um from the VSS strap at x = 113.64 um.

======================================  ==========  ==========  ==========
Figure                                  first       offset      fixed
                                                    wrong
======================================  ==========  ==========  ==========
Router violations left                  3           1           0
Setup slack on extracted wires          not read    +13.5 ps    +16.5 ps
Hold slack on extracted wires           not read    +0.4 ps     +1.5 ps
======================================  ==========  ==========  ==========

3 Sign-off timing and the scan enable tree
==========================================

``signoff run signoff/irec.toml --only slack,electrical,clocks,parasitics``
on the final DEF of the first layout passed slack in both modes at every
corner (36 items, setup +24.8 ps and hold +2.7 ps on its own extraction),
clocks (16 items) and parasitics, and failed electrical on the slew of 12
scan enable pins:

::

  fail slew/func/SS: 12 pins over; worst u_res_bank2.read_data[23]$_DFF_P_/SE 0.3752 ns (at most 0.32)

Case analysis holds ``scan_en`` in both modes, and the layout tool then
gives its buffer tree ideal edges, so no repair had seen these pins. The
net behind them, an INVx1 driving eleven scan enables over 40 um, reads
376 ps once the case is taken off. The flow now checks and repairs limits
with the case taken off in ``func`` (``repair_limits`` and
``report_limits`` in ``flow/setup.tcl``). On the routed database that took
one buffer and one resized cell, and brought the worst of these pins to
133 ps. The flow was then run again from the floorplan, and
``signoff run signoff/irec.toml --only slack,electrical`` on its final DEF
passed both checks (13 and 36 items). The table gives sign-off's figures
and, below them, the flow's.

======================================  ==============  ==============
Figure                                  before          after
======================================  ==============  ==============
Scan enable pins over the slew limit    12              0
Setup slack, sign-off's extraction      +24.8 ps        +21.9 ps
Hold slack, sign-off's extraction       +2.7 ps         +3.2 ps
Setup slack, flow's extraction          +16.5 ps        +15.8 ps
Hold slack, flow's extraction           +1.5 ps         +2.6 ps
======================================  ==============  ==============

4 Not checked
=============

The project's scan shift simulation passed on the final netlist of the
second layout, through the chain order that the clock tree stage wrote
(``make scanshift`` with ``PLACED_NETLIST`` and ``CHAIN_REPORT`` set to the
final files: 16 chains, 1,565 cycles, no mismatch), and so did the
four-state simulation (``make fourstate-netlist``).

Of sign-off's checks only slack, electrical, clocks and parasitics were
run, and clocks and parasitics only on the first layout. DRC, LVS, IR
drop, power and sign-off's own gate-level simulations are unchecked here. The
SRAM abstract has no layout in the kit, so its cell in the GDS is empty.
Slack on paths through the SRAMs rests on their typical-only view. The
layout picture is ``layout_1_0.png``, made by ``make layout_picture``.
