==========================
SATSUMA-IREC Release Notes
==========================

SATSUMA-IREC (``irec``) is the AVS3 luma intra reconstruction unit of an 8K
TV decoder SoC, hardened as one flat ASAP7 macro at 1.125 GHz with seven SRAM
macros and four predictor lanes. It has had four releases, listed in the
table with the commit of each, its outline and the record of its sign-off.

+---------+---------+------------------------------------+-------------------------------------+
| Release | Commit  | Outline                            | Sign-off record                     |
+=========+=========+====================================+=====================================+
| 1.3     | 4429c83 | 250.020 x 200.070 um, 50,021.5 um2 | ``../runs/signoff_release_1_3.rst`` |
+---------+---------+------------------------------------+-------------------------------------+
| 1.2     | 2549778 | 250.020 x 200.070 um, 50,021.5 um2 | ``../runs/signoff_release_1_2.rst`` |
+---------+---------+------------------------------------+-------------------------------------+
| 1.1     | 16636e3 | 250.020 x 200.070 um, 50,021.5 um2 | ``../runs/signoff_release_1_1.rst`` |
+---------+---------+------------------------------------+-------------------------------------+
| 1.0     | 0d949b8 | 259.200 x 207.360 um, 53,747.7 um2 | ``../runs/signoff_release.rst``     |
+---------+---------+------------------------------------+-------------------------------------+

1 Release 1.3
=============

Release 1.3 repairs three faults of release 1.2 and is laid out again on all
layers, on release 1.2's outline, pins, keep-out, spare cells and flow, so
the SoC takes it without a floorplan change. ``REVISION`` reads 0x00001300.
The repairs are these.

- A register access in progress at a core reset could be acknowledged with
  its effect lost, because the bank still performed accesses in the first
  edges of the reset and its acknowledge crossed to ``reg_ack`` afterwards.
  The bank now withdraws its acknowledge at edge E0 and holds every access
  until the front end has dropped its waiting request, so the access is
  served once after the reset, unless its acknowledge had already reached
  the front end's synchronizer (Interface Specification, section 8, and
  Block Specification, section 3.3).
- ``PICTURES`` and ``CUS`` counted inside the stream buffers. They now count
  the picture starts taken and the last beats sent at the ports.
- The hand-off SDCs sourced a file of the sign-off installation. The
  hand-off now holds one SDC for each mode at SS and FF, with the budgets
  and reference pins that sign-off used (Integration Notes, sections 5.2 and
  6.1).

Each fault has a test that fails on release 1.2's RTL or hand-off and passes
on release 1.3's. The top-level testbench's run ``reset_edges`` failed 10
of its 305 checks, the register unit test's case ``reset_across_access``
552 of 5,856 trials, ``make unit-counts`` 9 of 30 reads, and ``make
check-handoff-sdc`` fails on release 1.2's SDC at its ``source`` line.

Release 1.3 is commit 4429c83. In a clean clone of it, beside the lock of
the limits, ``make signoff`` rebuilt the design from synthesis to GDS and
the views, ran the sign-off command with ``--record`` and then the hand-off
SDCs and the project's own checks, which all passed (94 minutes, 08:39 to
10:13 on 23 December 2026)::

  SIGNOFF PASS irec: 30 passed; not applicable: frozen, antenna, levels, record

Its final DEF and views equal those of the development build of the same
RTL, byte for byte, and its LEF is release 1.1's. The figures it wrote are
in ``../runs/signoff.csv`` from 7184f7c, and the release run on the same
build is in ``../runs/signoff_release_1_3.rst``.

Hold at FF is +4.6 ps in both modes, below the plan's floor of +5.9 ps. The
path is ``u_reference.g_file[188].stored[5]`` to
``u_window.p1_region_inverted[1885]``, a flop driving a flop: the launch
flop's branch, behind the reference file entry's clock gate, arrives at
152.1 ps and the capture flop's, behind the window network's region gate
and three buffer levels, at 181.5 ps (``timing/func/FF/hold.rpt`` of the
sign-off run). It is the same kind of skew between two gated branches of
the window network's clock that set release 1.2's +5.8 ps, and the layout
was not tuned to recover it. Setup at SS in ``func`` is +30.9 ps, above
release 1.1's +28.8 ps. The port registers of ``clk`` lie within 28.0 ps
of the mean arrival at SS, against 9.6 ps at release 1.2 and the limit of
30 ps; the farthest is ``u_residual_buffer.main_data[115]``, the last sink
of the tree.

The metal-only ECO stage, the drills D1 to D3, their patches in ``eco/``
and their sign-off configurations stay in the tree for release 1.2's
layout. They run at commit 4761c23, and their patches do not apply to
release 1.3's RTL. The record of ``make fixability``
(``../runs/fixability.rst``) is of release 1.2's RTL.

1.1 Placement by unit
---------------------

The figure shows the placed cells of release 1.3 by unit.

.. figure:: ../runs/floorplan.png
   :width: 840px
   :alt: Placed cells of irec by unit at release 1.3

   Placed cells of irec by unit at release 1.3, with the spare cell islands
   in black, the macros, keep-out, pins and the regions of the reference
   file and window network.

The picture, the routed layout (``../runs/layout.png``) and the congestion
map (``../runs/congestion.png``) are drawn by ``make layout_picture`` from
the build of ``make signoff`` in a clean clone of commit 4429c83. Release
1.2's are kept as ``../runs/*_1_2.png``.

1.2 Release 1.2 against release 1.3
-----------------------------------

The table compares release 1.2's ``make signoff`` with release 1.3's
(signoff_1_3, ``../runs/signoff_release_1_3.rst``).

