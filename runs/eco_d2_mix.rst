=====================================
Drill D2 on a faster spare mix, 1.2
=====================================

Drill D2 mends the planted realignment fault (``tests/faults/picture_realign_removed.patch``)
on a layout built from the faulted RTL, in the metal layers alone, and sets
METAL bit 0 of REVISION. The fix adds 12 flip-flops and about 100 gates,
which come from the spare islands of the west input zone. On the first
spare mix of release 1.2 the fix was complete and equivalent, but it missed
setup at SS by 418 ps. The mix was changed and the drill was run again on
layouts built with the new mix.

The builds of this record are of commit 3664a7b, which belongs to an earlier
checkout whose history did not land in this repository, so its figures
cannot be remade from the names given here. Drill D2 on the new mix was
remade by its whole sign-off (build of 67f78c8, run at ca0b9fe) in
``runs/drill_d1.rst``, with the same setup of +34.1 ps and hold of +5.0 ps.
The release figures of section 4 were remade by release 1.2's own runs in
``runs/signoff_release_1_2.rst``, and drill D3, whose base has since been
built on the new mix, is in ``runs/drill_d3.rst``.

1 Cause
=======

The worst path ran from a spare flop through 15 spare gates in five islands
(``spare_03_07``, ``spare_02_06``, ``spare_02_08``, ``spare_01_07`` and
``spare_03_05``) and one buffer of the base to ``u_residual_buffer.spare_valid``.
The spare gates were RVT, mostly of x1 drive and 40 to 130 ps each, and
14 nets between them held 382 um of wire. The dense islands near the fix
had run out of AO22 and AND2, so 11 gates were built from NAND2 and NOR2
substitutes, which added a stage each. The report of sign-off's ``slack``
check read as follows::

    fail setup/func/SS: -0.41816 ns (at least 0), spare_03_07_flop0/QN to
        u_residual_buffer.spare_valid$_SDFFE_PP0P_/D; 142 of 45776 endpoints
        miss, by 32.88 ns in all

2 Change
========

``flow/spares.tcl`` gives the west input zone (x below 60 um, y from 85 to
145 um) islands of a fast mix on every point of the half-pitch grid: 15
islands where there had been 7. Their gates and flops are SLVT, with x2
drive for the inverter, AO22, XOR2 and XNOR2 and x1.5 for NAND2 and NOR2.
Delay cells stay RVT, because they are there for hold. Every other island
keeps its mix. The table below gives the fast island's mix.

=====  ========================  =====
Kind   Cell                      Count
=====  ========================  =====
inv    INVx2_ASAP7_75t_SL        4
nand2  NAND2x1p5_ASAP7_75t_SL    4
nor2   NOR2x1p5_ASAP7_75t_SL     3
and2   AND2x2_ASAP7_75t_SL       3
or2    OR2x2_ASAP7_75t_SL        2
xor2   XOR2x2_ASAP7_75t_SL       1
xnor2  XNOR2x2_ASAP7_75t_SL      1
mux    AO22x2_ASAP7_75t_SL       4
aoi21  AOI21x1_ASAP7_75t_SL      2
oai21  OAI21x1_ASAP7_75t_SL      2
delay  HB1xp67_ASAP7_75t_R       3
flop   SDFHx1_ASAP7_75t_SL       2
=====  ========================  =====

With the faster gates, seven of the new flip-flops and one gate fed from
``res_valid`` missed FF hold after the first layout round. The layout stage
(``flow/eco_metal.tcl``) now also splices spare delay cells in front of a
spare gate input that an input port drives, in that branch alone. The
second round spliced 14 delay cells in all and met hold.

3 Results
=========

Both drills were built by ``make -f Makefile -f eco.mk drill-d2`` from RTL
commit 3664a7b, the first in ``build/drill_d2`` on the first mix and the
second in ``build/mix2/drill_d2`` on the new one. The second ECO was run
again into ``build/mix2b/drill_d2/eco`` with the hold splice at input ports,
on the same base. Slack is sign-off's, from ``signoff run --only slack`` on
a copy of ``signoff/drill_d2.toml`` that points at the build. The table
below compares them.

============================  ================  ================
Figure                        First mix         New mix
============================  ================  ================
Setup, func SS                -418.2 ps         +34.1 ps
Setup, func TT                +27.9 ps            +179.2 ps
Setup, func FF                +217.6 ps            +230.8 ps
Hold, worst of SS, TT, FF     +8.2 ps           +5.0 ps
Worst ECO path, spare gates   15 in 5 islands   6 in 5 islands
Wire on that path's ECO nets  382 um (14 nets)  164 um (6 nets)
Gates mapped                  106               98
Substituted gates             11                0
Mean distance to pins         17.1 um           10.0 um
Delay cells for hold          7                 18
Nets rerouted, not touched    5                 2
Cells added, removed, moved   0                 0
============================  ================  ================

The worst path of the ECO after the change runs from
``u_residual_buffer.main_valid`` through a base OR4, six spare gates in
``spare_02_08``, ``spare_03_08``, ``spare_03_07``, ``spare_02_07`` and
``spare_01_07``, and the base's buffer tree and hold buffer to
``u_residual_buffer.main_data[122]``. Its slack at SS is +37.1 ps, and the
worst setup path of the drill is in the base (``u_edge_stats.p1_far_above[4]`` to ``u_edge_stats.p2_bilinear_corner[4]``, +34.1 ps).

4 Release with the new mix
==========================

The release RTL was built by ``make finish BUILD=build/mix2`` with the new
mix, and the table below compares it with the preview build of release 1.2
on the first mix. Timing is the flow's own after its ECO stage, except
for the sign-off row, which is ``signoff run --only slack`` on a copy of
``signoff/irec.toml`` that points at the build. Congestion is that of the
global route report over the window network.

================================  ==================  ==================
Figure                            First mix           New mix
================================  ==================  ==================
Spare cells                       1,789 in 65         2,047 in 73
                                  islands             islands
Spare cell area                   191.6 um2           222.4 um2
SLVT share of cells               7.9%                8.9%
Setup, SS                         +25.2 ps            +25.7 ps
Hold, FF                          +6.0 ps             +3.6 ps
Sign-off setup and hold           --                  +30.7, +5.8 ps
Overflow, whole die               0                   0
Demand, M2 to M5                  14.6, 22.5, 29.7,   14.2, 22.6, 29.3,
                                  18.4%               18.8%
Share over 85%, worst layer (M4)  0.02%               0.03%
Router DRC                        0                   0
================================  ==================  ==================

5 Global route overflow of the drill bases
==========================================

``eco.mk`` lets a drill base go on to the detailed router with up to 2
tracks of global route overflow outside the window network. On the first
mix two bases used it, and the detailed router left no violation in either.
Sign-off's ``routing`` check passed on each drill's ECO layout, which keeps
every base wire that the ECO did not touch. The table below gives the
places.

========  ======  ================================  ======================
Base      Tracks  Gcell (um)                        Nets there
========  ======  ================================  ======================
D2        2       (161.9, 1.1) to (162.5, 1.7)      register port pins
                  (61.6, 8.6) to (62.1, 9.1)        residual SRAM bank 1
D3        1       (28.5, 4.0) to (29.1, 4.6)        residual SRAM banks
========  ======  ================================  ======================

D2's base on the new mix had no overflow. D3's base was not built on it.

6 Not run
=========

Only the ``slack`` check of sign-off was run on the new mix. The whole
sign-off of D2, with ``frozen``, ``equiv``, ``rtl`` and ``routing``, was not
run on it, and neither was D3 or D1.
