# SATSUMA-IREC

SATSUMA-IREC (`irec`) is the AVS3 luma intra reconstruction unit of an 8K TV
decoder SoC. It splits intra CUs into derived-tree jobs, predicts them from
their reconstructed neighbors with four predictor lanes, adds the residuals
and streams the reconstructed samples to deblocking. It is hardened as one
flat ASAP7 macro at 1.125 GHz with seven SRAM macros. The lane count of 4
follows the trial synthesis (`runs/place_lanes4.rst`).

![Routed layout of irec at release 1.2](runs/layout.png)

![Placed cells of irec by unit at release 1.2, with the spare cell islands in black, the macros, keep-out, pins and the regions of the reference file and window network](runs/floorplan.png)

Both pictures are of release 1.2, drawn by `make layout_picture` from the
build of commit 2549778, whose final DEF equals that of `make signoff` in a
clean clone of the same commit byte for byte (`runs/signoff_release_1_2.rst`).
The second shows the placement against the data flow: line banks on the
north edge, the residual banks in the southwest, the reference file and
window network in their columns, and the lanes, edge statistics and
reconstruction to the east (`runs/floorplan_reading.rst` gives which
registers sit where and why). The short black bars are the 73 spare cell
islands, denser at the west inputs, the sequencer and the register bank.
Release 1.1's pictures are kept as `runs/layout_1_1.png`,
`runs/floorplan_1_1.png` and `runs/congestion_1_1.png`, and release 1.0's
as `runs/*_1_0.png`.

## Targets

The table lists the targets of the specification against the figures of
release 1.2, commit 2549778: `make signoff` in a clean clone (named
signoff_1_2 below) and the release run of the sign-off command on the same
build (named release_1_2), both in `runs/signoff_release_1_2.rst`.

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

The specification's estimate of about 50,000 placed cells is not met. The
built block holds 85,103 placed cells, of which 72,557 come from synthesis,
2,047 are spares and the rest come from scan, the clock trees and timing
repair. The area study (`runs/area_study.rst`) gives where release 1.1's
cells lie: the reference builder with its running sums (19,151 synthesized
cells), the four lanes (8,170), the residual unit (7,222), the window
network (6,849), the sequencer (6,514) and the edge statistics (5,564) hold
most of it, and each function that they hold is one that a mode or a job
shape uses.

## Release 1.2

Release 1.2 prepares the block for fixes in metal alone, at release 1.1's
function, throughput, turnaround and timing, on the same outline, pins and
keep-out, so that the SoC takes it without a floorplan change. It adds:

- the read-only register `REVISION` at 0x28, which reads `BASE` = 0x12 in
  bits 15:8 and `METAL` = 0 in bits 7:0, each `METAL` bit a tie cell of its
  own with a tie of the other value placed beside it (Interface
  Specification, section 6, and Block Specification, section 16.1);
- 73 islands of spare cells, 2,047 cells and 222.4 um2: two-input gates,
  inverters, AO22 as the multiplexer, XOR and XNOR, AOI21 and OAI21, delay
  cells for hold and 146 scan flip-flops, stitched into the `clk` chains,
  with a fast SLVT mix on a half-pitch grid in the west input zone (Block
  Specification, sections 16.2 to 16.4);
- a metal-only ECO stage and three drills that rehearse it, each with its
  own make target and sign-off configuration (section 16.5, `eco.mk`,
  `signoff/drill_d*.toml`).

Release 1.2 is commit 2549778. In a clean clone of it, `make signoff`
rebuilt the design from synthesis to GDS and the views and gave `SIGNOFF
PASS irec: 29 passed; not applicable: lock, frozen, antenna, levels,
record`, with the project's own checks passing; the lock check was not
applicable there only because that clone stood outside the project's tree.
The figures it wrote with `--record` are committed in fbce84b. The release
run of the sign-off command on the same build, at fbce84b, gave
`SIGNOFF PASS irec: 31 passed; not applicable: frozen, antenna, levels`,
with the lock, rebuilt and record checks passing, in 74 minutes (`runs/signoff_release_1_2.rst`). Its LEF is release 1.1's,
byte for byte. The pins are placed from release 1.1's LEF
(`flow/pins_1_1.tcl`, generated by `scripts/pins_from_lef.py`), because the
pin placer's places follow the netlist and the first build of 1.2 moved
them.

