====================================
SATSUMA-IREC Interface Specification
====================================

1 Overview
==========

The block ``irec`` takes AVS3 luma intra CU descriptors and inverse-transformed
residuals, reconstructs every CU, and streams the reconstructed samples to
deblocking. This document gives everything that can be seen at the ports and
registers. The unit structure behind them is in the Unit Interfaces and the
prediction arithmetic in the Luma Intra Prediction chapter. The residual and
sample streams carry eight values a beat at either lane count. The lane
count, which ``CONFIG`` reports, sets only the rate at which the block can
take and send beats (Block Specification, section 1.1).

Two clocks are used, ``clk`` at 1.125 GHz for the core and ``reg_clk`` at
200 MHz for the register port. They are asynchronous to each other. Each has
its own active-low reset that is synchronous to its clock.

2 Ports
=======

The ports are listed below by interface. Every input is sampled on the rising
edge of its clock and every output comes from a register clocked by that edge.

=====================  ======  =====  ========  ==========================================
Port                   Dir     Width  Clock     Function
=====================  ======  =====  ========  ==========================================
``clk``                in      1      --        core clock, 1.125 GHz
``rst_n``              in      1      clk       core reset, active low, synchronous
``desc_valid``         in      1      clk       descriptor offered
``desc_ready``         out     1      clk       descriptor taken when both are high
``desc_data``          in      64     clk       descriptor (section 3)
``res_valid``          in      1      clk       residual beat offered
``res_ready``          out     1      clk       residual beat taken when both are high
``res_data``           in      128    clk       eight residuals (section 4)
``res_first``          in      1      clk       first beat of a picture
``res_picture``        in      4      clk       picture number, read only with ``res_first``
``rec_valid``          out     1      clk       reconstructed beat offered
``rec_ready``          in      1      clk       beat taken when both are high
``rec_data``           out     96     clk       eight samples and a 16-bit tag (section 5)
``reg_clk``            in      1      --        register port clock, 200 MHz
``reg_rst_n``          in      1      reg_clk   register port reset, active low, synchronous
``reg_req``            in      1      reg_clk   access request, four-phase handshake
``reg_we``             in      1      reg_clk   1 for a write
``reg_addr``           in      8      reg_clk   byte address, bits 1:0 ignored
``reg_wdata``          in      32     reg_clk   write data
``reg_ack``            out     1      reg_clk   access done
``reg_rdata``          out     32     reg_clk   read data, valid while ``reg_ack`` is high
``scan_en``            in      1      --        scan shift enable, 0 in functional mode
``scan_in``            in      16     --        scan chain inputs
``scan_out``           out     16     --        scan chain outputs
=====================  ======  =====  ========  ==========================================

The three streams follow the usual valid/ready rules. A source must hold its
data stable while ``valid`` is high and ``ready`` is low, and must not drop
``valid`` before the transfer. The block never makes ``ready`` depend on
``valid`` in the same cycle.

``scan_in`` and ``scan_out`` pass through AND gates with ``scan_en``. In
functional mode ``scan_out`` is 0.

3 Descriptor format
===================

Every descriptor is 64 bits. Bits 63:62 give its kind.

====  =============================================================
Kind  Meaning
====  =============================================================
0     picture start
1     intra CU
2, 3  reserved: dropped, and ``ERROR.RESERVED_KIND`` is set
====  =============================================================

The picture start descriptor has these fields.

=======  ===============  ================================================
Bits     Field            Meaning
=======  ===============  ================================================
10:0     ``width``        picture width in units of 4 samples, 1 to 1920
21:11    ``height``       picture height in units of 4 samples, 1 to 2047
25:22    ``picture``      picture number, modulo 16
61:26    --               ignored
=======  ===============  ================================================

A ``width`` of 0 or above 1920 is replaced by 1920, and a ``height`` of 0 by
2047. Either sets ``ERROR.ILLEGAL_FIELD``.

The intra CU descriptor has these fields.

