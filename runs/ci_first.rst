===============================
First CI run from a fresh clone
===============================

1 Result
========

``.ci/run`` was run end to end in a fresh clone of commit 7db3853 (RTL
commit 02568d9), with an empty home folder, an empty build folder and
``CI_JOBS=4``. It took 21 min 9 s and ended with ``9 passed, 1 failed``. The
one failure was the sign-off step, whose mutant check passed but refused the
pending row that listed the mutant score as a miss. The row was removed in
commit 9bff16f. Every other step passed. A second run, in a fresh clone of
commit 949da60 with the same settings, took 17 min 16 s and ended with
``10 passed, 0 failed`` and exit code 0.

The command was this:

.. code-block:: sh

   git clone /work/main /tmp/ciclone && cd /tmp/ciclone
   HOME=$(mktemp -d) CI=true CI_JOBS=4 bash .ci/run

2 Steps
=======

The table gives the wall time of each step of both runs at four jobs, while
other work shared the machine. CI itself runs with one job for each core, so
the sign-off, placement and equivalence steps are expected to take less
there. Early sign-off runs its timing one mode and corner at a time and does
not speed up with more jobs.

======================  =======  =======  =====================================
Step                    First    Second   Result of the first run
======================  =======  =======  =====================================
packages                7 s      5 s      installed
``signoff-function``    465 s    383 s    lock, design and bench pass;
                                          mutants 26 of 30 (86.7%) and 14 of
                                          20 in control (70%)
``place``               150 s    123 s    97,107 cells, worst setup slack
                                          +5.4 ps
``check-placed``        9 s      9 s      both modes pass
``equivalence-placed``  113 s    111 s    equivalent to the RTL
``early``               476 s    365 s    lock, placement, exceptions,
                                          constrained and sdc pass, 90,162
                                          timed endpoints
``check-floorplan``     8 s      6 s      26 of 26 items pass
``check-slvt``          1 s      2 s      14.1% SLVT (13,684 of 97,107 cells)
``fourstate``           3 s      2 s      no unknown control output, RTL and
                                          netlist
``scanshift``           4 s      3 s      16 chains, 1,565 cycles, no mismatch
``check-cases``         32 s     27 s     20 of 20 cases as expected
all                     1,261 s  1,031 s
======================  =======  =======  =====================================

The control mutant score is exactly at its bar of 70%, so one more survivor
in control logic fails CI.

3 Scan chain trace
==================

Before this run the floorplan and scan check traced no chain
(`place_second`_), because the ports now have buffers between ``scan_in``
and the gate with ``scan_en``, and ``scan_out`` is driven by a NOR with the
inverted ``scan_en``. The trace now passes through buffers, inverters and
any gate whose other inputs lie on the ``scan_en`` tree, and compares each
chain with the stitch report that the shift simulation reads.

=====================  ===========================  ===========================
Item                   Before                       After
=====================  ===========================  ===========================
scan chains            0 traced, ``scan_in[0]``     16 traced
                       ends nowhere after 0 flops
chain clocks           0 on clk, 0 on reg_clk       15 on clk, 1 on reg_clk
flops on chains        0 of 24,026                  21,624 of 21,624, lengths
                                                    80 to 1,437
chain report           not checked                  16 chains as listed
=====================  ===========================  ===========================

4 Bad inputs
============

``make check-cases`` ran each case of ``tests/cases/checks``. Every check
failed on its bad input with the item it was made for, and passed on the
good inputs. The lines below are from the run.

.. code-block:: text

   PASS  floorplan_keepout_cell: FAIL  keep-out cells  1 cells in the 25.6 um square: tail_3
   PASS  floorplan_pin_side: FAIL  pin edges  40 pins on their edge, 1 wrong res_valid(south)
   PASS  floorplan_broken_chain: FAIL  scan chains  15 chains traced; scan_in[7] ends nowhere after 1 flops
   PASS  floorplan_chain_clock: FAIL  chain clocks  16 on clk, 0 on reg_clk, 0 mixed
   PASS  slvt_over: FAIL  SLVT share  49.0% of 98 cells (LVT 0, RVT 50, SLVT 48; limit 32%)
   PASS  placed_unmatched: FAIL  constraints: get_ports rec_sample* finds nothing
   PASS  placed_unclocked: FAIL  timing setup: There is 1 unclocked register/latch pin.
   PASS  placed_macro_overlap: FAIL  macro: u_line_bank0.u_macro overlaps u_line_bank1.u_macro
   PASS  placed_open_supply: FAIL  supply pins: 1 supply pins unconnected, such as _10129_/VDD
   PASS  fourstate_no_reset: ERROR: tests/fourstate/fourstate_tb.sv:252: fourstate: FAIL
   PASS  scanshift_skip_flop: ERROR: tests/scanshift/scanshift_tb.sv:163: scanshift: FAIL

A first form of the four-state testbench waited for ready without a limit,
so the run without the reset hung and printed one error a cycle. Its waits
now end after 64 cycles, a watchdog stops it after 10,000 cycles, and only
the first ten unknown outputs are printed.

5 Not checked
=============

CI proves the placed netlist against the RTL. The synthesized netlist has
its own target, ``make equivalence-synth``, which was not part of this run. The
equivalence check and early sign-off are tools and have no bad input here.
The floorplan check reads no routed wires yet, so its layer item judges only
the flow's ``set_routing_layers`` settings and a DEF's routed nets when there
are any.

.. _place_second: place_second.rst
