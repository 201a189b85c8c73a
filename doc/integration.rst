===============================
SATSUMA-IREC Integration Notes
===============================

1 The block in the SoC
======================

SATSUMA-IREC (``irec``) reconstructs the luma samples of AVS3 intra pictures.
Each of the SoC's two decoder cores holds one instance. The core's parser sends
CU descriptors, the shared inverse transform sends the residuals of that
core's pictures, and the reconstructed samples go to the core's deblocking
filter. Registers are reached through a request and acknowledge port on the
SoC's 200 MHz register clock.

The block predicts four samples a cycle (``LANES`` = 4), so its residual and
sample streams average at most one beat every two cycles. The prediction
rate is 2.26 times the rate that one core needs for its pictures (Block
Specification, section 1.1).

The block is used for intra pictures only. It keeps its own neighbor samples
and has no input for samples that it did not reconstruct, so intra CUs of
inter pictures must be reconstructed elsewhere. For the same reason the block
does not reconstruct PCM CUs (mode 33), and the decoder core must not send
them. The samples of a PCM CU are neighbors of the CUs after it, so an intra
picture that contains a PCM CU must be reconstructed elsewhere as a whole.

The ports, formats and registers are specified in the Interface
Specification, and the block's sizes and budgets in the Block Specification.

2 Clocks and resets
===================

2.1 Clocks
----------

The block takes the two clocks in the table. They are asynchronous to each
other, and the block synchronizes every crossing itself.

===========  ===========  ==========  ===================================================
Port         ``func``     ``shift``   Source
===========  ===========  ==========  ===================================================
``clk``      1.125 GHz    200 MHz     the decoder core's clock, shared with the parser,
                                      the transform's output and deblocking
``reg_clk``  200 MHz      200 MHz     the clock of the SoC's register bus, the same
                                      clock that times the register master
===========  ===========  ==========  ===================================================

In scan shift ``scan_en`` is held at 1 and both clocks run at 200 MHz. The
clock trees are built inside the block. The SoC balances its own clock to the
mean arrival at the block's port registers, which the table gives for the
signed-off layout (``runs/signoff_release.rst``, port register report).

===========  ==========  =============  ===========================
Clock        Corner      Port           Skew of the port registers
                         registers      from their mean
===========  ==========  =============  ===========================
``clk``      SS          300.2 ps       within 7.0 ps
``clk``      FF          175.7 ps       within 4.5 ps
``reg_clk``  SS          89.5 ps        within 1.4 ps
``reg_clk``  FF          53.4 ps        within 1.5 ps
===========  ==========  =============  ===========================

Each SRAM is clocked ahead of the registers that feed it, so that its 50 ps
input hold is met without a buffer on every pin (Block Specification,
section 11.4). The lead is 44.6 to 64.4 ps at SS and 26.2 to 35.1 ps at FF
over the seven macros. The SoC sees no SRAM pin, so the lead needs no action
at the top.

2.2 Resets and their order
--------------------------

``rst_n`` and ``reg_rst_n`` are active low and synchronous to their own clock,
so each clock must run while its reset is asserted. A low level of one cycle
of its own clock is enough. The two resets are independent and can be
asserted and released in any order. At power-up both are asserted. A register
access made before the core has left reset waits and completes after it. The
parser and the transform can leave reset before or after the block, because
``desc_ready`` and ``res_ready`` stay low until the block can take a transfer
(Interface Specification, section 8).

2.3 A reset of one domain alone
-------------------------------

Either reset can be applied while the rest of the SoC keeps running. The
table gives what the ports show during and after the reset. Edge C0 is the
first rising edge of ``clk`` that samples ``rst_n`` high, and edge R0 the
first rising edge of ``reg_clk`` that samples ``reg_rst_n`` high.

==========================  ==============================================  ==================================================
Port or neighbor            ``rst_n`` alone                                 ``reg_rst_n`` alone
==========================  ==============================================  ==================================================
parser, ``desc_*``          ``desc_ready`` low during the reset and high    not affected
                            from edge C0+4. Descriptors are then
                            discarded up to the next picture start. The
                            parser keeps sending and needs no reset.
