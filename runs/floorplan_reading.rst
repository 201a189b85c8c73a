============================================================
Floorplan reading of the residual unit and reconstruction
============================================================

1 Result
========

In the placement of run B (`pass_1_1`_, RTL 4b578e4) every register cluster
of the residual unit and of reconstruction stands at one end of its own
data flow, beside the SRAMs, unit or port on its widest bus. The residual
unit appears in two places because
its line FIFO, which the residual add in reconstruction pops, was placed by
the lanes, away from the transpose tiles that fill it. Reconstruction
appears in three places because its output tiles stand by the sample
buffer at the east edge, its line buffer write queue by the line buffer's
input registers in the northwest, and the register R among the lanes.

Two placement trials gave the units regions. One region for each unit, the
residual unit beside its banks and reconstruction in the east strip beside
the lanes, made the total wire length 16% longer on the mean of three
placement seeds and moved the lanes, the edge statistics, the left column
and the line buffer away from their neighbours. Regions that hold each
register cluster where run B put it made it 21% longer. In both trials, as
in free placement, none of the 20 worst setup paths starts or ends in
either unit, and setup is met after placement. Free placement is kept,
and ``flow/regions.tcl`` is unchanged.

The register arrays are reported by ``scripts/register_arrays.tcl``, run by
``make register_arrays`` on run B's placed database ``6_place`` of the flow
at commit 0c1edfe. The trials are described in section 6.

2 Method
========

``scripts/register_arrays.tcl`` groups the placed flip-flops of a unit by
register array, which is the instance name up to the bit index (for
example ``u_residual.g_tile[1].g_pair[2].stored``), and by family, which is
the array with every generate index replaced by ``*``. For every array it
gives the bit count, the centroid and the bounding box of the cell centres.

A cluster is a group of the unit's registers on a grid of 5 um bins, where
occupied bins up to four bins apart are joined. The link of 20 um lets a
cluster reach across an SRAM, which is 17 um wide. A cluster is named by the
direction of its centroid from the die's centre, on coordinates scaled to
the die. Each logic cell of the unit is counted with the cluster of the
nearest register bin within the same four bins, or as elsewhere. Repair
buffers carry no unit name and are not counted.

For every family the script also traces the logic in front of the D pins
back to the registers, clock gates, SRAMs and ports that feed it, and the
logic behind the outputs forward to those that it reaches. Scan and clock
pins are left out. Those lists give the sources and readers named in
sections 3 and 4, and agree with the RTL of ``rtl/irec_residual.sv`` and
``rtl/irec_reconstruct.sv`` and the interfaces of ``doc/units.rst``. The
script stops with an error when a unit that it is given has no registers,
which was seen with a unit name that matches nothing.

The floorplan of run B has the landmarks below. For a unit the box is that
of its registers.

==============================  =====================================
Object                          Box (um)
==============================  =====================================
Die                             (0, 0) to (250.0, 200.1)
Residual banks 0 to 3           (0, 0) to (91.5, 84.0), channels
                                x = 16.7 to 28.9 and 62.5 to 74.7
Line banks 0 to 2               (95.5, 114.5) to (158.0, 198.5)
Reference region                (103.3, 5.0) to (170.9, 112.5)
Window region                   (170.9, 5.0) to (210.0, 112.5)
Keep-out                        (210.0, 159.8) to (250.0, 200.1)
Residual skid buffer            (0.8, 86.5) to (17.7, 110.0)
Sample skid buffer              (211.4, 139.2) to (231.6, 159.2)
Lanes                           (212.5, 43.9) to (249.2, 117.3)
==============================  =====================================

3 Residual unit
===============

The table gives the residual unit's registers in run B, with the cluster
that holds them, their centroid and what they hold.

============================================  =====  =========  ==============  ============================
Registers                                     Bits   Cluster    Centroid (um)   Holds
============================================  =====  =========  ==============  ============================
``g_tile[*].g_pair[*].stored``                2,048  southwest  (59.7, 69.0)    two transpose tiles
``drain_held``, ``half_held``                 128    southwest  (61.0, 46.0)    a drained segment and the
                                                                                second half of a row word
``slots[*]``, ``shape``                       78     southwest  (23.8, 110.7)   CU shapes
``write_word``, ``job_base`` and 24 more      96     southwest  (31.4, 104.1)   bank addresses, tile and
                                                                                drain state
``align_state``, ``marker_error`` and 4 more  6      southwest  (30.1, 107.8)   stream checks and events
``fifo_count``                                5      southwest  (99.2, 86.3)    FIFO level
``g_fifo[*].stored``                          1,024  southeast  (225.3, 22.4)   residual line FIFO
``head``                                      64     southeast  (225.7, 30.9)   FIFO head
``fifo_read_pointer`` and the write pointer   8      southeast  (216.8, 36.0)   FIFO pointers
============================================  =====  =========  ==============  ============================

