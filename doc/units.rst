============================
SATSUMA-IREC Unit Interfaces
============================

1 Units
=======

The block is built from the units below, one module per file in ``rtl/``.
Every unit is clocked by ``clk`` and takes ``reset_n``, a synchronous
active-low reset from the top's reset pipeline, except the register port
front end, which runs on ``reg_clk``. All units leave reset on the same edge.
The register bank also takes ``reset_window_n`` (section 4.9).

=========================  ===================================================
Module                     Contents
=========================  ===================================================
``irec_pkg``               ``LANES`` and the shared types
``irec``                   ports, skid buffers, reset pipeline, transfer
                           events for ``PICTURES`` and ``CUS``, SRAM and unit
                           instances, scan gating
``irec_sequencer``         descriptor queue and decode, derived-tree jobs,
                           4x4 availability map, picture edges, line issue,
                           realignment on the descriptor side
``irec_residual``          residual slots in ``u_res_bank0`` to ``3``, beat
                           counting, ``res_first`` checks, residual lines in
                           computation order through a transpose tile
``irec_line_buffer``       above-row reads and bottom-row read-modify-write of
                           ``u_line_bank0`` to ``2``
``irec_left_column``       128 x 10-bit right-edge samples for each CTU row
``irec_reference``         padding, corner store, 195-entry reference file,
                           staging array, next-job buffer
``irec_edge_sums``         side sums and first moments of the job, formed as
                           the reference file is written (instance
                           ``u_edge_sums`` of ``irec_reference``)
``irec_window``            reference span and aligned edge samples per
                           segment
``irec_edge_stats``        DC sum and divide, plane and bilinear parameters
                           from the side sums and the corner and far samples
``irec_lane``              one predictor lane: angular, DC, plane, bilinear,
                           IPF
``irec_reconstruct``       residual add and clip, reconstruction register R,
                           edge write-back, output transpose, tags, turnaround
                           monitor
``irec_registers``         register bank in ``clk``
``irec_register_port``     handshake front end in ``reg_clk``
``irec_skid_buffer``       two-entry skid buffer of a stream port
``irec_sram``              wrapper of ``fakeram_256x128``
``irec_clock_gate``        wrapper of the integrated clock gate
``irec_sync``              two-flop synchronizer
``irec_metal_tie``         one bit of the metal revision, kept as a tie cell
                           (instances ``g_metal[0]`` to ``[7]`` of
                           ``irec_registers``)
=========================  ===================================================

2 Jobs, lines and segments
==========================

The sequencer turns every CU into jobs (Interface Specification, section 3).
A job is computed by rows or by columns, which the mode decides (Luma Intra
Prediction, section 4.4). A line is one row, or one column, of the job, and
its length is the job's width or height accordingly. A line is computed in
segments of ``LANES`` consecutive positions, one segment a cycle. With 8
lanes two lines of length 4 are computed together in one cycle, as one
segment, and with 4 lanes every segment holds 4 positions of one line. A
segment is the unit that moves through the pipeline, so the pipeline carries
``LANES`` samples a cycle.

``LANES`` is 4, and 8 is the other supported value. Every unit is written
for both. The residual words and the output beats hold 8 samples at either
setting. With 4 lanes the two are packed as follows.

* ``irec_residual`` splits each word of a job computed by rows into two
  segments, residuals 0 to 3 first and 4 to 7 in the next cycle. A word is 8
  samples of one row, or for a job 4 wide a row and the row below it. A job
  computed by columns is drained from the transpose tile 4 residuals of one
  column at a time.
* ``irec_reconstruct`` joins two segments into each beat, the first in
  samples 0 to 3 and the second in 4 to 7, in the same pairing. A beat of
  rows leaves once both of its segments are in the output tile.
* Segments of a job computed by columns are written down the columns of the
  output tile, and its beats leave as rows once the tile is complete.
