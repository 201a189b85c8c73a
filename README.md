# SATSUMA-IREC

SATSUMA-IREC (`irec`) is the AVS3 luma intra reconstruction unit of an 8K TV
decoder SoC. It splits intra CUs into derived-tree jobs, predicts them from
their reconstructed neighbors with four predictor lanes, adds the residuals
and streams the reconstructed samples to deblocking. It is hardened as one
flat ASAP7 macro at 1.125 GHz with seven SRAM macros. The lane count of 4
follows the trial synthesis (`runs/place_lanes4.rst`).

![Routed layout of irec at release 1.0](runs/layout.png)

![Placed cells of irec by unit, with the macros, keep-out, pins and the regions of the edge statistics, reference file and window network](runs/floorplan.png)

Both pictures are of release 1.0, the signed-off design. The second, drawn
from the placed database by `make layout_picture`, shows the placement
against the data flow: line banks on the north edge, the residual banks in
the southwest, and the edge statistics, reference file and window network in
their columns, with the lanes and reconstruction to the east. The first full
pass of release 1.1 on its smaller outline is pictured in
`runs/pass_1_1_layout.png` and `runs/pass_1_1_floorplan.png`.

## Targets

The table lists the targets of the specification against the figures of
release 1.0, commit 0d949b8, with the run in `runs/` that gave each.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass, pending list empty | signoff_release |
| Setup at SS, 0.63 V, 100 C, 1.125 GHz, `func` | slack of 0 or more | +19.2 ps, TNS 0 | signoff_release |
| Hold at SS, TT and FF, both modes | slack of 0 or more | +2.3 ps (`shift`, FF), +4.8 ps (`func`, FF) | signoff_release |
| Subpartition turnaround | at most 10 cycles | 10 cycles, case `turnaround` | bench run `workload` |
| 32x32 CU without split | at most 1024 / lanes cycles (256) | 255 cycles | bench run `workload` |
| 16x16 CU in four 16x4 parts | at most 256 / lanes + 40 cycles (104) | 91 cycles | bench run `workload` |
| Global routing over the window network | no overflow, demand at most 85% of the window region's tracks on M2 to M5 | no overflow; M2 17.2%, M3 21.8%, M4 31.7%, M5 15.6% | signoff_release |
| Outline | 53,747.0 to 53,748.5 um2 | 259.200 x 207.360 um, 53,747.7 um2 | signoff_release |
| Port registers from the mean clock arrival | within 30 ps | within 7.0 ps | signoff_release |
| Static IR drop | at most 3% on each rail | 0.72%, an estimate (typical-only SRAM view) | signoff_release |
| SLVT share | at most 32% of cells | 18.8% of 103,335 cells | signoff_release |
| Placed cells | about 50,000 | 103,335 in the final DEF, 89,486 synthesized | signoff_release |

## Release 1.0

Release 1.0 is commit 0d949b8, and its figures come from that
commit. In a clean clone of it, `make signoff` rebuilt the design from
synthesis to GDS and the views and gave `SIGNOFF PASS irec: 30 passed` with
the project's own checks passing; the release run of the sign-off command
that followed on the same build, `signoff run signoff/irec.toml --release`,
gave `SIGNOFF PASS irec: 31 passed; not applicable: frozen, antenna, levels`
(`runs/signoff_release.rst`). Its figures, written with `--record`, are in
`runs/signoff.csv`. The commit differs from d059b7e, the closure design, only
in documents, run records and a report script, and both gave the same
figures. The release run passed again on the same build at f3f2975, the
commit that records the release (`SIGNOFF PASS irec: 31 passed`).

Closed in this release: the RTL comparison passes, the reference file holds
only the 195 entries that a mode reads and no cell is left without a load,
the window network has its own region in a floorplan drawn from the data
flow, and the congestion target is measured over that region
(`runs/floorplan_dataflow.rst`). The hand-off LEF and Liberty models are in
`views/`, and the integration notes are in `doc/integration.rst`. The
turnaround and congestion figures are in one section of the Block
Specification (section 14), and four planted faults of the block's own
hazards are each caught by the testbench (`tests/faults/`, sign-off's
`faults` check).