+----------------------------+------------------------------+------------------------------+
| Figure                     | Release 1.2 (2549778)        | Release 1.3 (4429c83)        |
+============================+==============================+==============================+
| Synthesized cells          | 72,557                       | 72,720                       |
+----------------------------+------------------------------+------------------------------+
| Registers                  | 21,957                       | 21,965                       |
+----------------------------+------------------------------+------------------------------+
| Placed cells               | 85,103, 2,047 spares         | 84,722, 2,047 spares         |
+----------------------------+------------------------------+------------------------------+
| Cell area, SRAM area       | 14,982.7 um2, 9,831.4 um2    | 15,023.1 um2, 9,831.4 um2    |
+----------------------------+------------------------------+------------------------------+
| Utilization                | 49.98%                       | 50.06%                       |
+----------------------------+------------------------------+------------------------------+
| Setup, ``func``, SS/TT/FF  | +30.7 / +168.8 / +232.8 ps   | +30.9 / +191.6 / +252.1 ps   |
+----------------------------+------------------------------+------------------------------+
| Hold, both modes, SS/TT/FF | +26.2 / +15.3 / +5.8 ps      | +23.8 / +12.3 / +4.6 ps      |
+----------------------------+------------------------------+------------------------------+
| Setup, ``shift``, SS/TT/FF | +164.1 / +410.4 / +544.5 ps  | +186.2 / +423.6 / +552.3 ps  |
+----------------------------+------------------------------+------------------------------+
| ``clk`` port registers     | within 9.6 ps (SS)           | within 28.0 ps (SS)          |
| from the mean arrival      |                              |                              |
+----------------------------+------------------------------+------------------------------+
| Power at TT, ``workload``, | 66.29 mW                     | 66.31 mW                     |
| an estimate                |                              |                              |
+----------------------------+------------------------------+------------------------------+
| Static IR drop, estimate   | 0.74%                        | 0.70%                        |
+----------------------------+------------------------------+------------------------------+
| Congestion, window region, | 14.2 / 22.6 / 29.3 / 18.8%   | 15.5 / 22.5 / 30.8 / 18.5%   |
| M2 / M3 / M4 / M5          |                              |                              |
+----------------------------+------------------------------+------------------------------+
| Wire length                | 778,876 um                   | 770,654 um                   |
+----------------------------+------------------------------+------------------------------+
| SLVT share                 | 8.9% of 85,103 cells         | 8.9% of 84,722 cells         |
+----------------------------+------------------------------+------------------------------+
| Router violations, DRC     | 0, 0                         | 0, 0 (sampled)               |
+----------------------------+------------------------------+------------------------------+
| Mutants, all and control   | 29 of 30, 19 of 20           | 28 of 30, 19 of 20           |
+----------------------------+------------------------------+------------------------------+
| Turnaround, throughput     | 10 cycles, 255 and 91 cycles | 10 cycles, 255 and 91 cycles |
+----------------------------+------------------------------+------------------------------+

The new survivor of the mutant draw, 9, holds the register bank's hold
flags in their handshake reset. The locked top-level testbench does not
catch it, and the register unit test does (``../runs/ci_time.rst``, section
7). Survivor 106 holds a tile flag of reconstruction's last-beat logic at
1; the control unit test passes with it at 4 lanes (seeds 1 and 2), and no
output change was shown.

2 Release 1.2
=============

Release 1.2 prepares the block for fixes in metal alone, at release 1.1's
function, throughput, turnaround and timing, on the same outline, pins and
keep-out, so that the SoC takes it without a floorplan change. It adds:

- the read-only register ``REVISION`` at 0x28, which reads ``BASE`` = 0x12
  in bits 15:8 and ``METAL`` = 0 in bits 7:0, each ``METAL`` bit a tie cell
  of its own with a tie of the other value placed beside it (Interface
  Specification, section 6, and Block Specification, section 16.1);
- 73 islands of spare cells, 2,047 cells and 222.4 um2: two-input gates,
  inverters, AO22 as the multiplexer, XOR and XNOR, AOI21 and OAI21, delay
  cells for hold and 146 scan flip-flops, stitched into the ``clk`` chains,
  with a fast SLVT mix on a half-pitch grid in the west input zone (Block
  Specification, sections 16.2 to 16.4);
- a metal-only ECO stage and three drills that rehearse it, each with its
  own make target and sign-off configuration (Block Specification, section
  16.5, ``../eco.mk``, ``../signoff/drill_d*.toml``).

Release 1.2 is commit 2549778. In a clean clone of it, ``make signoff``
rebuilt the design from synthesis to GDS and the views and gave ``SIGNOFF
PASS irec: 29 passed; not applicable: lock, frozen, antenna, levels,
record``, with the project's own checks passing. The lock check was not
applicable there only because that clone stood outside the project's tree.
The figures it wrote with ``--record`` are committed in fbce84b. The
release run of the sign-off command on the same build, at fbce84b, gave
``SIGNOFF PASS irec: 31 passed; not applicable: frozen, antenna, levels``,
with the lock, rebuilt and record checks passing, in 74 minutes
(``../runs/signoff_release_1_2.rst``). Its LEF is release 1.1's, byte for
byte. The pins are placed from release 1.1's LEF (``../flow/pins_1_1.tcl``,
generated by ``../scripts/pins_from_lef.py``), because the pin placer's
places follow the netlist and the first build of 1.2 moved them.

Hold at FF is +5.8 ps in both modes, 0.1 ps below release 1.1's +5.9 ps,
which the plan names as a floor. The path is ``u_window.p2_span[29]`` to
``u_window.span[29]``, between two gated branches of the window network's
clock whose skew the spare islands moved
(``../runs/signoff_release_1_2.rst``, section 3). Setup at SS in ``func``
is +30.7 ps, above release 1.1's +28.8 ps.

Drills D1 and D2 pass their whole sign-offs on the release's spare mix
(``../runs/drill_d1.rst``). Drill D3 misses setup at SS in all three of its
metal-only attempts (``../runs/drill_d3.rst``), so the release's
metal-only path does not fix every planted fault at speed. The open item
stands in ``../tb/pending`` and in section 2.2.

