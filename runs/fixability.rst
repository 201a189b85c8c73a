=============================================
Fixability of the planted faults, release 1.2
=============================================

Release 1.2 adds islands of spare cells so that a fault found after tape-out
can be fixed in the metal layers alone. Such a fix draws on the spare mix
(two-input gates, inverters, AO22 as the multiplexer, XOR and XNOR, AOI21 and
OAI21, HB delay cells, buffers and SDFHx1 scan flip-flops), on the cells
already placed and on new wiring. It adds, removes, resizes and moves no
cell. This record treats each planted fault of ``signoff/irec.toml`` as the
bug behind such a fix and estimates what a layout built from the faulted RTL
needs to return to the good function. The island grid is decided later, so
the islands column is left to be filled.

1 Method
========

``make fixability`` (``fixability.mk``) copies ``rtl/`` into
``$(BUILD)/fixability/FAULT/``, applies ``tests/faults/FAULT.patch`` with
``patch -p1`` and synthesizes the copy with the project's synthesis into its
own folder. The good RTL is synthesized the same way into ``good/``, and
every netlist is counted by unit with ``flow/unit_cells.tcl``.
``scripts/fixability.py`` then compares each faulted netlist with the good
one. It writes ``fixability.txt`` and ``fixability.csv`` in
``$(BUILD)/fixability`` and the full lists of each fault in
``FAULT/compare.txt``.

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

The fix is placed in release 1.1's placed layout (``6_place.def`` of the
release build) at the mean position of the good cells that it rebuilds, or
of those that compute what a rewired net must carry (its loads' outputs for
a constant), and the registers nearest to that point are listed. Cells other
than registers are found by name only when the placed netlist is the good
netlist itself. That holds against release 1.1's RTL, whose synthesis here
is identical to the release build's and whose logic cells are 98.3% found in
the placement with the same function, but not against release 1.2's (20.4%).
The positions in section 3 are therefore from run A, against release 1.1,
whose netlist is the one placed.

The script was seen to stop with an error when a file it reads is missing,
and a comparison of the good netlist with itself gave no register, sink pin
or cell of difference.

2 Runs
======

Both runs used ``make -f Makefile -f fixability.mk -j3 fixability
THREADS=2``, six threads in all, because the top-level Makefile does not
include ``fixability.mk``. ``FIXABILITY_DEF`` named the placed layout of
the release 1.1 build. Run B took its good RTL from an export of commit
4e96f6c (``rtl/`` and ``design.json``, the REVISION register of release 1.2,
identical to those of de6aa62) through ``FIXABILITY_SOURCE``, with
``FIXABILITY_COMMIT=4e96f6c``. The table gives the times of both runs with
the script at bfacca4. The comparison was run once more on the same
syntheses with the script at c946098, which adds the placement share to the
report, and gave the same figures.

===  ==========================  ===============  =============  ==========  ===========
Run  Good RTL                    Build folder     Synthesis,     Comparison  Total
                                                  each netlist
===  ==========================  ===============  =============  ==========  ===========
A    release 1.1 (script at      ``build/fix``    41 to 44 s     409 s       8 min 36 s
     bfacca4, ``rtl/`` as at
     ace7817)
B    release 1.2 (4e96f6c)       ``build/fix12``  40 to 46 s     531 s       10 min 36 s
===  ==========================  ===============  =============  ==========  ===========

Run B's good netlist has 72,234 cells and 21,957 registers (release 1.1's,
from run A, 72,087 and 21,957). Both runs read ``rtl/irec_metal_tie.sv`` as the flow did before commit
3a976f6, which now gives synthesis the kit's tie cells from ``flow/cells``
instead. That changes only the tie cells of ``u_registers``, which no fault
touches.

3 Results against release 1.2
=============================

The table sums up run B. A sink pin is wrong when its function differs
between the good and the faulted netlist, and the mix count includes the
flip-flops.

=========================  =========  =========  ==========  ==================================  =====================  =========  ==============  ===============
Fault                      Registers  Registers  Sink pins   Rewire                              New cells as           Mix cells  Fixable in      Islands
                           removed    added      wrong                                           synthesized            (at most)  metal