* The two segments of a bottom row that share a beat are joined into one
  line buffer write, so the write rate is that of 8 lanes.

The job parameters travel with every segment as ``irec_pkg::job_t``.

3 Loop pipeline
===============

The prediction loop has fixed stages. A segment is issued by the sequencer in
stage I, with the reference file of its job stable from then until the job's
last segment has left stage I.

=====  ========================  ==========================================
Stage  Unit                      Work
=====  ========================  ==========================================
I      ``irec_sequencer``        segment issue: job parameters, line, segment
P1-P6  ``irec_window``,          span selection, tap and phase choice,
       ``irec_edge_stats``,      interpolation or DC, plane and bilinear
       ``irec_lane``             evaluation, IPF; six stages for every mode
R      ``irec_reconstruct``      residual add and clip into register R;
                                 in the cycle R holds a job's last
                                 segment, the staged edges and that
                                 segment's own edges are loaded into the
                                 reference file (E)
=====  ========================  ==========================================

The prediction pipeline (``irec_window``, ``irec_edge_stats`` and the lanes)
has a fixed latency of ``PRED_LATENCY`` = 6 cycles from the issue register to
the registered prediction, for every mode. It never stalls. The sequencer
issues a segment only when the output buffer has room for every segment in
flight and the residual line for it is already buffered, so the loop needs no
stall signal.

The turnaround from R holding a job's last line to R holding the next job's
first line is 1 (E) + 6 + 1 = 8 cycles when the sequencer issues the next
job's first segment on the edge that loads the file. The sequencer may use
up to 2 more cycles to switch jobs.

4 Interfaces between units
==========================

4.1 Descriptor stream
---------------------

The top's descriptor skid buffer feeds ``irec_sequencer`` through
``desc_valid``, ``desc_ready`` and ``desc_data``, with the port meanings.

4.2 Residual allocation
-----------------------

For every picture start and every CU that it accepts, the sequencer sends one
allocation entry to ``irec_residual`` (valid/ready, ``irec_pkg::alloc_t``).
For a CU the entry gives the size as log2 values (2 to 6), the split and, for
each of the four jobs, whether it is computed by columns. For a picture start
it gives the picture number. ``irec_residual`` counts beats against these
entries, checks ``res_first``, and carries out its part of the realignment.

=========================  =======  ===========================================
Signal                     Dir      Meaning
=========================  =======  ===========================================
``alloc_valid``            seq>res  entry offered
``alloc_ready``            res>seq  entry taken
``alloc``                  seq>res  ``alloc_t``
``skip_picture``           res>seq  one-cycle pulse: discard descriptors up
                                    to the next picture start (the descriptor
                                    stream is behind, or a marker error
                                    abandoned the picture)
``abandon``                res>seq  one-cycle pulse: drop the CU whose
                                    allocation is pending, and discard
                                    descriptors up to the next picture start;
                                    CUs whose residuals are complete still
                                    finish
=========================  =======  ===========================================

4.3 Residual lines
------------------

``irec_residual`` delivers residual segments in computation order, job by
job, through an output FIFO of 16 segments. The sequencer issues a segment
only when ``rline_level`` exceeds the number of segments in flight, and
``irec_reconstruct`` pops one segment in stage R.

=========================  =======  ===========================================
Signal                     Dir      Meaning
=========================  =======  ===========================================
``rline_level``            res>seq  segments held in the FIFO, 0 to 16
``rline_data``             res>rec  ``LANES`` x 16-bit residuals at the head
``rline_pop``              rec>res  head segment consumed
=========================  =======  ===========================================

Segments of a row-computed job are issued in raster order. A column-computed
job is issued in groups of 8 lines (4 when the job is 4 wide): within a group,
segment by segment down the lines, and within a segment position, line by line
across the group, so that every 8x8 tile is complete before the next.
``irec_residual`` delivers residual segments in the same order.

