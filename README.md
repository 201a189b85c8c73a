# SATSUMA-IREC

SATSUMA-IREC (`irec`) is the AVS3 luma intra reconstruction unit of an 8K TV
decoder SoC. It splits intra CUs into derived-tree jobs, predicts them from
their reconstructed neighbors with four predictor lanes, adds the residuals and
streams the reconstructed samples to deblocking. It is hardened as one flat
ASAP7 macro at 1.125 GHz with seven SRAM macros. The lane count of 4 follows
the trial synthesis (`runs/place_lanes4.rst`).

![Routed layout of irec at release 1.3](runs/layout.png)

Routed layout of release 1.3 (`make layout_picture` on the build of `make
signoff` in a clean clone of commit 4429c83).

## Targets

The table lists the specification's targets against release 1.3, commit
4429c83: `make signoff` in a clean clone (signoff_1_3), in
[runs/signoff_release_1_3.rst](runs/signoff_release_1_3.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, lock 3 of 3, with the project's own checks passing; release run SIGNOFF PASS, 31 checks, record 22 of 22 | signoff_1_3 |
| Setup at SS, 0.63 V, 100 C, 1.125 GHz, `func` | slack of 0 or more | +30.9 ps, TNS 0 | signoff_1_3 |
| Hold at SS, TT and FF, both modes | slack of 0 or more | +4.6 ps (FF, both modes) | signoff_1_3 |
| Subpartition turnaround | at most 10 cycles | 10 cycles, case `turnaround_kinds` | bench run `workload` in signoff_1_3 |
| 32x32 CU without split | at most 1024 / lanes cycles (256) | 255 cycles | bench run `workload` in signoff_1_3 |
| 16x16 CU in four 16x4 parts | at most 256 / lanes + 40 cycles (104) | 91 cycles | bench run `workload` in signoff_1_3 |
| Global routing over the window network | no overflow, demand at most 85% of the window region's tracks on M2 to M5 | no overflow; M2 15.5%, M3 22.5%, M4 30.8%, M5 18.5% | signoff_1_3 |
| Outline | 50,021.0 to 50,022.0 um2 | 250.020 x 200.070 um, 50,021.5 um2, with release 1.1's LEF byte for byte | signoff_1_3 |
| Port registers from the mean clock arrival | within 30 ps | within 28.0 ps (`clk` at SS) | signoff_1_3 |
| Static IR drop | at most 3% on each rail | 0.70%, an estimate (typical-only SRAM view) | signoff_1_3 |
| SLVT share | at most 32% of cells | 8.9% of 84,722 cells | signoff_1_3 |
| Placed cells | about 50,000 | 84,722 in the final DEF, 2,047 of them spares, 72,720 synthesized | signoff_1_3 |
| Register to the nearest spare island | about 25 um | at most 21.1 um | signoff_1_3, section 4 |

## Build and sign-off

The main targets, which write under `build/`, are listed in the table.

| Command | Result |
|---|---|
| `make synth`, `floorplan`, `place` (default), `cts` | synthesized netlist, then outline, macros, pins, power grid and spare cell islands, then placement with scan stitching, then clock trees with setup and hold repair |
| `make route_global`, `route`, `eco`, `finish` | global route with the congestion report over the window network, detailed route, repair on extracted wires, then the final DEF, database, netlist, SDC, SPEF and GDS |
| `make views`, `make handoff` | hand-off views (GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF), and the LEF and Liberty models copied into `views/` |
| `make handoff-sdc` | after a sign-off run, the hand-off SDC of each mode at SS and FF, with the reference pins that the run used (`SIGNOFF_OUT`, `build/signoff/full` by default) |
| `make signoff` | rebuild from a clean build folder to GDS and views, then sign-off, the hand-off SDCs and the project's own checks. The design is signed off only when it gives `SIGNOFF PASS` with those checks passing, and until then each miss stands in `tb/pending` |
| `make fixability` | each planted fault synthesized and compared with the RTL by register and net function; its record is of release 1.2's RTL |
| `make drill-d1`, `make drill-d2`, `make drill-d3` | metal-only ECO drills on release 1.2's layout, run at commit 4761c23: a drill's base built in `build/drill_dN/base` and the ECO in `build/drill_dN/eco`, then `signoff run signoff/drill_dN.toml` (for D3, `D3_PATCH` names the attempt). Their patches in `eco/` do not apply to release 1.3's RTL, which needs none of them |

Further targets check the outline, views and hand-off SDCs (`make
check-outline`, `make check-views`, `make check-handoff-sdc`), run early sign-off (`make early`), draw pictures and reports
(`make picture`, `make layout_picture`, `make worst_paths`, `make
register_arrays`), and build the C reference model and its cases (`make -C
model`, with `cases`, `check` and `range`). The testbench is
`tests/run_bench.sh`, with `make check-bench-cases` for its bad input. The unit
tests are run by `make unit-control`, `make unit-periphery`, `make
unit-prediction`, `make unit-write-queue`, `make unit-revision`, `make
unit-counts` and, on a netlist, `make revision-netlist`.

Test command: `make ci`, which `.ci/run` calls after installing its packages.
It runs sign-off's `lock`, `design`, `bench`, `coverage` and `mutants` checks,
the testbench with its bad input, every unit test in `tests/unit/` on the RTL
(the control, periphery and prediction tests at 4 and 8 lanes, and the write
queue, revision and counts tests with their bad inputs), the flow to the
placed design with its checks, equivalence and early sign-off, and the
four-state and scan shift simulations. `make revision-netlist` is not part of
it. It ends with the line `N passed, N failed`, and each
check has its own target in `checks.mk`.

## Tools

The project needs the installed `signoff` command (`signoff help`), which is
its sign-off, configured in `signoff/`. The synthesis, place-and-route,
simulation and equivalence tools are listed in
[tools/README.rst](tools/README.rst) with their versions and the step each one
runs. The open tools used besides are OpenROAD for layout pictures, Verilator
for the testbench, GCC and make for the reference model, and Python 3 for the
project's checks. The flow reads the ASAP7 platform of OpenROAD-flow-scripts
from `$FLOW_HOME`, whose default is set in `tools/tools.mk`.

## Status

Release 1.3 (commit 4429c83) is signed off: `make signoff` in a clean clone
beside the lock of the limits gave `SIGNOFF PASS irec: 30 passed` with the
project's own checks, the hand-off SDC check among them, passing
(`runs/signoff_release_1_3.rst`), and the release run on the same build
at 7184f7c gave `SIGNOFF PASS irec: 31 passed` with lock 3 of 3 and
record 22 of 22. It repairs three faults of release 1.2, each with a test that
fails on release 1.2:

| Fault of release 1.2 | Repair | Test |
|---|---|---|
| a register access in progress at a core reset acknowledged with its effect lost | acknowledge withdrawn at edge E0, bank held until the front end drops its request (Block Specification 3.3) | bench run `reset_edges` (10 of 305 checks failed on 1.2), register unit test cases `reset_across_access` (552 of 5,856 trials) and `reset_after_acknowledge` |
| `PICTURES` and `CUS` counted inside the stream buffers | counted at the port handshakes | `make unit-counts` (9 of 30 reads on 1.2) |
| hand-off SDCs that source a file outside the repository | one SDC for each mode at SS and FF with sign-off's reference pins (`make handoff-sdc`) | `make check-handoff-sdc` (fails on 1.2's SDC) |