=======  ===============  ====================================================
Bits     Field            Meaning
=======  ===============  ====================================================
10:0     ``x``            left column in units of 4 samples
21:11    ``y``            top row in units of 4 samples
24:22    ``log2_width``   log2 of the width, minus 2 (0 to 4: 4 to 64 samples)
27:25    ``log2_height``  log2 of the height, minus 2 (0 to 4)
30:28    ``split``        derived-tree split (below)
31       ``ipf``          intra prediction filter enabled
38:32    ``mode0``        intra luma mode of part 0
45:39    ``mode1``        intra luma mode of part 1
52:46    ``mode2``        intra luma mode of part 2
59:53    ``mode3``        intra luma mode of part 3
61:60    --               ignored
=======  ===============  ====================================================

The split codes follow the derived-tree partitions of the AVS3 standard.

=====  ==========  =====================================================
Split  Name        Parts, in decoding order
=====  ==========  =====================================================
0      none        one part, W x H
1      2NxhN       four parts of W x H/4, top to bottom
2      hNx2N       four parts of W/4 x H, left to right
3      2NxnU       W x H/4, then W x 3H/4
4      2NxnD       W x 3H/4, then W x H/4
5      nLx2N       W/4 x H, then 3W/4 x H
6      nRx2N       3W/4 x H, then W/4 x H
7      --          illegal
=====  ==========  =====================================================

A CU with a split is always predicted as four quarter-size jobs, top to bottom
for splits 1, 3 and 4 and left to right for splits 2, 5 and 6. Each job takes
the mode of the part that contains it. A job is also one transform block.

A field outside its legal range is replaced as follows, and
``ERROR.ILLEGAL_FIELD`` is set (section 6). The CU is then reconstructed and
consumes its residuals as if the replacement value had been sent.

==================================  ==========================================
Illegal value                       Replacement
==================================  ==========================================
``log2_width`` or ``log2_height``   4 (64 samples)
above 4
``split`` 7, or a split that the    0 (none)
size does not allow (Luma Intra
Prediction, section 10.1)
a mode of a used part that is not   0 (DC)
a legal luma mode (Luma Intra
Prediction, section 2)
==================================  ==========================================

Each field is judged on the fields before it as replaced: the split on the
replaced size, and the modes and ``ipf`` on the replaced split. An ``ipf``
flag on a CU whose split, after replacement, is not 0 is an illegal field and
is replaced by 0, because the decoding process codes no IPF flag for such a
CU.

CU positions are not checked. The source must send CUs inside the picture and
in decoding order, and every picture holds at least one CU. PCM CUs (mode 33)
are not reconstructed by the block (Integration Notes, section 1).

4 Residual stream
=================

Residuals arrive for every intra CU in descriptor order, job by job, and in
raster order within each job. A beat holds eight 16-bit two's-complement
residuals, residual *i* in ``res_data[16i+15:16i]``. For a job at least 8
samples wide a beat is 8 consecutive samples of one row, left to right. For a
4-wide job a beat is 4 samples of row *y* (residuals 0 to 3) then 4 samples of
row *y*\ +1 (residuals 4 to 7).

``res_first`` marks the first beat of every picture, and ``res_picture`` then
carries that picture's number, equal to the ``picture`` field of its picture
start descriptor. A beat with ``res_first`` where none is expected, or a first
beat of a picture without it, sets ``ERROR.MARKER`` and starts the
realignment of section 8.

Apart from the two beats that the port's buffer holds, a CU's residuals are
taken only after its descriptor has been taken. Residuals of up to two CUs are
buffered.

5 Reconstructed sample stream
=============================

Each beat of ``rec_data`` holds eight 10-bit samples, sample *i* in
``rec_data[10i+9:10i]``, and a tag in ``rec_data[95:80]``.

=======  ==========  ========================================================
Tag bit  Field       Meaning
=======  ==========  ========================================================
4:0      ``x``       left column of the beat inside the 128x128 CTU, in
                     units of 4 samples
