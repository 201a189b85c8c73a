=====================================
Drill D3 on release 1.2's mix
=====================================

Drill D3 mends the late staging copy (``tests/faults/staging_copy_late.patch``)
on a layout built from the faulted RTL, in the metal layers alone, and sets
METAL bit 0 of ``REVISION``. In the release, ``reference_load`` is formed in
the cycle of the job start (``start_job && head_staged``) and loads the
staging array into the reference file at once. The fault puts a register
on it, so the copy lands one cycle late, after the next job's first segment has read
the file. Three metal-only attempts were built on the same faulted base, and
none of them meets setup at SS. The best misses by 241.6 ps.

1 Fault and attempts
====================

``make drill-d3`` built the faulted base and attempt 1 on 22 December 2026
from the tree of 67f78c8 (flow and RTL as at 9fdfdb6), from 17:53 to 18:02.
The base is in ``build/drill_d3/base``, and its global route had no
overflow. The first build of attempt 1 now stands in
``build/drill_d3/eco_rewire``. Attempts 2 and
3 were built as ECOs of the same base with ``D3_PATCH`` at the tree of
ca0b9fe, whose mapper fix (a859cc0) they need, and now stand in
``build/drill_d3/eco_retimed`` and ``build/drill_d3/eco_duplicate``.
Attempt 1 was built again at f1ec455 into ``build/drill_d3/eco`` with the
same mapping and edits, to add ``synth_eco/irec.v`` for the equivalence
check (section 7). ``make drill-d3 DRILLS=build/repro/`` at 741caa7's tree
rebuilt the base and attempt 1 from an empty folder in 6 minutes, and their
final DEFs and the mapper's edits equal those above byte for byte;
``synth_eco/irec.v`` differs only in the paths of its first line.

Attempt 1, the rewire (``eco/d3.patch``), makes ``reference_load``
combinational again. The mapper drives the root of the load tree from the
register's data net (``u_sequencer._06251_``) in place of its output, in 3
pin connections and no spare cell. The register stays in place, unread.

Attempt 2, the retimed register (``eco/d3_retimed.patch``), keeps the
register as the root of the tree and gives it the next cycle's job start
with a staged head. That start is formed from the next state of the
registers behind ``start_job``: the next FIFO level of the residual unit
(``rline_level_next``), the count of segments in flight with and without a
new issue, the tile credits and the queue head as written. The mapper built
it from 73 gates on 75 spare cells in 12 islands.

Attempt 3, the duplicate cone (``eco/d3_duplicate.patch``), forms the load
again in the job-start cycle from the registers behind ``start_job``, in a
shallow cone of its own beside the late register, which is left unread. The
mapper built it from 11 spare gates in 3 islands.

2 Path of the reference file's load
===================================

