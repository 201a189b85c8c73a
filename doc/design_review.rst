==========================
SATSUMA-IREC Design Review
==========================

1 Findings
==========

The plan was reviewed against the requirements before design work started, by
working concrete cases through it and recomputing its budgets. Findings DR-1
to DR-13 come from that review. Findings R2-1 to R2-3 come from a second
review of the plan, and their fixes added the picture numbers, the
first-of-picture tag bit and the per-mode computation direction. Section 2
holds the review of the area recovery of release 1.1. Every fix below is
part of the Block Specification or the Interface Specification. The
table lists each finding with the case that fails, its severity, the fix and
the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Modes that use both edges give each lane its own tap position and
       phase. In an 8x8 CU in mode 15, row 7 needs taps over 15 samples at
       three phases, so one short span with a shared phase predicts modes 13
       to 23 wrongly.
     - high
     - The window network delivers one contiguous span per segment, and each
       lane selects its own four taps and phase within it.
     - bench runs ``review`` (case ``both_edges``) and ``modes``
   * - DR-2
     - The decoding process predicts the three-quarter part of an asymmetric
       split as three transform blocks, each from the one before. Predicting
       a 12x16 part of a 16x16 nLx2N CU in one piece gives its right columns
       the wrong left reference.
     - high
     - Every derived-tree CU becomes four quarter-size jobs with the mode of
       their part, and residuals arrive job by job.
     - bench run ``splits`` (case ``asymmetric``)
   * - DR-3
     - One saved corner sample cannot serve two pending CUs. In a 32x32
       split into 16x32 halves with the left half split again, the first
       16x16 block overwrites the corners of both the block below it and
       the right half.
     - high
     - A corner store of 65 samples per CTU, indexed by 4x4 diagonal and
       written by every reconstructed 4x4 unit.
     - bench run ``review`` (case ``corner``), unit test ``control`` (every
       job's reference file checked on random partitions)
   * - DR-4
     - Steep modes project past the reference file. A 64x64 CU in mode 3
       needs above samples up to 241 at its last row, against 128 held.
     - high
     - Indexes past the last sample of a side are clamped to it, as the
       decoding process pads, and the window network puts the last sample
       in place of every span entry past it.
     - bench runs ``review`` (case ``long_sides``) and ``modes`` (case
       ``long_modes``), with the reference index probe of
       ``tests/run_bench.sh``: every entry read lies in the file and in the
       job's sides, for every mode at every job size (Block Specification,
       section 15.1)
   * - DR-5
     - Writing a job's edges back while it runs overwrites references it
       still reads. A 32x32 CU in four 8x32 parts in mode 15 reads left
       samples 6 to 9 at row 30, after rows 6 to 9 have replaced them.
     - high
     - The next job's edges go to a staging array, copied into the reference
       file in the cycle after the last line reaches R.
     - bench run ``splits`` (case ``writeback``), unit test ``control``
       (every job's reference file checked, and a check that no entry of
       the file changes from a job's first segment in the issue register to
       its last, at 4 and 8 lanes), fault run ``make -C tests/unit/control
       dr5_fault`` (the corner entry inverted during job 40 is reported)
   * - DR-6
     - A core reset alone leaves the residual stream out of step. After a
       reset in the middle of a CU, its remaining beats are taken as the
       start of the next CU, and every later CU mismatches.
     - high
     - ``res_first`` marks each picture's first beat, and after a reset both
       streams are discarded up to a picture boundary.
     - bench run ``core_reset`` (a reset of 1 to 20 cycles mid-picture with
       both streams offering), unit test ``residual``
   * - DR-7
     - Counted on output rows after the transpose, a 16x16 CU in four 16x4
       parts computed by columns shows 17 cycles between parts, although the
       loop takes 9.
     - high
     - The turnaround is counted on register R in computation order. The
       10-cycle target is unchanged.
     - bench run ``splits`` (case ``writeback``, 16x16 CUs in four 16x4
       parts in modes 24 to 32), bench run ``workload`` (monitor against
       the output port, and case ``turnaround``, the largest turnaround,
       held to 10), and the turnaround probe of ``tests/run_bench.sh``
       (Block Specification, section 14)
   * - DR-8
     - A 2.0 ns budget on scan ports in ``func`` leaves about -1.2 ns on the
       15 ``clk`` chains, and ``scan_in`` reaches the scan input arc of every
       first flip-flop.
     - medium
     - Scan ports pass AND gates with ``scan_en`` and are held by case
       analysis in ``func``. No chain ends on a synchronizer's first stage.
     - CI steps ``early`` (early sign-off of the placed DEF in both modes)
       and ``check-placed`` (no unconstrained endpoint, no constraint that
       matches nothing), and the sign-off item ``crossings``
   * - DR-9
     - A core reset during a register access drops the core side of the
       handshake, which then serves the still-raised request a second time.
       A write in that window is applied twice.
     - medium
     - The core side of the handshake is reset by ``reg_rst_n`` through a
       synchronizer. A core reset withdraws the acknowledge at edge E0 and
       holds every access until the front end has dropped its waiting
       request, so an access whose acknowledge had not reached the front
       end's synchronizer is served once, after the reset (Block
       Specification, section 3.3).
     - bench run ``reset_edges`` of ``tb/irec_tb.sv`` (core resets of 1 to
       12 cycles stepped across a write and a read), unit test
       ``registers`` (cases ``reset_across_access`` and
       ``reset_after_acknowledge``)
   * - DR-10
     - The turnaround monitor counts stall cycles. With ``rec_ready`` low
       for 20 cycles at a boundary it reads over 20 for a 9-cycle loop.
     - medium
     - The monitor leaves out cycles in which the loop is held by
       ``rec_ready`` or a missing residual or descriptor.
     - bench run ``backpressure`` (monitor with and without random
       stalls, and ``rec_ready`` held low for 20 cycles across a job switch
       and for 72 cycles from the end of job 0, which holds the switch to
       job 3, with ``TURNAROUND.LAST`` and ``MAX`` equal to their values
       without stalls)
   * - DR-11
     - With 5 to 7 lanes the throughput does not scale. With 6 lanes a
       32x32 CU takes 192 cycles against 171, and beats and residual words
       would need repacking.
     - medium
     - ``LANES`` is 8 or 4 only.
     - run records ``synth_first``, ``synth_lanes4`` and ``place_lanes4``
       (the lane count set to 4)
   * - DR-12
     - Two 84 um SRAMs with halos need about 172 um, so they cannot be
       stacked in one column of an outline about 170 um tall.
     - medium
     - No two SRAMs share a column. The residual banks stand along the
       south edge and the line banks along the north edge, and the outline is
       sized from the scan netlist.
     - floorplan check (``scripts/check_floorplan.py``, item ``one sram per
       column``) on every placed design in CI
   * - DR-13
     - Every SRAM input has a 50 ps hold in its typical-only view, also at
       FF, where a scan flip-flop launches in about 35 ps. All 966 input pins
       miss hold by at least 23 ps.
     - medium
     - Each SRAM is clocked about 30 ps ahead of its input registers, and
       the pin channels leave room for the remaining hold buffers.
     - run record ``cts_first`` (hold at the 966 SRAM input pins at SS and
       FF in both modes after the tree, after repair and on extraction:
       none misses, 22 pins driven by a hold cell), and the sign-off item
       ``slack``
   * - R2-1
     - Realignment at the next picture start and the next ``res_first``
       can pair one picture's residuals with the next picture's descriptors
       when one stream has already passed a boundary. No error is raised
       and every later CU is wrong.
     - high
     - Picture numbers on the picture start descriptor and on ``res_first``
       beats (``res_picture``). The stream that is behind is discarded up to
       the next picture, and ``ERROR.PICTURE_MISMATCH`` is set.
     - bench run ``realign``: a core reset once the start descriptor of
       picture N+1 is taken and before its first residual beat, a surplus
       residual beat at the end of picture N without a reset, and a
       residual stream that skips from picture N to N+2 so that the
       descriptor stream is behind. Bench run ``illegal`` and unit test
       ``residual``
   * - R2-2
     - Deblocking cannot tell that a picture was abandoned, so it waits for
       beats that never come or merges two pictures.
     - medium
     - The first beat after a picture start carries the ``first`` tag bit,
       which ends any unfinished picture.
     - bench runs ``core_reset``, ``realign`` and ``illegal``: ``first``
       is checked by arrival on every beat, and its count against the
       pictures that send beats, including the picture after an abandoned
       one
   * - R2-3
     - Near-vertical modes that use both edges, computed by rows, spread
       the taps of eight adjacent lanes over about 60 samples, far wider
       than the window network can deliver.
     - high
     - Each mode has its own computation direction, chosen so that adjacent
       lanes step at most one sample in the reference file.
     - bench run ``review`` (case ``both_edges``: 64x64 CUs in modes 12
       to 24, so mode 13 down to row 63, and the run fails if the cases
       lose them), bench run ``modes``, unit test ``prediction`` (random
       jobs of every mode through the prediction pipeline against the
       model)