The southwest cluster, 2,361 registers in (15.3, 0.1) to (111.4, 115.7) um,
holds everything that touches the banks. Each transpose tile loads two rows
of 128 bits a cycle from the read registers of one slot's two banks, the
widest bus of the unit, so the tiles fill the band above the banks, both
bank channels and the strip east of bank 3, where 31% of their bits stand.
The bank read registers themselves stand in the two channels at the banks'
pin edges. The tiles drain into ``drain_held``, and row words pass through
``half_held``, both in the same cluster. The shapes, counters and stream
checks stand above banks 0 and 1, next to the residual skid buffer at the
west edge, because they take its beats and the sequencer's allocation
entries and drive the bank addresses and enables.

The southeast cluster, 1,096 registers in (211.3, 0.1) to (238.2, 46.3) um,
is the residual line FIFO with its head and pointers, south of the lanes.
The head feeds the residual add of reconstruction's register R, which stands
among the lanes beside their prediction registers. The FIFO is written
through one 64-bit input (a drained segment, a held half or a bank word)
and read through one 64-bit head, so either position takes one 64-bit bus
across the die. The placement seed decides which. With seed 2 the FIFO and
its head stood in the southwest cluster beside the tiles, and with seed 3
they were spread along the south edge from x = 83 to 220 um, at a wire
length and slack close to run B's (section 6). ``fifo_count`` drives
``rline_level`` to the sequencer's segment issue and stands between the
southwest cluster and the reference region.

4 Reconstruction
================

The table gives reconstruction's registers in run B in the same way.

============================================  =====  =========  ==============  ============================
Registers                                     Bits   Cluster    Centroid (um)   Holds
============================================  =====  =========  ==============  ============================
``g_tile[*].g_beat[*].g_sample[*].stored``    1,920  northeast  (193.5, 166.1)  three output tiles
``g_tile[*].g_beat[*].tag_stored``            312    northeast  (167.1, 152.5)  position tags
``tile_count``, ``read_beat`` and 7 more      46     northeast  (184.7, 142.8)  tile state and pointers
``r_segment``, ``r_valid``                    20     northeast  (169.7, 117.0)  segment tag of R
``g_lb_queue[*].stored_*``                    744    northwest  (71.3, 157.1)   line buffer write queue
``bottom_collect``                            80     northwest  (74.0, 157.5)   bottom row collector
``lb_head``, ``lb_tail``, ``lb_level``        10     northwest  (84.6, 144.5)   queue pointers
``left_data_held`` and 3 more                 50     northwest  (91.2, 112.6)   left column write
``corner_data_held`` and 2 more               18     northwest  (102.4, 74.3)   corner write
``r_sample``                                  40     southeast  (217.1, 84.8)   register R
``count``, ``turnaround`` and 2 more          18     southeast  (211.5, 31.1)   turnaround monitor
============================================  =====  =========  ==============  ============================

Register R adds the lanes' registered prediction to the residual head and
clips, so it stands among the lanes' last stage. Every edge and output write
of the unit starts from it. The southeast cluster that the script finds
around it is R with the turnaround monitor, 56 registers in (210.6, 26.9)
to (226.9, 111.9) um. The monitor stands near the register bank at the
south edge, which reads its count.

The northeast cluster, 2,300 registers in (161.2, 113.0) to (219.2, 192.6)
um, holds the three output tiles and their tags and state. The sample
buffer reads them, one beat of eight samples and a tag a cycle, and drives
the ``rec_*`` pins on the east edge below the keep-out. The east strip below
the keep-out is taken by the lanes and the edge statistics, so the tiles
fill the nearest free ground, between line bank 2 and the keep-out, north of
both. Each output bit selects one of 24 stored beats, and that selection
stays beside the tiles. ``r_segment`` stands at the top of the window
column, where the window's segment tag leaves, and feeds the reference
builder's staging array and edge sums to its west as well as the tiles.

The northwest cluster, 902 registers in (59.0, 47.1) to (119.7, 177.3) um,
holds the line buffer write queue and the registers of the left column and
corner writes. The queue's reader is the line buffer's own input register
(``u_line_buffer.staged_*``, centroid (68.8, 160.0) um), which feeds the
line buffer's queue and the read-modify-write of the line banks. The queue
is written from R through one bus of eight samples with its position and
mask, and read through an 8-to-1 selection of 93 bits, so it stands at its
reader. The left column writes stand at the east side of the left column
(centroid (76.5, 112.1) um), and the corner writes along the west edge of
the reference region, by the corner store that they write. Both are
registered one cycle after R, so the crossing from R takes a whole cycle
and the write into the store is short.