11:5     ``y``       top row of the beat inside the CTU
12       ``shape``   0: eight samples of row ``y``; 1: four samples of row
                     ``y`` (samples 0 to 3) then four of row ``y``\ +1
13       ``last``    last beat of the CU
14       ``first``   first beat of a picture
15       --          0
=======  ==========  ========================================================

A beat of a job at least 8 samples wide covers 8 samples of one row, so
``x`` is even and ``shape`` is 0. A beat of a 4-wide job has ``shape`` 1 and an
even ``y``. The shape follows the job, so a 16-wide CU split into 4-wide jobs
sends only beats of shape 1.

CUs leave in descriptor order and the beats of two CUs never interleave.
Within a CU the jobs leave in job order. Within one job the order of beats is
free, and every position of the job is sent exactly once. ``first`` marks the
first beat sent after a picture start. It also tells deblocking that any
unfinished picture has ended.

6 Register port
===============

An access is a four-phase handshake on ``reg_clk``. The master sets
``reg_addr``, ``reg_we`` and ``reg_wdata`` and then raises ``reg_req``. It
holds them until ``reg_ack`` rises. The block performs the access exactly once,
raises ``reg_ack`` and, for a read, holds ``reg_rdata`` while ``reg_ack`` is
high. The master then drops ``reg_req``, and the block drops ``reg_ack``. A new
access starts only after ``reg_ack`` has fallen. Section 8 gives what a reset
of either domain does to an access in progress.

The registers are in the ``clk`` domain. The request crosses into it through a
two-flop synchronizer, and the acknowledge crosses back the same way.

The register map is given below. Addresses not listed read 0 and ignore
writes.

=======  ==============  ======  ============  ======================================
Address  Name            Access  Reset value   Contents
=======  ==============  ======  ============  ======================================
0x00     ``ID``          RO      0x49524543    block identifier
0x04     ``CONFIG``      RO      4             bits 3:0 ``LANES``, 4 or 8
0x08     ``CONTROL``     WO      --            bit 0 ``CLEAR_MAX``: writing 1 clears
                                               ``TURNAROUND.MAX``; reads 0
0x0C     ``STATUS``      RO      0             status bits (below)
0x10     ``ERROR``       RW1C    0             sticky error bits (below)
0x14     ``TURNAROUND``  RO      0             bits 7:0 ``LAST``, bits 23:16 ``MAX``
0x18     ``PICTURES``    RO      0             picture start descriptors taken at
                                               the port
0x1C     ``CUS``         RO      0             CUs whose last beat has been sent at
                                               the port
0x20     ``SCRATCH``     RW      0x5A5AA5A5    free for software
0x28     ``REVISION``    RO      0x00001300    bits 15:8 ``BASE``: all-layer
                                               revision, 0x13 at release 1.3;
                                               bits 7:0 ``METAL``: metal revision,
                                               0 at release 1.3;
                                               bits 31:16 read 0
=======  ==============  ======  ============  ======================================

``REVISION.BASE`` changes with every all-layer release, and ``REVISION.METAL``
with every metal-only change. Each ``METAL`` bit is driven by a tie cell of
its own, with a tie cell of the other value placed beside it, so that a
metal-only change can flip the bit. Writes to ``REVISION`` are ignored.

The ``STATUS`` bits are defined below. Bits 31:2 read 0.

===  =====================  ====================================================
Bit  Name                   Meaning
===  =====================  ====================================================
0    ``ACTIVE``             set by every picture start that the block takes,
                            also during a realignment, and cleared by reset, by
                            a ``MARKER`` error and when a realignment drops the
                            descriptor stream's picture
1    ``ALIGNING``           1 from the first descriptor or beat that a
                            realignment discards, or from a ``MARKER`` error,
                            until the streams are aligned (section 8)
===  =====================  ====================================================

The ``ERROR`` bits are set by the events below and cleared by writing 1.

===  =====================  ====================================================
Bit  Name                   Set when
===  =====================  ====================================================
0    ``ILLEGAL_FIELD``      a field of a picture start, or of a CU that
                            realignment does not discard, was replaced
                            (section 3)
