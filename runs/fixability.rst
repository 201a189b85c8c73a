=============================================
Fixability of the planted faults, release 1.2
=============================================

Release 1.2 adds islands of spare cells so that a fault found after tape-out
can be fixed in the metal layers alone. Such a fix draws on the spare mix
(two-input gates, inverters, AO22 as the multiplexer, XOR and XNOR, AOI21 and
OAI21, HB delay cells and SDFHx1 scan flip-flops), on the cells
already placed and on new wiring. It adds, removes, resizes and moves no
cell. This record treats each planted fault of ``signoff/irec.toml`` as the
bug behind such a fix, estimates what a layout built from the faulted RTL
needs to return to the good function, and says whether that fix can meet
1.125 GHz. Drills D1 to D3 built three such fixes on release 1.2
(``runs/drill_d1.rst`` for D1 and D2, ``runs/drill_d3.rst`` for D3).

1 Method
========

``make fixability`` (``fixability.mk``) copies ``rtl/`` into
``$(BUILD)/fixability/FAULT/``, applies ``tests/faults/FAULT.patch`` with
``patch -p1`` and synthesizes the copy with the project's synthesis into its
own folder, with the file list of ``design.json``. The good RTL is
synthesized the same way into ``good/``, and every netlist is counted by
unit with ``flow/unit_cells.tcl``. ``scripts/fixability.py`` then compares
each faulted netlist with the good one. It writes ``fixability.txt`` and
``fixability.csv`` in ``$(BUILD)/fixability`` and the full lists of each
fault in ``FAULT/compare.txt``.

Registers are paired by instance name. Every net of both netlists is given
a value over 8,192 random patterns, in which each register state, input port
and SRAM output is a free input known by its name and each cell follows its
function in the SS Liberty files. A register input, clock gate or SRAM pin or
output port whose value differs between the netlists is a sink pin that the
fix must put right. The fix is then built in two steps.

* Rewires. One faulted net at a time is driven from logic 0, from logic 1 or
  from a net of its own fan-in (for a register that the fault adds, its data
  input). A change is kept when it puts right pattern bits of the sink pins
  and breaks none. Candidates are screened on 256 patterns and checked on
  all 8,192.
* New logic. Each sink pin still wrong is traced back through the good
  netlist. A good net whose function some faulted net already carries costs
  a wire, or a spare inverter for the complement. Otherwise the faulted cell
  in the same place (paired from the sinks back, with the same function) is
  kept and its inputs are traced in turn, and failing that the good cell is
  counted as a new cell. Each register that the fault removes is a new
  flip-flop, and its inputs are traced the same way.

New cells are given as synthesized and in cells of the spare mix, counted as
one for each distinct input beyond the first (five for a full adder, three
for a majority gate), which bounds a decomposition into the mix from above.