=========================  =========  =========  ==========  ==================================  =====================  =========  ==============  ===============
turnaround_extra_cycle     0          1          2,246       ``start_waited`` output to logic 0  none                   0          yes, rewire     none
staging_copy_late          0          1          2,146       ``reference_load`` output from its  1 inverter             1          yes, rewire     07_07 (11 um)
                                                             data input through an inverter
picture_realign_removed    12         0          141         none                                12 flip-flops, 72      173        yes, with       01_07, 02_08,
                                                                                                 gates, 5 inverters                spare flops     01_09 (12 to
                                                                                                                                                   18 um)
columns_not_exchanged      0          0          1           none                                1 gate                 4          yes             07_05 (11 um)
next_fetch_early           0          0          157         one AND5 output to logic 0          610 gates,             1,849      no, as          07_07, 06_08
                                                             (99 pins)                           11 inverters                      synthesized     (11, 20 um)
=========================  =========  =========  ==========  ==================================  =====================  =========  ==============  ===============

Cell counts by unit move by up to a few hundred cells between the good and
each faulted synthesis, in units that the fault does not touch, because the
synthesis restructures for timing across unit borders. They are given for
completeness and say little about the fix.

3.1 turnaround_extra_cycle
--------------------------

The fault adds the register ``u_sequencer.start_waited`` and makes every job
start wait for it. In the faulted netlist its output drives one pin, input B
of the OR2 that forms the job start. Driving that pin from logic 0 (a tie,
or the OR2's other input) makes all 2,246 wrong sink pins right, so the fix
is a rewire and uses no spare cell. The register stays, unread.

================================  ===============================================
Item                              Run B
================================  ===============================================
Registers removed                 none
Registers added                   ``u_sequencer.start_waited``
Registers whose next state        2,051 (the reference file, 1,950, and the
differs                           sequencer's job state)
Cells, good to faulted            72,234 to 72,493 (+259), area +1.4 um2
Cells removed by class, good      flop -1, inverter -202, buffer -41, 2-input
less faulted                      gate -193, 3+ input gate +106, AOI21/OAI21
                                  +342, other AOI/OAI +55, AO22 +109, other
                                  AO/OA -331, XOR/XNOR -91, adder -12
Fix                               one pin from logic 0
Place in release 1.1 (run A)      (101.95, 92.20) um in ``u_sequencer``, by
                                  ``fetch_sent`` (100.90, 92.48),
                                  ``previous_reached`` (101.38, 91.40),
                                  ``fetch_complete`` (100.74, 92.75) and
                                  ``issue_valid`` (101.98, 89.78)
================================  ===============================================

3.2 staging_copy_late
---------------------

The fault registers the staging copy's load, so the staging array reaches
the reference file one cycle late. The added register
``u_sequencer.reference_load`` drives 33 pins in ``u_reference``. Driving its
output net from an inverter on its own data input (the AND2 output
``u_sequencer._05707_``) makes all 2,146 wrong sink pins right. The fix is a
rewire around the extra register with one spare inverter, and it puts the
start of a job back into the same cycle as the load, as release 1.1 has it.
Run B reports::

    Sink pins whose function differs: 2146
      rewire: u_sequencer.reference_load (QN) driven from net u_sequencer._05707_ through an inverter puts 2146 right
    Sink pins left for new logic: 0

================================  ===============================================
Item                              Run B
================================  ===============================================
Registers removed                 none
Registers added                   ``u_sequencer.reference_load``
Registers whose next state        1,951 (the reference file, 1,950, and
differs                           ``u_edge_sums.staged_loaded``)
Cells, good to faulted            72,234 to 72,458 (+224), area +0.1 um2
Cells removed by class, good      flop -1, inverter -115, buffer +23, 2-input
less faulted                      gate -241, 3+ input gate -45, AOI21/OAI21
                                  +268, other AOI/OAI +44, AO22 +78, other AO/OA
                                  -91, XOR/XNOR -197, adder +53
Fix                               one spare inverter, 33 loads moved with the net
Place in release 1.1 (run A)      (103.79, 86.00) um, where release 1.1 computes
                                  the load, by ``u_reference.request_staged``
                                  (104.84, 85.19), ``u_sequencer.flight_last[6]``
                                  (101.55, 90.59) and ``u_sequencer.current_active``
                                  (101.33, 98.42)
================================  ===============================================

3.3 picture_realign_removed
---------------------------

The fault sets the picture distance of the realignment to zero. Synthesis
then drops the picture number of the residual skid buffer (both entries) and
of the sequencer's allocation entry, 12 flip-flops, with the subtraction and
compare and their load multiplexers. The input ports ``res_picture[3:0]``
become unread. The fix needs 12 spare flip-flops and about 72 gates and 5
inverters as synthesized (at most 173 cells of the mix with the flops),
mostly AO32 load multiplexers and the control terms of the realignment. It
is fixable in metal if one island near the west edge holds that logic. Run B
reports::

    Registers removed by the fault (12): u_residual_buffer.main_data[] x4; u_residual_buffer.spare_data[] x4; u_sequencer.alloc[] x4
    Input ports no longer read: res_picture[0], res_picture[1], res_picture[2], res_picture[3]
    Sink pins whose function differs: 141
    Sink pins left for new logic: 141
    The fix must supply 12 flip-flops, 72 gates and 5 inverters for polarity, 10.24 um2 as synthesized, at most 173 cells of the spare mix

================================  ===============================================
Item                              Run B
================================  ===============================================
Registers removed                 ``u_residual_buffer.main_data[132:129]``,
                                  ``u_residual_buffer.spare_data[132:129]``,
                                  ``u_sequencer.alloc[16:13]``
Registers added                   none
Registers whose next state        141 (129 data bits of the residual skid
differs                           buffer through its control, and the
                                  realignment state of ``u_residual`` and
                                  ``u_sequencer``)
Input ports no longer read        ``res_picture[3:0]``
Cells, good to faulted            72,234 to 73,763 (+1,529), area +143.2 um2
Cells removed by class, good      flop +12, inverter -121, buffer -79, 2-input
less faulted                      gate -350, 3+ input gate -527, AOI21/OAI21
                                  +64, other AOI/OAI +41, AO22 +23, other AO/OA
                                  -555, XOR/XNOR -44, adder +7
New logic by function             AO32 18, AO21 4, OR2 4, NOR2 3, AND3 3, AO331 3,
                                  OA211 3, NAND2 2, AND2 1, AND4 1, AO221 1, AO33 1,
                                  AOI21 1, MAJ 1, OA22 1, OA33 1, OA332 1, OAI21 1,
                                  OR3 1, XNOR2 1, inverters 20
Fix                               12 SDFHx1, 72 gates, 5 inverters for polarity
                                  (10.2 um2 as synthesized, at most 173 mix
                                  cells), 4 port buffers (section 4)
Place in release 1.1 (run A)      removed registers at x 9.5 to 14.6 um,
                                  y 106.8 to 112.7 um; new logic about
                                  (17.87, 110.86) um, by
                                  ``u_residual_buffer.main_data[128]``
                                  (14.12, 108.41), ``u_sequencer.alloc[0]``
                                  (17.31, 115.16) and ``u_residual.first_due``
                                  (23.57, 110.30); port buffers of
                                  ``res_picture`` at x 1.1 to 2.2 um,
                                  y 104.9 to 105.4 um
================================  ===============================================

3.4 columns_not_exchanged
-------------------------

The fault loads ``request_by_columns`` with 0, so a job computed by columns
fills the reference file without exchanging left and above. The register
stays, and only its next state differs. The fix rebuilds its load
multiplexer, one AO32 as synthesized, from a spare AO22 and an inverter,
with the fetched flag that the faulted netlist still carries.

================================  ===============================================
Item                              Run B
================================  ===============================================
Registers removed                 none
Registers added                   none
Registers whose next state        ``u_reference.request_by_columns``
differs
Cells, good to faulted            72,234 to 72,606 (+372), area +2.9 um2
Cells removed by class, good      inverter -469, buffer -17, 2-input gate +32,
less faulted                      3+ input gate -65, AOI21/OAI21 +502, other
                                  AOI/OAI +42, AO22 +20, other AO/OA -284,
                                  XOR/XNOR -127, adder -6
Fix                               1 gate (at most 4 mix cells)
Place in release 1.1 (run A)      (119.23, 75.20) um in ``u_reference``, by
                                  ``request_by_columns`` (119.66, 71.95) and
                                  ``load_staged_top`` (119.74, 77.62)
================================  ===============================================

3.5 next_fetch_early
--------------------

The fault offers the next job's fetch in stage E, one cycle early, and the
fetched entry is then taken from the next queue slot. Against release 1.2 the
best rewire drives one AND5 output (the early offer into the fetch request)
from logic 0, which puts 99 of the 157 wrong sink pins right. The other 58
are the fetched entry's fields in ``u_reference`` (position, size, counts,
corner and flags) and ``u_sequencer.fetch_sent``. This synthesis folds the
early slot into the queue read select, so no single faulted net carries the
early offer there, and the estimate rebuilds the head entry's read with 610
gates and 11 inverters (78.7 um2 as synthesized, at most 1,849 mix cells).
That is more than one island can hold, so the fault is not fixable in metal
as synthesized. The estimate is an upper bound, and a fix at the select
decode was not searched. Against release 1.1 (run A), whose synthesis keeps
the early term as one AND3 of ``queue_count``, driving that net from logic 1
puts 156 pins right and one OA21 with an inverter rebuilds
``fetch_sent``'s input.

================================  ===============================================
Item                              Run B
================================  ===============================================
Registers removed                 none
Registers added                   none
Registers whose next state        155 (the fetched sums and moments of
differs                           ``u_edge_sums``, the request fields of
                                  ``u_reference``, ``u_sequencer.fetch_sent``)
Cells, good to faulted            72,234 to 72,964 (+730), area +85.2 um2
Cells removed by class, good      inverter -137, buffer -47, 2-input gate -89,
less faulted                      3+ input gate +57, AOI21/OAI21 +167, other
                                  AOI/OAI -84, AO22 +26, other AO/OA -392,
                                  XOR/XNOR -220, adder -11
Fix                               one pin from logic 0, 610 gates, 11 inverters
                                  (run A: one net to logic 1, 1 gate, 1 inverter)
Place in release 1.1 (run A)      (101.92, 92.48) um in ``u_sequencer``, by
                                  ``fetch_sent`` (100.90, 92.48),
                                  ``fetch_complete`` (100.74, 92.75) and
                                  ``u_reference.state[0]`` (105.87, 92.20); run
                                  B's new logic lies in ``u_reference`` about
                                  ``left_first`` (122.2 to 122.8, 42.8 to
                                  46.0) um
================================  ===============================================

4 Notes and open points
=======================

The residual picture inputs lose their port buffers in a build of
``picture_realign_removed``. A floorplan session of the layout tool that
read each netlist, made the outline and ran ``buffer_ports`` left
``res_picture[0]`` to ``[3]`` without a load in the faulted netlist, while
the good netlist got one buffer each (``input235`` to ``input238`` in release
1.1, at x 1.1 to 2.2 um and y 104.9 to 105.4 um). No other input port
becomes unread, so the fix of this fault must also supply four spare buffers
at the west edge, or wire the ports to the new multiplexers directly. These
inputs have a minimum input delay of 0 ps, so the new flip-flops need HB
delay cells for hold in the same island. A sign-off of the faulted build
will also find ``res_picture[3:0]`` unread, which the release configuration
does not allow.

The estimates rest on the synthesis of each faulted RTL. A drill's start
layout is a full build with scan, repair and buffering, so its cells differ
from these netlists, and ``next_fetch_early`` shows that two syntheses of
the same fault can differ by hundreds of gates in what a fix must rebuild.

The functional match is by random simulation over 8,192 patterns and is not
a proof. No fixed netlist was built, no equivalence check was run on one,
and the timing of none of the fixes was checked. Register positions are
those of the release 1.1 placement, before the clock tree and the ECO stage.
