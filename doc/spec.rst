================================
SATSUMA-IREC Block Specification
================================

1 Design
========

SATSUMA-IREC (top module ``irec``) reconstructs the luma samples of AVS3
intra coding units in the 8K TV decoder SoC. It takes CU descriptors and
inverse-transformed residuals, predicts every CU or derived-tree part from its
reconstructed neighbors, adds the residuals and streams the reconstructed
samples to deblocking. The SoC has two AVS3 Main-10 decoder cores that decode
alternate pictures, and each core holds one instance of the block. The shared
inverse transform runs up to two CUs ahead of the block.

The block is hardened as one flat ASAP7 macro with seven single-port SRAMs.
The plan is about 50,000 placed cells, and section 4.1 gives the synthesized
counts. It closes at 1.125 GHz at the SS corner (0.63 V, 100 C). Ports,
stream formats, registers and resets are specified in the Interface
Specification, the boundaries between units in the Unit Interfaces, and the
prediction arithmetic in the Luma Intra Prediction chapter. Those documents
take precedence over this one where they overlap.

1.1 Main figures
----------------

The figures that define the block are listed below. Figures that changed
between the releases are given for release 1.1, with release 1.0 beside
them.

=================================  ============================================
Parameter                          Value
=================================  ============================================
Core clock ``clk``                 1.125 GHz (888.9 ps)
Register port clock ``reg_clk``    200 MHz, asynchronous to ``clk``
Predictor lanes ``LANES``          4, with 8 also supported (section 1.2)
Subpartition turnaround            at most 10 cycles
Sustained rate needed              1.77 samples per cycle
Stream widths                      descriptors 64 bits, residuals 128 bits
                                   (8 per beat), samples 96 bits (8 per beat
                                   and a tag)
SRAMs                              7 x ``fakeram_256x128``
Cells                              about 50,000 placed in the plan. 72,087
                                   synthesized at 4 lanes in release 1.1,
                                   89,486 in release 1.0 (section 4.1)
Outline                            250.020 x 200.070 um in release 1.1,
                                   259.200 x 207.360 um in release 1.0
                                   (section 12.1)
=================================  ============================================

The throughput scales with the lane count, as the next table shows for both
settings.

===========================  ============================  =======  =======
Figure                       Rule                          4 lanes  8 lanes
===========================  ============================  =======  =======
Prediction rate              ``LANES`` samples per cycle   4        8
32x32 CU without split       1024 / ``LANES`` cycles       256      128
16x16 CU in four 16x4 parts  at most 256 / ``LANES`` + 40  104      72
                             cycles
===========================  ============================  =======  =======

One core decodes 60 pictures of 7680 x 4320 each second, which is 1.77
samples per cycle at 1.125 GHz. Four lanes leave a factor of 2.26 for
turnarounds, gaps in the descriptor stream and stalls at the output, and
eight lanes a factor of 4.5.

1.2 Lane count
--------------

The datapath width is the package parameter ``LANES``, which is 4. The plan
was 8, with ``LANES`` set after trial synthesis to 8 or 4, whichever gives
the count nearer 50,000. The trial syntheses of RTL commit fc7cc05 gave
109,788 cells at 8 lanes (``runs/synth_first.rst``) and 87,805 at 4
(``runs/synth_lanes4.rst``), so 4 was chosen. Every unit is still written for
both values, and 8 remains a supported setting.

The residual words and the output beats hold 8 samples at either setting, so
the stream and SRAM widths do not change with the lane count. With 4 lanes
the residual unit splits every word into two segments and the reconstruction
unit joins two segments into every beat. Other values are not supported,
because a lane count that does not divide 8 would need a repacking stage, and
because a line would not divide into whole segments (with 6 lanes a 32x32 CU
takes 192 cycles against the scaled 171). Figures that depend on the lane
count are given for 4 lanes, with the 8-lane value beside them.

Release 1.1 keeps 4 lanes. Its area recovery leaves out at 4 lanes the
logic that only 8 lanes use, such as the second line of a paired segment
(package constant ``SEGMENT_LINES``, 2 at 8 lanes and 1 at 4), and every
such change is written for both values.

1.3 Scope
---------

The block reconstructs intra pictures. Every CU of a picture reaches it as a
descriptor in decoding order, and the block keeps its own neighbor samples in
the line buffer and the left column. It has no input for samples that it did
not reconstruct, so it is not used for intra CUs of inter pictures.

2 Function
==========

2.1 Jobs and lines
------------------

The sequencer turns every CU into prediction jobs. A CU without a split is one
job. A CU with a derived-tree split is always four quarter-size jobs, each
with the mode of the part that contains it. The asymmetric splits are no
exception, because the AVS3 decoding process predicts the three-quarter part
as three transform blocks, each from the reconstruction of the one before it.
A job is also one transform block, so the residuals arrive job by job.

A job is computed line by line. Each mode has its own computation direction,
by rows or by columns, which the Luma Intra Prediction chapter gives. The
direction is chosen so that the reference positions of adjacent lanes differ
by at most one sample, which bounds the span that the window network must
deliver. A line is computed in segments of ``LANES`` consecutive positions,
one a cycle. With 8 lanes two lines of 4 samples share one segment, and with
4 lanes a line of 4 is one segment. The pipeline therefore carries ``LANES``
samples every cycle for every block shape.

A job computed by columns reads its residuals through a transpose tile in the
residual unit, and its reconstructed samples pass an output transpose so that
every beat at the port holds a row segment. Neither transpose is inside the
loop between jobs.

2.2 Prediction and reconstruction
---------------------------------

The reference builder fills a reference file of 195 samples for each job from
the line buffer, the left column and the corner store, and pads unavailable
samples. For every segment the window network selects one contiguous span of
the file, from any start, and each lane picks its own four taps and its own
phase within that span. A per-lane choice is needed because, in the modes that
use both edges, a lane that projects onto the other side has a position and
phase of its own. With the computation directions of the Luma Intra
Prediction chapter every tap of a segment lies within ``LANES`` + 3
consecutive entries, which is 7 at 4 lanes and 11 at 8. The span is placed
from lane 0 alone and is ``LANES`` + 4 entries wide, 8 at 4 lanes and 12 at 8
(section 4.5 of that chapter). The edge statistics unit computes the DC
value and the plane and bilinear parameters. It takes the sum and first
moment of each side from the reference builder, which forms them while it
writes the file (section 8.2), and reads only the corner and the two far
samples from the file itself.

Each lane performs 32-phase 4-tap angular interpolation, DC, plane and
bilinear prediction, followed by the intra prediction filter (IPF). The
reconstruction unit adds the residuals, clips to 10 bits and holds the result
in the reconstruction register R. From R the job's edges are written back to
the staging array, the left column and the line buffer, and the samples go
through the output transpose to the sample stream. All arithmetic is bit-exact
to the AVS3 decoding process as captured in the C reference model.

2.3 Errors and realignment
--------------------------

A descriptor with an illegal field is reconstructed with that field replaced
by a fixed legal value and consumes its residuals, so the two input streams
stay in step. The replacements are listed in the Interface Specification,
section 3.

A core reset or a misplaced ``res_first`` marker leaves the descriptor and
residual streams at unrelated points. The block then discards descriptors up
to the next picture start and residual beats up to the next beat with
``res_first``. It compares the 4-bit picture numbers carried by the two and
keeps discarding from the stream that is behind until they match, so the
residuals of one picture are never paired with the descriptors of another.
The residual unit makes the comparison and asks the sequencer to skip a
picture when the descriptor stream is behind. The exact rule is in the
Interface Specification, section 8.

The first output beat after a picture start carries the ``first`` tag bit.
Deblocking takes it as the end of any picture that was left unfinished.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The block has two clocks, asynchronous to each other, as the table shows.

===========  =====================  ==========================================
Clock        Frequency              Registers
===========  =====================  ==========================================
``clk``      1.125 GHz, 888.9 ps    every unit, the register bank and the core
                                    side of the register handshake
``reg_clk``  200 MHz, 5 ns          register port front end
===========  =====================  ==========================================

3.2 Resets
----------

Each clock has its own active-low reset, ``rst_n`` and ``reg_rst_n``. Both are
synchronous to their clock, because no ASAP7 scan flip-flop has an
asynchronous reset, and both clocks must run while a reset is asserted. Each
reset is registered at the port and then distributed through a short pipeline
of replicated reset registers, so every unit leaves reset on the same edge.
The stream buffers, and the acknowledge and hold of the register bank, also
take ``rst_n`` from the port on (``reset_window_n``), so they act on the
first edge that samples it low.
Only control state is reset. Datapath registers start from any value, and no
control output may depend on one before it has been written.

The table below gives what each reset does when it is asserted alone. The
edges E0, RA, C0 and R0 and the first cycle in which every port can act after
a reset are given in the Interface Specification, section 8.

=============  ==============================  ===============================
Reset          Resets                          Seen by the other domain
=============  ==============================  ===============================
``rst_n``      every core unit, the register   an access whose ``reg_ack``
               bank and the reset pipeline.    rises by the second rising edge
               ``desc_ready``, ``res_ready``   of ``reg_clk`` after edge E0
               and ``rec_valid`` are low from  can complete as it was before
               edge E0+1, and the picture in   the reset. Every other access
               progress is abandoned.          in progress waits and is
                                               acknowledged after edge C0+4,
                                               and takes effect after the
                                               reset, exactly once. The front
                                               end is not reset (section 3.3).
