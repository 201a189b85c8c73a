=====================================
Drills D1 and D2 on release 1.2's mix
=====================================

Drill D1 sets METAL bit 0 of ``REVISION`` on release 1.2's own layout by a
metal-only change (``eco/d1.patch``). Drill D2 mends the realignment fault
(``tests/faults/picture_realign_removed.patch``) on a layout built from the
faulted RTL, with spare flip-flops and gates, and sets the same bit (``eco/d2.patch``). Both bases carry release 1.2's spare mix.
Each ECO connects spare and existing cells and reroutes only the nets it
changes, and each drill has its own sign-off configuration
(``signoff/drill_d1.toml``, ``signoff/drill_d2.toml``) with the limits of the
release, a ``[frozen]`` table and goals of zero cells added, removed,
resized and moved.

1 Runs
======

``make drill-d1`` and ``make drill-d2`` built both drills on 22 December
2026 from the tree of commit 67f78c8, with the build folder a link into the
machine's cache. The flow and RTL of that tree are those of 9fdfdb6, and
67f78c8 only adds the top-level make targets. D1 ran from 17:53 to 18:01
and D2 from 18:00 to 18:12. Each base is in ``build/drill_dN/base`` and each
ECO in ``build/drill_dN/eco``. The netlists that sign-off's equivalence
check reads since f1ec455 (``synth_eco/irec.v``, the base's synthesized
netlist with the same change made to it) were written on the same ECO
builds by ``scripts/eco_synth.py`` at f1ec455, at 19:40 for D1 and 19:42
for D2.

The whole sign-off runs are listed below. Each ran ``signoff run
signoff/drill_dN.toml -j 6`` and left its ``report.json`` in
``build/signoff/RUN``. The runs marked ``--record`` wrote their figures to
``runs/signoff.csv``, which commits 348af61 (D1) and df69ca9 (D2) hold.

===================  ==========  ==============  ========================  ================================================
Run                  Tree        Time            Netlist of synthesis      Verdict
===================  ==========  ==============  ========================  ================================================
``drill_d1``         67f78c8     18:03 to 18:38  ``synth/irec.v``          SIGNOFF FAIL irec-d1, 28 passed, failed: goals
                                                                           (``--record``)
``drill_d2``         ca0b9fe     18:39 to 19:19  ``synth/irec.v``          SIGNOFF PASS irec-d2, 29 passed (``--record``)
``drill_d1_second``  df69ca9     19:41 to 20:15  ``synth_eco/irec.v``      SIGNOFF PASS irec-d1, 30 passed
``drill_d2_second``  bd06285     20:20 to 20:58  ``synth_eco/irec.v``      SIGNOFF PASS irec-d2, 30 passed
===================  ==========  ==============  ========================  ================================================

