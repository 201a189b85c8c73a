==========================
First whole sign-off run
==========================

1 Result
========

``make signoff`` in a clean clone at commit eb08afb (RTL 02568d9, 4 lanes)
rebuilt the design from synthesis to GDS and the hand-off views, ran the
sign-off command in both modes at SS, TT and FF, and then the project's own
checks. The sign-off command passed 27 checks and failed one, the RTL
comparison, so the design is not signed off:

::

  SIGNOFF FAIL irec (not signed off): 27 passed; failed: rtl; not applicable:
  frozen, antenna, rebuilt, levels, faults, record

The run took 80 minutes of wall time with 4 sign-off jobs, of which the
rebuild to the views took 10 minutes on 8 threads. Its figures are in
``runs/signoff.csv`` (written with ``--record``).

2 Figures
=========

The table gives the worst slack of each mode and corner on sign-off's own
extraction, with 5% OCV, from the reports under ``timing/``. Setup in
``shift`` is that of the 200 MHz shift clock.

=======  ======  ==============  ==============  ===============
Mode     Corner  Setup, clk      Hold, clk       Hold, reg_clk
=======  ======  ==============  ==============  ===============
func     SS      +21.9 ps        +12.0 ps        +28.0 ps
func     TT      +185.6 ps       +8.6 ps         +13.3 ps
func     FF      +241.3 ps       +3.2 ps         +7.6 ps
shift    SS      +2,635.8 ps     +12.0 ps        +28.0 ps
shift    FF      +2,797.4 ps     +3.2 ps         +7.6 ps
=======  ======  ==============  ==============  ===============

TNS is 0 in every mode and corner. The other figures follow.

======================================  ==============================  ===========
Figure                                  Value                           Limit
======================================  ==============================  ===========
Outline                                 259.2 x 207.4 um (53,748 um2)   fixed
Cell area                               16,716 um2                      --
Cells in the final DEF                  101,937, fillers aside          --
SLVT share (``scripts/check_slvt.py``)  18.0%                           32%
Static IR drop, VDD (TT)                0.61%                           3%
Power, sustained workload (TT)          70.1 mW                         --
Global route over the window network    0 overflow, at most 39.3% (M4)  0, 85%
Port registers from the mean arrival    4.3 ps (SS), 5.5 ps (FF)        30 ps
Scan chains flushed                     16 (15 on clk, 1 on reg_clk)    16
Four-state check, RTL and netlist       no unknown control output       --
Throughput, 32x32 CU                    255 cycles x 4 lanes = 1,020    1,024
Throughput, 16x16 CU in 16x4 parts      91 cycles, 27 over 64           40 over
Turnaround                              10 cycles                       10
======================================  ==============================  ===========

The IR drop is static, with the supplies taken as ideal at the 24 M7 pin
shapes of each rail. The power and the drop rest on the SRAM's stated
4 mW and typical-only view, and are estimates.

3 The failing check
===================

::

  FAIL  rtl          5 of 7 items passed, 1074 s
    fail registers: 639 of 21608 registers' next states differ from the RTL:
         u_reference.g_corner[0].stored[0], ... and 634 more
    fail loops: only in the RTL: the loop through u_reference.lazy_above[38],
         the loop through _128188_[38], ... and 315 more
    note: 620 registers of the RTL have no partner: reference_file[8], ...

The reference builder writes its four lazy corner samples in a loop whose
element index depends on the request's column. Simulation and synthesis
take all four as written in every cycle, and the netlist is proved equal
to the synthesized one (``equiv`` passes) and to the RTL by the project's
own equivalence check in CI. The comparison's reading of the RTL takes the
rotation as a loop and the 64 lazy entries of the corner store as
different. The rewrite with fixed indices is recorded in
`route_rtl_fix`_: it overflowed the global route and is held, so the item
stands in ``signoff/pending``.

The 620 registers without a partner are reference file entries 0 to 61,
which no mode reads and which synthesis removed. Their 63 clock gates stay
in the netlist with no load. This is listed as open.

4 Notes of the passing checks
=============================

Some passing checks carry notes that limit what they show:

- ``drc`` ran on 110 of the die's 546 windows, and 57,800 markers in 14
  rules that stock blocks break too were not judged.
- ``lvs``: the kit has no LVS deck, so the GDS's metal and vias were traced
  to the cells' pins, and the SRAM was a black box.
- ``slack``: paths that touch the SRAM are estimates, since its timing
  view is typical only.
- ``mutants``: survivors were not tried for equivalence, because the
  design has a loop (the same rotation).

5 Layout
========

The picture is ``runs/layout_1_0.png``, drawn by ``make layout_picture`` from
the final DEF.

.. image:: layout_1_0.png
   :alt: Routed layout of irec

.. _route_rtl_fix: route_rtl_fix.rst