``reg_rst_n``  the front end, and the core     the register contents and the
               side of the handshake through   core are not affected, and the
               a synchronizer. ``reg_ack`` is  streams continue.
               low from edge RA+2 and
               requests are ignored.
=============  ==============================  ===============================

3.3 Register port crossing
--------------------------

A register access crosses between the domains with a four-phase request and
acknowledge handshake. The request and the acknowledge each pass a two-flop
synchronizer (``irec_sync``). The address, write data and read data cross
without a synchronizer, because the handshake holds them stable while they are
sampled.

The core side of the handshake (its request synchronizer, the acknowledge
register, the read data register and the hold flags) is reset by
``reg_rst_n``, brought into ``clk`` through a synchronizer, and not by
``rst_n``.

A core reset clears ``bank_ack`` at edge E0, through the same ``rst_n`` that
the edge samples, so the front end takes the acknowledge only if its
synchronizer had sampled it before. From edge E0 the bank also holds. It
performs no access and raises ``bank_held``, which crosses to ``reg_clk``
through a two-flop synchronizer. A front end that sees the hold drops a
request that waits for an acknowledge, raises no new one, and returns
``held_seen`` through another two-flop synchronizer. The bank leaves the hold
from edge C0+3, once it sees ``held_seen`` with the request low, and serves
again after ``held_seen`` has fallen. The front end then raises the dropped
request again. A request that the master still holds after its acknowledge
keeps the bank in its hold until it is dropped, so it is not served again.

3.4 Modes
---------

Two modes are timed, as the table shows.

=========  ===========  =====================  ===============================
Mode       ``scan_en``  Clocks                 Port budgets
=========  ===========  =====================  ===============================
``func``   0            1.125 GHz and 200 MHz  by interface (section 11.2)
``shift``  1            both 200 MHz           2.0 ns of the 5 ns period on
                                               every port
=========  ===========  =====================  ===============================

4 Units and pipeline
====================

4.1 Units
---------

The units are one module each, with one module per file. Their interfaces are
in the Unit Interfaces. The table gives the cell count that the plan expected
of each at 8 lanes.

=================================================  =================================================  ======
Module                                             Function                                           Plan
=================================================  =================================================  ======
``irec``                                           ports, skid buffers, reset pipeline, scan gating,   1,000
                                                   SRAM and unit instances
``irec_sequencer``                                 descriptor queue, derived-tree jobs, 4x4            4,500
                                                   availability map, picture edges, segment issue
``irec_residual``                                  residual slots, beat counting, marker checks,       5,000
                                                   transpose tile
``irec_line_buffer``                               above-row reads, bottom-row read-modify-write       2,500
``irec_left_column``                               128 x 10-bit right-edge samples                     2,500
``irec_reference``                                 padding, corner store, reference file, staging     11,000
                                                   array, next-job buffer
``irec_edge_sums``                                 side sums and first moments of the job, formed as  none
                                                   the file is written (inside ``irec_reference``)
``irec_window``                                    span, taps and phases, aligned edge samples        10,000
``irec_edge_stats``                                DC sum and divide, plane and bilinear parameters    2,500
``irec_lane`` (x ``LANES``)                        angular, DC, plane, bilinear, IPF                  13,000
``irec_reconstruct``                               add and clip, register R, write-back, output        4,500
                                                   transpose, tags, turnaround monitor
``irec_registers``, ``irec_register_port``         register bank and handshake front end               1,500
``irec_skid_buffer``                               two-entry skid buffer of a stream port              none
``irec_metal_tie``                                 one bit of the metal revision, kept as a tie cell   none
``irec_sram``, ``irec_clock_gate``, ``irec_sync``  wrappers of the SRAM, the clock gate and the            0
                                                   two-flop synchronizer
=================================================  =================================================  ======

The estimates add up to about 58,000 cells. The trial syntheses of RTL
commit fc7cc05 gave 109,788 cells at 8 lanes and 87,805 at 4
(``runs/synth_first.rst`` and ``runs/synth_lanes4.rst``). Release 1.0 was
signed off at 4 lanes with 89,486 synthesized and 103,335 placed cells,
1.8 times the plan. The lanes held less than a tenth of them, and most of
the rest was logic that a job uses in only a few of its cycles.

Release 1.1 recovers that area at the same function, cycles and
turnaround, against a target of at most 73,000 synthesized cells at 4
lanes. Its RTL (commit 4b578e4) synthesizes to 72,087 cells. The next table
compares the two releases by instance (``runs/area_study.rst``). The
release 1.0 column is a later synthesis of commit 0d949b8 with the same
script, which gives 89,493 cells, because unit counts move by up to about
3% between syntheses of the same RTL.

=========================  =============================  ===========  ===========
Instance                   Change in release 1.1          Release 1.0  Release 1.1
=========================  =============================  ===========  ===========
``u_edge_stats``           sums from the reference        18,229       5,564
                           builder, second-line terms at
                           8 lanes only
``u_reference``            running sums added (about      16,824       19,151
                           5,350 cells), write inputs
                           that never write removed
``u_window``               whole file as the region       9,198        6,849
``g_lane`` (4 copies)      second-line and offset-8       8,700        8,170
                           inputs at 8 lanes only
``u_sequencer``            coded map by rows and columns  7,919        6,514
``u_residual``             none                           6,951        7,222
``u_reconstruct``          left column and corner writes  5,403        5,317
                           registered only where made
``u_left_column``          banked read, second write      4,900        2,844
                           sample at 8 lanes only
``u_line_buffer``          none                           3,809        3,759
top level                  none                           2,422        1,531
``u_sample_buffer``        none                           1,369        1,370
others                     none                           3,769        3,796
total                                                     89,493       72,087
=========================  =============================  ===========  ===========

"Others" holds the SRAM wrappers with their input registers, the descriptor
and residual skid buffers and the register port. The top level lost the
inverters that fed the window's region, which now captures the file's
inverted outputs. The reference builder is the one unit that grew, because
it now holds the running sums. The total is still above the planned 50,000,
because the reference builder, the window network and the edge statistics
do not shrink with the lane count. Both releases are below the ceiling of
100,000 cells, twice the plan.

Release 1.2 adds the read-only register ``REVISION`` to the register bank
(Interface Specification, section 6). Its bits 15:8 hold the package constant
``REVISION_BASE``. Bits 7:0 come from eight instances of ``irec_metal_tie``,
one for each bit of ``REVISION_METAL``, which synthesis keeps as separate tie
cells. A metal-only change flips a bit by moving its loads to the tie cell of
the other value placed beside it.

4.2 Pipeline
------------

The sequencer issues one segment a cycle into stage I. Six prediction stages
(P1 to P6) follow, with the same fixed latency for every mode, and then the
reconstruction stage R. Stage E loads the edges of a finished job into the
reference file. The prediction pipeline never stalls. The sequencer issues a
segment only when the output buffer has room for every segment in flight and
the residual segment for it is already buffered, so the loop needs no stall
signal.

The edge statistics run in P1 to P4 of DC, plane and bilinear segments, as
the table shows. A line's base and step leave P4 for the lanes, which
evaluate the surface in P5 and P6.

=====  ====================================================================
Stage  Edge statistics
=====  ====================================================================
P1     corner and far samples (``above[W-1]``, ``left[H-1]``) read from the
       reference file while the segment is in the issue register
P2     moments about each side's center, formed from the side sums and
       first moments that the reference builder holds for the job, the DC
       sum with its rounding term, 4096 / (W + H), the bilinear corner
       weight and the bilinear row terms
P3     DC value, plane slopes (each one product by the constant of its
       size), bilinear twist and line constants, plane origin
P4     base and step of each line of the segment
=====  ====================================================================

The row terms of P2 to P4 are formed for ``SEGMENT_LINES`` lines, because
only a paired segment at 8 lanes holds a second line. At 4 lanes the second
line of the base and step ports repeats the first.

The reference builder forms the sums while it writes the reference file
(section 8.2) and loads them into a job register set in the cycle after the
file's last write. That is stage E of a job whose edges were staged, or the
pad cycle of a job that fetches both sides. The load is at the latest on
the clock edge that moves the job's first segment from the issue register
into P1, so that segment and every later one read the complete sums, and no
stage of the loop waits for them.

5 Turnaround loop
=================

5.1 Budget
----------

The next job of a CU cannot start before the last line of the job before it is
reconstructed, because that line holds its reference samples. The table below
follows this loop for the last segment of job *k* and the first segment of job
*k* + 1, with no cycles added by the sequencer.

=====  ======================================================================
Cycle  Register contents
=====  ======================================================================
0      R holds the last segment of job *k*, and stage E loads the staged
       edges and that segment's own edges into the reference file
1      the reference file holds the new edges, the issue register holds
       the first segment of job *k* + 1, and the reference builder loads
       the sums of job *k* + 1
2-7    P1 to P6, with the prediction register holding the segment in cycle 7
8      R holds the first segment of job *k* + 1
=====  ======================================================================