2.1 Placement by unit
---------------------

The figure shows the placed cells of release 1.2 by unit.

.. figure:: ../runs/floorplan_1_2.png
   :width: 840px
   :alt: Placed cells of irec by unit at release 1.2

   Placed cells of irec by unit at release 1.2, with the spare cell islands
   in black, the macros, keep-out, pins and the regions of the reference
   file and window network.

The picture and the routed layout (``../runs/layout_1_2.png``) are of release
1.2, drawn by ``make layout_picture`` from the build of commit 2549778,
whose final DEF equals that of ``make signoff`` in a clean clone of the
same commit byte for byte (``../runs/signoff_release_1_2.rst``). The
picture shows the placement against the data flow: line banks on the north
edge, the residual banks in the southwest, the reference file and window
network in their columns, and the lanes, edge statistics and
reconstruction to the east (``../runs/floorplan_reading.rst`` gives which
registers sit where and why). The short black bars are the 73 spare cell
islands, denser at the west inputs, the sequencer and the register bank.

Release 1.1's pictures are kept as ``../runs/layout_1_1.png``,
``../runs/floorplan_1_1.png`` and ``../runs/congestion_1_1.png``, and
release 1.0's as ``../runs/*_1_0.png``.

2.2 Drills
----------

Each drill rehearses a metal-only fix on release 1.2, with a planted fault
in the base of D2 and D3. Each base is release 1.2's layout rebuilt by the
flow at 67f78c8 from its own copy of the RTL, with the fault applied for D2
and D3. The table gives the fix, the
result and the record of each.

+-------+-----------------------------+----------------------------+--------------------------------------+---------------------------+
| Drill | Base                        | Fix                        | Result                               | Record                    |
+=======+=============================+============================+======================================+===========================+
| D1    | release 1.2                 | ``METAL`` bit 0 from 0 to  | First whole sign-off (build of       | see                       |
|       |                             | 1 (``../eco/d1.patch``),   | 67f78c8, recorded in 348af61): every | ``../runs/drill_d1.rst``  |
|       |                             | one load move and no spare | check passed but goals, which failed |                           |
|       |                             | cell                       | only because ``../tb/pending`` still |                           |
|       |                             |                            | listed ``irec-d1:goals``; setup      |                           |
|       |                             |                            | +30.7 ps and hold +5.8 ps as the     |                           |
|       |                             |                            | release's, 0 cells added, removed,   |                           |
|       |                             |                            | resized or moved. Second whole       |                           |
|       |                             |                            | sign-off at df69ca9: ``SIGNOFF PASS  |                           |
|       |                             |                            | irec-d1``, 30 passed                 |                           |
+-------+-----------------------------+----------------------------+--------------------------------------+---------------------------+
| D2    | release 1.2 with the        | the picture number compare | ``SIGNOFF PASS irec-d2``, 29 passed  | ``../runs/drill_d1.rst``  |
|       | planted fault               | back, with ``METAL`` 1     | (build of 67f78c8, run at ca0b9fe,   |                           |
|       | ``picture_realign_removed`` | (``../eco/d2.patch``): 12  | recorded in df69ca9); setup +34.1 ps |                           |
|       |                             | spare flip-flops, 86 spare | at SS, hold +5.0 ps at FF, 0 cells   |                           |
|       |                             | gates and 4 delay cells    | added, removed, resized or moved.    |                           |
|       |                             | over 10 islands            | Second whole sign-off at bd06285:    |                           |
|       |                             |                            | ``SIGNOFF PASS irec-d2``, 30 passed  |                           |
+-------+-----------------------------+----------------------------+--------------------------------------+---------------------------+
| D3    | release 1.2 with the        | three attempts: the rewire | open: setup -241.6 ps at SS with the | ``../runs/drill_d3.rst``, |
|       | planted fault               | around the extra register  | rewire, the best of three (retimed   | ``../tb/pending``         |
|       | ``staging_copy_late``       | (``../eco/d3.patch``), the | -674.1 ps, duplicate -270.8 ps),     |                           |
|       |                             | register retimed to the    | because the base's load tree of the  |                           |
|       |                             | next cycle's job start,    | reference file leaves about 100 ps   |                           |
|       |                             | and a shallow duplicate of | for any cone that drives it. Whole   |                           |
|       |                             | the job-start cone         | sign-off of the rewire at e128d33:   |                           |
|       |                             |                            | ``SIGNOFF OPEN irec-d3``, 28 passed, |                           |
|       |                             |                            | open: slack                          |                           |
+-------+-----------------------------+----------------------------+--------------------------------------+---------------------------+

Drills D1 and D2 are fixes at speed. Drill D3 is not, and a fix of its
kind needs fast spare islands beside the sequencer, which is a change of
the base (Block Specification, section 16.6).

After a first candidate on a mix of 65 islands of x1 RVT spares, drill D2
missed setup at SS by 418 ps, so the west input zone now takes a fast mix
on every point of the half-pitch grid (``../runs/eco_d2_mix.rst``). That
first candidate was signed off in an earlier checkout whose history did not
land here. Its record is not kept, and every figure above is of the
release's mix.

2.3 Fixability of the planted faults
------------------------------------

Each planted fault was synthesized against release 1.2's RTL and compared
with it by register and by the function of every net, by ``make
fixability`` at 67f78c8 on release 1.2's placement as rebuilt for drill
D1's base (``../runs/fixability.rst``). The at-speed column is measured
where a drill ran and estimated otherwise. The table sums it up, with the
spare islands nearest each fix.

