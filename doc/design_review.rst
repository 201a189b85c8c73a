==========================
SATSUMA-IREC Design Review
==========================

1 Findings
==========

The plan was reviewed against the requirements before design work started, by
working concrete cases through it and recomputing its budgets. Findings DR-1
to DR-13 come from that review. Findings R2-1 to R2-3 come from a second
review of the plan, and their fixes added the picture numbers, the
first-of-picture tag bit and the per-mode computation direction. Every fix
below is part of the Block Specification or the Interface Specification. The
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
       synchronizer, and starts no access while the bank is in reset.
     - bench run ``reset_edges`` (core resets of 1 to 12 cycles stepped
       across a write and a read), unit test ``registers``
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