Open, with their reasons in the documents named:

- The block is about twice the plan's 50,000 cells at 4 lanes. The edge
  statistics and the reference builder, which do not shrink with the lane
  count, hold 38% of it (`runs/place_lanes4.rst`).
- Five mutants survived in sign-off's draw on release 1.0's RTL, each traced
  and none reachable at 4 lanes. The planted fault of one more sequencer
  cycle per job is caught by the `backpressure` run and not by the turnaround
  limit, because the largest turnaround stays 10 with it (Block
  Specification, section 15.3).
- The testbench's runs take 30 to 53 s together, depending on the load of
  the machine. Above 40 s the sign-off command notes that its gate-level
  simulation and mutant runs slow down; the release run, with 8 jobs, took
  53 s and noted it.
- Hold margins are thin at FF: +2.3 ps in `shift` and +4.8 ps in `func`.
  The FF Liberty model reads port hold about 10 ps worse than flat timing,
  so the layout keeps 12 ps of hold margin at the data inputs
  (`doc/integration.rst`, section 6).
- DRC is sampled on 110 of 546 windows, LVS traces connectivity only, and the
  SRAM has a typical view only, so its figures are estimates.
- The AVS3 decoding process's intra prediction clause was not at hand, so
  the reference file's size is derived from the model and the computation
  directions (Luma Intra Prediction, section 3.5).

## Release 1.1, in progress

Release 1.1 recovers area in the units that each job uses for a few cycles,
at the same function, throughput, turnaround and timing, and is not signed
off yet. Its RTL is frozen (next section) and has had a first full pass on
its own outline (`runs/pass_1_1.rst`). Closure and the release follow as
work of their own, once the outline is in the locked limits. The area study
(`runs/area_study.rst`) gives the baseline, the breakdown by function, the
estimate of each change before it was made, and the result.

The table gives the figures of release 1.1 so far against those of release
1.0, with the run that gave each.

| Figure | Release 1.0 (0d949b8) | Release 1.1 so far | Run |
|---|---|---|---|
| Synthesized cells at 4 lanes | 89,493 (same script, resynthesized) | 72,087 (target at most 73,000) | area_study |
| Synthesized cells at 8 lanes | 109,788 at the first synthesis (fc7cc05) | 90,839 | area_study |
| Placed cells | 103,335 | 82,294 | pass_1_1 |
| Outline | 259.200 x 207.360 um, 53,747.7 um2 | 250.020 x 200.070 um, 50,021.5 um2 | pass_1_1 |
| Setup at SS, `func`, final layout | +19.2 ps | +23.9 ps, TNS 0 | pass_1_1 |
| Hold, worst of SS, TT and FF, both modes | +2.3 ps | +3.2 ps (FF, both modes) | pass_1_1 |
| Global routing over the window network | no overflow; M2 17.2%, M3 21.8%, M4 31.7%, M5 15.6% | no overflow; M2 15.4%, M3 21.6%, M4 29.3%, M5 17.8% | pass_1_1 |
| Overflow over the whole die | 0 | 0 (1 track before the final route had a session of its own) | pass_1_1 |
| Subpartition turnaround | 10 cycles | 10 cycles, case `turnaround_kinds` | bench run `workload` |
| Workload rate | 2.624 samples a cycle | 2.624 samples a cycle | bench run `workload` |
| Static IR drop | 0.72% | 0.66%, an estimate (typical-only SRAM view) | pass_1_1 |
| SLVT share | 18.8% | 9.5% of 82,294 cells | pass_1_1 |
| Power at TT on the workload | 69.5 mW | 66.6 mW, an estimate | pass_1_1 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, 29 checks pass, `rebuilt` and `record` open (below) | pass_1_1 |