+-----------------------------+-------------------+--------------------------------+----------------+----------------------+--------------+
| Fault                       | Registers removed | Fix                            | Fixable in     | Fixable in metal at  | Islands      |
|                             | / added           |                                | metal          | 1.125 GHz            |              |
+=============================+===================+================================+================+======================+==============+
| ``turnaround_extra_cycle``  | 0 / 1             | one pin of the extra           | yes, a rewire  | estimate: yes, no    | none needed  |
|                             |                   | register's load to logic 0     |                | path becomes longer  |              |
+-----------------------------+-------------------+--------------------------------+----------------+----------------------+--------------+
| ``staging_copy_late``       | 0 / 1             | the extra register's 33 loads  | yes, a rewire, | no: drill D3, -241.6 | 07_07        |
|                             |                   | from its data input through a  | for function   | ps at SS, best of    |              |
|                             |                   | spare inverter                 | only           | three                |              |
+-----------------------------+-------------------+--------------------------------+----------------+----------------------+--------------+
| ``picture_realign_removed`` | 12 / 0            | 12 flip-flops, 72 gates and 5  | yes, with      | yes: drill D2, setup | 01_07,       |
|                             |                   | inverters as synthesized, 4    | spare          | +34.1 ps, hold +5.0  | 01_08, 01_09 |
|                             |                   | port connections at            | flip-flops     | ps                   |              |
|                             |                   | ``res_picture[3:0]``, which    |                |                      |              |
|                             |                   | the faulted build leaves       |                |                      |              |
|                             |                   | unread                         |                |                      |              |
+-----------------------------+-------------------+--------------------------------+----------------+----------------------+--------------+
| ``columns_not_exchanged``   | 0 / 0             | one gate, built from a spare   | yes            | estimate: yes,       | 07_05        |
|                             |                   | AO22 and an inverter           |                | +304.0 ps at the     |              |
|                             |                   |                                |                | register, 11 um from |              |
|                             |                   |                                |                | the island           |              |
+-----------------------------+-------------------+--------------------------------+----------------+----------------------+--------------+
| ``next_fetch_early``        | 0 / 0             | one net to logic 0 fixes 99 of | no, as         | no                   | 07_03, 07_05 |
|                             |                   | 157 wrong pins; the rest needs | synthesized    |                      |              |
|                             |                   | up to 610 gates as synthesized |                |                      |              |
+-----------------------------+-------------------+--------------------------------+----------------+----------------------+--------------+

Drill D1, which changes only the ``REVISION`` bits and fixes no fault, is a
metal change at speed as well. The estimate for ``turnaround_extra_cycle`` rests on its fix removing a
term from the job start, and that for ``columns_not_exchanged`` on the
register's slack in release 1.2's layout against a detour of two spare
gates to island 07_05. No layout of either fix was built.

2.4 Release 1.1 against release 1.2
-----------------------------------

The table compares release 1.1's release run with release 1.2's ``make
signoff`` in a clean clone (signoff_1_2, ``../runs/signoff_release_1_2.rst``).

+----------------------------+--------------------------+------------------------------+--------------------+
| Figure                     | Release 1.1 (16636e3)    | Release 1.2 (2549778)        | Run for 1.2        |
+============================+==========================+==============================+====================+
| Synthesized cells at 4     | 72,087                   | 72,557                       | signoff_1_2        |
| lanes                      |                          |                              |                    |
+----------------------------+--------------------------+------------------------------+--------------------+
| Edge statistics, reference | 5,564, 19,151, 6,849,    | 5,493, 19,517, 6,770, 8,304  | cells by unit of   |
| builder, window, lanes     | 8,170 cells              | cells                        | the same build     |
+----------------------------+--------------------------+------------------------------+--------------------+
| Sequencer, residual,       | 6,514, 7,222, 5,317,     | 6,557, 7,228, 5,345, 2,888,  | cells by unit of   |
| reconstruction, left       | 2,844, 3,759, 813 cells  | 3,787, 815 cells             | the same build     |
| column, line buffer,       |                          |                              |                    |
| registers                  |                          |                              |                    |
+----------------------------+--------------------------+------------------------------+--------------------+
| Spare cells                | none                     | 2,047 in 73 islands, 222.4   | signoff_1_2,       |
|                            |                          | um2, 146 of them flip-flops  | section 4          |
+----------------------------+--------------------------+------------------------------+--------------------+
| Placed cells               | 81,988                   | 85,103                       | signoff_1_2        |
+----------------------------+--------------------------+------------------------------+--------------------+
| Cell area, SRAM area       | 14,701 um2, 9,831.4 um2  | 14,982.7 um2, 9,831.4 um2    | signoff_1_2        |
+----------------------------+--------------------------+------------------------------+--------------------+
| Utilization                | 49.41%                   | 49.98%                       | signoff_1_2        |
+----------------------------+--------------------------+------------------------------+--------------------+
| Power at TT on the         | 66.5 mW                  | 66.29 mW                     | signoff_1_2        |
| workload, an estimate      |                          |                              |                    |
+----------------------------+--------------------------+------------------------------+--------------------+
| Setup, ``func``, SS / TT / | +28.8 / +189.8 / +244.7  | +30.7 / +168.8 / +232.8 ps   | signoff_1_2        |
| FF                         | ps                       |                              |                    |
+----------------------------+--------------------------+------------------------------+--------------------+
| Hold, ``func``, SS / TT /  | +24.6 / +12.9 / +5.9 ps  | +26.2 / +15.3 / +5.8 ps      | signoff_1_2        |
| FF                         |                          |                              |                    |
+----------------------------+--------------------------+------------------------------+--------------------+
| Setup, ``shift``, SS / TT  | +197.7 / +428.2 / +556.1 | +164.1 / +410.4 / +544.5 ps  | signoff_1_2        |
| / FF                       | ps                       |                              |                    |
+----------------------------+--------------------------+------------------------------+--------------------+
| Hold, ``shift``, SS / TT / | +24.6 / +12.9 / +5.9 ps  | +26.2 / +15.3 / +5.8 ps      | signoff_1_2        |
| FF                         |                          |                              |                    |
+----------------------------+--------------------------+------------------------------+--------------------+
| Turnaround by kind of job  | 8 to 10 within a CU      | 10 at most (bench run        | signoff_1_2        |
| change                     |                          | ``workload``)                |                    |
+----------------------------+--------------------------+------------------------------+--------------------+
| Workload rate              | 2.624 samples a cycle    | 2.624 samples a cycle        | bench run          |
|                            |                          |                              | ``workload``       |
+----------------------------+--------------------------+------------------------------+--------------------+
| Congestion over the window | 15.1 / 21.9 / 28.7 /     | 14.2 / 22.6 / 29.3 / 18.8%,  | signoff_1_2        |
| region, M2 / M3 / M4 / M5  | 17.7%, no overflow       | no overflow                  |                    |
+----------------------------+--------------------------+------------------------------+--------------------+
| Static IR drop, an         | 0.67%                    | 0.74%                        | signoff_1_2        |
| estimate                   |                          |                              |                    |
+----------------------------+--------------------------+------------------------------+--------------------+
| SLVT share                 | 9.9% of 81,988 cells     | 8.9% of 85,103 cells         | signoff_1_2        |
+----------------------------+--------------------------+------------------------------+--------------------+
| Wire length                | 777,186 um               | 778,876 um                   | signoff_1_2        |
+----------------------------+--------------------------+------------------------------+--------------------+
| CI time in a clean clone   | 1,914 s, 14 steps        | 1,836 s, 15 of 15 steps      | CI log of that     |
|                            |                          | passed, at fbce84b in a      | clone              |
|                            |                          | clean clone with an empty    |                    |
|                            |                          | HOME, beside the release run |                    |
+----------------------------+--------------------------+------------------------------+--------------------+