CI at 3f01af7 passed 19 of 19 steps in 811 s in a clean clone
(`runs/ci_time.rst`, section 7). The metal-only drills and their patches in
`eco/` are for release 1.2's layout and run at commit 4761c23; drill D3
stays open in `tb/pending` (`runs/drill_d3.rst`).

These weaknesses of release 1.3 are known:

- Hold at FF is +4.6 ps in both modes, below the plan's floor of +5.9 ps,
  between two gated branches of the window network's clock
  (`runs/signoff_release_1_3.rst`, section 3).
- The `clk` port registers lie within 28.0 ps of the mean at SS, 2 ps inside
  the limit of 30 ps (9.6 ps at release 1.2).
- The specification's estimate of about 50,000 placed cells is not met: of
  the 84,722 placed cells, 72,720 come from synthesis and 2,047 are spares
  (`runs/area_study.rst` gives the cells by unit).
- DRC is sampled on 110 of 546 windows and LVS traces connectivity only. The
  SRAM has a typical view only, so figures that involve it are estimates.
- Two mutants survive in the draw of all modules (28 of 30 caught) and one
  in control logic (19 of 20). Survivor 9, the bank's hold flags held in
  reset, is not caught by the locked top-level testbench; the register unit
  test catches it. Survivor 106, in reconstruction's last-beat logic, was
  not shown to change an output (`runs/ci_time.rst`, section 7).
- The planted early-fetch fault is caught by sign-off's own bench through
  wrong samples. The fetch probe of the same order runs only in the bench
  script.
- The AVS3 decoding process's intra prediction clause was not at hand, so the
  reference file's size is derived from the model and the computation
  directions (Luma Intra Prediction, section 3.5).

## Repository

| Path | Contents |
|---|---|
| `doc/` | block specification, interface, unit interfaces, prediction, integration notes, design review and release notes |
| `rtl/` | SystemVerilog of the block, one module per file |
| `model/` | C reference model and test case generator |
| `tb/` | top-level testbench and simulation models of kit cells |
| `tests/cases/` | test cases written by the project |
| `tests/faults/` | faults planted by sign-off, each caught by the testbench |
| `eco/` | patches of the metal-only ECO drills |
| `tests/unit/` | unit testbenches |
| `constraints/` | timing constraints of the functional and shift modes |
| `flow/` | layout scripts, from floorplan to the hand-off views and the metal-only ECO stage, and the revision tie cells that synthesis reads |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the specification's limits |
| `views/` | hand-off LEF and Liberty at SS and FF, written by `make handoff` |
| `tools/` | tool commands, synthesis script and tool versions |
| `runs/` | run table, run records and the sign-off record |
| `design.json` | design description read by sign-off |

The releases with their comparison tables, the drills, the fixability of the
planted faults and the RTL freeze tables are in
[doc/release_notes.rst](doc/release_notes.rst).
