============================
SATSUMA-IREC Unit Interfaces
============================

1 Units
=======

The block is built from the units below, one module per file in ``rtl/``.
Every unit is clocked by ``clk`` and takes ``reset_n``, a synchronous
active-low reset from the top's reset pipeline, except the register port
front end, which runs on ``reg_clk``. All units leave reset on the same edge.

=========================  ===================================================
Module                     Contents
=========================  ===================================================
``irec_pkg``               ``LANES`` and the shared types
``irec``                   ports, skid buffers, reset pipeline, SRAM and unit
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
                           staging array
``irec_window``            reference span and aligned edge samples per
                           segment
``irec_edge_stats``        DC sum and divide, plane and bilinear parameters
``irec_lane``              one predictor lane: angular, DC, plane, bilinear,
                           IPF
``irec_reconstruct``       residual add and clip, reconstruction register R,
                           edge write-back, output transpose, tags, turnaround
                           monitor
``irec_registers``         register bank in ``clk``
``irec_register_port``     handshake front end in ``reg_clk``
``irec_sram``              wrapper of ``fakeram_256x128``
``irec_clock_gate``        wrapper of the integrated clock gate
``irec_sync``              two-flop synchronizer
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

4.5 Register events
-------------------

The core reports to ``irec_registers`` with one-cycle pulses and a few
levels, as ``irec_pkg::events_t``. The bank returns ``clear_max``.

=========================  ===================================================
Field                      Meaning
=========================  ===================================================
``illegal_field``          sets ``ERROR.ILLEGAL_FIELD``
``reserved_kind``          sets ``ERROR.RESERVED_KIND``
``marker``                 sets ``ERROR.MARKER``
``picture_mismatch``       sets ``ERROR.PICTURE_MISMATCH``
``picture_start``          counts ``PICTURES``
``cu_done``                counts ``CUS``
``turnaround_valid``       a new turnaround count
``turnaround``             the count, 8 bits, saturated
``active``                 ``STATUS.ACTIVE``
``aligning``               ``STATUS.ALIGNING``
=========================  ===================================================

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
