# SATSUMA-IREC

SATSUMA-IREC (`irec`) is the AVS3 luma intra reconstruction unit of an 8K TV
decoder SoC. It splits intra CUs into derived-tree jobs, predicts them from
their reconstructed neighbors with four predictor lanes, adds the residuals and
streams the reconstructed samples to deblocking. It is hardened as one flat
ASAP7 macro at 1.125 GHz with seven SRAM macros. The lane count of 4 follows
the trial synthesis (`runs/place_lanes4.rst`).

![Routed layout of irec at release 1.2](runs/layout.png)

Routed layout of release 1.2 (`make layout_picture`, commit 2549778), whose
final DEF equals that of `make signoff` in a clean clone, byte for byte.

## Targets

The table lists the specification's targets against release 1.2, commit
2549778: `make signoff` in a clean clone (signoff_1_2) and the release run of
the sign-off command on the same build (release_1_2), both in
[runs/signoff_release_1_2.rst](runs/signoff_release_1_2.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks in `make signoff`; SIGNOFF PASS, 31 checks in the release run, record 22 of 22, lock 3 of 3 | signoff_1_2, release_1_2 |
| Setup at SS, 0.63 V, 100 C, 1.125 GHz, `func` | slack of 0 or more | +30.7 ps, TNS 0 | signoff_1_2 |
| Hold at SS, TT and FF, both modes | slack of 0 or more | +5.8 ps (FF, both modes) | signoff_1_2 |
| Subpartition turnaround | at most 10 cycles | 10 cycles, case `turnaround_kinds` | bench run `workload` in signoff_1_2 |
| 32x32 CU without split | at most 1024 / lanes cycles (256) | 255 cycles | bench run `workload` in signoff_1_2 |
| 16x16 CU in four 16x4 parts | at most 256 / lanes + 40 cycles (104) | 91 cycles | bench run `workload` in signoff_1_2 |
| Global routing over the window network | no overflow, demand at most 85% of the window region's tracks on M2 to M5 | no overflow; M2 14.2%, M3 22.6%, M4 29.3%, M5 18.8% | signoff_1_2 |
| Outline | 50,021.0 to 50,022.0 um2 | 250.020 x 200.070 um, 50,021.5 um2, with release 1.1's LEF byte for byte | signoff_1_2 |
| Port registers from the mean clock arrival | within 30 ps | within 9.6 ps | signoff_1_2 |
| Static IR drop | at most 3% on each rail | 0.74%, an estimate (typical-only SRAM view) | signoff_1_2 |
| SLVT share | at most 32% of cells | 8.9% of 85,103 cells | signoff_1_2 |
| Placed cells | about 50,000 | 85,103 in the final DEF, 2,047 of them spares, 72,557 synthesized | signoff_1_2 |
| Register to the nearest spare island | about 25 um | at most 21.2 um | signoff_1_2, section 4 |

## Build and sign-off

The main targets, which write under `build/`, are listed in the table.

| Command | Result |
|---|---|
| `make synth`, `floorplan`, `place` (default), `cts` | synthesized netlist, then outline, macros, pins, power grid and spare cell islands, then placement with scan stitching, then clock trees with setup and hold repair |
| `make route_global`, `route`, `eco`, `finish` | global route with the congestion report over the window network, detailed route, repair on extracted wires, then the final DEF, database, netlist, SDC, SPEF and GDS |
| `make views`, `make handoff` | hand-off views (GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF, SDC of both modes), and the LEF and Liberty models copied into `views/` |
| `make signoff` | rebuild from a clean build folder to GDS and views, then sign-off and the project's own checks. The design is signed off only when it gives `SIGNOFF PASS` with those checks passing, and until then each miss stands in `tb/pending` |
| `make fixability` | each planted fault synthesized and compared with the release RTL by register and net function |
| `make drill-d1`, `make drill-d2`, `make drill-d3` | a metal-only ECO drill (for D3, `D3_PATCH` names the attempt, `eco/d3.patch` by default), its base built in `build/drill_dN/base` and the ECO in `build/drill_dN/eco`, then `signoff run signoff/drill_dN.toml` (with `--record` the first time, since the record check needs the drill's rows in `runs/signoff.csv`) |

Further targets check the outline and views (`make check-outline`, `make
check-views`), run early sign-off (`make early`), draw pictures and reports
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

Release 1.2 (commit 2549778) is signed off. `make signoff` in a clean clone
gave `SIGNOFF PASS irec: 29 passed` with the project's own checks passing,
and the release run on the same build gave `SIGNOFF PASS irec: 31 passed`
with lock 3 of 3 and record 22 of 22 (`runs/signoff_release_1_2.rst`). The
views in `views/` are release 1.2's, and its LEF is release 1.1's byte for
byte. The figures below come from runs on drill builds of commit 67f78c8,
whose flow and RTL are those of the release.

| Item | State | Run |
|---|---|---|
| Drill D1, `METAL` bit 0 by a metal-only change | closed: `SIGNOFF PASS irec-d1: 30 passed`, record 22 of 22, frozen 3 of 3, 0 cells added, removed, resized or moved | `signoff run signoff/drill_d1.toml` at df69ca9 (`runs/drill_d1.rst`) |
| Drill D2, the realignment fault mended with 12 spare flops and 86 gates | closed: `SIGNOFF PASS irec-d2: 30 passed`, record 22 of 22, setup +34.1 ps, hold +5.0 ps, 0 cells changed | `signoff run signoff/drill_d2.toml` at bd06285, after the `--record` run at ca0b9fe (29 passed) (`runs/drill_d1.rst`) |
| Drill D3, the late staging copy | open (`irec-d3:slack`): setup -241.6 ps at SS with the best of three attempts; `SIGNOFF OPEN irec-d3: 28 passed; open: slack` on the rewire, equivalence included (`irec-d3:equiv` closed) | `--only slack` runs at 67f78c8 and ca0b9fe, whole run with `--record` at e128d33 (`runs/drill_d3.rst`) |
| Fixability of the planted faults, with fixes at 1.125 GHz | closed: rerun at 67f78c8 | `make fixability` (`runs/fixability.rst`) |
| CI time | closed: 461 s in a clean clone, against the aim of 1,200 s (880 s before) | `runs/ci_time.rst` |

Drill D3's fix restores the function but cannot meet 1.125 GHz in metal
alone. The base's load tree of the reference file leaves about 100 ps after
the launching registers for any cone that drives it, and the fix that keeps
the late register as the tree's root needs a compare in 15 spare gates over
islands 19 to 42 um apart. A fix at speed needs fast spare islands beside
the sequencer, a change of the base for a release 1.3, which was not
started. The Block Specification, section 16.6, gives which classes of
fault the islands fix at speed.

These weaknesses of release 1.2 are known:

- Hold at FF is +5.8 ps in both modes, 0.1 ps below the plan's floor of +5.9
  ps, between two gated branches of the window network's clock
  (`runs/signoff_release_1_2.rst`, section 3).
- The specification's estimate of about 50,000 placed cells is not met. Of the
  85,103 placed cells, 72,557 come from synthesis, 2,047 are spares and the
  rest from scan, the clock trees and timing repair. The area study
  (`runs/area_study.rst`) gives the cells by unit, and every function that the
  units hold is one that a mode or a job shape uses.
- DRC is sampled on 110 of 546 windows and LVS traces connectivity only. The
  SRAM has a typical view only, so figures that involve it are estimates.
- Two mutants survive in each draw (29 of 30 killed over all modules, 19 of
  20 in control logic). The draw of sign-off's function checks in CI changed
  with their job count (7 since a36a3c7, 15 before), and a different mutant
  survived (`runs/ci_time.rst`, section 6). The two of release 1.1's draw
  change no output (Block Specification, section 15.2).
- The planted early-fetch fault is caught by sign-off's own bench through wrong
  samples. The fetch probe of the same order runs only in the bench script, and
  was seen to fail on the fault in a copy of the project, not in a sign-off
  run.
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