2 Area recovery of release 1.1
==============================

The plan for release 1.1, which recovers area in the units that a job uses
for only a few cycles and then fixes a new outline at 47%, was reviewed in
the same way against the budgets for cells, turnaround, timing and outline.
Findings AR-1 to AR-5 come from that review. Every fix is part of the Block
Specification. The table lists each finding with the same columns as
section 1.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - AR-1
     - The turnaround within a CU has no spare cycle. 4x4 jobs in mode 32,
       computed by columns, followed by a DC job already take 10 cycles,
       because the next job's fetch of its other side ends one cycle after
       R. One more cycle for the DC job's sums gives 11. The staged side
       cannot be summed ahead either: the 64 above samples of part 3 of a
       64x64 CU in four 64x16 parts are part 2's last line, which reaches R
       only in its last cycles.
     - high
     - No change may add a cycle to the DC, plane and bilinear path, to
       stage E or to the next job's fetch. The sums are complete when a
       job's first segment is issued: the staged side accumulates from the
       stage writes of R and the fetched side as its chunks arrive. A write
       port is narrowed only by removing inputs that never write its entry.
     - bench run ``workload`` with the case ``turnaround_kinds`` (4x4
       angular jobs before and after DC, plane and bilinear in both split
       directions) as its worst-case setting, and the turnaround probe's
       table by kind of job change: every kind within a CU reads 8 to 10
       on R at both releases (Block Specification, section 14.1)
   * - AR-2
     - Adders shared between the above and left sums after accumulation
       cost a cycle or the critical path. From P2 on the first segment
       uses both sides in one cycle, so sharing there makes the 4x4
       angular-to-plane change 11 cycles, or puts a select of about 20 to
       30 ps in front of the plane slope and bilinear corner registers,
       which led the worst paths of release 1.0.
     - high
     - Sharing only in the accumulation, where the two sides arrive in
       different cycles. P2 and P3 stay unshared, and the plane slope is
       one product by a constant of its size. Every change gets a synthesis
       timing estimate before placement.
     - synthesis estimate per change in ``runs/area_study.rst``: the edge
       statistics leave the 20 worst paths. On the outline of release 1.1
       setup is +11.4 ps at placement and +23.9 ps at sign-off, and 3 of the
       20 worst paths end in the edge statistics (``runs/pass_1_1.rst``).
   * - AR-3
     - A target of 70,000 cells does not follow from the unit table.
       Halving the edge statistics and the reference builder leaves about
       72,300 cells, and about 4,070 cells of the reference builder are
       registers and clock gates that the function needs. Unit counts also
       move by up to 3% between syntheses of the same RTL.
     - high
     - A target of at most 73,000 synthesized cells at 4 lanes, from a
       baseline synthesis of the release commit by unit and an estimate for
       every named change made before the RTL changes.
     - ``runs/area_study.rst``: baseline of 89,493 cells by unit, the
       estimate and the result of every change, and 72,087 cells at the
       freeze (commit 4b578e4)
   * - AR-4
     - A ceiling on the outline does not hold the new fix. With only
       release 1.0's 53,748.5 um2 as the limit, release 1.1 would pass on
       the old outline filled to about 42%, or on any outline enlarged
       after the freeze.
     - high
     - The outline is computed at 47% and 1.25:1 from the scan netlist of
       the freeze, and the limit becomes a narrow window around it before
       closure starts.
     - outline fixed at 250.020 x 200.070 um (50,021.5 um2) at 47% from
       the scan netlist of 4b578e4 (Block Specification, section 12.1), with
       ``make check-outline``. The locked die-area window follows at
       release 1.1.
   * - AR-5
     - The limit of 10 cycles applies within a CU only. Between CUs
       release 1.0 reads at least 17 cycles on R, because a CU's first job
       waits for the CU before to leave the pipeline and then fetches from
       the line buffer, so a limit on every kind of job change can be
       neither met nor measured.
     - medium
     - The limit of 10 holds for every kind of change within a CU. The
       CU-to-CU and picture-to-picture figures and the workload rate
       (2.624 samples per cycle at release 1.0, at least 1.77 needed) must
       not get worse.
     - turnaround probe's table by kind, before and after: CU to CU at
       fewest 17 and picture to picture at fewest 15 cycles on R at both
       releases, and the ``workload`` run's rate of 2.624 samples per cycle
       at both (Block Specification, section 14.1)

