===============
CI time by step
===============

1 Result
========

CI was run as it runs on a landing, ``bash .ci/run`` in a clean clone with
an empty HOME and an empty build folder, once before and once after its
steps were set to run side by side. The run before, at commit 9fdfdb6, ran
the 15 steps one after another and took 880 s. The run after, at 9fdfdb6
with ``checks.mk`` as committed in a36a3c7, took 461 s. Both ended with ``15 passed,
0 failed`` and both are within the aim of 20 minutes. ``.ci/run`` itself is
unchanged. A later run of the same kind at commit e128d33, beside drill
D3's whole sign-off, passed 15 of 15 in 413 s.

The command was this, with the kit and flow variables passed through:

.. code-block:: sh

   env -i HOME=$(mktemp -d) PATH=$PATH FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk \
       PYTHON_EXE=/opt/eda/bin/python3 LANG=C.UTF-8 bash .ci/run

2 Steps
=======

The steps, their checks and the pass rule are the same as before. Every
step runs, one failure fails CI, and the steps after the placement are
reported as failed, not run, when it fails. The steps that need no layout
(the function sign-off, the testbench with probes, the unit tests) start at
once beside the placement. The steps after it start together when it ends.
Two builds are shared instead of being made by whichever step comes first:

* The placed netlist and the cell models are built once after the
  placement, before the equivalence proof and the netlist simulations
  start.
* The testbench with probes is built once in ``build/tb``. Its bad-input
  case waits for it and reuses the build (3 s).

Steps after the placement take its database as built (``make -o``), so the
stage hashes are not rewritten by several calls at once.

The table gives the wall time of each step (``build/flow/ci/steps.txt``),
and for the run after, the time from the start of CI at which the step
started.

======================  ==========  =========  ===========
Step                    Before (s)  After (s)  Started (s)
======================  ==========  =========  ===========
``signoff-function``    239         449        0
``bench-probes``        318         458        0
``check-bench-cases``   5           3          458
``unit-write-queue``    27          44         0
``unit-revision``       1           1          0
``place``               62          111        0
``check-placed``        3           9          111
``equivalence-placed``  31          61         113
``early``               169         259        111
``check-floorplan``     4           8          111
``check-outline``       1           2          111
``check-slvt``          1           1          111
``fourstate``           1           3          113
``scanshift``           1           5          113
``check-cases``         17          39         113
all                     880         461
======================  ==========  =========  ===========

The placed netlist and cell models took 2 s after the placement. Each step
takes longer beside the others than alone, because the steps share the
cores and the function sign-off runs on 7 cores instead of 15.

3 Threads and load
==================

The function sign-off takes 7 cores, the placement its 8 in global and
detailed placement, and the testbench and unit test builds 2 each. After
the placement, early sign-off runs its six modes and corners at once for
about a minute and then one audit, and the equivalence proof takes 4
threads. The shares are set in ``checks.mk`` (``CI_FUNCTION_JOBS``,
``CI_BENCH_JOBS``, ``CI_EQUIVALENCE_THREADS``).

Other sign-off, synthesis and equivalence runs shared the 15 cores during
both runs. The
table gives the load average over one minute, sampled every minute before
and every 30 s after. It includes CI itself.

======  ==========  ========  ===========
Run     At start    At end    Range
======  ==========  ========  ===========
before  5.81        10.67     5.6 to 13.6
after   9.13        12.96     9.1 to 23.4
======  ==========  ========  ===========

An earlier run of this change, under a load of 5.5 to 21.0, took 405 s
with the same bound.

4 Where the time goes
=====================

The testbench with probes bounds the run. Its build compiles one generated
C++ file of 14 MB (``build/tb/obj/Virec_tb___024root__0.cpp``) on one core,
which took 428 s of the step's 458 s, so more build jobs do not shorten it.
The function sign-off ends 9 s earlier (mutants 446 s), and the placement
with early sign-off after it takes 370 s. Shortening the run further needs
that file split into smaller ones in the testbench's build script
(``tests/run_bench.sh``), which this change does not touch.

5 Failing steps
===============

A scratch clone with ``tests/cases/checks/slvt_over.def`` replaced by a
copy of ``floorplan_good.def`` made the SLVT case pass on a bad input. Every other step still ran,
and CI failed with exit code 2. These lines are from that run:

.. code-block:: text

   FAIL  slvt_over: the check passed on a bad input
   FAIL   check-cases            46 s     110 s  build/flow/ci/check-cases.log
   ci: 523 s in all
   14 passed, 1 failed

A second scratch clone with an ``error`` command at the top of
``flow/place_global.tcl`` ran ``make ci`` with seven of the steps. The
placement failed and the steps after it were reported as failed, not run:

.. code-block:: text

   PASS   unit-revision           0 s       0 s  build/flow/ci/unit-revision.log
   FAIL   place                  35 s       0 s  build/flow/ci/place.log
   FAIL   check-placed            0 s      35 s  not run, placement failed
   FAIL   early                   0 s      35 s  not run, placement failed
   1 passed, 6 failed

Neither change was kept.

6 Notes
=======

The mutant scores were the same in both runs, 29 of 30 caught (96.7%) and
19 of 20 in control (95%). The survivors differed. Before, mutant 15 (the
read enable of residual bank 0 held at 1) survived. After, the sign-off command
set it aside by its rule for RAM idle pins and drew mutant 31 (the clock of a
sample clock gate inverted), which survived. Mutant 104 survived in both. All other
step results, including the 27 bad-input cases, the early sign-off items and
the equivalence verdict, were the same.

7 Unit tests in CI
==================

At 3f01af7 CI gained the steps ``unit-control``, ``unit-periphery`` and
``unit-prediction``, which start when the equivalence proof ends, and
``unit-counts``. In a clean clone with an empty HOME, beside a sign-off run
of ``--only slack,clocks,electrical,crossings`` on 6 jobs, ``.ci/run``
passed 19 of 19 steps in 811 s, within the aim of 1,200 s. The load average
rose from 4.4 to 8.0 over the run. Lines of the run:

.. code-block:: text

   PASS   signoff-function      716 s       0 s  build/flow/ci/signoff-function.log
   PASS   bench-probes          805 s       0 s  build/flow/ci/bench-probes.log
   PASS   unit-counts             7 s       0 s  build/flow/ci/unit-counts.log
   PASS   unit-control          221 s     306 s  build/flow/ci/unit-control.log
   PASS   unit-periphery        235 s     306 s  build/flow/ci/unit-periphery.log
   PASS   unit-prediction       141 s     306 s  build/flow/ci/unit-prediction.log
   PASS   early                 532 s     195 s  build/flow/ci/early.log
   ci: 811 s in all
   19 passed, 0 failed

The testbench build still bounds the run (805 s here, against 413 to 461 s
without the sign-off run beside it). The function sign-off's mutant draw on
the repaired RTL caught 28 of 30 (93.3%, at least 85%) and 19 of 20 in
control (95%, at least 70%). Survivor 9 holds the register bank's hold flags
in their handshake reset (``handshake_reset_n`` stuck at 0 in the process of
``u_registers.closing``), so a core reset no longer holds the bank. The
top-level testbench, which is locked, does not catch it. The register unit
test does: on a copy of the RTL with that change, its case
``reset_across_access`` failed with accesses acknowledged at ``reg_clk``
edge E0+3 and lost, and ``reset_after_acknowledge`` failed too, 2,792
errors in all. Survivor 15 is the read enable of residual bank 0 held at 1,
as before, and survivor 106 a tile flag of reconstruction's last-beat
logic held at 1.