``scripts/load_path.tcl`` reports the load path stage by stage with the
router's timer at SS on each final SPEF, in ``reports/load_path_irec.txt``
of each build (run at bd06285's tree). The figures of this section are from
its ``func`` sections. They differ from sign-off's own on the same paths by
10 to 26 ps, so sign-off's lines are quoted where they decide.

In release 1.2's own layout (``build/drill_d1/base``), the cone from
``u_sequencer.flight[0]`` (clock to output at 410.6 ps) runs through two
full adders, the level compare (AO331) and the AND with the staged head,
and reaches the reference file at 599.4 ps, 189 ps after the clock to
output. The file's decode and buffers then drive the clock-gate enable of
``g_file[124]`` at 916.0 ps, against a required time of 1006.1 ps, so the
slack is +90.1 ps.

In the faulted base (``build/drill_d3/base``), the same cone ends at the
register's data input at 770.6 ps, with +362.6 ps of slack. The register
then launches the load tree. From its output at 405.0 ps the tree reaches
the enable of ``g_file[110]`` at 926.3 ps, with +103.9 ps of slack. Both
halves met timing with room, and the base's tree takes about 510 ps where
the release's takes 317 ps.

Attempt 1 joins the two halves again, and the worst path is the sum of
them. The cones from the queue head and from ``flight[0]`` both reach the
root at 774.6 ps. The table gives the worst path, from the queue head
(``build/drill_d3/eco``).

======================================  ==========================  ============
Stage                                   Cells                       Arrival (ps)
======================================  ==========================  ============
``u_sequencer.queue_head[1]``, clock    SDFHx1                      333.2
Clock to output                                                     421.2
Queue head inverters                    INVx2, INVx2                459.5
Head decode, fanout 25                  OR3x4                       530.3
Start conditions                        OA33, AND3, NAND2, AND3     669.8
Start and staged head                   OR3, INVx1                  725.7
Root of the tree (``_11259_``)          AND2x2                      774.6
Tree buffers                            BUFx3, INVx2                861.6
Tree buffers, fanout 13 and 43          BUFx2, BUFx4                1020.6
Enable decode                           AO331, AO21, AO21           1282.9
``g_file[107].u_gate.u_icg/ENA``                                    1285.1
Required (setup 75.8 ps)                                            1033.4
Slack                                                               -251.7
======================================  ==========================  ============

The job-start cone takes ten levels, 353 ps from the clock to output to the
root, and the base's tree takes 510 ps from the root to the enables. The
enable is the tighter load because the clock gate's setup is 76 ps against
the ungated clock, where a register of the file behind it has 28 ps of
setup and a later clock. To meet the enable's required time of 1033 ps, a
cone must reach the root by about 523 ps, about 100 ps after the registers'
clock to output (421 ps for the queue head, 434 ps for ``flight[0]``). The
release's own cone, synthesized and repaired with the rest of the design,
took 189 ps. Sign-off's report of the same path
(``timing/func/SS/setup.rpt`` of ``build/signoff/d3_slack``) reads::

       3    3.2160    0.0250    0.0485    0.7772 v u_sequencer._11259_/Y (AND2x2_ASAP7_75t_R)
     ...
                      0.0797    0.0025    1.2776 ^ u_reference.g_file[107].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
                               -0.0769    1.0360   library setup time
                                         -0.2416   slack (VIOLATED)

  OPEN  slack        35 of 36 items passed, 725 s
          fail setup/func/SS: -0.24159 ns (at least 0), u_sequencer.queue_head[1]$_DFFE_PP_/QN to
          u_reference.g_file[107].u_gate.u_icg/ENA; 2059 of 45799 endpoints miss, by 234.8 ns in all [open: ...]

The check reads OPEN, not FAIL, because ``tb/pending`` lists the miss as
``irec-d3:slack``.

The tree takes 596 ps from the root to the data inputs of the file's
registers. The path report as committed in ca0b9fe timed that path at
-243.8 ps on the same layout (``build/drill_d3/eco_rewire``).

3 Attempt 2, the retimed register
=================================

The register keeps its tree, and the path from it to the enables has
+104.0 ps of slack as in the base. The next cycle's start, however, takes
17 stages from ``u_sequencer.issue_valid`` to the register's data input:
two inverters of the base, then 15 spare gates spread over the islands
``spare_07_07``, ``spare_07_05``, ``spare_05_07`` and ``spare_06_08``. The
centres of these islands are 19 to 42 um apart
(``build/drill_d3/base/reports/spares.txt``). The spare gates are RVT and
mostly of x1 or xp5 drive. The worst stage is an XOR2xp5 in
``spare_07_05`` with a 379 ps output slew and 215 ps of delay::

     2   12.4  379.1  215.4  909.1 ^ spare_07_05_xor20/Y (XOR2xp5_ASAP7_75t_R)
  ...
                66.0    1.0 1826.2 ^ u_sequencer.reference_load$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                            1126.2   data required time
                            -700.0   slack (VIOLATED)

From the clock to output at 437.7 ps the path takes 1.39 ns, which is 700
ps more than the register's required time allows. Sign-off gives -674.1 ps
at SS and -124.5 ps at TT. The depth comes from the function. The next FIFO
level (``fifo_count`` plus the push and minus the pop) is compared with a
six-input count of segments in flight, and its result is combined with the
tile credits and the queue head as written. The base's next-state nets of
``fifo_count`` could not be reused, because they arrive at 757 to 980 ps at
SS, which a timing query on ``build/drill_d3/base`` gave (not kept as a
report). The spare cone therefore rebuilds that level from the registers.

4 Attempt 3, the duplicate cone
===============================

The duplicate cone is shallow, but the mapper takes ``head_staged`` from the
base's queue head multiplexer, whose net ``u_reference._16640_`` settles at
693.8 ps. Three spare gates (OAI21, INVx1, AND2 in ``spare_07_07`` and
``spare_07_05``) then reach the root at 821.0 ps, 46 ps later than the
rewire's 774.6 ps. From the root the path is the base's tree as in
attempt 1, and the enable of ``g_file[107]`` misses by 293.7 ps. Sign-off's
worst path is to a data input::

  fail setup/func/SS: -0.27077 ns (at least 0), u_sequencer.queue_head[1]$_DFFE_PP_/QN to
  u_reference.g_file[82].stored[5]$_DFF_P_/D; 2136 of 45799 endpoints miss, by 303.4 ns in all [open: ...]

5 Results
=========

The timing rows are sign-off's, from ``signoff run signoff/drill_d3.toml
--only slack -j 2`` on each attempt: ``build/signoff/d3_slack`` (attempt 1,
tree of 67f78c8, 18:03 to 18:15), ``d3_retimed_slack`` (attempt 2, ca0b9fe,
18:37 to 18:52) and ``d3_duplicate_slack`` (attempt 3, ca0b9fe, 19:00 to
19:13). The other rows are from each ECO's ``report.txt``. The table
compares the three attempts.

=====================================  ==================  ==================  ==================
Figure                                 1, rewire           2, retimed          3, duplicate
=====================================  ==================  ==================  ==================
Setup, ``func``, SS (ps)               -241.6              -674.1              -270.8
Setup, ``func``, TT (ps)               +98.8               -124.5              +80.0
Setup, ``func``, FF (ps)               +221.5              +176.1              +220.5
Hold, worst of both modes (ps)         +9.2                +9.2                +9.2
Endpoints missing setup at SS          2,059 of 45,799     87 of 45,799        2,136 of 45,799
Total negative slack at SS (ns)        -234.8              -4.9                -303.4
``slack`` check                        OPEN, 35 of 36      OPEN, 34 of 36      OPEN, 35 of 36
Spare cells used                       0                   75                  11
Islands used                           0                   12                  3
Pin connections                        3                   233                 33
Nets created, nets touched             0, 4                75, 147             11, 28
Points differing after the edits       0 of 23,078         0 of 23,079         0 of 23,078
Cells added, removed, resized, moved   0, 0, 0, 0          0, 0, 0, 0          0, 0, 0, 0
=====================================  ==================  ==================  ==================

Setup in ``shift`` passes in every attempt (+158.6 ps at SS). In attempt 2
two gates were built from substitutes, because no OR2 or XOR2 was free
within 30 um of where they were needed. On attempt 1's final netlist,
``make revision-netlist`` read 0x00001201 at 0x28 and ``make scanshift``
shifted 1,597 cycles with 0 mismatches, both PASS (at bd06285's tree).

6 Limits and a fix at speed
===========================

The base's load tree and the clock gate's setup leave about 100 ps for any
combinational cone between the launching registers and the root. The
job-start cone needs ten levels of the base's own cells, at 35 ps a level,
so attempts of kind 1 and 3 cannot meet 1.125 GHz with any spares. Attempt
3 shows the bound, since it waits on a net of the base that already
arrives 170 ps after the 523 ps limit.

Kind 2 keeps the tree behind a register and needs the next cycle's compare
within about 690 ps of logic, from the clock to output at 438 ps to the
register's required time at 1126 ps. The RVT x1 spares spread over four
islands took 84 ps a stage over 15 stages. At the 35 ps a stage of the
base's own cone, the same 17 stages would take about 600 ps, which is
within the budget. That needs fast islands (SLVT, x2 drive) beside the
sequencer, as the west input zone has. Such islands change the base, so the
fix belongs to a release 1.3. This estimate was not built.

7 Equivalence of the ECO netlist
================================

Sign-off's ``equiv`` check proves the layout's netlist against
``files.synth``. A new synthesis of the patched RTL, which the drill
configurations first named, restructured the lane multipliers that D3's
layout keeps, and 94 lane-product registers were left undecided (the row
``irec-d3:equiv`` of ``tb/pending`` at 9fdfdb6). Since f1ec455,
``scripts/eco_synth.py`` makes the same change to the base's synthesized
netlist, and the configurations read that netlist
(``synth_eco/irec.v``). For attempt 1 it moved 4 pins and added 2 cells, and
0 of 23,078 compared points differ from the mapping netlist.

Sign-off's ``equiv`` and ``rtl`` checks were run on attempt 1 with that
netlist (``build/signoff/eco_synth_equiv``, 18:43 to 18:58, on the layout
of ``build/drill_d3/eco_rewire`` at ca0b9fe's tree, with the netlist of
``scripts/eco_synth.py``, which f1ec455 committed). All six proof items of
``equiv`` passed: 132 of 132 outputs, 22,039 of 22,039 registers' next
states, 21,958 clocks and resets and 973 macro inputs. The check failed only
on its pending item, because ``tb/pending`` still held ``irec-d3:equiv``,
which df69ca9 removed. ``rtl`` passed 7 of 7, with 467 of 67,009 compare
points resting on random cycles and 0 differences in 64 runs of 20,000
cycles.

8 Not run
=========

D3's whole sign-off ran on attempt 1 (``build/drill_d3/eco``, rebuilt at
f1ec455) with ``--record``, which wrote its figures to ``runs/signoff.csv``.
Every check passed but ``slack``, which stays open on ``irec-d3:slack``, so
the drill is not signed off. ``equiv`` passed 6 of 6 with the base's
synthesized netlist under the same change, ``frozen`` 3 of 3 and ``goals``
9 of 9, with no cell added, removed, resized or moved. The table gives the
run.

==================  ==========  ==============  =============================================
Run                 Tree        Time            Verdict
==================  ==========  ==============  =============================================
``drill_d3_whole``  e128d33     21:01 to 21:38  SIGNOFF OPEN irec-d3, 28 passed; open: slack
                                                (``--record``)
==================  ==========  ==============  =============================================

Attempts 2 and 3 were timed only, so ``frozen``, ``equiv``, ``routing`` and
the other checks were not run on them, and neither were REVISION and scan
shift. Release 1.3, with fast islands beside the sequencer, was not built.
None of the paths above touches ``fakeram_256x128``, whose timing views are
typical only.