3 Release 1.1
=============

Release 1.1 is commit 16636e3, and its figures come from that commit. In a
clean clone of it, ``make signoff`` rebuilt the design from synthesis to GDS
and the views and gave ``SIGNOFF PASS irec: 30 passed; not applicable:
frozen, antenna, levels, record``, with the project's own checks passing.
The release run of the sign-off command that followed on the same build,
``signoff run signoff/irec.toml --release -j 8``, gave ``SIGNOFF PASS irec:
31 passed; not applicable: frozen, antenna, levels``
(``../runs/signoff_release_1_1.rst``). The commit that records the release
changes documents only.

Release 1.1 recovers area in the units that each job uses for a few
cycles, at the same function, throughput, turnaround and timing. Its RTL is
frozen at 4b578e4 and its outline at 8182116 (section 5.2), and the locked
limits hold the outline as a window of 50,021.0 to 50,022.0 um2. It was
closed on that outline by three changes to the flow, each made at the cause
that the first full pass showed (``../runs/pass_1_1.rst``, run B, and
``../runs/closure_1_1.rst``):

- Scan chains are ordered by the clock tree's trunk (ec6e73e). Run B's
  worst hold path, a scan link into residual bank 2's read register at +3.2
  ps at FF, joined two branches that part at the root buffer, so sign-off's
  derate applied to both whole branches.
- Scan inputs under 10 ps of hold at global route get one delay cell
  (ad9a087), because a scan link's hold rests on clock skew alone and
  sign-off read such links up to 4.5 ps worse than the flow.
- The ECO on the routed wires ends with a setup pass that changes threshold
  flavours only, to 25 ps (a3a7486), because repair stops at its own zero
  and the routed setup landed anywhere from +12 to +18 ps between builds.

No RTL changed after the freeze of release 1.1. The running sums' reliance
on the sequencer's fetch order is guarded by a probe in every bench run of
``../tests/run_bench.sh``, and a sequencer that fetches one cycle sooner is
a planted fault (``../tests/faults/next_fetch_early.patch``).
Reconstruction's line buffer write queue, which no traffic at the ports
fills, has a unit test that fills it and kills both open mutants of the
second draw (``../tests/unit/periphery/write_queue_tb.sv``, ``make
unit-write-queue``).

The hand-off views of release 1.1 were written by ``make handoff`` from run
C, and equalled those that the release's clean build made, byte for byte.
``../runs/signoff.csv`` held the figures written by ``--record``, which the
release run found within their bounds. The pending list was empty.

3.1 Release 1.0 against release 1.1
-----------------------------------

The table compares release 1.0 with release 1.1.