The loop is 1 (E) + 6 (prediction) + 1 (R) = 8 cycles from R to R. The
sequencer may take up to 2 more cycles to switch between jobs, which gives the
10-cycle limit. The limit is set by the derived-tree rate, so extra pipeline
stages cannot absorb it.

The turnaround is counted on R, in computation order, from the cycle in which
R holds the last segment of the last line of one job to the cycle in which it
holds the first segment of the next job. For a job computed by columns a line
is a column. The output transpose after R only reorders samples for the port,
so it does not take part in the dependency between jobs.

5.2 Work done ahead
-------------------

The loop meets its budget only if nothing in it waits for the job switch. The
sequencer prepares the next job's mode, size, direction, window starts and
lane phases while the current job runs. The residual unit fills its
transpose tile and its output FIFO ahead, so the first residual segment of the
next job is waiting in R's input.

A job reads its neighbors' edge samples until its last line, so the
write-back of its own edges must not overwrite them. The edges that the next
job needs are gathered in the staging array while the job runs. Stage E loads
them into the reference file, together with the edges of the last segment
straight from R, on the same clock edge that loads the issue register.

The sums of the staged side are gathered from the same writes, so they are
ready one cycle after stage E, with no pass over the file. The other side of
the next job is fetched into the next-job buffer while the job runs, and its
sums are formed as its chunks arrive (section 8.2).

5.3 Throughput that follows
---------------------------

A 32x32 CU without a split is 32 lines of 32 / ``LANES`` segments, so it
takes 256 cycles at 4 lanes and 128 at 8. A 16x16 CU in four 16x4 parts is
four jobs of *S* = 64 / ``LANES`` segments each (16 at 4 lanes, 8 at 8),
whether they are computed by rows (4 lines of 16 / ``LANES`` segments) or by
columns (16 lines of 4, paired at 8 lanes). With a turnaround of *T* cycles,
the span from the cycle in which R holds the CU's first segment to the one in
which it holds the last is 4 *S* - 3 + 3 *T* cycles, counted inclusive. The
table gives it at *T* = 10 against the limit of section 1.1.

=============================  =======  =======
Figure                         4 lanes  8 lanes
=============================  =======  =======
Span on R at *T* = 10          91       59
Limit                          104      72
Left for the output transpose  13       13
=============================  =======  =======

The margin is used by parts computed by columns, whose beats leave the
output transpose only after the tile is complete.

5.4 Turnaround monitor
----------------------

The block measures the turnaround itself, in the reconstruction unit. The
count leaves out cycles in which the loop is held by ``rec_ready`` or by a
missing residual or descriptor, and the register bank keeps the latest and
the largest count (Interface Specification, section 7).

6 Memories
==========

6.1 SRAM macro
--------------

The seven SRAMs are the kit's ``fakeram_256x128``, each instantiated through
the ``irec_sram`` wrapper. Its main data is listed below. The macro has a
typical view only, so every timing figure derived from it is an estimate.

=============================  ==============================================
Property                       Value
=============================  ==============================================
Organization                   256 words of 128 bits, single port
Size                           16.72 x 84 um
Signal pins                    267, on one long edge, on M4
Supply pins                    M4 stripes across the macro
Obstructions                   M1 to M4 over the whole macro
Clock to read data             218 ps (typical view only)
Setup and hold of each input   50 ps each (typical view only)
Power budget                   4 mW at one access per cycle
=============================  ==============================================

The instances and their use are given below.

=================================  ==============  ===========================
Instances                          Unit            Use
=================================  ==============  ===========================
``u_line_bank0`` to ``2``          line buffer     last reconstructed row
``u_res_bank0`` to ``3``           residual        two CU slots
=================================  ==============  ===========================

6.2 Line buffer
---------------

The line buffer holds the newest reconstructed bottom-row sample of every
column of the picture, 7,680 columns at most. Word *w* (0 to 639) holds the
12 columns 12 *w* to 12 *w* + 11, column 12 *w* + *i* in bits 10 *i* + 9 to
10 *i*. Bits 127 to 120 are not used. Word *w* is stored in bank *w* mod 3 at
address *w* div 3 (0 to 213), so any three consecutive words lie in
different banks.

A read of word *w* returns words *w*, *w* + 1 and *w* + 2 in one access,
which is 36 samples from column 12 *w*. A job at most 64 wide needs 128 above
and above-right samples, so four reads cover it from any alignment.

Every write is a read-modify-write, because a write carries 4 or 8 samples
and a word holds 12. A write starts at offset 0, 4 or 8 of a word. One that
starts at offset 8 spans two words, which are in different banks, so every
write takes one read-modify-write of at most two banks. The write queue and
the ordering of reads after writes are given in the Unit Interfaces,
section 4.4.

6.3 Residual buffer
-------------------

The residual buffer has two CU slots of two banks each, banks 0 and 1 for slot
0 and banks 2 and 3 for slot 1. One word holds one beat of eight residuals,
and beat *n* of a CU is word *n* of its slot. The two banks of a slot are
split on bit *m* of *n*, where 2\ :sup:`m` is the number of beats in one row
of a job (one for jobs 4 and 8 wide). Rows of even and odd index therefore
lie in different banks at the same address, and the transpose tile loads two
rows a cycle. A 64x64 CU fills its slot with 512 beats. One slot is written
from the stream while the other is read, so the single port of each bank is
never asked for two accesses in one cycle.

A slot is freed when the last segment of its CU has been read.

7 Corner store
==============

The above-left corner sample of a CU can be overwritten in both the line
buffer and the left column before the CU needs it, and several pending CUs can
need different corners. The reference builder therefore keeps a corner store
of 65 samples for the current CTU.

The store is indexed by 4x4 diagonal. A 4x4 unit at (*u*, *v*) in units of 4
samples from the CTU's top-left corner (*u* and *v* from -1 to 31) belongs to
entry *u* - *v* + 32 (0 to 64). Every reconstructed 4x4 unit writes its
bottom-right sample to its entry. The corner of a CU whose top-left unit is
(*u*, *v*) is the bottom-right sample of unit (*u* - 1, *v* - 1), which lies
on the same diagonal. Units on one diagonal are decoded from top-left to
bottom-right, so the newest entry on a CU's diagonal is its corner whenever
the corner is available.

Reconstruction writes the corners one cycle after R. A segment completes at
most one 4x4 unit for every four lanes, so the store has one write port at 4
lanes and a second one only at 8. Reconstruction registers only the corner
writes that the lanes can make, and the unused port is tied off.

The store is loaded at each CTU start from three sources, listed below.

============  ===================  ===========================================
Entries       Units                Source
============  ===================  ===========================================
0 to 31       (-1, 31) to (-1, 0)  left column, rows 4 *v* + 3
32            (-1, -1)             copy saved at the start of the CTU to the
                                   left, before its bottom row overwrote the
                                   line buffer at that column
33 to 64      (0, -1) to (31, -1)  line buffer, columns 4 *u* + 3 of the row
                                   above
============  ===================  ===========================================

8 Reference file and staging array
==================================

8.1 Reference file
------------------

The reference file holds 195 samples of 10 bits as one line, the left column
and below-left samples in reverse order, the corner, and the above and
above-right samples. The entry layout is in the Unit Interfaces, section 5.
For a job computed by columns the file is written with left and above
exchanged, so the prediction pipeline sees the same layout in both
directions.

The upper side holds all 128 samples of a side, because steep modes project
beyond its last sample (a 64x64 CU in mode 3 reaches 241 samples along the
top at its last row). Each such index is clamped to the last sample of its
side, as the decoding process pads it, and the window network puts that
sample in place of every span entry beyond it, so no span reads past the end
of the file. The lower side holds 66 samples, because no mode reads further
along it. The modes that use both sides reach at most sample 64 with their
taps, and the window span starts one entry below that. An earlier layout held
128 lower samples and 7 repeats of the last upper sample, 264 entries.
Synthesis removed the registers of the 63 entries that nothing read (0 to 61
and 263), and their clock gates stayed without a load. The derivation and
the model run that confirms it are in the Luma Intra Prediction chapter,
sections 3.4 and 3.5.

A job that starts a CU fetches both sides straight into the file, in chunks
of 16 samples from the line buffer and the left column, and pads every
position past the fetched samples in a last cycle. The pad value is the last
fetched sample of the side, or 512 when none was fetched. A later job of a
CU is loaded in one cycle by stage E, its staged side from the staging array
and its other side from the next-job buffer (section 8.3). Each entry has
only the write inputs that can write it, as the table shows for the entries
of one side.

=================  ===================  ======================================
Input              Entries of a side    Writes
=================  ===================  ======================================
fetched chunk      every entry          a job that fetches both sides, as the
                                        chunks return
pad                every entry          the same job, in its pad cycle, past
                                        the fetched samples
staging array      0 to 63              stage E, on the staged side
staged pad         4 and up             stage E, on the staged side past the
                                        job's size (a job is at least 4 long)
next-job buffer    0 to 31              stage E, on the fetched side (it holds
                                        32 samples)
=================  ===================  ======================================