transform, ``res_*``        ``res_ready`` low during the reset and high     not affected
                            from edge C0+4. Beats are then discarded up
                            to the next ``res_first``. The transform
                            keeps sending and needs no reset.
deblocking, ``rec_*``       ``rec_valid`` low during the reset and up to    not affected
                            edge C0+4 at least. The picture in progress
                            stops without its remaining beats, and the
                            next picture's first beat carries the
                            ``first`` tag bit.
register master, ``reg_*``  an access in progress waits and completes       ``reg_ack`` low and requests ignored. A request
                            exactly once, after edge C0+4. The registers    sampled high at edge R0+2 or later is served. An
                            return to their reset values.                   access in progress at the reset may or may not
                                                                            have been performed and must be repeated.
decoder control software    the abandoned picture is lost and must be       not affected
                            concealed or decoded again
==========================  ==============================================  ==================================================

Every write of the register map can be repeated without harm, so repeating an
access after ``reg_rst_n`` is safe.

3 Streams
=========

3.1 Handshake
-------------

The three streams use valid and ready. A source must hold its data stable
while ``valid`` is high and ``ready`` is low, and must not drop ``valid``
before the transfer. Every output of the block comes from a register, and
``ready`` never depends on ``valid`` in the same cycle, so no combinational
path crosses the boundary.

3.2 Descriptors and residuals
-----------------------------

A CU's residuals are taken only after its descriptor has been taken, and the
block buffers the residuals of two CUs. The parser must therefore send a
descriptor without waiting for the transform to deliver that CU's residuals,
or the two streams can wait for each other.

The parser numbers its picture start descriptors modulo 16, and the transform
sends the same number on ``res_picture`` with the ``res_first`` beat of that
picture. The transform serves both cores, so the numbers on each instance's
residual stream must follow the pictures of that instance's parser. The block
compares them when it realigns the streams after a core reset or a marker
error, and drops whole pictures from the stream that is behind. Every dropped
picture sets ``ERROR.PICTURE_MISMATCH``.

3.3 Reconstructed samples
-------------------------

Each beat carries eight samples and a 16-bit tag. CUs leave in descriptor
order, but within one job the beats can leave in any order, so deblocking must
place every beat by its tag and not by its arrival. The tag gives the position
inside the 128x128 CTU only. Deblocking takes the CTU's position from the
sequence of CUs, with the ``last`` bit marking the end of each CU.

The ``first`` bit marks the first beat after a picture start. Deblocking must
take it as the end of the previous picture, whether or not that picture was
complete, because a core reset or a realignment can abandon a picture part
way.

4 Register port
===============

An access is a four-phase handshake on ``reg_clk`` with an 8-bit byte address
and 32-bit data. The master holds the address, direction and write data until
``reg_ack`` rises, and starts the next access only after ``reg_ack`` has
fallen. An access takes a few ``reg_clk`` cycles in each phase, because the
request and the acknowledge each pass a two-flop synchronizer. The register
map is in the Interface Specification, section 6.

The block's own status (``STATUS.ALIGNING``, the ``ERROR`` bits and the
``PICTURES`` and ``CUS`` counts) tells software whether a picture was
abandoned or dropped.

5 Physical integration
======================

5.1 Outline and pins
--------------------

The block is a rectangle of 259.200 x 207.360 um (53,748 um2), long side west
to east, fixed at RTL freeze. Its 411 signal pins lie on three edges as the
table shows, on M4 on the west and east edges and on M5 on the south edge.
The north edge has none.

=========  ==============================================  =====  =====  ====================
Edge       Ports                                           Pins   Layer  Neighbor
=========  ==============================================  =====  =====  ====================
west       ``desc_*`` (64 data, valid, ready)              66     M4     parser
west       ``res_*`` (128 data, ``res_first``, 4 picture,  135    M4     transform
           valid, ready)