Hold at FF is +5.8 ps in both modes, 0.1 ps below release 1.1's +5.9 ps,
which the plan names as a floor. The path is `u_window.p2_span[29]` to
`u_window.span[29]`, between two gated branches of the window network's
clock whose skew the spare islands moved (`runs/signoff_release_1_2.rst`,
section 3). Setup at SS in `func` is +30.7 ps, above release 1.1's +28.8 ps.

Release 1.2 is not complete: drill D3 does not pass its sign-off, and drills
D1 and D2 have not had a whole sign-off on the release's spare mix. The
open items stand in `tb/pending` and in section Drills.

### Drills

| Drill | Base | Fix | State |
|---|---|---|---|
| D1 | release 1.2 | `METAL` bit 0 from 0 to 1 (`eco/d1.patch`) | `make -f Makefile -f eco.mk drill-d1` built at fbce84b's tree; `signoff run signoff/drill_d1.toml --only frozen,slack,goals`: frozen 3 of 3, slack 36 of 36, setup +30.7 ps and hold +5.8 ps as the release's, 0 cells added, removed, resized or moved, 2 nets rerouted; goals failed only on the four figures that the bench and size checks give, which `--only` did not run. `REVISION` reads 0x00001201 on its final netlist and the scan shift passes. Whole sign-off not run on this mix (`runs/drill_d1.rst`) |
| D2 | release 1.2 with `tests/faults/picture_realign_removed.patch` | the picture number compare back, with `METAL` 1 (`eco/d2.patch`): 12 spare flip-flops, 86 spare gates, 4 delay cells over 10 islands | same run: frozen and slack pass, setup +34.1 ps at SS, hold +5.0 ps at FF, 0 cells added, removed, resized or moved, 202 nets rerouted (200 touched); `REVISION` reads `METAL` 1 and the scan shift passes on its final netlist. Whole sign-off not run (`runs/drill_d1.rst`, section D2) |
| D3 | release 1.2 with `tests/faults/staging_copy_late.patch` | a rewire around the extra register, with `METAL` 1 (`eco/d3.patch`), one spare inverter | a finding, not rebuilt on the release's mix: setup -216 ps at SS on the earlier try, because the rewire puts the job-start logic ahead of the reference file's load-enable tree, and no metal-only fix was found that meets 1.125 GHz; equiv left 94 lane-product registers undecided (`tb/pending`, `runs/eco_d2_mix.rst`, section on D3) |

After a first candidate on a mix of 65 islands of x1 RVT spares, drill D2
missed setup at SS by 418 ps, so the west input zone now takes a fast mix
on every point of the half-pitch grid (`runs/eco_d2_mix.rst`). That first
candidate was signed off in an earlier checkout whose history did not land
here; its record is not kept, and every figure above is of the release.

### Fixability of the planted faults

Each planted fault was synthesized against release 1.2's RTL and compared
with it by register and by the function of every net
(`runs/fixability.rst`, `make -f Makefile -f fixability.mk fixability`).
The table sums it up, with the spare islands nearest each fix.

| Fault | Registers removed / added | Fix | Fixable in metal | Islands |
|---|---|---|---|---|
| `turnaround_extra_cycle` | 0 / 1 | one pin of the extra register's load to logic 0 | yes, a rewire | none needed |
| `staging_copy_late` | 0 / 1 | the extra register's 33 loads from its data input through a spare inverter | yes, a rewire (drill D3) | 07_07 |
| `picture_realign_removed` | 12 / 0 | 12 flip-flops, about 77 gates, 4 spare buffers or wires at `res_picture[3:0]`, which the faulted build leaves unread | yes, with spare flip-flops (drill D2) | 01_07, 02_08, 01_09 |
| `columns_not_exchanged` | 0 / 0 | one gate | yes | 07_05 |
| `next_fetch_early` | 0 / 0 | one net to logic 0 fixes 99 of 157 wrong pins; the rest needs up to 610 gates as synthesized | no, as synthesized | 07_07, 06_08 |