The file is read in the issue register, while the segment's job holds it
stable. The window network captures all 195 entries as its region in P1 for
every angular segment of a mode that reads one side or both (3 to 11, 13 to
23 and 25 to 32), and selects the span from the region in P2 by a shift,
so the span start is an index into the file. The region registers hold the
samples inverted, because the file's flip-flops drive only an inverted
output. The window network also reads the edge samples of the segment's
positions and lines, and the edge statistics read the corner and the two
far samples (section 4.2).

8.2 Edge sums
-------------

The DC, plane and bilinear parameters need, for each side, the sum *S* of
its samples at positions 1 to *N* and the first moment *M1*, the sum of
each sample times its position, where *N* is the job's width for the above
side and its height for the left side. The reference builder forms both in
``irec_edge_sums`` while it writes the file, for the sides in picture
orientation, because DC, plane and bilinear jobs are computed by rows. The
corner is not included, and the edge statistics add it.

A fetched side is summed as its chunks return. Each chunk is first copied,
with the positions past *N* or past the fetched samples cleared, because
the chunk select behind the line buffer leaves no time for an adder tree in
the cycle that returns it. In the next cycle the copy's sum and moment are
formed as two halves of eight samples with weights 1 to 8. The accumulator
adds them with the offset of the second half (8) and of the chunk (16 *c*
for chunk *c*). In the pad cycle it adds the padded positions, which all
hold the pad value *p*: with *a* fetched and *b* = *N* / 4 units of four
positions, their sum is 4 (*b* - *a*) *p* and their moment 2 (4 (*b*\
:sup:`2` - *a*\ :sup:`2`) + *b* - *a*) *p*. The chunk terms and the pad
term share one register, which is free because the last chunk's term is
taken at least one cycle before the pad cycle.

A staged side is summed from the stage writes of R, which carry at most
``LANES`` samples. Sample *k* of a write at index *i* is position *i* + *k*
+ 1. The sum and moment of each write about its own index are registered,
and in the next cycle the accumulator adds them with the index times the
write's sum. The accumulator restarts at the job's first stage write, which
reconstruction marks with ``stage_first``.

The job's sums are loaded into one register set in the cycle after the
file's last write (section 4.2), from the fetched or the staged accumulator
of each side, and they hold for every segment of the job. The sums have 16
bits and the moments 22, enough for 64 samples of 1023 (65,472 and
2,127,840).

8.3 Staging array and next-job buffer
-------------------------------------

The staging array collects the next job's edge samples while the current job
runs, and stage E loads them into the reference file in one cycle. It has
64 entries. A stage write starts at a multiple of four entries, so entry *i*
takes sample *i* mod 4 of a write. Only at 8 lanes can a write hold eight
samples, and then it starts at a multiple of eight, so only the entries of
odd units of four have a second input, for sample 4 + *i* mod 4.

The next-job buffer holds the fetched side of the next job, 32 samples at
most, because a later job of a CU is a quarter of it, at most 16 samples
across, and its fetched side has at most twice that.

8.4 Left column
---------------

The left column is a flop array of 128 x 10 bits in ``irec_left_column``,
holding the newest right-edge sample of every row of the CTU row. A read
returns 16 rows from any multiple of four, one cycle later, and rows past
127 read 0. The rows are held in four banks by unit of four rows modulo 4,
so the four units of a read lie in different banks. Each bank selects one
unit, and a rotation by the first unit puts the four in order.

Reconstruction writes the right edge of a line one cycle after R. A write
starts at a multiple of four rows and covers one unit of four rows at 4
lanes, or two at 8, so each row has a second write input only at 8 lanes.
Reconstruction registers only the samples that the lanes can write.

9 Clock gating
==============

Clock gating is on. Registers that load together under one enable, such as
the reference file, the staging array, the left column and the corner store,
are clocked through a gate. Every gate is an integrated clock gate behind the
``irec_clock_gate`` wrapper, with its test enable on ``scan_en`` so that every
register shifts in ``shift``. The gates are placed next to the registers they
drive.

10 Scan
=======

Scan is full. After the floorplan every flip-flop is swapped for a scan
flip-flop, and the chains are stitched by location after a first global
placement. The 16 chains are arranged as the table shows, so no chain crosses a
clock domain and no lockup latch is needed.

=========  ===========  ===================================================
Chains     Clock        Flip-flops
=========  ===========  ===================================================
0 to 14    ``clk``      every core flip-flop, lengths balanced within one
15         ``reg_clk``  the register port front end
=========  ===========  ===================================================

Each ``scan_in`` port passes through an AND gate with ``scan_en`` before the
first flip-flop of its chain, and each chain's last flip-flop reaches its
``scan_out`` port through another. In ``func`` case analysis on ``scan_en`` =
0 holds them constant, so the scan ports take no part in functional timing.
A 2.0 ns budget on the 15 ``clk`` chains in ``func`` would fail by about
1.2 ns. No chain ends on the first stage of a synchronizer, to keep an
asynchronous sample away from an output port. ``scan_en`` is distributed by a
buffer tree.

11 Timing budgets
=================

11.1 Register to register
-------------------------

Setup is closed at SS (0.63 V, 100 C) with 27 ps of uncertainty and a 5% late
derate on cells and nets. The logic and wire that one stage may hold follow
from the table, for a path between two scan flip-flops (``SDFHx1``).

=========================================================  ========
Item                                                       ps
=========================================================  ========
Period                                                     888.9
Setup uncertainty                                          -27.0
Setup of the capturing flip-flop                           about -26
Left for the derated launch path                           835.9
Left before the 5% derate (divided by 1.05)                796.1
Clock to output of the launching flip-flop                 about -76
Logic and wire of one stage                                about 720
=========================================================  ========

The placed design, with scan flip-flops, clock gates, derates and
uncertainty, must come within 5% of the period (44 ps) before routing starts.
Longer paths are fixed in the RTL at that point.

11.2 Ports
----------

Every port is registered inside the block, and no path runs from an input
port to an output port. Each stream has a two-entry skid buffer at its port,
so ``ready`` is a register output. A budget is the external delay at the port,
counted from the mean clock arrival at the block's registers, and it applies
to both directions of the interface. The table gives the budgets in ``func``
and the share left inside the block before the derate.

======================  ========  ==========  ============  =============
Interface               Edge      Budget      Inside, in    Inside, out
======================  ========  ==========  ============  =============
``res_*``               west      360 ps      476 ps        426 ps
``desc_*``, ``rst_n``   west,     400 ps      436 ps        386 ps
                        south
``rec_*``               east      445 ps      391 ps        341 ps
``reg_*``               south     2.0 ns      2.95 ns       2.90 ns
``scan_*``              south     400 ps      held at 0     held at 0
======================  ========  ==========  ============  =============

The inside share is the period less the uncertainty, the budget and the setup
(26 ps) or clock to output (76 ps) of the port register. In ``shift`` every
port has 2.0 ns of the 5 ns period. Every input is driven by
``BUFx4_ASAP7_75t_L`` and every output is loaded with 10 fF. The clock skew
at the port registers must stay within 30 ps.

11.3 SRAM paths
---------------

These figures rest on the SRAM's typical-only view and are estimates. To
cover the missing corners the SRAM's timing carries a 10% derate, so its
218 ps clock to read data becomes 240 ps. The read data is registered next to
the macro before any logic, which leaves about 596 ps for the wire from the
pins to that register. The address, enables and write data come from
registers next to the macro as well, so that path has over 500 ps of slack
after the 50 ps setup and the clock lead below.

11.4 Hold and the SRAM clock lead
---------------------------------

Hold is closed at SS and FF with 8 ps of uncertainty. The SRAM's 50 ps hold
on every input also applies at FF, because its only view is typical. The
table shows the shortfall at FF for a scan flip-flop that drives an SRAM pin
directly. This is an estimate.

============================================================  ==========
Item                                                          ps
============================================================  ==========
SRAM input hold                                               50
Hold uncertainty                                              8
Needed arrival after the SRAM's clock                         58
Clock to output of a scan flip-flop at FF, early-derated      about 35
Shortfall with balanced clocks                                about 23
Planned lead of the SRAM clock                                30
Margin with the lead, before any wire or buffer delay         about 7
============================================================  ==========

Each SRAM is therefore clocked about 30 ps ahead of the registers that feed
it. Without the lead all 966 SRAM input pins would need hold buffers. The
lead costs 30 ps on the input paths, which have over 500 ps to spare, and
gives 30 ps to the read paths. Hold buffers that remain are placed in the pin
channels beside the macros.

12 Floorplan
============

12.1 Outline
------------

The outline is a rectangle of about 1.25:1 with its long side west to east.
Its area is set at 47% utilization from the cell area of the scan netlist and
the SRAM area, and it is fixed at the RTL freeze of each release. The table
derives the outline of release 1.1 from the scan netlist of commit 4b578e4,
with release 1.0's outline, fixed from the scan netlist of its RTL freeze
(commit 02568d9), beside it. The plan's estimate of 7,700 um2 of cells
gave 216.0 x 172.8 um by the same rule.