A segment of a row-computed line holds the ``LANES`` residuals of the row
segment. A segment of a column-computed line holds ``LANES`` residuals of one
column, top to bottom. With 8 lanes a segment of two 4-sample lines holds
line *n* in residuals 0 to 3 and line *n*\ +1 in 4 to 7.

4.4 Line buffer
---------------

``irec_reference`` reads the above row from ``irec_line_buffer``, and
``irec_reconstruct`` writes every job's bottom row into it.

=========================  =======  ===========================================
Signal                     Dir      Meaning
=========================  =======  ===========================================
``lb_read_valid``          ref>lb   read request
``lb_read_ready``          lb>ref   request taken
``lb_read_word``           ref>lb   word index *w*, 0 to 639 (columns 12w to
                                    12w+11)
``lb_data_valid``          lb>ref   read data, exactly 2 cycles after the
                                    request was taken
``lb_data``                lb>ref   36 samples, columns 12w to 12w+35
``lb_write_valid``         rec>lb   write offered
``lb_write_ready``         lb>rec   write taken
``lb_write_x``             rec>lb   first column in units of 4
``lb_write_data``          rec>lb   8 samples
``lb_write_mask``          rec>lb   bit 0: samples 0 to 3, bit 1: samples 4
                                    to 7
=========================  =======  ===========================================

A read returns every write taken before it. The write queue holds at least 16
writes.

4.5 Edge write-back
-------------------

``irec_reconstruct`` writes the edges of every segment in R to three places:
the next job's edges to the staging array of ``irec_reference``, the right
edge of every row to ``irec_left_column``, and the bottom-right sample of
every completed 4x4 unit to the corner store. The stage write leaves in the
cycle that R holds the segment, so that stage E can take the last segment's
edges straight from R. The left column and corner writes leave one cycle
later. No job reads them sooner, because the next job of a CU takes its
edges from the staging array, and a new CU fetches only after every write of
the CU before has left. In the table, lc stands for ``irec_left_column``.

=========================  =======  ===========================================
Signal                     Dir      Meaning
=========================  =======  ===========================================
``stage_valid``            rec>ref  a write into the staging array
``stage_first``            rec>ref  the job's first stage write, which
                                    restarts the sums of the staged side
``stage_index``            rec>ref  first staging entry, a multiple of 4
                                    (0 to 60)
``stage_mask``             rec>ref  bit *k*: sample *k* goes to entry
                                    ``stage_index`` + *k*. Bits 4 to 7 are set
                                    only at 8 lanes, with ``stage_index`` a
                                    multiple of 8.
``stage_data``             rec>ref  8 samples
``corner_valid``           rec>ref  bit *q*: a corner write from the lanes of
                                    quad *q*. Bit 1 is 0 at 4 lanes.
``corner_index``           rec>ref  corner store entry of each write, 0 to 64
``corner_data``            rec>ref  bottom-right sample of each unit
``left_write_valid``       rec>lc   a write into the left column
``left_write_row``         rec>lc   first row, a multiple of 4
``left_write_mask``        rec>lc   bit *k*: sample *k* goes to row
                                    ``left_write_row`` + *k*. Bits 4 to 7 are
                                    0 at 4 lanes.
``left_write_data``        rec>lc   8 samples, of which 4 to 7 are 0 at 4
                                    lanes
=========================  =======  ===========================================

A job writes its stage samples in computation order. For a job whose lines
end on the edge (the right edge of a job by rows, the bottom edge of a job
by columns) every line end writes one sample, or two at 8 lanes when two
lines share a segment, and ``stage_first`` marks line 0. For a job whose last
line is the edge, every segment of that line writes ``LANES`` samples, and
``stage_first`` marks segment 0.

4.6 Left column reads
---------------------

``irec_reference`` reads 16 rows of the left column in one request, from a
row that is a multiple of 4. The data is registered in ``irec_left_column``
and arrives in the next cycle. Rows past 127 read 0.