east       ``rec_*`` (96 data, valid, ready), below the    98     M4     deblocking
           keep-out
south      ``clk``, ``rst_n``                              2      M5     clock and reset
south      ``reg_*`` (clock, reset, request, write, 8      77     M5     register bus
           address, 32 write data, 32 read data, ack)
south      ``scan_*`` (enable, 16 in, 16 out)              33     M5     test
=========  ==============================================  =====  =====  ====================

5.2 Port budgets
----------------

The block's timing assumes that every input is driven by a
``BUFx4_ASAP7_75t_L`` and every output loaded with 10 fF. A budget is the
external delay at the port, counted from the mean clock arrival at the
block's port registers (section 2.1), and the minimum external delay is 0.
The table gives the budgets by mode (Block Specification, section 11.2).

======================  ===========  ===========
Ports                   ``func``     ``shift``
======================  ===========  ===========
``res_*``               360 ps       2.0 ns
``desc_*``, ``rst_n``   400 ps       2.0 ns
``rec_*``               445 ps       2.0 ns
``reg_*``               2.0 ns       2.0 ns
``scan_*``              held at 0    2.0 ns
======================  ===========  ===========

In ``func`` ``scan_en`` is held at 0 by case analysis, so the scan ports take
no part in functional timing. The constraints of both modes are handed over
as ``irec_func.sdc`` and ``irec_shift.sdc``. The layout keeps 12 ps of hold
margin at every data input beyond the zero minimum delay, because the
Liberty model reads port hold about 10 ps worse than flat timing of the
layout (section 6.2).

5.3 Keep-out
------------

A square at the northeast corner, from (217.674, 165.780) to the corner at
(259.200, 207.360) um, is left for the SoC's process and thermal monitor. The
block places no cells there and no metal below M5, and its LEF leaves M1 to
M4 open over the square. The monitor and its wiring may be placed there on
M1 to M4, reached from the north or the east edge. The block's M5 to M7
routes and its M7 supply straps cross the square, so the SoC must not use M5
to M7 there.

5.4 Power
---------

The block has one supply pair, VDD and VSS, at 0.7 V nominal. Its supply pins
are straps on M7 that run north to south over the whole height, 0.544 um
wide, VDD and VSS alternating with 10.8 um between straps of one net. M8 and
M9 are left to the SoC, whose grid lands on the M7 straps with vias at every
crossing. The block's own static drop must stay within 3% of the supply on
each rail, measured from the M7 pins. The drops of the block and of the SoC's
grid add, so the SoC must keep its own drop to the M7 pins within the share
that its budget leaves.

The table gives the power figures of the signed-off layout at TT
(``runs/signoff_release.rst``). Power comes from the activity of the bench
run ``workload``.

=====================================  ===========
Figure                                 Value
=====================================  ===========
Total power, ``workload`` at TT        69.5 mW
of which the seven SRAMs               50.2 mW
Leakage at TT                          1.13 mW
Static drop, from the M7 pins          0.72% (5.0 mV)
=====================================  ===========

5.5 Scan
--------

Scan is full, with 16 chains. Each ``scan_in`` port passes through an AND gate
with ``scan_en`` before its chain, and each chain reaches its ``scan_out``
port through another, so the scan ports are quiet in ``func``. Clock gates
pass the clock while ``scan_en`` is 1. The chains of the signed-off layout
are listed below.

===========  ===========  ===========================
Chains       Clock        Flip-flops in each chain
===========  ===========  ===========================
0 to 14      ``clk``      1,432 or 1,433 (21,484 in all)
15           ``reg_clk``  80
===========  ===========  ===========================

A shift takes 1,433 cycles of both clocks at 200 MHz. No chain crosses a
clock domain, so no lockup latch is needed.

5.6 Threshold voltages
----------------------

The block mixes three threshold flavours. Of its 103,335 placed cells,
18,026 are LVT, 65,845 RVT and 19,464 SLVT (18.8%, against a limit of 32%).
The SRAMs have one flavour only.