=============================================  ======================  ======================
Item                                           Release 1.1             Release 1.0
=============================================  ======================  ======================
Standard cells, scan netlist                   13,668.2 um2            15,429 um2
SRAMs, 7 x 16.72 x 84 um                       9,831.4 um2             9,831 um2
Total                                          23,499.6 um2            25,260 um2
Area at 47%                                    49,999.1 um2            53,745 um2
Width and height at 1.25:1                     250.00 x 200.00 um      259.19 x 207.35 um
Outline on the placement grid                  250.020 x 200.070 um    259.200 x 207.360 um
                                               (4,630 sites by 741     (4,800 sites by 768
                                               rows)                   rows)
Outline area                                   50,021.5 um2            53,748 um2
Keep-out, one fifth of the height, rounded     40.014 x 40.230 um      41.526 x 41.580 um
up to whole sites and rows                     (741 sites by 149       (769 sites by 154
                                               rows)                   rows)
=============================================  ======================  ======================

The utilization is counted over the whole outline, keep-out included, and is
47.0% for both releases. Over the area outside the keep-out it is 48.5%.
The SRAMs take 19.7% of the outline of release 1.1. The sign-off's
die-area limit is a window of 50,021.0 to 50,022.0 um2 around that outline.
It replaced release 1.0's ceiling of 53,748.5 um2 after the first full pass
on the new outline, before timing closure started.

The layout scripts compute this rule from the netlist that they read, with
every plain flip-flop at the area of its scan twin and both sides rounded up
to whole sites (0.054 um) and rows (0.270 um). The floorplan prints the
rule's outline beside the fixed one, and ``make check-outline`` fails on the
scan netlist when the two differ by more than one site or one row.

12.2 Keep-out
-------------

The keep-out is a square at the northeast corner for the SoC's process and
thermal monitor. It has no rows, no cells and no metal below M5. Routes and
straps on M5 to M7 may cross it.

12.3 Placement of the units
---------------------------

Data flows from west to east, and the units are placed in that order. The
sketch shows the placement of run C, the closure build of release 1.1
(``runs/floorplan.png``).

::

   north                                                           keep-out
   +-------------+--------------+-----------------+---------------+---------+
   | sequencer,  | line buffer, | line banks      | output tiles, |/////////|
   | descriptor  | write queue  | 0 to 2          | sample buffer |/////////|
   | input       |              |                 +---------------+---------+
   |             | left column  |                 | edge statistics         |
   +-------------+------------+-+-----------------+-+----------+------------+
   | residual banks 0 to 3,   | reference file,     | window   | lanes,     |
   | residual unit,           | staging array,      | network  | register R |
   | transpose tiles          | edge sums (center)  |          +------------+
   |                          |                     |          | residual   |
   |                          |                     |          | line FIFO  |
   +--------------------------+---------------------+----------+------------+
   west: desc_*, res_*      south: rst_n, clk, scan_*, reg_*      east: rec_*

The reference file and window network hold the center in regions of their
own, because all 2,640 reference bits fan out from there to the lanes every
cycle. The lanes stand in the east strip below the keep-out, and the edge
statistics between them and the keep-out. The residual unit and
reconstruction are placed freely, and each stands where its own data flow
takes it (``runs/floorplan_reading.rst``). The residual unit's transpose
tiles stand beside the residual banks, and its line FIFO and head by the
lanes in the southeast corner, where the residual add reads them.
Reconstruction's register R stands among the lanes, its output tiles and the
sample buffer north of the lanes and west of the keep-out, and its line
buffer write queue beside the line buffer's input registers in the
northwest. The register port and the register bank sit at the south edge
below the window network.

12.4 Macros
-----------

An SRAM is 84 um tall, so two SRAMs with halos need about 172 um, which the
plan's outline (172.8 um tall) could not hold in one column. The macros
therefore stand in two rows, with no two in one column, as the table shows.
Both releases keep this arrangement on their taller outlines. Within a row they are mirrored
in pairs, so that the pin edges of a pair face one shared channel that holds
the pin access, the registers next to the macros and the hold buffers. The
backs of neighboring pairs abut. The widths are estimates with channels of
about 12 um.

===========================  ==========================  =====================  =======
Row                          Position                    Orientation            Width
===========================  ==========================  =====================  =======
``u_res_bank0`` to ``3``     south edge, from the west   banks 0 and 1 face     91 um
                             corner                      each other, and so do
                                                         banks 2 and 3
``u_line_bank0`` to ``2``    north edge, east of the     banks 0 and 1 face     62 um
                             residual row, west of the   each other, bank 2
                             keep-out                    faces east
===========================  ==========================  =====================  =======

In the kit's abstract the pins lie on the west edge in the R0 orientation and
on the east edge in MY, so each row alternates MY and R0 from the west. The
two rows are at least two halos apart along the x axis.

Signals cross the macros on M5 to M7.

12.5 Pins
---------

Each interface has one edge, as the table shows. Pins on the west and east
edges use M4 and pins on the south edge M5.

=========  ===============================================================
Edge       Ports
=========  ===============================================================
west       ``desc_*`` and ``res_*``, above the residual banks
east       ``rec_*``, below the keep-out
south      ``clk``, ``rst_n``, ``reg_*`` (``reg_clk`` and ``reg_rst_n``
           included), ``scan_en``, ``scan_in``, ``scan_out``, east of the
           residual banks
north      none
=========  ===============================================================

12.6 Layers and power
---------------------

Signals are routed on M1 to M7. M8 and M9 carry the SoC's power. The use of
each layer by the power grid is given below.

=======  =================================================================
Layer    Power grid
=======  =================================================================
M1, M2   rails along the rows
M5, M6   straps, including straps over the SRAMs that reach their M4
         supply pins
M7       straps that are the block's supply pins
M8, M9   the SoC's grid, which lands on the M7 straps
=======  =================================================================

The static drop must stay within 3% of the supply on each rail (VDD and VSS),
measured from the M7 pins with the activity of the sustained workload and
4 mW added for each SRAM, 28 mW in all.

12.7 Clock distribution
-----------------------

``clk`` enters at the south edge and is buffered to the center of the logic.
The SRAM clock pins join the tree with their planned lead, and the clock gates
stand next to the registers they drive. ``reg_clk`` enters at the south edge
beside the register port and drives only the front end.

12.8 Routing congestion
-----------------------

The global route of the window network must have no overflow, and on each of
M2 to M5 its demand must be at most 85% of the capacity of the window
network's placement region. The region is the box that the floorplan gives
the window network (``window`` in ``flow/regions.tcl``), not the bounding box
of its cells, so that the figure covers the same ground in every run and a
denser packing shows as a higher share.

Demand is the number of tracks that the global routes take in the region's
gcells. Capacity is every track of the layer in those gcells that no
blockage or power strap takes. The router's layer adjustment, which keeps
part of each layer back for the detailed router, is left out of the
capacity, because it is a setting of the router and the target would
otherwise move with it. Overflow is counted against the router's own
adjusted capacity, over the whole die and on every routing layer.
``scripts/congestion.tcl`` also reports the fullest gcell of each layer and
the share of gcells above 85%, which show local crowding that the region's
total hides. These two figures are reported and not limited.

13 Throughput figures
=====================

The testbench prints the figures below, and the limits hold them to the
specification's targets. One run is a sustained workload, which measures them
and gives the activity for power. It also prints the average rate
``workload_samples_per_cycle``.

=======================  ==================================================  =========================
Figure                   Definition                                          Target
=======================  ==================================================  =========================
``lanes``                the ``LANES`` parameter                             4 (or 8, section 1.2)
``cu32_cycles``          the largest, over 32x32 CUs without a split, of     at most 1024 / ``lanes``
                         the cycles from the CU's first output beat to its
                         last, inclusive, with ``rec_ready`` high and
                         residuals buffered ahead
``dt16_cycles``          the same for 16x16 CUs in four 16x4 parts           at most 256 / ``lanes``
                                                                             + 40
``turnaround_cycles``    the largest count of the turnaround monitor in      at most 10
                         the run (section 5.4)
=======================  ==================================================  =========================

The turnaround count is checked against the output port for jobs whose lines
leave in computation order. There the gap from the last beat of one job to
the first beat of the next is the count plus 8 / ``lanes`` - 1 cycles. The
extra cycle at 4 lanes arises because a beat joins two segments, so a job's
first beat leaves one cycle after R has held its second segment rather than
its first.

14 Turnaround and congestion figures
=====================================

The block's two figures of its own, the turnaround between jobs and the
routing congestion over the window network, are given here for release 1.1,
with release 1.0's beside them.

14.1 Turnaround by kind of job change
-------------------------------------

The limit of 10 cycles applies between the jobs of one CU (section 5). A job
that starts a CU waits until the CU before has left the pipeline and written
back its edges, and then fetches its references from the line buffer, so
changes between CUs and pictures take longer and have no limit. They are
given here so that the sustained rate can be derived.

On R the turnaround is the count of the turnaround monitor (section 5.4),
taken for every job change by a probe on register R in every run of
``tests/run_bench.sh``. The probe sorts the changes within a CU by the modes
on either side. A change between an angular job and a DC, plane or bilinear
job is sorted by the smooth mode and by the direction of the angular job,
and every other change within a CU is one kind. The figures are from the
twelve runs on the RTL of release 1.0 (commit 0d949b8, to which only the
package constant ``SEGMENT_LINES`` has been added, which no unit reads),
with the case ``turnaround_kinds`` as the worst-case setting of the
``workload`` run. The next table gives them. The worst pair is the first
pair that reached the largest count, and all of them are pairs of 4x4 jobs.
The twelve runs on the RTL of release 1.1 (commit 4b578e4) give the same
table, with the same worst pairs and the same port figures below, so the
area recovery added no cycle to any kind of job change. All twelve runs
pass there, and the ``workload`` run reads a rate of 2.624 samples per
cycle, ``cu32_cycles`` 255, ``dt16_cycles`` 91 and ``turnaround_cycles``
10, as at release 1.0.