### Release 1.1 against release 1.2

The table compares release 1.1's release run with release 1.2's
`make signoff` in a clean clone (signoff_1_2).

| Figure | Release 1.1 (16636e3) | Release 1.2 (2549778) | Run for 1.2 |
|---|---|---|---|
| Synthesized cells at 4 lanes | 72,087 | 72,557 | signoff_1_2 |
| Edge statistics, reference builder, window, lanes | 5,564, 19,151, 6,849, 8,170 cells | 5,493, 19,517, 6,770, 8,304 cells | cells by unit of the same build |
| Sequencer, residual, reconstruction, left column, line buffer, registers | 6,514, 7,222, 5,317, 2,844, 3,759, 813 cells | 6,557, 7,228, 5,345, 2,888, 3,787, 815 cells | cells by unit of the same build |
| Spare cells | none | 2,047 in 73 islands, 222.4 um2, 146 of them flip-flops | signoff_1_2, section 4 |
| Placed cells | 81,988 | 85,103 | signoff_1_2 |
| Cell area, SRAM area | 14,701 um2, 9,831.4 um2 | 14,982.7 um2, 9,831.4 um2 | signoff_1_2 |
| Utilization | 49.41% | 49.98% | signoff_1_2 |
| Power at TT on the workload, an estimate | 66.5 mW | 66.29 mW | signoff_1_2 |
| Setup, `func`, SS / TT / FF | +28.8 / +189.8 / +244.7 ps | +30.7 / +168.8 / +232.8 ps | signoff_1_2 |
| Hold, `func`, SS / TT / FF | +24.6 / +12.9 / +5.9 ps | +26.2 / +15.3 / +5.8 ps | signoff_1_2 |
| Setup, `shift`, SS / TT / FF | +197.7 / +428.2 / +556.1 ps | +164.1 / +410.4 / +544.5 ps | signoff_1_2 |
| Hold, `shift`, SS / TT / FF | +24.6 / +12.9 / +5.9 ps | +26.2 / +15.3 / +5.8 ps | signoff_1_2 |
| Turnaround by kind of job change | 8 to 10 within a CU | 10 at most (bench run `workload`) | signoff_1_2 |
| Workload rate | 2.624 samples a cycle | 2.624 samples a cycle | bench run `workload` |
| Congestion over the window region, M2 / M3 / M4 / M5 | 15.1 / 21.9 / 28.7 / 17.7%, no overflow | 14.2 / 22.6 / 29.3 / 18.8%, no overflow | signoff_1_2 |
| Static IR drop, an estimate | 0.67% | 0.74% | signoff_1_2 |
| SLVT share | 9.9% of 81,988 cells | 8.9% of 85,103 cells | signoff_1_2 |
| Wire length | 777,186 um | 778,876 um | signoff_1_2 |
| CI time in a clean clone | 1,914 s, 14 steps | 1,836 s, 15 of 15 steps passed, at fbce84b in a clean clone with an empty HOME, beside the release run | CI log of that clone |

## Release 1.1

Release 1.1 is commit 16636e3, and its figures come from that commit. In a
clean clone of it, `make signoff` rebuilt the design from synthesis to GDS
and the views and gave `SIGNOFF PASS irec: 30 passed; not applicable:
frozen, antenna, levels, record`, with the project's own checks passing. The
release run of the sign-off command that followed on the same build,
`signoff run signoff/irec.toml --release -j 8`, gave `SIGNOFF PASS irec: 31 passed; not applicable: frozen, antenna, levels`
(`runs/signoff_release_1_1.rst`). The commit that records the release
changes documents only.

Release 1.1 recovers area in the units that each job uses for a few cycles,
at the same function, throughput, turnaround and timing. Its RTL is frozen
at 4b578e4 and its outline at 8182116 (next section), and the locked limits
hold the outline as a window of 50,021.0 to 50,022.0 um2. It was closed on
that outline by three changes to the flow, each made at the cause that the
first full pass showed (`runs/pass_1_1.rst`, run B, and `runs/closure_1_1.rst`):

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

