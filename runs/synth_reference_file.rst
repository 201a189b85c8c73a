====================================================
Synthesis with the reference file sized to its reads
====================================================

1 Result
========

The RTL of commit 2ef9ec0 holds a reference file of 195 entries in place of
264 (Luma Intra Prediction, section 3.4). It synthesized to 88,796 cells and
21,564 registers, against 89,840 cells and 21,624 registers at 76d34c2, the
RTL before it. The clock gates fell from 855 to 786, and no cell of the new
netlist is left without a load. The command was ``make synth THREADS=4`` in
this worktree, once at each commit.

2 Cause
=======

The first sign-off run (`signoff_first`_) found 620 registers of the RTL
with no partner in the netlist, the 62 reference file entries 0 to 61. The
run of ``make -C model range`` on that layout gave the entries read by every
mode and job shape:

::

  read  63 to 256
  span  62 to 256
  file  62 to 256

Entries 0 to 61 and 263 were read by nothing, so synthesis removed their
registers and kept their 63 clock gates, which the synthesis script holds
with ``set_dont_touch``. Entries 257 to 262 were read only by the window
region, which puts the last upper sample in their place in every case. The
new layout holds the lower side from sample 0 to 65 and the upper side from
sample 0 to 127. The same run on it gives ``file  0 to 194``.

3 Figures
=========

The cells whose outputs connect to no cell pin and no port were counted by
a walk over the flat netlist, with the output pins taken from the Liberty
files. The walk is not one of the project's checks. The table compares the
two netlists.

===============================  ===============  ===============
Figure                           76d34c2          2ef9ec0
===============================  ===============  ===============
cells                            89,840           88,796
registers                        21,624           21,564
clock gates                      855              786
cells without a load             63               0
of which clock gates             63               0
``u_reference`` cells            16,848           16,717
``u_reference`` area (um2)       2,509.2          2,468.3
all units, area (um2)            23,689.0         23,557.9
SLVT cells                       9,864 (11.0%)    8,784 (9.9%)
worst slack, estimate (ps)       -263.5           -287.8
layout estimate (FLOW-040)       67 ps short      119 ps short
===============================  ===============  ===============

The other units differ by less than 1%, except the edge statistics (18,009
to 17,454 cells) and the sample buffer (1,477 to 1,373). Neither holds a
reference file entry, so these are differences of the synthesis run rather
than of the change.

4 Open points
=============

Timing was not placed. The synthesis estimate is 24 ps worse at its worst
path (``u_line_buffer`` queue, unchanged RTL), and the layout estimate's
worst path moved from the sequencer to the edge statistics. A static timing
run on each netlist with ideal clocks and no wires gave +34.9 ps at 76d34c2
and -8.6 ps at 2ef9ec0, both in the edge statistics' bilinear and moment
registers, from the sequencer's issue register. The placement of the new
netlist decides whether this stays. The floorplan was not rerun, so the
outline's utilization with the smaller netlist is not measured.

.. _signoff_first: signoff_first.rst
