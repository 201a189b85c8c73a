=====================================
Drill D1: METAL bit 0 in metal alone
=====================================

1 Result
========

Drill D1 sets bit 0 of ``REVISION.METAL`` on release 1.2's layout by a
metal-only change. ``eco/d1.patch`` raises ``REVISION_METAL`` from 8'h00 to
8'h01 in a copy of the RTL. A clean clone of commit 4033b2d, with an empty
build folder in the machine's cache, ran the drill and then its sign-off:

::

  make -f Makefile -f eco.mk drill-d1 THREADS=8
  signoff run signoff/drill_d1.toml -j 6 --record

::

  SIGNOFF PASS irec-d1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures include ``cells_added``, ``cells_removed``, ``cells_resized``
and ``cells_moved`` at 0, each a goal of the configuration, and
``nets_rerouted`` at 2.

The first whole run, without ``--record``, passed every check but
``record`` and ended ``SIGNOFF FAIL irec-d1 (not signed off): 29 passed;
failed: record``, because ``runs/signoff.csv`` held no rows for
``irec-d1``. The run with ``--record`` wrote them, and they are committed
with this record.

2 The change
============

The drill's base is release 1.2 built anew by the flow in
``build/drill_d1/base``. Its final DEF is the release candidate's
(``runs/signoff_1_2.rst``), byte for byte. The ECO stage synthesized the
patched RTL twice, as the flow does and onto the spare kinds, and the
mapper found one change: the tie of ``METAL[0]``. It moved the tie's one
load to the tie of the other value beside it, and used no spare gate.

::

  revision bits flipped 1
  pin connections       1
  points that differ after the edits, ties at their values: 0 of 23078
  connect u_registers._0999_ B1 revision_metal_0_other

The layout round changed the wiring of the two nets that the edit touched
and of no other net. It added, removed, resized and moved no cell, and
sign-off's ``frozen`` check found the base layers, pins and outline of the
base's DEF unchanged.

::

  pin connections   1
  nets touched      2 (all rounds)
  nets rerouted     0 (wiring changed, not touched)
  cells added       0
  cells removed     0
  cells resized     0
  cells moved       0

On the drill's final netlist the REVISION test read 0x00001201 (``make
revision-netlist REVISION_METAL=1``, ``revision: PASS``) and the scan shift
simulation passed through every chain (``scanshift: 1596 cycles, 0
mismatches``).

3 Timing before and after
=========================

The table gives sign-off's worst slack before the change (the release
candidate, ``runs/signoff_1_2.rst``) and after it (this run). Only setup at
TT in ``func`` moved, by 0.6 ps, and hold at SS by 0.1 ps or less.

=======  ======  ===================  ===================
Mode     Corner  Setup before, after  Hold before, after
=======  ======  ===================  ===================
func     SS      +35.1, +35.1 ps      +15.3, +15.3 ps
func     TT      +178.4, +179.0 ps    +12.9, +12.9 ps
func     FF      +232.5, +232.5 ps    +6.4, +6.4 ps
shift    SS      +214.2, +214.2 ps    +15.3, +15.3 ps
shift    TT      +444.1, +444.1 ps    +12.9, +12.9 ps
shift    FF      +567.5, +567.5 ps    +6.4, +6.4 ps
=======  ======  ===================  ===================

4 Wall time
===========

=============================================  ===========
Step                                           Time
=============================================  ===========
Base build, synthesis to GDS, 8 threads        9 min 42 s
ECO stage: two syntheses, mapping, one layout  4 min 45 s
round and the GDS merge
Netlist simulations                            about 1 min
Sign-off with ``--record``, 6 jobs             66 min
=============================================  ===========

The first whole run took 67 minutes. Both ran beside other jobs of the
project on the same machine.