=========================  =======  ===========================================
Signal                     Dir      Meaning
=========================  =======  ===========================================
``left_read_row``          ref>lc   first row, a multiple of 4
``left_read_data``         lc>ref   rows ``left_read_row`` to
                                    ``left_read_row`` + 15, one cycle later
=========================  =======  ===========================================

4.7 Reference file and side sums
--------------------------------

``irec_reference`` drives the reference file to ``irec_window`` and
``irec_edge_stats``, and the side sums of the job to ``irec_edge_stats``.
The sums are loaded in the cycle after the file's last write for the job,
which is stage E for a job with a staged side, or the pad cycle of a job
that fetches both sides. They are read in P1 of every DC, plane and
bilinear segment and hold until the next job's load, which comes after the
job's last segment has left P1. In the table, win and es stand for
``irec_window`` and ``irec_edge_stats``.

=========================  =======  ===========================================
Signal                     Dir      Meaning
=========================  =======  ===========================================
``reference_file``         ref>win  195 samples, stable from a job's first
                                    segment in the issue register to its
                                    last, also read by ``irec_edge_stats``
``above_sum``              ref>es   sum of ``above[0]`` to ``above[W-1]``,
                                    16 bits
``above_moment``           ref>es   sum of (*j* + 1) ``above[j]`` for *j* = 0
                                    to W-1, 22 bits
``left_sum``               ref>es   sum of ``left[0]`` to ``left[H-1]``,
                                    16 bits
``left_moment``            ref>es   sum of (*j* + 1) ``left[j]`` for *j* = 0
                                    to H-1, 22 bits
=========================  =======  ===========================================

The sums are in picture orientation, with the padded samples of the file
included and the corner left out. ``irec_edge_stats`` adds the corner where
plane needs it (Luma Intra Prediction, section 6).

4.8 Register events
-------------------

The units and the top report to ``irec_registers`` with one-cycle pulses and
a few levels, as ``irec_pkg::events_t``. The bank returns ``clear_max``. The
top forms the two count pulses from the transfers at the ports, each through
one register, so a word that still waits in a skid buffer is not counted.

=========================  ===================================================
Field                      Meaning
=========================  ===================================================
``illegal_field``          sets ``ERROR.ILLEGAL_FIELD``
``reserved_kind``          sets ``ERROR.RESERVED_KIND``
``marker``                 sets ``ERROR.MARKER``
``picture_mismatch``       sets ``ERROR.PICTURE_MISMATCH``
``picture_start``          counts ``PICTURES``, one for each kind 0 descriptor
                           taken at the ``desc_*`` port
``cu_done``                counts ``CUS``, one for each beat taken at the
                           ``rec_*`` port with tag bit 13 (``last``) set
``turnaround_valid``       a new turnaround count
``turnaround``             the count, 8 bits, saturated
``active``                 ``STATUS.ACTIVE``
``aligning``               ``STATUS.ALIGNING``
=========================  ===================================================

4.9 Register handshake
----------------------

``irec_register_port`` in ``reg_clk`` and ``irec_registers`` in ``clk``
exchange the signals below. The receiver passes ``port_reset_n``,
``request``, ``bank_ack``, ``bank_held`` and ``held_seen`` through a two-flop
synchronizer. The access fields and the read data cross without one, because
the handshake holds them stable while they are sampled. The hold after a core
reset is described in the Block Specification, section 3.3. In the table,
port stands for ``irec_register_port`` and bank for ``irec_registers``.

=========================  =========  =========================================
Signal                     Dir        Meaning
=========================  =========  =========================================
``port_reset_n``           port>bank  ``reg_rst_n`` registered in ``reg_clk``,
                                      which resets the bank's side of the
                                      handshake
``request``                port>bank  access request, four-phase with
                                      ``bank_ack``