==============================  =======================  ====  ====  ==================
Kind of change                  Probe's name             Min   Max   Worst pair on R
==============================  =======================  ====  ====  ==================
Within a CU, all other          ``within_cu``            8     10    mode 13 to 13, by
                                                                     columns
Angular by rows to DC           ``rows_to_dc``           8     10    mode 5 to 0
Angular by columns to DC        ``columns_to_dc``        8     10    mode 32 to 0
Angular by rows to plane        ``rows_to_plane``        8     10    mode 5 to 1
Angular by columns to plane     ``columns_to_plane``     8     10    mode 14 to 1
Angular by rows to bilinear     ``rows_to_bilinear``     8     10    mode 5 to 2
Angular by columns to bilinear  ``columns_to_bilinear``  8     10    mode 14 to 2
DC to angular by rows           ``dc_to_rows``           8     10    mode 0 to 7
DC to angular by columns        ``dc_to_columns``        8     10    mode 0 to 13
Plane to angular by rows        ``plane_to_rows``        8     10    mode 1 to 7
Plane to angular by columns     ``plane_to_columns``     8     10    mode 1 to 13
Bilinear to angular by rows     ``bilinear_to_rows``     8     10    mode 2 to 3
Bilinear to angular by columns  ``bilinear_to_columns``  8     10    mode 2 to 13
CU to CU                        ``cu_to_cu``             17    --    --
Picture to picture              ``picture_to_picture``   15    --    --
==============================  =======================  ====  ====  ==================

Only the fewest cycles are given between CUs, because there the count also
holds the wait for the next CU's residuals, descriptors and reference fetch,
up to 461 cycles in the runs.

At the port the turnaround is the gap from the last beat of one job to the
first beat of the next, which the ``workload`` run measures where both jobs
are computed by rows and the second job's residuals were taken at least 64
cycles before. With 4 lanes the port gap is the count on R plus one
(section 13). The testbench sorts these gaps into four kinds, given in the
next table. A change from DC, plane or bilinear to an angular job is counted
there as within a CU.

====================================  ====  ====
Kind of change at the port            Min   Max
====================================  ====  ====
Within a CU                           9     11
Within a CU, angular to DC, plane     9     11
or bilinear
CU to CU, streams ahead               18    30
Picture to picture                    16    16
====================================  ====  ====

The largest turnaround within a CU, 10 cycles, comes from chains of 4x4
jobs, which take four segments each. The next job's fetch of the side that
is not staged starts one cycle after the job before it starts. It mostly
takes 6 to 9 cycles and ends before R holds that job's last segment, but
some fetches take 11 cycles and end one cycle after it, so the next job
starts two cycles after R rather than in the same cycle. The case
``turnaround_kinds`` holds the 384 job changes of the case ``turnaround``
(chains of 4x4 jobs in every mode) and 1,152 more in 4x4 jobs, of which 640
are between an angular mode and DC, plane or bilinear, in both orders and
in every split that gives 4x4 jobs. Every kind of change within a CU reaches
10 in it. The ``workload`` run fails when the case's ``TURNAROUND.MAX`` is
above 10 or below the largest count of the workload before it. It reads 10,
as does ``turnaround`` alone.

14.2 Congestion over the window network
---------------------------------------

The global route of run C, the closure build of release 1.1 (stage
``8_groute``, ``runs/closure_1_1.rst``), meets the target of section 12.8
over the window network's region, a box from (170.9, 5.0) to (210.0, 112.5)
um. The table gives each layer's demand against its full track capacity in
that region, the fullest gcell and the share of gcells above 85%. The global
route has no overflow on any layer over the whole die.

=====  ===========  ========  =======  ===============  ==============  ==========
Layer  Capacity     Demand    Share    Fullest gcell    at (um)         Above 85%
=====  ===========  ========  =======  ===============  ==============  ==========
M2     131,588      19,876    15.1%    100.0%           (179.8, 21.4)   0.01%
M3     195,564      42,881    21.9%    75.0%            (173.0, 33.9)   0.00%
M4     145,621      41,813    28.7%    87.5%            (173.0, 20.8)   0.05%
M5     139,308      24,693    17.7%    83.3%            (174.7, 43.6)   0.00%
=====  ===========  ========  =======  ===============  ==============  ==========

At release 1.0 the global route of the signed-off layout (``make signoff``
at commit d059b7e, with the same figures at commit 0d949b8,
``runs/signoff_release.rst``) met the same target over that outline's
window region, (183.1, 5.0) to (217.7, 121.1) um, with shares of 17.2%,
21.8%, 31.7% and 15.6% on M2 to M5 and no overflow.

The map of the whole die for run C is ``runs/congestion.png``, and that of
release 1.0 ``runs/congestion_1_0.png``. In run C the fullest ground lies
outside the region or on its west edge. Read from the map in 10 um squares,
M2 to M5 are fullest along the seam between the reference and window
regions, from x = 160 to 180 um in the south 60 um, with up to 62% of the M4
tracks taken. M6 is fullest over the residual banks along the south edge,
with up to 87%, and M3 reaches 56% at the seam and 54% over the line banks.

15 Verification
===============

15.1 Reference index range
--------------------------

The bench script binds a probe into the window network that records, for
every job, the lowest and highest reference file entry read. For the angular
modes these are the span base and the four taps of every lane, with the
clamp of section 8 applied in the modes that read one side. For modes 0, 1,
2, 12 and 24 they are the edge entries that each lane reads at its position
and its line. Every entry read must lie in the file (0 to ``REF_SIZE`` - 1),
and every tap and edge entry in the sides of its job (Luma Intra
Prediction, section 3.5), or the run fails. The probe reaches inside the
design, which sign-off's bench may not do, so it is bound in only by
``tests/run_bench.sh`` and does not run in sign-off.

The script prints one line for each mode and job size in
``build/tb/logs/index_table.txt``. The twelve runs together reach all 825
groups of 33 modes and 25 job sizes, with the case ``long_modes`` in the
``modes`` run. That case adds about 6 s to the runs, and the case
``turnaround_kinds`` in the ``workload`` run about 3 s. With both, the runs
took 41 to 44 s together, and 52 s in sign-off's own bench run, depending on
the other load of the machine. Sign-off notes that more than 40 s slows its
gate-level and mutant runs. The next table sums the groups by the sides that
the modes read.

=========================  ======  =====  ======  =======  ========  =============
Modes                      Groups  Jobs   Lowest  Highest  Reach     Taps clamped
=========================  ======  =====  ======  =======  ========  =============
3 to 11, 25 to 32          425     2707   65      194      308       258,955 in
                                                                     187 groups
13 to 23                   275     1781   0       130      130       none
0, 1, 2, 12 and 24         125     2342   2       130      130       none
=========================  ======  =====  ======  =======  ========  =============

The reach is the highest position before the clamp: mode 3 at 64x64 reaches
entry 308 (``above[241]``), and mode 32 at 64x64 entry 260, so both read
entry 194 in place of every position past it, as do modes 4 to 6, 30 and 31
at 64x64. No read leaves the file. ``make check-bench-cases`` runs the
``modes`` run with the allowed range narrowed to 0 to 193, and the run fails
on entry 194 of mode 3 at 64x32.

15.2 Mutants
------------