The edge statistics now take their side sums and first moments from running
sums that the reference builder forms as the file is written, so they no
longer sum all 128 edge positions for every segment, and they no longer end
most of the worst setup paths (3 of the 20 worst, against 16 at release
1.0). Terms that only a paired segment at 8 lanes uses exist only at 8
lanes, write inputs that never write an entry are gone, the window network
captures the whole reference file, the left column is read in four banks,
and the sequencer writes its coded map by decoded rows and columns. The
turnaround by kind of job change, CU to CU and picture to picture is the
same as at release 1.0 in every bench run.

Open in release 1.1:

- Release 1.1 is not signed off. The sign-off of its first full pass gave
  `SIGNOFF OPEN irec: 29 passed; open: rebuilt, record`. `rebuilt` fails
  because `views/` keeps release 1.0's hand-off LEF and Liberty until
  release 1.1 is closed, and `record` because `runs/signoff.csv` keeps
  release 1.0's figures. Both stand in `tb/pending`.
- The locked die-area goal is still a ceiling at release 1.0's outline. The
  outline of release 1.1 goes into the locked limits as a narrow window
  before closure starts.
- 82,294 placed cells are still 1.6 times the plan's 50,000.
- Hold at FF is thin: +3.2 ps in both modes, on a scan input of a residual
  bank's read register.
- Two mutants survive in sign-off's draw and change no output. A second draw
  leaves two in reconstruction's line buffer write queue that the unit test
  `write_queue` kills but the bench cannot reach, because no traffic at the
  ports fills the line buffer's queue (Block Specification, section 15.2).
- A staged job's running sums are loaded on the edge that moves its first
  segment into P1, and the next fetch may clear the accumulators on that same
  edge. This holds because the sequencer offers the next fetch no earlier
  than the cycle after a job starts. A sequencer change that accepted it one
  cycle sooner would corrupt the sums, and no assertion guards it
  (`doc/units.rst`, section 6).
- The testbench's runs take 38 to 50 s, and sign-off notes its runs above 40
  s. DRC is sampled on 110 of 546 windows, LVS traces connectivity only, and
  the SRAM has a typical view only, as at release 1.0.

## RTL freeze

### Release 1.1

The RTL of release 1.1 is frozen at commit 4b578e4 (`LANES` = 4). The
outline is fixed with it in commit 8182116 at 250.020 x 200.070 um
(50,021.5 um2), the size at which the frozen scan netlist (13,668.2 um2 of
cells at scan size and 9,831.4 um2 of SRAMs) fills 47% at an aspect of 1.25,
rounded up to whole sites and rows (`flow/floorplan.tcl`; `make
check-outline` holds the two equal). The keep-out, one fifth of the height
widened to whole sites and rows, is 40.014 x 40.230 um at the northeast
corner. The first full pass on this outline called for no RTL change
(`runs/pass_1_1.rst`, section 4). Later RTL changes need a reason from a
report, a review finding or a failing test.