The output tiles and the write queue stood in the same places with seeds 2
and 3. Register R and the left column writes moved with the residual head
(with seed 2, R was spread over (100.0, 50.6) to (178.6, 117.6) um and the
left column writes stood at (180.3, 122.6) um).

5 Logic cells
=============

The table gives, for each cluster of run B, its registers and the logic
cells of the same unit within four 5 um bins of them.

=============  ===========  =========  ===========
Unit           Cluster      Registers  Logic cells
=============  ===========  =========  ===========
residual       southwest    2,361      2,989
residual       southeast    1,096      684
residual       elsewhere    --         9
reconstruct    northeast    2,300      1,148
reconstruct    northwest    902        442
reconstruct    southeast    56         205
reconstruct    elsewhere    --         3
=============  ===========  =========  ===========

The logic follows its registers. Of the residual unit's 3,682 logic cells 9
stand away from every cluster, and of reconstruction's 1,798 cells 3. The
tile loading and drain selection stand with the tiles, the FIFO's entry
enables and 16-to-1 head selection with the FIFO, and the output beat
selection with the output tiles.

6 Placement trials
==================

6.1 Setup
---------

Each trial placed run B's scan netlist (``3_scan``, RTL 4b578e4, flow of
commit 0c1edfe, whose placement scripts equal those of run B) with a copy of
``flow/place_global.tcl``, ``flow/scan_stitch.tcl`` and
``flow/place_detail.tcl`` on 4 threads. The copy sourced a region file of
the trial after ``flow/regions.tcl`` and passed the placement seed. The
trial files were kept outside the repository. Each configuration was placed
with seeds 1, 2 and 3, since the seed alone moves the slack by 1 to 2% of
the period. Seed 1 is the flow's own, and free placement with seed 1
repeated run B exactly (+11.4 ps, 689,587 um). The runs table lists seed 1
of the trial with one region for each unit as (U) and of the trial with
cluster regions as (C).

* One region for each unit. All ``u_residual`` cells in (0, 0) to (93.5,
  112.5) um, the residual banks' side of the centre up to the line banks
  (3,556 um2 free, 48% full). All ``u_reconstruct`` cells in the east strip
  below the keep-out, (210.0, 78.6) to (250.0, 157.8) um, sized for 45%.
* Regions of the clusters. Only registers and clock gates carry array names
  in the flat netlist, so these regions hold registers alone. The residual
  FIFO, head and pointers in (210.0, 5.0) to (250.0, 50.0) um, the other
  residual registers in (0, 0) to (93.5, 112.5) um, the output tiles and
  their state in (160.0, 114.5) to (210.0, 200.1) um, and the write queue
  with its collector and pointers in (53.5, 129.5) to (93.5, 179.5) um. The
  boxes follow run B's clusters and were not sized by area.

Like the flow's own regions, all were fences in global placement and were
released before repair. Figures are read after detailed placement at SS in
``func`` with ideal clocks and placement estimates, as the flow's
placement report gives them. Wire length is the half-perimeter of every
signal net from pin centres, which equals the detailed placer's figure.

6.2 Figures
-----------

The table gives the figures of seeds 1, 2 and 3 in that order.

================================  ===================  ===================  ===================
Figure                            Free placement       One region each      Cluster regions
================================  ===================  ===================  ===================
WNS after placement (ps)          +11.4 / +13.7 /      +32.6 / +14.5 /      +12.2 / +13.4 /
                                  +8.8                 +16.0                +15.6
TNS after placement (ns)          0 / 0 / 0            0 / 0 / 0            0 / 0 / 0
WNS of global placement,          -49.9 / -50.0 /      -182.0 / -80.2 /     -145.0 / -97.6 /
before repair (ps)                -138.9               -268.5               -117.9
Worst path into or out of         +39.9 / +38.0 /      +45.4 / +35.7 /      +54.2 / +32.5 /
either unit (ps)                  +40.5                +42.8                +41.2
Residual head to R (ps)           +70.6 / +98.1 /      +80.5 / +93.2 /      +108.6 / +87.7 /
                                  +53.4                +75.4                +47.7
Wire length (um)                  689,587 / 707,075 /  813,353 / 810,439 /  846,827 / 849,753 /
                                  701,485              810,284              852,145
Wire on residual cells (um)       93,487 / 77,051 /    85,664 / 84,362 /    134,528 / 135,536 /
                                  89,921               87,548               141,591