3 Metal-only ECO readiness of release 1.2
=========================================

The plan for release 1.2 adds a revision register, spare cells and a
metal-only ECO stage to release 1.1 at the same outline, pins and timing.
It was reviewed against the sign-off checks that an ECO must pass, the
project's own scan and placement checks and the planted faults. Findings
ER-1 to ER-5 come from that review. The table lists each finding with the
same columns as section 1.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ER-1
     - Release 1.1 reads 0 at 0x28, as every unmapped address does. A
       ``REVISION`` of all zeros at release 1.2 reads the same, so software
       cannot tell the releases apart, and no test can tell the new row of
       the read multiplexer from its default.
     - high
     - ``BASE`` in bits 15:8 carries a nonzero all-layer revision from the
       RTL (0x12), and ``METAL`` in bits 7:0 reads 0 at release 1.2. The
       register is in the Interface Specification's register map.
     - ``make unit-revision`` (a CI step): 0x28 to 0x2B read 0x00001200 on
       the RTL, and the same test with ``METAL`` 1 expected fails; it fails
       on release 1.1's RTL and netlist, which read 0. ``make
       revision-netlist`` passes on release 1.2's final netlist and reads
       ``METAL`` 1 on drill D1's (``runs/drill_d1.rst``).
   * - ER-2
     - Both candidates for the register drill add a flip-flop in the fault,
       so their fix only bypasses it and no spare flip-flop is ever used.
       The realignment fault instead lets synthesis drop 12 picture number
       flip-flops, their enables and a 4-bit subtraction.
     - high
     - The realignment fault is drill D2, which needs spare flip-flops,
       their clock and scan, and hold at the residual inputs. The staging
       copy fault is D3, a rewire. The dense islands near the residual
       inputs and the sequencer are sized from D2.
     - ``runs/fixability.rst``: the five faults synthesized against
       release 1.2, with D2's 12 flip-flops and the gates that its fix
       needs; the mix of Block Specification section 16.2. D2 passes its
       sign-off at speed; D3's rewire restores the function but misses
       setup at SS (``runs/drill_d3.rst``)
   * - ER-3
     - The floorplan and scan check takes every cell with a scan input as a
       scan flip-flop and fails unless all are on chains. Spare scan
       flip-flops added after the stitch fail it, and plain ones leave a
       register that an ECO adds off every chain.
     - high
     - Spare flip-flops are scan flip-flops placed before the stitch, with
       D tied, and stitched into the ``clk`` chains.
     - ``make check-floorplan`` on release 1.2's placement: 22,094 of
       22,094 scan flip-flops on chains, 137 of them spares (on the first mix; 146 on the release's); ``make
       scanshift`` on its final netlist
   * - ER-4
     - The routed-database ECO of release 1.1 ends with a setup pass that
       resizes and buffers, which moves or changes base-layer cells, so a
       drill that runs through it fails ``[frozen]``. Three more whole
       sign-off runs inside ``make signoff`` would make it about six hours.
     - medium
     - The metal-only ECO stage adds, resizes, moves, buffers and swaps
       nothing, and writes its own files in its own folder. Each drill
       builds in its own folder and runs by its own make target.
     - drill D1's sign-off run (``runs/drill_d1.rst``): ``frozen``
       passing, ``cells_added``, ``cells_removed``, ``cells_resized`` and
       ``cells_moved`` at 0; drills D2 and D3 do not meet setup yet
       (``README.md``, section Release 1.2)
   * - ER-5
     - The plan gave 1 to 2 um2 a spare cell, which for 1,200 cells would
       raise utilization to 52 to 54%, while release 1.1's cells average
       0.18 um2.
     - medium
     - Spare area and utilization are derived from the chosen mix.
     - Block Specification section 16.3: 2,047 spare cells of 222.4 um2;
       sign-off's ``utilisation_pct`` of 49.98% against 49.41% at release
       1.1 (``runs/signoff_release_1_2.rst``), the plan's figure of about 50%