The fix is placed in the layout named by ``FIXABILITY_DEF``. The script
first counts the good netlist's logic cells that the placement holds under
the same name with the same function. From 95% up, the placement is taken as
that of the good netlist, and the fix sits at the mean position of the good
cells that it rebuilds, or of those that compute what a rewired net must
carry (its loads' outputs for a constant). Below 95%, the names of logic
cells belong to another synthesis, so the fix sits at the mean position of
registers alone: those that the fault removes and those within one gate of
the cells above, over nets of at most 16 loads. The registers within two
gates of the fix are listed nearest first. The positions that
``compare.txt`` prints beside the good cells to rebuild are looked up by name
and do not locate those cells in such a placement.

The script stops with an error when a file that it reads is missing.

2 Runs
======

The earlier runs A and B of this record named commits of the script and the
RTL that are not in this repository's history, so their figures are
replaced by the run below.

The run was ``make -j2 fixability
FIXABILITY_DEF=build/drill_d1/base/6_place.def FIXABILITY_COMMIT=67f78c8``
at commit 67f78c8, from 18:21 to 18:26 on 22 December 2026, with
``THREADS`` at its default of 8 for each synthesis and two syntheses at
once. The good RTL is this tree's ``rtl/``, which is release 1.2's RTL and
has not changed since 6bcd951. The placement is release 1.2's own layout as
rebuilt by ``make drill-d1`` at 67f78c8 for the base of drill D1. The
outputs are ``build/flow/fixability/fixability.txt``, ``fixability.csv``,
and ``FAULT/compare.txt``, ``FAULT/synth/seconds.txt`` and
``FAULT/synth/cells_by_unit.txt`` for each fault and for ``good``.

The table gives the times of the run.

=====================  =============  ==========  ===========
Good RTL               Synthesis,     Comparison  Total
                       each netlist
=====================  =============  ==========  ===========
release 1.2 (67f78c8)  11 to 13 s     225 s       4 min 33 s
=====================  =============  ==========  ===========

The report opens with::

    Fixability of the planted faults against the RTL of this tree at 67f78c8
    Placement: build/drill_d1/base/6_place.def
    Logic cells of the good netlist found in the placement with their function: 20.6%
    The placement is not of this good netlist, so the fix is placed by its registers alone

The good netlist is not the one that the flow placed, because the two
syntheses read different files for the ``METAL`` bits of ``REVISION``.
``fixability.mk`` synthesizes ``rtl/`` with the file list of
``design.json``, which holds the behavioral tie ``rtl/irec_metal_tie.sv``.
The flow reads ``flow/cells/irec_metal_tie.v`` in its place (``SYNTH_RTL``
in the ``Makefile``), which instantiates the kit's tie cell. The synthesis
records of the good netlist and of drill D1's base were compared for this
run, and the tie file is the only input that differs: every other RTL file
has the same hash, and the script, constraints and libraries are the same.
With the behavioral tie, synthesis folds the constants into
``u_registers``, and the two netlists then differ by up to 185 cells in most
units (``synth/cells_by_unit.txt`` of each), so the generated cell names no
longer match the placed ones. The table compares the two syntheses.

=========================  ==========================  ================================
Figure                     Good netlist (this run)     Drill D1's base (flow, 67f78c8)
=========================  ==========================  ================================
``METAL`` bit source       ``rtl/irec_metal_tie.sv``   ``flow/cells/irec_metal_tie.v``
Tie cells                  2                           10, 8 of them the ``METAL`` bits
Cells                      72,234                      72,564
Registers                  21,957                      21,957
Area                       21,714.0 um2                21,730.6 um2
Worst synthesis slack      -199.4 ps (estimate)        -304.0 ps (estimate)
=========================  ==========================  ================================

The tie file gives the same constants either way, so the functions that the
script compares are the same and only the places are affected. A good
synthesis that read the flow's tie file would let the script place each fix
by its own cells. That was not run.

3 Results against release 1.2
=============================

The table sums up the run. A sink pin is wrong when its function differs
between the good and the faulted netlist, and the mix count includes the
flip-flops. The at-speed column is measured where a drill ran and estimated
otherwise. Islands are the nearest island centres to the fix, taken from the
spare report of the same placement (``build/drill_d1/base/reports/spares.txt``).

=========================  =========  =====  ==================  ===============  =====  ==============  ==================  =================
Fault                      Registers  Sink   Rewire              New cells as     Mix    Fixable in      Fixable in metal    Islands
                           removed /  pins                       synthesized      cells  metal           at 1.125 GHz
                           added      wrong                                       (at
                                                                                  most)
=========================  =========  =====  ==================  ===============  =====  ==============  ==================  =================
turnaround_extra_cycle     0 / 1      2,246  ``start_waited``    none             0      yes, rewire     estimate: yes       none needed
                                             output to logic 0
staging_copy_late          0 / 1      2,146  ``reference_load``  1 inverter       1      yes, rewire,    no (drill D3,       07_07 (14 um)
                                             from its data                               for function    -241.6 ps at SS,
                                             input through an                            only            best of three)
                                             inverter
picture_realign_removed    12 / 0     141    none                12 flip-flops,   173    yes, with       yes (drill D2,      01_07, 01_08,
                                                                 72 gates,               spare           setup +34.1 ps,     01_09 (6 to 9 um
                                                                 5 inverters             flip-flops      hold +5.0 ps)       from the removed
                                                                                                                             registers)
columns_not_exchanged      0 / 0      1      none                1 gate           4      yes             estimate: yes       07_05 (5 um, 11
                                                                                                                             um from the
                                                                                                                             register)
next_fetch_early           0 / 0      157    one AND5 output     610 gates,       1,849  no, as          no                  07_03, 07_05 (12
                                             to logic 0 (99                              synthesized                         and 17 um)
                                             pins)
=========================  =========  =====  ==================  ===============  =====  ==============  ==================  =================

Drill D1, which flips ``METAL`` bit 0 of ``REVISION`` and fixes no fault,
is a metal change at speed as well. It keeps the release's setup of
+30.7 ps and hold of +5.8 ps, and its second whole sign-off, at df69ca9,
gave ``SIGNOFF PASS irec-d1`` (``runs/drill_d1.rst``).

Cell counts by unit move by up to 1,250 cells between the good and each
faulted synthesis, in units that the fault does not touch, because the
synthesis restructures for timing across unit borders. They are given for
completeness and say little about the fix.

3.1 turnaround_extra_cycle
--------------------------

The fault adds the register ``u_sequencer.start_waited`` and makes every job
start wait for it. In the faulted netlist its output drives one pin, input B
of the OR2 that forms the job start. Driving that pin from logic 0 (a tie,
or the OR2's other input) makes all 2,246 wrong sink pins right, so the fix
is a rewire and uses no spare cell. The register stays, unread.

No base of this fault was built, so its timing is an estimate. A base built
from the faulted RTL is closed at 1.125 GHz by the flow like any other
build. The fix removes a term from the job start and adds no gate, so no
path through it becomes longer than in that base. It is therefore estimated
to meet timing.

The table gives the run's figures.

==================================  =============================================
Item                                This run
==================================  =============================================
Registers removed                   none
Registers added                     ``u_sequencer.start_waited``
Registers whose next state differs  2,051 (the reference file, 1,950, the
                                    sequencer's job state and
                                    ``u_edge_sums.staged_loaded``)
Cells, good to faulted              72,234 to 72,493 (+259), area +1.4 um2
Cells by class, good less faulted   flop -1, inverter -202, buffer -41, 2-input
                                    gate -193, 3+ input gate +106, AOI21/OAI21
                                    +342, other AOI/OAI +55, AO22 +109, other
                                    AO/OA -331, XOR/XNOR -91, adder -12
Fix                                 one pin from logic 0, no spare cell
Place in release 1.2                (100.15, 86.44) um, the mean of 6 registers,
                                    by ``u_sequencer.flight[0]`` (99.49, 86.54),
                                    ``flight[1]`` (99.71, 87.08) and
                                    ``tiles_free[0]`` (100.14, 84.11); islands
                                    07_07 at 14.7 um and 07_05 at 16.5 um
==================================  =============================================

3.2 staging_copy_late
---------------------

The fault registers the staging copy's load, so the staging array reaches
the reference file one cycle late. The added register
``u_sequencer.reference_load`` drives 33 pins in ``u_reference``. Driving its
output net from an inverter on its own data input (the AND2 output
``u_sequencer._05707_``) makes all 2,146 wrong sink pins right. The fix is a
rewire around the extra register with one spare inverter, and it puts the
start of a job back into the same cycle as the load, as release 1.1 has it.
The run reports::

    Sink pins whose function differs: 2146
      rewire: u_sequencer.reference_load (QN) driven from net u_sequencer._05707_ through an inverter puts 2146 right
    Sink pins left for new logic: 0

The rewire is a fix of the function only. Drill D3 built it and two other
metal-only fixes on a faulted base, and none met setup at SS. The best, the
rewire, reached -241.6 ps, the register retimed to the next cycle's job
start -674.1 ps, and a shallow duplicate of the job-start cone -270.8 ps
(``runs/drill_d3.rst``). The base's load tree of the reference file takes
510 ps from its root to the clock-gate enables and 596 ps to the data
inputs, which leaves about 100 ps after the launching registers for any
cone that drives it. The fault is therefore not fixable in metal at
1.125 GHz.

The table gives the run's figures. Only one register lies within a gate of
the fix's logic, so its place is rough, and the registers listed beside it
are of ``u_residual``.

==================================  =============================================
Item                                This run
==================================  =============================================
Registers removed                   none
Registers added                     ``u_sequencer.reference_load``
Registers whose next state differs  1,951 (the reference file, 1,950, and
                                    ``u_edge_sums.staged_loaded``)
Cells, good to faulted              72,234 to 72,458 (+224), area +0.1 um2
Cells by class, good less faulted   flop -1, inverter -115, buffer +23, 2-input
                                    gate -241, 3+ input gate -45, AOI21/OAI21
                                    +268, other AOI/OAI +44, AO22 +78, other
                                    AO/OA -91, XOR/XNOR -197, adder +53
Fix                                 one spare inverter, 33 loads moved with the
                                    net
Place in release 1.2                (95.77, 90.32) um, from one register, by
                                    ``u_residual.fifo_count[1]`` (96.96, 90.05);
                                    ``u_sequencer.current[5]`` (99.17, 78.98) and
                                    ``u_reference.request_staged`` (105.11,
                                    74.93) are the nearest registers of the
                                    sequencer and the reference builder; island
                                    07_07 at 14.4 um
==================================  =============================================

3.3 picture_realign_removed
---------------------------

The fault sets the picture distance of the realignment to zero. Synthesis
then drops the picture number of the residual skid buffer (both entries) and
of the sequencer's allocation entry, 12 flip-flops, with the subtraction and
compare and their load multiplexers. The input ports ``res_picture[3:0]``
become unread. The fix needs 12 spare flip-flops and about 72 gates and 5
inverters as synthesized (at most 173 cells of the mix with the flops),
mostly AO32 load multiplexers and the control terms of the realignment. The
run reports::

    Registers removed by the fault (12): u_residual_buffer.main_data[] x4; u_residual_buffer.spare_data[] x4; u_sequencer.alloc[] x4
    Input ports no longer read: res_picture[0], res_picture[1], res_picture[2], res_picture[3]
    Sink pins whose function differs: 141
    Sink pins left for new logic: 141
    The fix must supply 12 flip-flops, 72 gates and 5 inverters for polarity, 10.24 um2 as synthesized, at most 173 cells of the spare mix

Drill D2 built this fix at speed on release 1.2's spare mix with 12 spare
flip-flops, 86 gates and 4 delay cells in 10 islands, and its whole
sign-off (build of 67f78c8, run at ca0b9fe, recorded in df69ca9) gave
``SIGNOFF PASS irec-d2`` with 29 checks passed, setup +34.1 ps at SS and
hold +5.0 ps at FF (``runs/drill_d1.rst``).

The table gives the run's figures.

==================================  =============================================
Item                                This run
==================================  =============================================
Registers removed                   ``u_residual_buffer.main_data[132:129]``,
                                    ``u_residual_buffer.spare_data[132:129]``,
                                    ``u_sequencer.alloc[16:13]``
Registers added                     none
Registers whose next state differs  141 (129 data bits of the residual skid
                                    buffer through its control, and the
                                    realignment state of ``u_residual`` and
                                    ``u_sequencer``)
Input ports no longer read          ``res_picture[3:0]``
Cells, good to faulted              72,234 to 73,763 (+1,529), area +143.2 um2
Cells by class, good less faulted   flop +12, inverter -121, buffer -79, 2-input
                                    gate -350, 3+ input gate -527, AOI21/OAI21
                                    +64, other AOI/OAI +41, AO22 +23, other AO/OA
                                    -555, XOR/XNOR -44, adder +7
New logic by function               AO32 18, AO21 4, OR2 4, NOR2 3, AND3 3, AO331
                                    3, OA211 3, NAND2 2, AND2 1, AND4 1, AO221 1,
                                    AO33 1, AOI21 1, MAJ 1, OA22 1, OA33 1, OA332
                                    1, OAI21 1, OR3 1, XNOR2 1, inverters 20
Fix                                 12 SDFHx1, 72 gates, 5 inverters for polarity
                                    (10.2 um2 as synthesized, at most 173 mix
                                    cells), 4 port connections (section 4)
Place in release 1.2                removed registers at x 8.1 to 16.6 um, y
                                    106.5 to 122.5 um, 6 to 9 um from islands
                                    01_07, 01_08 and 01_09; the mean of the 121
                                    registers of its logic is (52.52, 116.26) um,
                                    by ``u_sequencer.ctu_x[4]`` (38.64, 122.45),
                                    7.6 um from island 04_08; port buffers of
                                    ``res_picture`` at x 1.5 to 1.8 um, y 104.9
                                    to 106.3 um
==================================  =============================================

3.4 columns_not_exchanged
-------------------------

The fault loads ``request_by_columns`` with 0, so a job computed by columns
fills the reference file without exchanging left and above. The register
stays, and only its next state differs. The fix rebuilds its load
multiplexer, one AO32 as synthesized, from a spare AO22 and an inverter,
with the fetched flag that the faulted netlist still carries.

No drill built this fix, so its timing is an estimate. In release 1.2's
layout ``u_reference.request_by_columns`` sits at (117.02, 73.84) um, and
the standard island 07_05, which holds an AO22 and two inverters, is 10.6
um from it. In drill D1's first whole sign-off (build of 67f78c8, recorded
in 348af61), which times release 1.2's own layout, the register's data input
has +304.0 ps of setup slack at SS and +76.0 ps of hold slack at SS (+39.2
ps at FF), through the good load multiplexer. The kit's SS tables give
about 50 to 70 ps for an AO22x1 and 25 to 45 ps for an INVx1 at loads of 3
to 6 fF, which covers a wire of about 11 um and a pin. The detour to the
island and back therefore costs of the order of 120 ps, and the fix is
estimated to meet setup with about 180 ps to spare. The detour only adds
delay, so hold is not at risk.

The table gives the run's figures.

==================================  =============================================
Item                                This run
==================================  =============================================
Registers removed                   none
Registers added                     none
Registers whose next state differs  ``u_reference.request_by_columns``
Cells, good to faulted              72,234 to 72,606 (+372), area +2.9 um2
Cells by class, good less faulted   inverter -469, buffer -17, 2-input gate +32,
                                    3+ input gate -65, AOI21/OAI21 +502, other
                                    AOI/OAI +42, AO22 +20, other AO/OA -284,
                                    XOR/XNOR -127, adder -6
Fix                                 1 gate (at most 4 mix cells)
Place in release 1.2                (108.09, 76.41) um in ``u_reference``, the
                                    mean of 2 registers, by ``lb_pipe_chunk[5]``
                                    (108.03, 74.12) and ``request_staged``
                                    (105.11, 74.93); island 07_05 at 5.3 um
==================================  =============================================

3.5 next_fetch_early
--------------------

The fault offers the next job's fetch in stage E, one cycle early, and the
fetched entry is then taken from the next queue slot. The best rewire drives
one AND5 output (the early offer into the fetch request) from logic 0,
which puts 99 of the 157 wrong sink pins right. The other 58 are the
fetched entry's fields in ``u_reference`` (position, size, counts, corner
and flags) and ``u_sequencer.fetch_sent``. This synthesis folds the early
slot into the queue read select, so no single faulted net carries the early
offer there, and the estimate rebuilds the head entry's read with 610 gates
and 11 inverters (78.7 um2 as synthesized, at most 1,849 mix cells). The
whole block holds 2,047 spare cells, 190 of them ties, and the two islands
nearest the fix are standard islands of 17 cells each. The fault is
therefore not fixable in metal as synthesized, at any speed. The estimate
is an upper bound, and a fix at the select decode was not searched.

