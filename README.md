# SATSUMA-IREC

SATSUMA-IREC (`irec`) is the AVS3 luma intra reconstruction unit of an 8K TV
decoder SoC. It splits intra CUs into derived-tree jobs, predicts them from
their reconstructed neighbors with four predictor lanes, adds the residuals
and streams the reconstructed samples to deblocking. It is hardened as one
flat ASAP7 macro at 1.125 GHz with seven SRAM macros. The lane count of 4
follows the trial synthesis (`runs/place_lanes4.rst`).

![Routed layout of irec](runs/layout.png)

## Status

The design is routed to GDS and is not signed off: the first whole sign-off
run passed 27 checks and failed the RTL comparison, which stands in
`signoff/pending` (`runs/signoff_first.rst`). The table lists the targets of
the specification against the figures measured, with the RTL commit and the
run in `runs/` that gave each one.

| Target | Limit | Measured | RTL | Run |
|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 1.125 GHz, `func` | slack of 0 or more | +21.9 ps, TNS 0 | 02568d9 | signoff_first |
| Hold at SS and FF, both modes | slack of 0 or more | +3.2 ps (FF), +12.0 ps (SS) | 02568d9 | signoff_first |
| Subpartition turnaround | at most 10 cycles | 10 cycles | 76d34c2 | bench run `workload` (case `turnaround`) |
| 32x32 CU without split | at most 1024 / lanes cycles (256) | 255 cycles | 02568d9 | bench run `workload` |
| 16x16 CU in four 16x4 parts | at most 256 / lanes + 40 cycles (104) | 91 cycles | 02568d9 | bench run `workload` |
| Global routing over the window network | no overflow, demand at most 85% of the window region's tracks on M2 to M5 | no overflow, at most 31.9% (M4); 30.1% on 76d34c2 | 02568d9 | floorplan_dataflow |
| Port registers from the mean clock arrival | within 30 ps | within 5.5 ps on the final wires | 02568d9 | signoff_first |
| Static IR drop | at most 3% on each rail | 0.61% on VDD, an estimate (typical-only SRAM view) | 02568d9 | signoff_first |
| SLVT share | at most 32% of cells | 18.0% of the final cells | 02568d9 | signoff_first |
| Placed cells | about 50,000 | 97,499 after placement, 101,937 final, taps and fillers aside | 02568d9 | place_lanes4, signoff_first |
| Utilization of the outline | 47% at the scan netlist | 48.6% of the free area after placement, 259.2 x 207.4 um | 02568d9 | place_lanes4 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass, `rtl` fails (pending) | 02568d9 | signoff_first |

The block is 1.8 times the plan's 50,000 cells at 4 lanes. The reference
builder and the edge statistics hold 38% of them and do not shrink with the
lane count (`runs/place_lanes4.rst`).

## RTL freeze

The RTL is frozen at commit 02568d9 (`LANES` = 4). The outline is fixed with
it at 259.200 x 207.360 um (53,748 um2), the size at which the frozen scan
netlist (15,429 um2 of cells and 9,831 um2 of SRAMs) fills 47% at an aspect of
1.25 (`flow/floorplan.tcl`). Later RTL changes need a reason from a report, a
review finding or a failing test.

Changes after the freeze, each with its reason:

| Commit | Change | Reason |
|---|---|---|
| 76d34c2 | the lazy corner samples of the reference builder are assigned by a fixed index (first tried as 474715c) | sign-off's RTL comparison read the rotation by a variable index as a loop and found 639 corner-store register bits differing from the netlist (`runs/signoff_first.rst`); a first try overflowed the global route by 29 tracks on the old floorplan (`runs/route_rtl_fix.rst`) and was taken back until the floorplan gave the window network room |
| 2ef9ec0 | the reference file holds 195 entries (a lower side of 66, the corner, an upper side of 128) instead of 264, and the window's one-side region takes the last entry where it runs past the file | sign-off's RTL comparison found 620 registers of entries 0 to 61 with no partner in the netlist; no mode reads them or entries 257 to 263 (`make -C model range`), and synthesis had left 63 clock gates without a load, none after the change (`runs/synth_reference_file.rst`) |
| 312d66a | the sequencer counts the available above-right and below-left 4x4 units with a four-level prefix AND and a thermometer-to-binary step, in place of a chain of sixteen conditional increments | the worst placed path ran through the serial count, 31 stages (`runs/place_lanes4.rst`, section 4), and on the data-flow floorplan it kept only +10.7 and +11.3 ps at placement on the frozen RTL, within 15 ps of the period (`runs/floorplan_dataflow.rst`); on the synthesized netlist the path falls from 32 to 27 stages and from 800 to 712 ps with ideal clocks and no wires |