1    ``RESERVED_KIND``      a descriptor of kind 2 or 3 was dropped
2    ``MARKER``             ``res_first`` came where none was expected, or was
                            missing on a picture's first beat
3    ``PICTURE_MISMATCH``   realignment discarded a picture (section 8)
===  =====================  ====================================================

When an event and a write of 1 to the same bit meet in one cycle, the event
wins and the bit stays set. ``TURNAROUND.LAST`` and ``MAX`` saturate at 255.
When a new count and ``CLEAR_MAX`` meet in one cycle, ``MAX`` takes the new
count.

7 Turnaround monitor
====================

A job is one prediction of a CU or of a derived-tree part. The block computes
a job line by line, where a line is a row, or for a job computed by columns a
column, of the job. The monitor counts the ``clk`` cycles from the cycle in
which the reconstruction register holds the last line of one job to the cycle
in which it holds the first line of the next job of the same CU. Cycles in
which the next line was held back by ``rec_ready`` or by a missing residual or
descriptor are not counted. The count is written to ``TURNAROUND.LAST`` and
to ``TURNAROUND.MAX`` when it is larger.

8 Resets
========

``rst_n`` resets the core alone, and ``reg_rst_n`` the register port alone.
Edge E0 is the first rising edge of ``clk`` that samples ``rst_n`` low, and
edge RA the first rising edge of ``reg_clk`` that samples ``reg_rst_n`` low.
Edge C0 is the first rising edge of ``clk`` that samples ``rst_n`` high, and
edge R0 the first rising edge of ``reg_clk`` that samples ``reg_rst_n`` high.

A core reset abandons the picture in progress and returns the register bank
to its reset values. A descriptor or residual transfer at edge E0 is dropped
with the abandoned picture, and ``desc_ready``, ``res_ready`` and
``rec_valid`` are low from edge E0+1. An access whose ``reg_ack`` rises by the
second rising edge of ``reg_clk`` after edge E0 can complete as it was before
the reset, and its effect is lost with the reset of the registers. Every other
access in progress waits and is acknowledged after edge C0+4, and takes effect
after the reset, exactly once. A request whose acknowledge the master has
already seen, and which is still high when the core reset comes, is not served
again.

While ``reg_rst_n`` is low, requests are ignored. ``reg_ack`` can still be high
at edge RA+1 and is low from edge RA+2. The register contents and the core are
not affected.

After a core reset the two streams are realigned at a picture boundary. The
block discards descriptors up to the next picture start and residual beats up
to the next beat with ``res_first``. It then compares the picture numbers. If
the descriptor stream is behind (its number, minus the residual number modulo
16, lies in 8 to 15), it discards descriptors up to the next picture start and
compares again. If the residual stream is behind, it discards residual beats up
to the next ``res_first`` and compares again. Every such extra discard sets
``ERROR.PICTURE_MISMATCH``. A beat that carries an unexpected ``res_first`` is kept
as the start of the picture that the residual stream realigns to. A reserved
descriptor that is discarded during realignment still sets
``ERROR.RESERVED_KIND``. A ``MARKER`` error abandons the picture in progress
and starts the same realignment without a reset, from the descriptor after the
abandoned CU in stream order, so a picture start that the block has already
taken is kept.

The first cycles in which a port can act after its reset are these.

=============================  ===============================================
Port                           First accepted transfer
=============================  ===============================================
``desc_ready``, ``res_ready``  high at edge C0+4, so a transfer offered then
                               is taken
``rec_valid``                  low up to edge C0+4 at least
register access                an access whose ``reg_ack`` rises by the second
                               rising edge of ``reg_clk`` after edge E0 can
                               complete as it was before the reset, and every
                               other access in progress waits and is
                               acknowledged after edge C0+4, taking effect
                               after the reset, once
``reg_req``                    a request sampled high at edge R0+2 or later
                               is served, also one held from an access
                               acknowledged before the reset
=============================  ===============================================