+----------------------------+----------------------------+----------------------------+----------------------+
| Figure                     | Release 1.0 (0d949b8)      | Release 1.1 (16636e3)      | Run for 1.1          |
+============================+============================+============================+======================+
| Synthesized cells at 4     | 89,493 (1.0's RTL          | 72,087                     | area_study           |
| lanes                      | resynthesized)             |                            |                      |
+----------------------------+----------------------------+----------------------------+----------------------+
| Edge statistics, reference | 18,229, 16,824, 9,198,     | 5,564, 19,151, 6,849,      | area_study           |
| builder, window, lanes     | 8,700 cells                | 8,170 cells                |                      |
+----------------------------+----------------------------+----------------------------+----------------------+
| Sequencer, residual,       | 7,919, 6,951, 5,403,       | 6,514, 7,222, 5,317,       | area_study           |
| reconstruction, left       | 4,900, 3,809 cells         | 2,844, 3,759 cells         |                      |
| column, line buffer        |                            |                            |                      |
+----------------------------+----------------------------+----------------------------+----------------------+
| Placed cells               | 103,335                    | 81,988                     | signoff_release_1_1  |
+----------------------------+----------------------------+----------------------------+----------------------+
| Cell area, SRAM area       | 16,740 um2, 9,831.4 um2    | 14,701 um2, 9,831.4 um2    | signoff_release_1_1  |
+----------------------------+----------------------------+----------------------------+----------------------+
| Outline                    | 259.200 x 207.360 um,      | 250.020 x 200.070 um,      | signoff_release_1_1  |
|                            | 53,747.7 um2               | 50,021.5 um2               |                      |
+----------------------------+----------------------------+----------------------------+----------------------+
| Power at TT on the         | 69.5 mW                    | 66.5 mW                    | signoff_release_1_1  |
| workload, an estimate      |                            |                            |                      |
+----------------------------+----------------------------+----------------------------+----------------------+
| Setup, ``func``, SS / TT / | +19.2 / +188.5 / +235.9 ps | +28.8 / +189.8 / +244.7 ps | signoff_release_1_1  |
| FF                         |                            |                            |                      |
+----------------------------+----------------------------+----------------------------+----------------------+
| Hold, ``func``, SS / TT /  | +15.4 / +12.3 / +4.8 ps    | +24.6 / +12.9 / +5.9 ps    | signoff_release_1_1  |
| FF                         |                            |                            |                      |
+----------------------------+----------------------------+----------------------------+----------------------+
| Setup, ``shift``, SS / TT  | +256.9 / +468.4 / +584.3   | +197.7 / +428.2 / +556.1   | signoff_release_1_1  |
| / FF                       | ps                         | ps                         |                      |
+----------------------------+----------------------------+----------------------------+----------------------+
| Hold, ``shift``, SS / TT / | +15.4 / +9.9 / +2.3 ps     | +24.6 / +12.9 / +5.9 ps    | signoff_release_1_1  |
| FF                         |                            |                            |                      |
+----------------------------+----------------------------+----------------------------+----------------------+
| Turnaround by kind of job  | 8 to 10 within a CU, from  | the same                   | bench script, every  |
| change (registered rows)   | 17 CU to CU, from 15       |                            | run                  |
|                            | picture to picture         |                            |                      |
+----------------------------+----------------------------+----------------------------+----------------------+
| Workload rate              | 2.624 samples a cycle      | 2.624 samples a cycle      | bench run            |
|                            |                            |                            | ``workload``         |
+----------------------------+----------------------------+----------------------------+----------------------+
| Congestion over the window | 17.2 / 21.8 / 31.7 /       | 15.1 / 21.9 / 28.7 /       | signoff_release_1_1  |
| region, M2 / M3 / M4 / M5  | 15.6%, no overflow         | 17.7%, no overflow         |                      |
+----------------------------+----------------------------+----------------------------+----------------------+
| Static IR drop, an         | 0.72%                      | 0.67%                      | signoff_release_1_1  |
| estimate                   |                            |                            |                      |
+----------------------------+----------------------------+----------------------------+----------------------+
| SLVT share                 | 18.8% of 103,335 cells     | 9.9% of 81,988 cells       | signoff_release_1_1  |
+----------------------------+----------------------------+----------------------------+----------------------+
| Wire length                | 963,580 um                 | 777,186 um                 | signoff_release_1_1  |
+----------------------------+----------------------------+----------------------------+----------------------+
| CI time in a clean clone   | 1,690 s (the CI of the     | 1,914 s, 14 steps, with 6  | signoff_release_1_1, |
|                            | landing that recorded 1.0) | jobs beside the release    | section 5            |
|                            |                            | run                        |                      |
+----------------------------+----------------------------+----------------------------+----------------------+

3.2 Closed and open in release 1.1
----------------------------------

Closed in release 1.1:

- hold at FF has +5.9 ps in both modes, where a scan link's derated
  branches left +3.2 ps;
- setup at SS rose from +23.9 to +28.8 ps;
- the die-area goal is a window around the fixed outline;
- the running sums' fetch order is guarded and its fault planted;
- both mutants of the line buffer write queue are killed by a unit test;
- the floorplan is read against the data flow with two placement trials
  (``../runs/floorplan_reading.rst``);
- the hand-off views, integration notes and record are release 1.1's.

Open in release 1.1:

- 81,988 placed cells are 1.6 times the plan's 50,000 (the area study).
- DRC is sampled on 110 of 546 windows, LVS traces connectivity only, and
  the SRAM has a typical view only, so its figures are estimates.
- Two mutants survive in the last sign-off draw and change no output
  (Block Specification, section 15.2).
- The planted early-fetch fault is caught by sign-off's own bench through
  wrong samples. The fetch probe that guards the same order runs only in the
  bench script's runs, and was seen to fail on the fault in a copy of the
  project, not in a sign-off run.
- CI takes 26 to 32 min against the aim of 20, most of it in the
  testbench's build and sign-off's function checks.

4 Release 1.0
=============

Release 1.0 is commit 0d949b8, and its figures come from that commit. In a
clean clone of it, ``make signoff`` rebuilt the design from synthesis to GDS
and the views and gave ``SIGNOFF PASS irec: 30 passed`` with the project's
own checks passing. The release run of the sign-off command that followed
on the same build, ``signoff run signoff/irec.toml --release``, gave
``SIGNOFF PASS irec: 31 passed; not applicable: frozen, antenna, levels``
(``../runs/signoff_release.rst``). Its figures, written with ``--record``,
were in ``../runs/signoff.csv`` at that commit. The commit differs from
d059b7e, the closure design, only in documents, run records and a report
script, and both gave the same figures. The release run passed again on the
same build at f3f2975, the commit that records the release (``SIGNOFF PASS
irec: 31 passed``).

4.1 Closed and open in release 1.0
----------------------------------