No RTL changed after the freeze. The running sums' reliance on the
sequencer's fetch order is now guarded by a probe in every bench run of
`tests/run_bench.sh`, and a sequencer that fetches one cycle sooner is a
planted fault (`tests/faults/next_fetch_early.patch`). Reconstruction's line
buffer write queue, which no traffic at the ports fills, has a unit test
that fills it and kills both open mutants of the second draw
(`tests/unit/periphery/write_queue_tb.sv`, `make unit-write-queue`).

The hand-off views in `views/` are release 1.1's, written by `make handoff`
from run C, and equal those that the release's clean build made, byte for
byte. `runs/signoff.csv` holds the figures written by `--record`, which the
release run found within their bounds. The pending list is empty.

The table compares the two releases.

| Figure | Release 1.0 (0d949b8) | Release 1.1 (16636e3) | Run for 1.1 |
|---|---|---|---|
| Synthesized cells at 4 lanes | 89,493 (1.0's RTL resynthesized) | 72,087 | area_study |
| Edge statistics, reference builder, window, lanes | 18,229, 16,824, 9,198, 8,700 cells | 5,564, 19,151, 6,849, 8,170 cells | area_study |
| Sequencer, residual, reconstruction, left column, line buffer | 7,919, 6,951, 5,403, 4,900, 3,809 cells | 6,514, 7,222, 5,317, 2,844, 3,759 cells | area_study |
| Placed cells | 103,335 | 81,988 | signoff_release_1_1 |
| Cell area, SRAM area | 16,740 um2, 9,831.4 um2 | 14,701 um2, 9,831.4 um2 | signoff_release_1_1 |
| Outline | 259.200 x 207.360 um, 53,747.7 um2 | 250.020 x 200.070 um, 50,021.5 um2 | signoff_release_1_1 |
| Power at TT on the workload, an estimate | 69.5 mW | 66.5 mW | signoff_release_1_1 |
| Setup, `func`, SS / TT / FF | +19.2 / +188.5 / +235.9 ps | +28.8 / +189.8 / +244.7 ps | signoff_release_1_1 |
| Hold, `func`, SS / TT / FF | +15.4 / +12.3 / +4.8 ps | +24.6 / +12.9 / +5.9 ps | signoff_release_1_1 |
| Setup, `shift`, SS / TT / FF | +256.9 / +468.4 / +584.3 ps | +197.7 / +428.2 / +556.1 ps | signoff_release_1_1 |
| Hold, `shift`, SS / TT / FF | +15.4 / +9.9 / +2.3 ps | +24.6 / +12.9 / +5.9 ps | signoff_release_1_1 |
| Turnaround by kind of job change (registered rows) | 8 to 10 within a CU, from 17 CU to CU, from 15 picture to picture | the same | bench script, every run |
| Workload rate | 2.624 samples a cycle | 2.624 samples a cycle | bench run `workload` |
| Congestion over the window region, M2 / M3 / M4 / M5 | 17.2 / 21.8 / 31.7 / 15.6%, no overflow | 15.1 / 21.9 / 28.7 / 17.7%, no overflow | signoff_release_1_1 |
| Static IR drop, an estimate | 0.72% | 0.67% | signoff_release_1_1 |
| SLVT share | 18.8% of 103,335 cells | 9.9% of 81,988 cells | signoff_release_1_1 |
| Wire length | 963,580 um | 777,186 um | signoff_release_1_1 |
| CI time in a clean clone | 1,690 s (the CI of the landing that recorded 1.0) | 1,914 s, 14 steps, with 6 jobs beside the release run | signoff_release_1_1, section 5 |

Closed in release 1.1: hold at FF now has +5.9 ps in both modes, where a
scan link's derated branches left +3.2 ps; setup at SS rose from +23.9 to
+28.8 ps; the die-area goal is a window around the fixed outline; the
running sums' fetch order is guarded and its fault planted; both mutants of
the line buffer write queue are killed by a unit test; the floorplan is read
against the data flow with two placement trials (`runs/floorplan_reading.rst`);
and the hand-off views, integration notes and record are release 1.1's.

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

## Release 1.0

Release 1.0 is commit 0d949b8, and its figures come from that
commit. In a clean clone of it, `make signoff` rebuilt the design from
synthesis to GDS and the views and gave `SIGNOFF PASS irec: 30 passed` with
the project's own checks passing; the release run of the sign-off command
that followed on the same build, `signoff run signoff/irec.toml --release`,
gave `SIGNOFF PASS irec: 31 passed; not applicable: frozen, antenna, levels`
(`runs/signoff_release.rst`). Its figures, written with `--record`, were in
`runs/signoff.csv` at that commit. The commit differs from d059b7e, the closure design, only
in documents, run records and a report script, and both gave the same
figures. The release run passed again on the same build at f3f2975, the
commit that records the release (`SIGNOFF PASS irec: 31 passed`).

Closed in this release: the RTL comparison passes, the reference file holds
only the 195 entries that a mode reads and no cell is left without a load,
the window network has its own region in a floorplan drawn from the data
flow, and the congestion target is measured over that region
(`runs/floorplan_dataflow.rst`). Its hand-off LEF and Liberty models and
integration notes are in `views/` and `doc/integration.rst` at that commit. The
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
  so the layout keeps 12 ps of hold margin at the data inputs.
- DRC is sampled on 110 of 546 windows, LVS traces connectivity only, and the
  SRAM has a typical view only, so its figures are estimates.
- The AVS3 decoding process's intra prediction clause was not at hand, so
  the reference file's size is derived from the model and the computation
  directions (Luma Intra Prediction, section 3.5).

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

## RTL freeze

### Release 1.2

Release 1.2 keeps release 1.1's frozen RTL but for one change, whose
reason is the plan of release 1.2: without it no fix in metal alone could
be told apart by software.

| Commit | Change | Reason |
|---|---|---|
| 6bcd951 | the read-only register `REVISION` at 0x28, `BASE` 0x12 from the package and `METAL` from eight `irec_metal_tie` instances | release 1.1 reads 0 at 0x28 like any unmapped address, so neither release 1.2 nor a later metal-only change could be told apart (design review ER-1) |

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
| `make floorplan` | outline, macros, keep-out, pins, power grid, scan flip-flops and the spare cell islands |
| `make check-outline` | the fixed outline against the outline rule for release 1.1's frozen scan netlist, whose outline release 1.2 keeps |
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
| `make unit-revision` | the `REVISION` register read at 0x28 to 0x2B on the RTL, and the same test expecting `METAL` 1, which must fail |
| `make revision-netlist` | the `REVISION` test on a placed or final netlist (`PLACED_NETLIST`, `REVISION_METAL`) |
| `make -f Makefile -f fixability.mk fixability` | each planted fault synthesized and compared with the release RTL by register and net function, with what its metal fix needs |
| `make -f Makefile -f eco.mk drill-d1` (`-d2`, `-d3`) | a metal-only ECO drill: its base built by the flow in `build/drill_dN/base`, the ECO in `build/drill_dN/eco`; then `signoff run signoff/drill_dN.toml` (with `--record` the first time, since the record check needs the drill's rows in `runs/signoff.csv`) |
| `make -C tests/unit/control` | loop test of the control and reference units at three traffic settings |
| `make -C tests/unit/control dr5_fault` | the reference file hold check of the loop test, shown failing on a forced entry |
| `tests/unit/prediction/run.sh` | prediction pipeline against the model's prediction |

## Checks

Test command: `make ci`, which `.ci/run` calls after installing its packages.

It runs sign-off's `lock`, `design`, `bench`, `coverage` and `mutants` checks,
the testbench with its reference index, turnaround, queue and fetch probes
and the index probe's bad input, the unit test of reconstruction's line
buffer write queue and its bad input, the `REVISION` unit test and its bad
input, the flow to the placed design, the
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
