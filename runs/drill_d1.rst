==========================================
Drills D1 and D2 on release 1.2's spare mix
==========================================

1 Runs
======

Both drills were built by ``make -f Makefile -f eco.mk drill-d1`` and
``drill-d2`` in the development tree at commit 2549778, with the build
folder a link into the machine's cache, on 8 threads, one after the other
(11:31 to 11:51 for D1 and 11:51 to 12:13 for D2 on 22 December 2026,
beside ``make signoff`` of the release). Each base is built by the
flow from its own copy of the RTL; D1's base is the release RTL and D2's
the RTL with ``tests/faults/picture_realign_removed.patch``. The ECO
stage ran on each base's routed database.

Sign-off ran only ``signoff run signoff/drill_dN.toml --only
frozen,slack,goals --out build/signoff/only_dN -j 2`` on each (14:20 to
15:48, both together, beside the release run and CI). Whole sign-offs of
the drills on this mix were not run. In both runs ``goals`` failed,
4 of 8 items passing: the four cell goals passed, and the four goals of the
limits (turnaround, CU cycles, die area) had no figure because their bench
and size checks were not in ``--only``. Both verdicts read ``SIGNOFF
FAIL`` for that reason, and neither drill is signed off.

2 Results
=========

=================================  ======================  ======================
Figure                             D1                      D2
=================================  ======================  ======================
frozen (base layers, pins,         PASS, 3 of 3            PASS, 3 of 3
outline)
cells added, removed, resized,     0, 0, 0, 0              0, 0, 0, 0
moved
nets rerouted                      2                       202 (200 touched)
Setup, func, SS / TT / FF (ps)     +30.7 / +169.0 / +232.8  +34.1 / +179.2 / +230.8
Hold, func, SS / TT / FF (ps)      +26.2 / +15.3 / +5.8    +23.7 / +13.9 / +5.0
Setup, shift, SS / TT / FF (ps)    +164.1 / +410.4 / +544.5  +227.0 / +433.5 / +546.9
Hold, shift, FF (ps)               +5.8                    +5.0
slack check                        PASS, 36 of 36          PASS, 36 of 36
REVISION on the final netlist      0x00001201, PASS        0x00001201, PASS
scan shift on the final netlist    1,597 cycles, PASS      1,596 cycles, PASS
=================================  ======================  ======================

Before the ECO, D1's base is the release (setup +30.7 ps, hold +5.8 ps,
``runs/signoff_release_1_2.rst``). D2's faulted base was not timed by
sign-off before its ECO. The REVISION and scan shift lines come from
``make revision-netlist`` and ``make scanshift`` with
``PLACED_NETLIST`` set to each ECO's ``final/irec.v``,
``REVISION_METAL=1`` and the base's chain report.

3 Spares that D2 used
=====================

From ``build/drill_d2/eco/report.txt``: 12 spare flip-flops, 86
gates (26 INV, 19 AO22, 16 AND2, 7 OR2, 7 AOI21, 4 OAI21, 3 NOR2, 2 XOR2,
1 NAND2, 1 XNOR2) and 4 delay cells, with 317 pin connections and 90 nets
created; after the edits 0 of 23,078 compared points differ. By island::

  Spare cells used by island
    spare_01_06  AO22 1, INV 1, SDFH 2
    spare_01_07  AND2 1, AO22 4, AOI21 1, HB1 3, INV 4, SDFH 2
    spare_01_08  AND2 2, AO22 4, AOI21 1, HB1 1, INV 4, OAI21 2, SDFH 2, XNOR2 1
    spare_01_09  AND2 3, AO22 4, INV 4, SDFH 2
    spare_02_07  AND2 2, AO22 1, AOI21 1, INV 2, NOR2 1, OR2 2, SDFH 1, XOR2 1
    spare_02_08  AND2 3, AO22 4, AOI21 2, INV 4, NOR2 2, OAI21 1, OR2 2, SDFH 1, XOR2 1
    spare_02_09  AND2 2, AO22 1, INV 3, SDFH 2
    spare_03_07  AND2 1, OR2 1
    spare_03_08  AND2 1, AOI21 2, INV 4, NAND2 1, OAI21 1, OR2 2
    spare_05_05  AND2 1
    distance from the pins' centroid: mean 10.0 um, most 23.1 um
  

D1 used no spare cell: one pin connection moves METAL bit 0 from its TIELO
cell to the TIEHI beside it.