Wire on reconstruction cells      61,278 / 60,339 /    97,251 / 96,847 /    100,453 / 97,774 /
(um)                              59,717               97,729               99,441
Cell and SRAM area (um2)          24,207 / 24,234 /    24,267 / 24,260 /    24,256 / 24,254 /
                                  24,216               24,255               24,264
Utilization                       48.5%                48.6%                48.6%
Fullest 10 um bin                 0.54 / 0.55 / 0.53   0.54 / 0.55 / 0.53   0.56 / 0.56 / 0.56
Mean of the 50 fullest bins       0.51                 0.51                 0.54
SLVT share                        8.1 / 8.0 / 7.4%     9.7 / 8.5 / 9.0%     8.8 / 8.4 / 9.0%
================================  ===================  ===================  ===================

The worst path into or out of either unit runs from register R or its
segment tag into the reference builder's edge sums or reconstruction's
corner index, except in free placement with seed 3, where it is the
residual add from a lane's prediction into R. The utilization is that of
detailed placement, and the bins hold cell area over 100 um2 of die.

The classes of the 20 worst setup paths after placement with seed 1 are
these, with the count and the worst slack of each.

===============================  ===================  ===================  ===================
Class                            Free placement       One region each      Cluster regions
===============================  ===================  ===================  ===================
edge statistics                  8, +11.4             9, +32.6             3, +19.2
lanes                            7, +14.1             2, +39.5             10, +17.8
reference builder                4, +14.6             8, +35.5             7, +12.2
window to lanes                  1, +15.9             --                   --
line buffer                      --                   1, +35.3             --
===============================  ===================  ===================  ===================

With seeds 2 and 3 the paths fall into the same five classes, and free
placement with seed 3 adds one path from the sequencer into the window.
Every path lies within one unit of the prediction loop or runs from the
window into the lanes, and none starts or ends in the residual unit or
reconstruction.

6.3 Where the cells went
------------------------

With one region each, the reconstruction region took the ground of the
lanes, so the placer moved the rest of the east side. With seed 1, 86% of
the lanes' registers went to the pocket between line bank 2 and the
keep-out (centroid (179.9, 140.1) um), the edge statistics to the northwest
next to the sequencer (81.2, 141.1), the left column to the southeast corner
(223.9, 27.2), and 72% of the line buffer's registers to the ground north
of the lanes, between line bank 2 and the keep-out (180.2, 180.9), away from
line bank 0. Reconstruction's line buffer queue, left column writes and
corner writes now cross the die to their readers, and the wire on
reconstruction's cells grew by 61% on the mean of the three seeds. The
residual FIFO stood beside the tiles, and the wire on residual cells stayed
within the spread of free placement, but the head now crosses the die to
R.

The cluster regions spread each group of registers over its whole box
and left the logic between them free. The residual registers filled the
southwest region, and the wire on residual cells grew by 58%.

The slack after repair does not follow the wire length. With one region
each, global placement began 30 to 132 ps worse than free placement,
repair spent 26 to 60 um2 more area and up to 1.6 points more SLVT, and the
result lay above free placement's on all three seeds, by 21 ps with seed 1
and by 1 to 7 ps with seeds 2 and 3. The paths that set it are inside the edge
statistics, the reference builder and the lanes, which the trial moved.

7 Conclusion
============

Free placement of the residual unit and reconstruction is kept. Every
cluster stands beside the SRAMs, unit or port on its widest bus, and the
logic follows its registers. Each unit is split because its data flow
spans the die. The residual unit's banks are far from the R stage, and
reconstruction writes into four units that stand in different parts of the
die. A region for each unit gathers the cells but lengthens every bus that
leaves them and displaces the lanes, at 16% more wire. Regions for the
clusters gain nothing over free placement and cost 21% more wire in the form
tried. No path of either unit is among the worst 20, so there is no timing
miss for a region to mend. The placement of the residual FIFO and of R
varies with the seed at no measurable cost.

8 Not checked
=============

The trials were judged after detailed placement and were not taken through
the clock tree, routing or sign-off, so their hold slack and congestion are
unknown, and the effect of the longer wire at global route was not seen.
Three seeds were placed for each configuration. The regions of the
clusters held registers only, because the logic of a cluster cannot be told
apart by name in the flat netlist, and their boxes were not sized by area,
so a tighter version of that trial was not tried. The trial region files
and the scripts that measured wire length and the paths of the two units
are not in the repository. The figures of run B are those of its placed
database. The paths that touch the SRAMs rest on their typical-only view
and are estimates.

.. _pass_1_1: pass_1_1.rst