Sign-off draws 30 mutants over all modules and 20 more in control logic,
and replaces those that a proof shows to change no output. The figures of
``signoff run signoff/irec.toml --only mutants`` are given below for release
1.0 and for the RTL of release 1.1 after the area recovery (running edge
sums in the reference builder, second-line terms only at 8 lanes, the whole
file as the window's region, the banked left column read and the
sequencer's decoded map writes).

==============================  ==========  ==========  ===========
Draw                            1.0         1.1         Bar
==============================  ==========  ==========  ===========
All modules                     26 of 30    29 of 30    26 of 30
Control logic                   19 of 20    19 of 20    14 of 20
==============================  ==========  ==========  ===========

The draws of 1.1 were made on the RTL of 3e9e40e, whose units differ from
the frozen RTL only in reconstruction's left column and corner write
registers. In the draw of 1.1 the proof replaced one mutant over all modules (the test
enable of a clock gate held at 0) and two in control logic (a state match
of the descriptor decoder held at 1, and the load of the register bank's
held read value). Two mutants survive. Both were left undecided by
sign-off's proof within its time limit. Neither changes an output, so
neither has a new test. The invariant that each reason
rests on was proved by induction from reset on the unit alone (the
residual unit and reconstruction) at 4 lanes. These proofs are not kept in
the repository.

=====================  ====  =================================  ============================================
Module                 Line  Change                             Why no test reaches it
=====================  ====  =================================  ============================================
``irec_sram``          33    ``enable & ~write`` stuck at 1,    The read register then loads in every cycle.
(``u_res_bank0``)            so ``read_pending`` is always      The residual unit takes a bank's read data
                             set                                only in the second cycle after a read of
                                                                that bank (``tag_arrived.row`` for the bank
                                                                read, ``tag_arrived.pair`` for both banks of
                                                                the slot), when the register holds that read
                                                                in both designs. A read is never issued to
                                                                the slot being written.
``irec_reconstruct``   686   ``tile_closed[read_index]`` stuck  ``tile_count`` is set with ``tile_closed``
                             at 1 in ``beat_last``              and cleared with it, so an open tile has a
                                                                count of 0 and ``read_beat`` never equals
                                                                the count less 1 (15).
=====================  ====  =================================  ============================================

A second draw of 1.1 (``--seed 2``) caught 27 of 30 over all modules and
17 of 20 in control logic. Sign-off set two more aside by its rule for
RAM pins and scan mode, without proof, and drew others in their place. Its six survivors are listed below. The one that a case
reaches now has a test. Three were traced to no change of an output. The
two in reconstruction's line buffer write queue are caught by the unit test
``write_queue``, but no traffic at the block's ports reaches them.

=====================  ====  =================================  ============================================
Module                 Line  Change                             Status
=====================  ====  =================================  ============================================
``irec_sequencer``     225   ``field_log2_width > 3'd4`` stuck  Reached. The flag only sets the sticky error
                             at 0 in ``replaced``               bit for an illegal field, and every case with
                                                                a width above 64 also held another illegal
                                                                field. The case ``wide_cu`` in the
                                                                ``review`` run now holds that field alone,
                                                                and the run fails with the mutant (``ERROR``
                                                                reads 0x0 for 0x1). ``tall_cu`` in the
                                                                ``edges`` run does the same for the height.
``irec_window``        103   ``mode >= 7'd3`` stuck at 1 in     Traced, not proved. Only modes 0 to 2 change,
                             ``is_one_side``, in the span       and they take their samples from the edges,
                             clamp                              not from the span.
``irec_residual``      193   ``!cu_active && alloc_valid``      Traced, not proved. While a CU is written
                             inverted in the condition that     the entry offered is that CU's own, so a
                             sets ``first_due``                 picture start shows only when no CU is
                                                                active, and ``first_due`` is then already
                                                                set.
``irec_reconstruct``   499   ``lb_level == 4'd0`` stuck at 1    Killed by the unit test ``write_queue`` (line
                             in ``writeback_idle``              512 of the frozen RTL). With eight writes
                                                                held after a CU's last segment,
                                                                ``writeback_idle`` reads 1 once the left
                                                                column and corner writes have left. The
                                                                bench cannot reach it (below).
``irec_clock_gate``    14    test enable inverted at the gate   Killed by the unit test ``write_queue``. The
(``u_reconstruct``,          of line buffer queue entry 3       entry loads in every cycle, so write 3, the
``g_lb_queue[3]``)                                              first held in entry 3 while the queue is
                                                                full, leaves with the column and samples
                                                                offered in a later cycle. The bench cannot
                                                                reach it (below).
``irec_lane``          195   ``p4_valid`` stuck at 1 in lane 1  Traced, not proved. The lane sends no valid
                                                                signal, and its stages P5 and P6 then load in
                                                                every cycle. The lane pipeline never holds,
                                                                so a segment's values still move one stage a
                                                                cycle and reach reconstruction unchanged.
=====================  ====  =================================  ============================================

Reconstruction holds a write for more than one cycle only while the line
buffer refuses writes, which it does only with its own queue of 16 writes
full. The line buffer retires one write every three cycles and takes no read
while a write is queued. A job gives at most 8 writes, all from its bottom
row. A job by rows gives them in its last line, at most one every second
cycle at 4 lanes (every cycle at 8), and the next job's first write follows
no sooner than the turnaround and three more lines. A job by columns gives
at most one write every eight cycles. At 4 lanes the line buffer therefore
retires about two of every three writes of a bottom row while the row is
still being written, and the rest before the next job's first write. The
bench script binds a probe into both queues. Over the twelve runs of
``tests/run_bench.sh`` on the frozen RTL, the line buffer's queue peaks at 3
of 16 writes and reconstruction's at 1 of 8, and no write is refused. Both
mutants pass all twelve runs, so sign-off's ``mutants`` check, which runs
only the bench, still counts them as survivors of that draw.

The unit test ``write_queue`` (``make unit-write-queue``, run in CI at 4 and
8 lanes) therefore drives reconstruction alone. It sends the segments of
four directed CUs and 600 random ones with random prediction and residuals,
in the sequencer's order, and starts a CU only after ``writeback_idle``. It
holds ``lb_write_ready`` low in phases, as long as every write of the
segments sent still fits in the 8 entries. Its directed start fills the
queue from entry 0 with a 64x8 CU and keeps it full from entry 4 through a
64x16 CU in four 64x4 jobs. Every write taken is compared with the bottom
row that the testbench reconstructs, ``lb_write_valid`` and
``writeback_idle`` are compared in every cycle with the testbench's own
count of queued writes and the left column and corner writes, and every
output beat with the expected samples. The
run fails unless the queue was held full with each of the 8 entries at its
head, and a CU's last segment left with the queue full. It takes about 2 s
at each lane count after a build of about 30 s. With one expected write
changed (``+wrong_write=3``) it fails, which ``make unit-write-queue``
requires.

Three survivors of 1.0 are not in the draw of 1.1. The second line's term
of ``far_left_rows_next`` in the edge statistics is now generated only at 8
lanes, and the window's region select was removed when the region became
the whole file. The draw in the clock gate wrapper now falls on a test
enable, which the proof replaces.

The whole sign-off of the frozen RTL of release 1.1 (4b578e4, on the first
full pass) drew again and caught 29 of 30 over all modules and 19 of 20 in
control logic. Its two survivors are these. The second is the one traced
above at its new line.

=====================  ====  =================================  ============================================
Module                 Line  Change                             Why no test reaches it
=====================  ====  =================================  ============================================
``irec_clock_gate``    14    the clock of one output tile       The sample register then loads at the
(``u_reconstruct``,          sample's gate inverted             falling edge, in the same cycle as its
tile 1, beat 0,                                                 write and with the same data, because the
sample 6)                                                       gate's enable and R's samples change only at
                                                                the rising edge. The tile is read at least a
                                                                cycle after it is written, so a zero-delay
                                                                simulation sees the same beats. Only timing
                                                                tells the two apart.
``irec_reconstruct``   699   ``tile_closed[read_index]`` stuck  As for line 686 above.
                             at 1 in ``beat_last``
=====================  ====  =================================  ============================================

15.3 Planted faults
-------------------

Five faults, each a patch in ``tests/faults/``, are planted by sign-off's
``faults`` check in a copy of the project, and each must make the testbench
fail. Each was also applied by hand to a copy outside the repository and
the bench run there with ``tests/run_bench.sh``. The table gives the runs
that failed in those copies. ``signoff run signoff/irec.toml --only faults``
passed 4 of 4, and named as the catching run ``workload`` for
``staging_copy_late`` and ``columns_not_exchanged``, ``illegal`` for
``picture_realign_removed`` and ``backpressure`` for
``turnaround_extra_cycle``. On the RTL of release 1.1 after the area
recovery it again passed 4 of 4, with the same catching runs. With
``next_fetch_early`` added it passed 5 of 5 on the frozen RTL of release
1.1, with the same catching runs and ``workload`` for ``next_fetch_early``.

===============================  ==============================================  ============================
Patch                            Fault                                           Runs that fail
===============================  ==============================================  ============================
``turnaround_extra_cycle``       the sequencer waits one more cycle before       ``backpressure``
                                 every job start
``staging_copy_late``            the staging array is copied into the            9 of 12: all but ``modes``,
                                 reference file one cycle late                   ``reset_edges`` and
                                                                                 ``registers``, which hold no
                                                                                 CU with a split
``picture_realign_removed``      realignment does not compare picture numbers    ``illegal`` and ``realign``
``columns_not_exchanged``        a CU computed by columns is fetched without     10 of 12: all but
                                 the exchange of left and above                  ``reset_edges`` and
                                                                                 ``registers``
``next_fetch_early``             the sequencer offers the next job's fetch in    9 of 12: all but ``modes``,
                                 stage E, one cycle sooner                       ``reset_edges`` and
                                                                                 ``registers``, which hold no
                                                                                 staged job
===============================  ==============================================  ============================

With ``turnaround_extra_cycle`` the turnaround of a job change that waits
for R grows from 8 to 9 cycles, but the largest count stays 10 in every run,
so the limit check of the ``workload`` run does not catch it. The job
changes that reach 10 wait for the next job's fetch (section 14), and
counted from R that wait does not grow with the added cycle. Why it does
not was not traced further. The
``backpressure`` run catches the fault, because a stall at a job boundary
hides the added cycle and ``TURNAROUND.LAST`` reads 8 with the stall and 9
without it. With ``turnaround_kinds`` as the ``workload`` run's worst-case
setting the result is the same: in a copy with this fault, every kind of
change within a CU reads 9 to 10 on R instead of 8 to 10, the largest count
is 10, and only ``backpressure`` fails. Two other faults of one added cycle
were tried in a copy, a fetch seen one cycle late by the sequencer and a
job's first segment issued one cycle after its start. Both left the largest count at 10 and every run
passing, so no fault of one added sequencer cycle was found that raises the
turnaround to 11.