``request_write``          port>bank  1 for a write
``request_word``           port>bank  word address, ``reg_addr[7:2]``
``request_data``           port>bank  write data
``bank_ack``               bank>port  access done, cleared from edge E0 by a
                                      core reset
``bank_rdata``             bank>port  read data, loaded with ``bank_ack``
``bank_held``              bank>port  the bank holds after a core reset and
                                      serves no access
``held_seen``              port>bank  the front end has seen ``bank_held``
``reset_window_n``         top>bank   core reset from the port on, low from
                                      edge E0 to edge C0+1 (Interface
                                      Specification, section 8), the same
                                      signal that resets the stream buffers
=========================  =========  =========================================

5 Reference file
================

The reference file holds 195 samples as one line, ``ref[0]`` to
``ref[194]``. Entry ``CORNER`` = 66 holds the above-left corner. Entry
``CORNER - 1 - i`` holds left sample *i* (``i`` = 0 to 65, the left column
then the below-left samples, top to bottom) and ``CORNER + 1 + i`` holds above
sample *i* (``i`` = 0 to 127, then the above-right samples). The sizes are
``REF_LOWER`` = 66 and ``REF_UPPER`` = 128 in ``irec_pkg``. The lower side
stops at sample 65, the lowest entry that a window span can start at, and
the window network clamps a span at the last sample of the upper side, so no
read leaves the file (Luma Intra Prediction, sections 3.4 and 3.5). For a job computed by columns the
file is written with left and above exchanged (Luma Intra Prediction,
section 3.4), so the prediction pipeline sees the same layout for both
directions.

6 Edge sums
===========

``irec_edge_sums`` is instantiated in ``irec_reference`` as ``u_edge_sums``.
It follows the fetch, the returned chunks and the stage writes, and holds
the side sums of the current job (section 4.7). Its inputs are listed
below. The stage inputs are the ports of section 4.5.

=========================  ===================================================
Input                      Meaning
=========================  ===================================================
``fetch_start``            a fetch is taken, which clears the fetched sums
                           and takes the job's sizes
``fetch_log2_width``,      log2 of the job's width and height, which limit
``fetch_log2_height``      the above and left sums
``fetch_setup``            the cycle after the fetch is taken, in which the
                           counts set the limits and the pad terms
``fetch_pad``              the fetch's last cycle, in which the padded
                           positions are added
``fetch_staged``           the job has a staged side
``fetch_left_staged``      the staged side is the left side
``above_count``,           samples fetched on each side, a multiple of 4
``left_count``
``above_last``,            last fetched sample of each side, the pad value
``left_last``              (512 when nothing was fetched)
``above_chunk_valid``,     a returned chunk of 16 samples, its index and its
``above_chunk_index``,     samples, for the above side
``above_chunk``
``left_chunk_valid``,      the same for the left side
``left_chunk_index``,
``left_chunk``
``stage_valid``,           stage writes from reconstruction
``stage_first``,
``stage_index``,
``stage_mask``,
``stage_data``
``reference_load``         stage E, after which the sums are loaded from the
                           staged and the fetched side
=========================  ===================================================

A returned chunk is added three cycles after it arrives: it is copied with
the positions past the limit cleared, its two halves are summed, and the
accumulator adds them. A stage write is added two cycles after R. A fetch
that pads in cycle *p* gives its sums to a job that fetches both sides on
the clock edge that ends cycle *p* + 1. A job with a staged side gets its
sums on the clock edge that ends the cycle after stage E. The sequencer
offers the next fetch no sooner than that cycle, so the clear of the
fetched sums can fall on the same edge as that load, which takes the values
from before the clear.

The fetch probe in ``tb/irec_probes.sv`` guards this order. It is bound into
``u_edge_sums`` in every run of ``tests/run_bench.sh``, and it fails the run
when a fetch is taken in any cycle from the pad of a staged job's fetch to
that job's stage E. At the end of the run it prints the staged loads and
the fetches taken in the cycle after stage E, the earliest allowed.