Every RTL change of release 1.1 has its reason in the area study
(`runs/area_study.rst`, sections 2 and 3, with the change's name there).

| Commit | Change | Reason |
|---|---|---|
| 5fba896 | the package names `SEGMENT_LINES`, 2 at 8 lanes and 1 at 4 | area study E2, W1: terms of a paired segment are generated only at 8 lanes |
| a6030ad, 1ca1d21, 858c378 | side sums and first moments formed as the reference file is written (`irec_edge_sums`), loaded once a job; chunks copied and summed in halves of eight to fit the clock | area study E1: the P1 sums of all 128 positions, 7,370 cells, recomputed every segment |
| e42471f | second-line terms of the edge statistics only at 8 lanes | area study E2 |
| 9039753 | plane slope from M1 - (size/2) M0 times one small constant a size | area study E3 |
| a52b9a2, ef8f857 | write inputs that never write an entry removed from the reference file, staging array and corner store; reconstruction registers only the left column and corner writes that 4 lanes make | area study R1, R2 |
| 2ca8838 | left column read in four banks of units modulo 4, then a rotation | area study L1 |
| 3e9e40e | left column rows take a second write sample only at 8 lanes | area study L2 |
| aaf5472, b3a316b, 3e7d248 | window captures the whole reference file as its region; second-line terms and the offset-8 tap only at 8 lanes | area study W1 |
| 9df3091 | sequencer's coded map written by decoded rows and columns, with the map reads from registers | area study S1 |
| ffe5fc8, 4b578e4 | a shared pad input for every reference file entry, tried and taken back | area study section 4: the entry's write became the worst synthesis path (-199.3 ps) and the block grew to 73,597 cells |

### Release 1.0

The RTL of release 1.0 was frozen at commit 02568d9 (`LANES` = 4). The
outline was fixed with it at 259.200 x 207.360 um (53,748 um2), the size at
which that scan netlist (15,429 um2 of cells and 9,831 um2 of SRAMs) filled
47% at an aspect of 1.25.

Changes after that freeze, each with its reason:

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
| `make check-outline` | the fixed outline against the outline rule for the scan netlist |
| `make place` (default) | global placement, scan stitching and detailed placement |
| `make cts` | clock trees, SRAM clock lead, setup and hold repair |
| `make route_global` | global route and the congestion report over the window network |
| `make route` | detailed route |
| `make eco` | repair on extracted wires of what still fails |
| `make finish` | fillers, final DEF, database, netlist, SDC, SPEF and the GDS |
| `make views` | hand-off views: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF and the SDC of both modes |
| `make handoff` | copies the LEF and both Liberty models into `views/` |
| `make check-views` | reads the views as the SoC would: pins, keep-out, supply pins and port margins |
| `make worst_paths` | the 20 worst setup paths of the final layout at SS, by unit |
| `make register_arrays` | the placed register arrays of the residual unit and reconstruction, by cluster, with what feeds and reads each |
| `make picture`, `make layout_picture` | pictures of the placed and routed design, and of the placed cells by unit (`runs/floorplan.png`) |
| `make early` | early sign-off of the placed design |
| `make signoff` | rebuild from a clean build folder to GDS and views, then sign-off and the project's own checks |
| `make -C model` | C reference model and its programs |
| `make -C model cases` | the generated test cases in `tests/cases/` |
| `make -C model check` | the model run on every case against its expected beats |
| `make -C model range` | reference file entries read by every mode and job shape |
| `tests/run_bench.sh` | top-level testbench, every run, with the throughput figures, the reference index table, the turnaround by kind of job change and the peak levels of both line buffer write queues |
| `make check-bench-cases` | the reference index check of the testbench, shown failing on a narrowed range |
| `make -C tests/unit/periphery` | unit tests of the residual buffer, line buffer, registers, skid buffer and reconstruction's line buffer write queue |
| `make unit-write-queue` | the write queue test held full at 4 and 8 lanes, and its run with one expected write changed, which must fail |
| `make -C tests/unit/control` | loop test of the control and reference units at three traffic settings |
| `make -C tests/unit/control dr5_fault` | the reference file hold check of the loop test, shown failing on a forced entry |
| `tests/unit/prediction/run.sh` | prediction pipeline against the model's prediction |

## Checks

Test command: `make ci`, which `.ci/run` calls after installing its packages.

It runs sign-off's `lock`, `design`, `bench`, `coverage` and `mutants` checks,
the testbench with its reference index, turnaround, queue and fetch probes
and the index probe's bad input, the unit test of reconstruction's line
buffer write queue and its bad input, the flow to the placed design, the
placed design check, the equivalence of the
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
| `views/` | hand-off LEF and Liberty at SS and FF, written by `make handoff` |
| `tools/` | tool commands, synthesis script and tool versions |
| `runs/` | run table, run records and the sign-off record |
| `design.json` | design description read by sign-off |