With ``next_fetch_early`` the next fetch clears the fetched edge sums on the
edge before the staged load takes them (section 8.2). The fetch probe of
``tests/run_bench.sh`` (Unit Interfaces, section 6) fails each of the 9
runs, first with ``fetch taken in stage E, which clears the fetched edge
sums before the staged load``. Sign-off's bench, which runs
without the probe, fails 8 of them on reconstructed samples and passes
``backpressure``. The probe's other message, for a fetch taken between a
staged fetch's pad and its stage E, was seen only in a copy that is not
kept as a fault, whose sequencer fetched the head job again after its pad.
The ``splits`` run failed there with ``fetch taken before stage E``.

16 Spare cells and metal-only changes
=====================================

Release 1.2 prepares the block for fixes in metal alone. It adds the
``REVISION`` register, islands of spare cells and a scripted ECO stage that
maps a changed RTL onto those spares. Each metal-only fix is a release of its
own and raises ``REVISION.METAL``.

16.1 Revision register
----------------------

``REVISION`` (Interface Specification, section 6) reads ``BASE`` = 0x13 in
bits 15:8 and ``METAL`` = 0 in bits 7:0. ``BASE`` is the package constant
``REVISION_BASE``. Each ``METAL`` bit is an instance of ``irec_metal_tie``,
and synthesis reads ``flow/cells/irec_metal_tie.v`` in its place, which
instantiates the kit's tie cell, so each bit stays a cell of its own. The
spare stage places the eight tie cells in one row near the register port
pins (from 180.9, 11.9 um in the release build), each with a tie of the other
value beside it (``revision_metal_<bit>_alt``, net
``revision_metal_<bit>_other``). A bit is flipped by moving the loads of its
tie's net to the other tie's net. The eight ties, their nets and the other
ties are held against repair.

16.2 Mix
--------

The islands hold the cells below, all of them RVT. The kit has no two-input
multiplexer, so AO22 with a spare inverter on the select stands in for one.
HB1 is the kit's delay cell, for hold at a new register's input. The dense
mix is sized from the planted realignment fault (section 16.5), whose fix
needs 12 flip-flops, 91 gates and up to 8 delay cells in an area of about
36 x 25 um near the residual inputs. The seven dense and two standard
islands within 20 um of that area hold at least 1.6 times each kind that it
needs.

=========  ==================  ========  =====
Kind       Cell                Standard  Dense
=========  ==================  ========  =====
inv        ``INVx1``           2         4
nand2      ``NAND2x1``         2         5
nor2       ``NOR2x1``          1         4
and2       ``AND2x2``          1         1
or2        ``OR2x2``           1         1
xor2       ``XOR2xp5``         1         1
xnor2      ``XNOR2xp5``        1         1
mux        ``AO22x1``          1         2
aoi21      ``AOI21x1``         1         3
oai21      ``OAI21x1``         1         4
delay      ``HB1xp67``         2         4
flop       ``SDFHx1``          1         3
=========  ==================  ========  =====

Every data input of a spare is tied low, by one ``TIELOx1`` for each 24
inputs of the island.

The table and the figures of section 16.3 are those of the first mix.
Drill D2 could not meet setup at SS on it (-418.2 ps), so the islands of
the west input zone (x below 60 um, y 85 to 145 um) now stand on every
point of the half-pitch grid and take a fast mix of SLVT gates with
stronger drives and SLVT flip-flops (``flow/spares.tcl``), which gave
2,047 spare cells in 73 islands and 222.4 um2 in a trial build. The
figures of this section are written again from the release build.

16.3 Islands
------------

The islands stand on a grid of 8 columns by 7 rows, a pitch of 31.25 x
28.58 um, so that every register lies within about 21 um of an island
centre. Three dense zones get the dense mix at their grid points and a
second grid offset by half a pitch in both directions: the west input edge
(x below 60 um, y above 85 um), the sequencer (x below 110 um, y above 100
um) and the register bank (x from 110 to 220 um, y below 45 um). An island
is a block of rows 5.4 um wide, placed as near its grid point as the rows
allow and at least 3 um from every SRAM. Grid points in the keep-out are
dropped, and four points inside SRAMs found no room within 20 um. The
cells are fixed before global placement, so the placer works around them.

The table gives the spare cells of the release build.

==========================  ==========
Figure                      Value
==========================  ==========
Islands                     73, 15 of them the fast mix of the west input zone
Spare cells                 2,047, of which 190 ties
Spare flip-flops            146
Spare cell area             222.4 um2
Utilization, cells and      49.61% (49.16% without spares)
SRAMs over the die
Register to island centre   at most 21.2 um, median 9.2 um
==========================  ==========

The plan's estimate was about 1,200 cells and 250 um2. The mix above has
more cells of smaller area, because it holds the realignment fix in gates
of the sizes that it maps to.

16.4 Scan and checks
--------------------

The spare flip-flops are scan flip-flops from the start, with D tied low,
CLK on ``clk`` and SE on ``scan_en``. They are stitched into the 15 ``clk``
chains with every other flip-flop, so a register that a fix adds is on a
chain. The ``clk`` chains hold 1,467 or 1,468 flip-flops each. The clock tree
builder takes the spare flip-flops as sinks like any other, and they are
not held against repair. Spare gates and ties are held against repair and
removal.

The placed-design check (``scripts/check_placed.tcl``) counts a spare apart
while every data input is still tied, and judges it as any other cell once
an input is open or joins logic (case ``placed_spare_untied``). The
floorplan and scan check counts spare flip-flops as scan flip-flops, which
must all be on chains. ``scripts/spare_report.py`` lists the spares by
type and island, the spares in use and the largest distance from a register
to an island, which it holds to 25 um.

16.5 ECO path
-------------

A metal-only fix starts from a routed database and a patch in ``eco/``. The
ECO stage applies the patch to a copy of the RTL, synthesizes it, finds the
registers whose next state differs from the routed netlist by random-vector
signatures of their input cones, and builds each changed cone from existing
nets and spare cells. It then rewires the spares, routes only the nets that
changed and writes its own database, DEF, netlist, SPEF and GDS. It adds,
removes, resizes, moves, buffers and swaps no cell, so timing after it is
closed with spare cells alone, such as a spare delay cell for hold. Each ECO
has its own sign-off configuration with the release's limits and a
``[frozen]`` table that keeps the base layers, the pins and the outline of
its start database.

The equivalence check of an ECO reads the base's synthesized netlist with
the same change made to it (``scripts/eco_synth.py``), and not a new
synthesis of the changed RTL. A new synthesis restructures logic that the
layout keeps, such as the lane multipliers, and left 94 registers undecided
on drill D3, where the changed base netlist let the check prove 22,039 of
22,039 (f1ec455).

16.6 Fixes at speed
-------------------

The islands fix some classes of fault at 1.125 GHz and not others. The
table gives each class with the drill or estimate behind it. The drills are
recorded in ``runs/drill_d1.rst`` (D1 and D2) and ``runs/drill_d3.rst``
(D3), and the estimates in ``runs/fixability.rst`` (run at 67f78c8).

=====================================  ============================  ====================================
Class of fix                           Case                          At 1.125 GHz
=====================================  ============================  ====================================
``REVISION.METAL`` bits                drill D1, one load move       yes, ``SIGNOFF PASS irec-d1`` at
                                                                     df69ca9, setup +30.7 ps, hold
                                                                     +5.8 ps as the release's
Added state and logic near the west    drill D2,                     yes, ``SIGNOFF PASS irec-d2``
inputs                                 ``picture_realign_removed``:  (build of 67f78c8, run at ca0b9fe),
                                       12 flip-flops, 86 gates and   setup +34.1 ps, hold +5.0 ps
                                       4 delay cells in the fast
                                       islands
Rewire that drops a term               ``turnaround_extra_cycle``:   estimated yes, since no path
                                       one pin to logic 0            becomes longer than in the base
Small logic with slack to spare        ``columns_not_exchanged``:    estimated yes, with +304.0 ps at
                                       an AO22 and an inverter 11    the register in release 1.2's
                                       um from the register          layout for a detour of about 120 ps
Logic that drives the reference        drill D3,                     no, -241.6 ps at SS with the best
file's load tree combinationally       ``staging_copy_late``         of three attempts
Arithmetic in spare gates at the       D3's retimed attempt, a       no, -674.1 ps at SS; the fix of
sequencer                              compare with a six-input      ``next_fetch_early`` also exceeds
                                       count; ``next_fetch_early``,  the islands
                                       about 1,849 mix cells
=====================================  ============================  ====================================

The load tree of the reference file takes 510 ps from its root to the
clock-gate enables and 596 ps to the data inputs in the base, which leaves
about 100 ps after the launching registers for any cone that drives it. The
islands beside the sequencer hold the dense mix of RVT gates, and only the
west input zone has the fast mix (section 16.2). A fix of the last two
classes therefore needs fast islands beside the sequencer, which is a change
of the base in every layer, not a metal-only change.