6 Views
=======

6.1 What is handed over
-----------------------

``make views`` writes the hand-off from the final database: the GDS, the LEF
abstract, Liberty models at SS and FF, the netlist, its parasitics (SPEF) and
the constraints of both modes. The LEF and the two Liberty models are
committed in ``views/``, and sign-off compares them with the ones that each
run builds. The GDS, netlist, SPEF and databases are build results only.

6.2 What was read from the views
--------------------------------

``scripts/read_views.py`` reads the committed views as the SoC would, and
``make signoff`` runs it as ``make check-views``. It read the following from
the views of the signed-off layout (``runs/signoff_release.rst``).

* The LEF gives a block of 259.2 x 207.36 um, equal to the layout's outline,
  with the 411 signal pins of section 5.1 on their edges and layers.
* The obstructions cover M1 to M7 over the whole block except the keep-out,
  which is open on M1 to M4. The layout tool writes the abstract with every
  used layer blocked whole, and ``make views`` cuts the keep-out out of M1 to
  M4 (``scripts/abstract_lef.py``).
* VDD and VSS are pins on M7 alone, 24 straps each of 0.544 um. The cell rails
  and the grid's lower stripes lie under the obstructions and are not pins.
* Each Liberty model holds every signal pin of the LEF. ``clk`` and
  ``reg_clk`` carry their insertion delay, at SS 208.6 to 315.8 ps for
  ``clk`` and 73.3 to 79.6 ps for ``reg_clk``. Every data input has setup and
  hold arcs and every output a clock-to-output arc to its own clock, the
  ``reg_*`` ports to ``reg_clk`` and the rest to ``clk``. The four unread
  inputs (``desc_data[61:60]``, ``reg_addr[1:0]``) have no arcs.

The table gives the worst margins against the budgets of section 5.2, with
20 ps transitions at the clock and data pins and 10 fF loads, and the port
registers' mean clock arrival as the SoC's clock. Setup is read from the SS
model and hold from the FF model.

==================  =====  ============  ===========
Ports               Pins   Setup (ps)    Hold (ps)
==================  =====  ============  ===========
``desc_*`` inputs   65     148.7         48.1
``desc_ready``      1      284.3         66.0
``res_*`` inputs    134    159.2         45.2
``res_ready``       1      300.0         72.0
``rec_*`` outputs   97     282.4         44.8
``rec_ready``       1      106.0         52.4
``rst_n``           1      177.2         28.1
``reg_*`` inputs    43     2,799.1       26.6
``reg_*`` outputs   33     2,647.0       59.5
==================  =====  ============  ===========

Before the layout kept its 12 ps of margin at the inputs, the FF model read
-1.0 ps of hold at ``reg_req`` and -2.3 ps at ``reg_rst_n``, while flat timing
of the same layout gave them +9.3 ps or more. The model is that much more
pessimistic at the ports, so the SoC should judge port hold on the model with
this in mind, or on flat timing.

Not read from the views: the GDS (which sign-off checks), the shift mode's
port timing, and timing at other transitions and loads.

7 Limits of the sign-off
========================

The block is signed off by the project's sign-off command at SS, TT and FF in
both modes. These parts of it are estimates or partial, and the SoC should
know them.

* The SRAM has a typical view only. Its timing carries a 10% derate at every
  corner, and every figure that involves it (SRAM paths, the clock lead, the
  macros' share of power and of the static drop) is an estimate.
* DRC runs the command's own deck on a sample of 110 of the die's 546
  windows, not on the whole layout.
* LVS traces the connectivity of the layout against the netlist. There is no
  LVS deck of the kit for it.
* The comparison of the RTL with the netlist is made with ``scan_en`` at 0,
  so the scan outputs are not compared, and it is not a full proof: 1,118 of
  65,749 compare points, products of the lanes' edge filter, rest on 20,000
  random cycles.
* Power is computed from the activity of a simulation without cell delays,
  so glitch power is left out, and the static drop is taken with ideal
  supplies at the M7 pins.