``synth/irec.v`` is a new synthesis of the patched RTL. The first D1 run
failed only in ``goals``, on the row ``irec-d1:goals`` that ``tb/pending``
still held from the earlier session (section 5). Its other 28 checks passed.
The second run compared its figures with those that the first had
recorded. All 20 were equal except the count of synthesized cells (72,558
against 72,739), since ``synth_eco/irec.v`` is the base's synthesis and not a
new one. D2's second run compared its figures with D2's first in the same
way, with 72,938 synthesized cells against 72,739, and ``record`` passed 22
of 22 in both. The check lines of D1's runs read::

  FAIL  goals        9 of 10 items passed, 0 s
          fail pending/*: nothing fails under the pending row irec-d1:goals: remove the row
  SIGNOFF FAIL irec-d1 (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

  PASS  equiv        6 of 6 items passed, 241 s
  PASS  frozen       3 of 3 items passed, 245 s
  PASS  slack        36 of 36 items passed, 776 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS irec-d1: 30 passed; not applicable: antenna, rebuilt, levels, faults

  SIGNOFF PASS irec-d2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``--only frozen,slack,goals`` runs of the earlier session on these
builds' predecessors are superseded by the whole runs above.

2 Results
=========

The table gives the figures of ``drill_d1_second`` for D1 and of
``drill_d2`` for D2. D1's first run gave the same figures in every row that
both runs have. Slack is sign-off's, on its own extraction with 5% OCV.
REVISION and scan shift were run on each ECO's ``final/irec.v`` at the tree
of bd06285 with ``make revision-netlist`` and ``make scanshift``, with
``REVISION_METAL=1``, ``CHECKS=build/drill_dN/checks`` and the base's chain
report.

=====================================  ==========================  ==========================
Figure                                 D1                          D2
=====================================  ==========================  ==========================
Frozen base layers, pins, outline      PASS, 3 of 3                PASS, 3 of 3
Cells added, removed, resized, moved   0, 0, 0, 0                  0, 0, 0, 0
Nets rerouted                          2                           202 (200 touched,
                                                                   2 more rerouted)
Pin connections, nets created          1, 0                        317 + 36, 90 + 14
Registers proved by ``equiv``          22,036 of 22,036            22,030 of 22,030
Setup, ``func``, SS / TT / FF (ps)     +30.7 / +169.0 / +232.8     +34.1 / +179.2 / +230.8
Hold, ``func``, SS / TT / FF (ps)      +26.2 / +15.3 / +5.8        +23.7 / +13.9 / +5.0
Setup, ``shift``, SS / TT / FF (ps)    +164.1 / +410.4 / +544.5    +227.0 / +433.5 / +546.9
Hold, ``shift``, SS / TT / FF (ps)     +26.2 / +15.3 / +5.8        +23.7 / +13.9 / +5.0
``slack`` check                        PASS, 36 of 36              PASS, 36 of 36
REVISION (0x28) on the final netlist   0x00001201, PASS            0x00001201, PASS
Scan shift on the final netlist        1,597 cycles, 0             1,596 cycles, 0
                                       mismatches, PASS            mismatches, PASS
=====================================  ==========================  ==========================

D1's single pin connection moves the load of METAL bit 0 from its TIELO
cell to the TIEHI beside it, so the only nets touched are those two ties.
D1's timing equals the release's (``runs/signoff_release_1_2.rst``) but
for setup at TT (+169.0 against +168.8 ps), with the worst setup path at SS from ``u_edge_stats.p1_segment[18]`` to
``u_edge_stats.p2_bilinear_corner[6]`` and the worst hold path at FF from
``u_window.p2_span[29]`` to ``u_window.span[29]``.

3 D2 before and after its ECO
=============================

D2's faulted base was timed before its ECO by ``signoff run
signoff/drill_d2_base.toml --only slack -j 2`` at the tree of ca0b9fe
(``build/signoff/d2_base_slack``, 18:20 to 18:32). It passed 36 of 36
items. The table compares it with the ECO's figures from ``drill_d2``.

=======================  ==============  ==============
Figure (ps)              Base            ECO
=======================  ==============  ==============
Setup, ``func``, SS      +34.1           +34.1
Setup, ``func``, TT      +179.2          +179.2
Setup, ``func``, FF      +230.6          +230.8
Hold, ``func``, SS       +23.7           +23.7
Hold, ``func``, TT       +13.9           +13.9
Hold, ``func``, FF       +7.8            +5.0
Setup, ``shift``, SS     +227.0          +227.0
Setup, ``shift``, TT     +433.5          +433.5
Setup, ``shift``, FF     +546.9          +546.9
Hold, ``shift``, SS      +23.7           +23.7
Hold, ``shift``, TT      +13.9           +13.9
Hold, ``shift``, FF      +7.8            +5.0
=======================  ==============  ==============

The ECO leaves setup where the base had it. The worst setup path at SS is
in the base in both runs (``u_edge_stats.p1_far_above[4]`` to
``u_edge_stats.p2_bilinear_corner[4]``). Hold at FF falls by 2.8 ps, to the
path from the input port ``res_picture[0]`` into ``spare_01_09_flop0``,
which now holds ``u_residual_buffer.main_data[129]``. The two items of the
``slack`` check read, base first::

  hold/func/FF  0.00779 ns (at least 0), u_line_buffer.g_queue[0].stored[5]$_DFF_P_/QN
                to u_line_buffer.g_queue[2].stored[5]$_DFF_P_/SI
  hold/func/FF  0.005005 ns (at least 0), res_picture[0] to spare_01_09_flop0/D

4 Spares that D2 used
=====================

The mapping (``build/drill_d2/eco/report.txt``) used 12 spare flip-flops
and 86 gates: 26 INV, 19 AO22, 16 AND2, 7 OR2, 7 AOI21, 4 OAI21, 3 NOR2,
2 XOR2, 1 NAND2 and 1 XNOR2, with 4 HB1 delay cells. It made 317 pin
connections and 90 nets, and after the edits 0 of 23,078 compared points
differ. After the first layout round, 7 of the 12 new flip-flops and one
spare gate input that ``res_valid`` drives missed hold, by up to 21.2 ps at
the flow's FF corner. The second round spliced 14 spare delay cells in front
of them, with 36 more pin connections and 14 more nets, and met hold. The
table gives the cells used by island.

===============  ============================================================
Island           Cells used
===============  ============================================================
``spare_01_06``  AO22 1, INV 1, SDFH 2
``spare_01_07``  AND2 1, AO22 4, AOI21 1, HB1 3, INV 4, SDFH 2
``spare_01_08``  AND2 2, AO22 4, AOI21 1, HB1 1, INV 4, OAI21 2, SDFH 2, XNOR2 1
``spare_01_09``  AND2 3, AO22 4, INV 4, SDFH 2
``spare_02_07``  AND2 2, AO22 1, AOI21 1, INV 2, NOR2 1, OR2 2, SDFH 1, XOR2 1
``spare_02_08``  AND2 3, AO22 4, AOI21 2, INV 4, NOR2 2, OAI21 1, OR2 2, SDFH 1,
                 XOR2 1
``spare_02_09``  AND2 2, AO22 1, INV 3, SDFH 2
``spare_03_07``  AND2 1, OR2 1
``spare_03_08``  AND2 1, AOI21 2, INV 4, NAND2 1, OAI21 1, OR2 2
``spare_05_05``  AND2 1
===============  ============================================================

The used cells lie 10.0 um on average and at most 23.1 um from the centroid
of the pins they drive. No kind ran short within 30 um, so no gate was
built from substitutes. The 14 delay cells of the second round are not in
this table, which the mapping writes.

5 Not run and failed
====================

* The first D1 run failed ``goals`` on the stale row ``irec-d1:goals`` of
  ``tb/pending``. Commit 348af61 removed the goals rows of D1 and D2, and
  ``drill_d1_second`` passed.
* The first runs of both drills read ``synth/irec.v`` in ``equiv``, which
  passed for both. Both drills' second runs read ``synth_eco/irec.v``, the
  netlist the configurations read since f1ec455, and passed ``equiv`` and
  ``record`` (22 of 22 in each).
* ``rtl`` is not a full proof in any of the runs. In D1, 462 of 67,007
  compare points (lane products such as
  ``g_lane[0].u_lane.p4_edge_product[10]``) rest on 20,000 random cycles,
  and in D2 460 of 67,001, with 0 differences in 64 runs in each.
* ``antenna`` is not applicable, because the kit has no antenna rules.
* Timing of paths that touch ``fakeram_256x128``, and the power and IR drop
  of the SRAMs, rest on typical-only views and are estimates.
* REVISION and scan shift are not part of the drills' sign-off. They were
  run on their own at bd06285's tree (20:01).