Closed in this release: the RTL comparison passes, the reference file holds
only the 195 entries that a mode reads and no cell is left without a load,
the window network has its own region in a floorplan drawn from the data
flow, and the congestion target is measured over that region
(``../runs/floorplan_dataflow.rst``). Its hand-off LEF and Liberty models
and integration notes were in ``../views/`` and ``integration.rst`` at
that commit. The turnaround and congestion figures are in one section of
the Block Specification (section 14), and four planted faults of the
block's own hazards are each caught by the testbench
(``../tests/faults/``, sign-off's ``faults`` check).

Open, with their reasons in the documents named:

- The block is about twice the plan's 50,000 cells at 4 lanes. The edge
  statistics and the reference builder, which do not shrink with the lane
  count, hold 38% of it (``../runs/place_lanes4.rst``).
- Five mutants survived in sign-off's draw on release 1.0's RTL, each traced
  and none reachable at 4 lanes. The planted fault of one more sequencer
  cycle per job is caught by the ``backpressure`` run and not by the
  turnaround limit, because the largest turnaround stays 10 with it (Block
  Specification, section 15.3).
- The testbench's runs take 30 to 53 s together, depending on the load of
  the machine. Above 40 s the sign-off command notes that its gate-level
  simulation and mutant runs slow down. The release run, with 8 jobs, took
  53 s and noted it.
- Hold margins are thin at FF: +2.3 ps in ``shift`` and +4.8 ps in
  ``func``. The FF Liberty model reads port hold about 10 ps worse than
  flat timing, so the layout keeps 12 ps of hold margin at the data inputs.
- DRC is sampled on 110 of 546 windows, LVS traces connectivity only, and
  the SRAM has a typical view only, so its figures are estimates.
- The AVS3 decoding process's intra prediction clause was not at hand, so
  the reference file's size is derived from the model and the computation
  directions (Luma Intra Prediction, section 3.5).

4.2 Targets of release 1.0
--------------------------

The table lists the targets of the specification against the figures of
release 1.0, commit 0d949b8, with the run in ``../runs/`` that gave each.

+----------------------------+----------------------------+--------------------------------+-----------------+
| Target                     | Limit                      | Measured                       | Run             |
+============================+============================+================================+=================+
| Sign-off                   | SIGNOFF PASS               | SIGNOFF PASS, 30 checks pass,  | signoff_release |
|                            |                            | pending list empty             |                 |
+----------------------------+----------------------------+--------------------------------+-----------------+
| Setup at SS, 0.63 V, 100   | slack of 0 or more         | +19.2 ps, TNS 0                | signoff_release |
| C, 1.125 GHz, ``func``     |                            |                                |                 |
+----------------------------+----------------------------+--------------------------------+-----------------+
| Hold at SS, TT and FF,     | slack of 0 or more         | +2.3 ps (``shift``, FF), +4.8  | signoff_release |
| both modes                 |                            | ps (``func``, FF)              |                 |
+----------------------------+----------------------------+--------------------------------+-----------------+
| Subpartition turnaround    | at most 10 cycles          | 10 cycles, case ``turnaround`` | bench run       |
|                            |                            |                                | ``workload``    |
+----------------------------+----------------------------+--------------------------------+-----------------+
| 32x32 CU without split     | at most 1024 / lanes       | 255 cycles                     | bench run       |
|                            | cycles (256)               |                                | ``workload``    |
+----------------------------+----------------------------+--------------------------------+-----------------+
| 16x16 CU in four 16x4      | at most 256 / lanes + 40   | 91 cycles                      | bench run       |
| parts                      | cycles (104)               |                                | ``workload``    |
+----------------------------+----------------------------+--------------------------------+-----------------+
| Global routing over the    | no overflow, demand at     | no overflow; M2 17.2%, M3      | signoff_release |
| window network             | most 85% of the window     | 21.8%, M4 31.7%, M5 15.6%      |                 |
|                            | region's tracks on M2 to   |                                |                 |
|                            | M5                         |                                |                 |
+----------------------------+----------------------------+--------------------------------+-----------------+
| Outline                    | 53,747.0 to 53,748.5 um2   | 259.200 x 207.360 um, 53,747.7 | signoff_release |
|                            |                            | um2                            |                 |
+----------------------------+----------------------------+--------------------------------+-----------------+
| Port registers from the    | within 30 ps               | within 7.0 ps                  | signoff_release |
| mean clock arrival         |                            |                                |                 |
+----------------------------+----------------------------+--------------------------------+-----------------+
| Static IR drop             | at most 3% on each rail    | 0.72%, an estimate             | signoff_release |
|                            |                            | (typical-only SRAM view)       |                 |
+----------------------------+----------------------------+--------------------------------+-----------------+
| SLVT share                 | at most 32% of cells       | 18.8% of 103,335 cells         | signoff_release |
+----------------------------+----------------------------+--------------------------------+-----------------+
| Placed cells               | about 50,000               | 103,335 in the final DEF,      | signoff_release |
|                            |                            | 89,486 synthesized             |                 |
+----------------------------+----------------------------+--------------------------------+-----------------+

5 RTL freeze
============

5.1 Release 1.2
---------------

Release 1.2 keeps release 1.1's frozen RTL but for one change, whose reason
is the plan of release 1.2. Without it no fix in metal alone could be told
apart by software. The table gives the change.

+----------+------------------------------------------+--------------------------------------------------+
| Commit   | Change                                   | Reason                                           |
+==========+==========================================+==================================================+
| 6bcd951  | the read-only register ``REVISION`` at   | release 1.1 reads 0 at 0x28 like any unmapped    |
|          | 0x28, ``BASE`` 0x12 from the package and | address, so neither release 1.2 nor a later      |
|          | ``METAL`` from eight ``irec_metal_tie``  | metal-only change could be told apart (design    |
|          | instances                                | review ER-1)                                     |
+----------+------------------------------------------+--------------------------------------------------+

5.2 Release 1.1
---------------

The RTL of release 1.1 is frozen at commit 4b578e4 (``LANES`` = 4). The
outline is fixed with it in commit 8182116 at 250.020 x 200.070 um
(50,021.5 um2), the size at which the frozen scan netlist (13,668.2 um2 of
cells at scan size and 9,831.4 um2 of SRAMs) fills 47% at an aspect of
1.25, rounded up to whole sites and rows (``../flow/floorplan.tcl``, and
``make check-outline`` holds the two equal). The keep-out, one fifth of the
height widened to whole sites and rows, is 40.014 x 40.230 um at the
northeast corner. The first full pass on this outline called for no RTL
change (``../runs/pass_1_1.rst``, section 4). Later RTL changes need a
reason from a report, a review finding or a failing test.

Every RTL change of release 1.1 has its reason in the area study
(``../runs/area_study.rst``, sections 2 and 3, with the change's name
there). The table lists them.

+-----------+----------------------------------------------+----------------------------------------------+
| Commit    | Change                                       | Reason                                       |
+===========+==============================================+==============================================+
| 5fba896   | the package names ``SEGMENT_LINES``, 2 at 8  | area study E2, W1: terms of a paired segment |
|           | lanes and 1 at 4                             | are generated only at 8 lanes                |
+-----------+----------------------------------------------+----------------------------------------------+
| a6030ad,  | side sums and first moments formed as the    | area study E1: the P1 sums of all 128        |
| 1ca1d21,  | reference file is written                    | positions, 7,370 cells, recomputed every     |
| 858c378   | (``irec_edge_sums``), loaded once a job;     | segment                                      |
|           | chunks copied and summed in halves of eight  |                                              |
|           | to fit the clock                             |                                              |
+-----------+----------------------------------------------+----------------------------------------------+
| e42471f   | second-line terms of the edge statistics     | area study E2                                |
|           | only at 8 lanes                              |                                              |
+-----------+----------------------------------------------+----------------------------------------------+
| 9039753   | plane slope from M1 - (size/2) M0 times one  | area study E3                                |
|           | small constant a size                        |                                              |
+-----------+----------------------------------------------+----------------------------------------------+
| a52b9a2,  | write inputs that never write an entry       | area study R1, R2                            |
| ef8f857   | removed from the reference file, staging     |                                              |
|           | array and corner store; reconstruction       |                                              |
|           | registers only the left column and corner    |                                              |
|           | writes that 4 lanes make                     |                                              |
+-----------+----------------------------------------------+----------------------------------------------+
| 2ca8838   | left column read in four banks of units      | area study L1                                |
|           | modulo 4, then a rotation                    |                                              |
+-----------+----------------------------------------------+----------------------------------------------+
| 3e9e40e   | left column rows take a second write sample  | area study L2                                |
|           | only at 8 lanes                              |                                              |
+-----------+----------------------------------------------+----------------------------------------------+
| aaf5472,  | window captures the whole reference file as  | area study W1                                |
| b3a316b,  | its region; second-line terms and the        |                                              |
| 3e7d248   | offset-8 tap only at 8 lanes                 |                                              |
+-----------+----------------------------------------------+----------------------------------------------+
| 9df3091   | sequencer's coded map written by decoded     | area study S1                                |
|           | rows and columns, with the map reads from    |                                              |
|           | registers                                    |                                              |
+-----------+----------------------------------------------+----------------------------------------------+
| ffe5fc8,  | a shared pad input for every reference file  | area study section 4: the entry's write      |
| 4b578e4   | entry, tried and taken back                  | became the worst synthesis path (-199.3 ps)  |
|           |                                              | and the block grew to 73,597 cells           |
+-----------+----------------------------------------------+----------------------------------------------+

5.3 Release 1.0
---------------

The RTL of release 1.0 was frozen at commit 02568d9 (``LANES`` = 4). The
outline was fixed with it at 259.200 x 207.360 um (53,748 um2), the size at
which that scan netlist (15,429 um2 of cells and 9,831 um2 of SRAMs) filled
47% at an aspect of 1.25. The table lists the changes after that freeze,
each with its reason.

+----------+------------------------------------------+----------------------------------------------------+
| Commit   | Change                                   | Reason                                             |
+==========+==========================================+====================================================+
| 76d34c2  | the lazy corner samples of the reference | sign-off's RTL comparison read the rotation by a   |
|          | builder are assigned by a fixed index    | variable index as a loop and found 639             |
|          | (first tried as 474715c)                 | corner-store register bits differing from the      |
|          |                                          | netlist (``../runs/signoff_first.rst``); a first   |
|          |                                          | try overflowed the global route by 29 tracks on    |
|          |                                          | the old floorplan (``../runs/route_rtl_fix.rst``)  |
|          |                                          | and was taken back until the floorplan gave the    |
|          |                                          | window network room                                |
+----------+------------------------------------------+----------------------------------------------------+
| 2ef9ec0  | the reference file holds 195 entries (a  | sign-off's RTL comparison found 620 registers of   |
|          | lower side of 66, the corner, an upper   | entries 0 to 61 with no partner in the netlist; no |
|          | side of 128) instead of 264, and the     | mode reads them or entries 257 to 263 (``make -C   |
|          | window's one-side region takes the last  | model range``), and synthesis had left 63 clock    |
|          | entry where it runs past the file        | gates without a load, none after the change        |
|          |                                          | (``../runs/synth_reference_file.rst``)             |
+----------+------------------------------------------+----------------------------------------------------+
| 312d66a  | the sequencer counts the available       | the worst placed path ran through the serial       |
|          | above-right and below-left 4x4 units     | count, 31 stages (``../runs/place_lanes4.rst``,    |
|          | with a four-level prefix AND and a       | section 4), and on the data-flow floorplan it kept |
|          | thermometer-to-binary step, in place of  | only +10.7 and +11.3 ps at placement on the frozen |
|          | a chain of sixteen conditional           | RTL, within 15 ps of the period                    |
|          | increments                               | (``../runs/floorplan_dataflow.rst``); on the       |
|          |                                          | synthesized netlist the path falls from 32 to 27   |
|          |                                          | stages and from 800 to 712 ps with ideal clocks    |
|          |                                          | and no wires                                       |
+----------+------------------------------------------+----------------------------------------------------+