## Tools

The project needs the installed `signoff` command (`signoff help`), which is
its sign-off, configured in `signoff/`. Only its `SIGNOFF PASS` counts as
signed off. The synthesis, place-and-route, simulation and equivalence tools
are listed in [tools/README.rst](tools/README.rst) with their versions and the
step each one runs. The open tools used besides are OpenROAD for layout
pictures, Verilator for the testbench, GCC and make for the reference model,
and Python 3 for the project's checks. The flow reads the ASAP7 platform of
OpenROAD-flow-scripts from `$FLOW_HOME`, whose default is set in `tools/tools.mk`.

## Build

Every target writes under `build/`, which is not part of the repository.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist and cell count by unit |
| `make floorplan` | outline, macros, keep-out, pins, power grid and scan flip-flops |
| `make place` (default) | global placement, scan stitching and detailed placement |
| `make cts` | clock trees, SRAM clock lead, setup and hold repair |
| `make route_global` | global route and the congestion report over the window network |
| `make route` | detailed route |
| `make eco` | repair on extracted wires of what still fails |
| `make finish` | fillers, final DEF, database, netlist, SDC, SPEF and the GDS |
| `make views` | hand-off views: LEF abstract and Liberty at SS and FF |
| `make picture`, `make layout_picture` | pictures of the placed and routed design, and of the placed cells by unit (`runs/floorplan.png`) |
| `make early` | early sign-off of the placed design |
| `make signoff` | rebuild from a clean build folder to GDS and views, then sign-off and the project's own checks |
| `make -C model` | C reference model and its programs |
| `make -C model cases` | the generated test cases in `tests/cases/` |
| `make -C model check` | the model run on every case against its expected beats |
| `make -C model range` | reference file entries read by every mode and job shape |
| `tests/run_bench.sh` | top-level testbench, every run, with the throughput figures, the reference index table and the turnaround by kind of job change |
| `make check-bench-cases` | the reference index check of the testbench, shown failing on a narrowed range |
| `make -C tests/unit/periphery` | unit tests of the residual buffer, line buffer, registers and skid buffer |
| `make -C tests/unit/control` | loop test of the control and reference units at three traffic settings |
| `make -C tests/unit/control dr5_fault` | the reference file hold check of the loop test, shown failing on a forced entry |
| `tests/unit/prediction/run.sh` | prediction pipeline against the model's prediction |

## Checks

Test command: `make ci`, which `.ci/run` calls after installing its packages.

It runs sign-off's `lock`, `design`, `bench`, `coverage` and `mutants` checks,
the testbench with its reference index and turnaround probes and the probe's
bad input, the flow to the placed design, the placed design check, the equivalence of the
placed netlist with the RTL, early sign-off of the placed DEF, the floorplan
and scan check, the SLVT share, the four-state and scan shift simulations, and
the bad inputs of `tests/cases/checks` on which each of the project's checks
must fail. It ends with the line `N passed, N failed`. Each check also has its
own target in `checks.mk`.

## Repository

| Path | Contents |
|---|---|
| `doc/` | block specification, interface, unit interfaces, prediction, integration notes and design review |
| `rtl/` | SystemVerilog of the block, one module per file |
| `model/` | C reference model and test case generator |
| `tb/` | top-level testbench and simulation models of kit cells |
| `tests/cases/` | test cases written by the project |
| `tests/faults/` | faults planted by sign-off, each caught by the testbench |
| `tests/unit/` | unit testbenches |
| `constraints/` | timing constraints of the functional and shift modes |
| `flow/` | layout scripts, from floorplan to the hand-off views |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the specification's limits |
| `tools/` | tool commands, synthesis script and tool versions |
| `runs/` | run table, run records and the sign-off record |
| `design.json` | design description read by sign-off |