The table gives the run's figures.

==================================  =============================================
Item                                This run
==================================  =============================================
Registers removed                   none
Registers added                     none
Registers whose next state differs  155 (the fetched sums and moments of
                                    ``u_edge_sums``, the request fields of
                                    ``u_reference``, ``u_sequencer.fetch_sent``)
Cells, good to faulted              72,234 to 72,964 (+730), area +85.2 um2
Cells by class, good less faulted   inverter -137, buffer -47, 2-input gate -89,
                                    3+ input gate +57, AOI21/OAI21 +167, other
                                    AOI/OAI -84, AO22 +26, other AO/OA -392,
                                    XOR/XNOR -220, adder -11
Fix                                 one pin from logic 0, 610 gates, 11 inverters
Place in release 1.2                (108.12, 54.35) um, the mean of 840
                                    registers, by
                                    ``u_reference.u_edge_sums.left_copy_valid``
                                    (119.50, 52.52) and
                                    ``u_reconstruct.corner_index_held[0]``
                                    (102.09, 63.85); islands 07_03 at 11.8 um and
                                    07_05 at 17.0 um
==================================  =============================================

4 Notes and open points
=======================

The residual picture inputs lose their port buffers in a build of
``picture_realign_removed``. Release 1.2's placement buffers each of
``res_picture[0]`` to ``[3]`` (``input235`` to ``input238``, at x 1.5 to
1.8 um and y 104.9 to 106.3 um), while in the placement of drill D2's
faulted base (build of 67f78c8) those nets have no load. The fix of this
fault must therefore wire the ports to the new multiplexers directly, since
the spare mix holds no buffer. These inputs have a minimum input delay of 0 ps, so
the new flip-flops need HB delay cells for hold in the same islands, as
drill D2's four delay cells show.

The estimates rest on the synthesis of each faulted RTL. A drill's start
layout is a full build with scan, repair and buffering, so its cells differ
from these netlists, and two syntheses of the same fault can differ by
hundreds of gates in what a fix must rebuild.

The functional match is by random simulation over 8,192 patterns and is not
a proof. No fixed netlist was built by this run and no equivalence check was
run on one. The at-speed entries of ``turnaround_extra_cycle`` and
``columns_not_exchanged`` are estimates, because no layout of their fixes was
built or timed. Register positions are those of release 1.2's placement,
before the clock tree and the ECO stage.
