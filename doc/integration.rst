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

These notes describe release 1.3. Its layout figures come from the build of
``make signoff`` in a clean clone of commit 4429c83, release 1.3
(``runs/signoff_release_1_3.rst``), and its power, drop and timing figures
from the sign-off command's run on that build. Release 1.3 keeps release
1.2's outline, pins, keep-out, port budgets, spare cells and metal-only ECO
path, and repairs a register access across a core reset, the counts of
``PICTURES`` and ``CUS`` and the hand-off constraints. Section 10 lists what
changed from release 1.2 and what the SoC must act on, section 9 what
changed from release 1.1 to 1.2, and section 8 from release 1.0 to 1.1.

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
clock trees are built inside the block. The port budgets count from the mean
clock arrival at the block's registers, so the SoC balances its own clock to
that mean. The table gives it for the release 1.3 build, with the spread of
the port registers' arrivals from it, from the clock report of the final
layout (``clock_skew_final_irec.txt`` of ``make signoff`` at 4429c83).

===========  ======  ============  ==============================
Clock        Corner  Mean arrival  Port registers from the mean
===========  ======  ============  ==============================
``clk``      SS      279.2 ps      -10.4 to +28.0 ps
``clk``      FF      163.2 ps      -2.7 to +15.9 ps
``reg_clk``  SS      74.2 ps       -0.5 to +0.4 ps
``reg_clk``  FF      44.3 ps       -0.6 to +0.5 ps
===========  ======  ============  ==============================

Each SRAM is clocked ahead of the registers that feed it, so that its 50 ps
input hold is met without a buffer on every pin (Block Specification,
section 11.4). In the release 1.3 build the lead is 21.2 to 34.7 ps at FF
over the seven macros. The SoC sees no SRAM pin, so the lead
needs no action at the top.

2.2 Resets and their order
--------------------------

``rst_n`` and ``reg_rst_n`` are active low and synchronous to their own clock,
so each clock must run while its reset is asserted. A low level of one cycle
of its own clock is enough. The two resets are independent and can be
asserted and released in any order. At power-up both are asserted. A register
access made while the core is in reset waits and is performed once, after it.
The parser and the transform can leave reset before or after the block,
because ``desc_ready`` and ``res_ready`` stay low until the block can take a
transfer (Interface Specification, section 8).

2.3 A reset of one domain alone
-------------------------------

Either reset can be applied while the rest of the SoC keeps running. The
table gives what the ports show during and after the reset. Edge E0 is the
first rising edge of ``clk`` that samples ``rst_n`` low, and edge RA the first
rising edge of ``reg_clk`` that samples ``reg_rst_n`` low. Edge C0 is the
first rising edge of ``clk`` that samples ``rst_n`` high, and edge R0 the
first rising edge of ``reg_clk`` that samples ``reg_rst_n`` high.

==========================  ==============================================  ==================================================
Port or neighbor            ``rst_n`` alone                                 ``reg_rst_n`` alone
==========================  ==============================================  ==================================================
parser, ``desc_*``          ``desc_ready`` low from edge E0+1 and high      not affected
                            from edge C0+4. A descriptor taken at edge E0
                            is dropped, and descriptors are then
                            discarded up to the next picture start. The
                            parser keeps sending and needs no reset.
transform, ``res_*``        ``res_ready`` low from edge E0+1 and high from  not affected
                            edge C0+4. A beat taken at edge E0 is
                            dropped, and beats are then discarded up to
                            the next ``res_first``. The transform keeps
                            sending and needs no reset.
deblocking, ``rec_*``       ``rec_valid`` low from edge E0+1 up to edge     not affected
                            C0+4 at least. The picture in progress stops
                            without its remaining beats, and the next
                            picture's first beat carries the ``first``
                            tag bit.
register master, ``reg_*``  the registers return to their reset values.     requests ignored, and ``reg_ack`` low from edge
                            An access whose ``reg_ack`` rises by the        RA+2. A request sampled high at edge R0+2 or later
                            second rising edge of ``reg_clk`` after edge    is served, also one held from an access
                            E0 can complete as it was before the reset,     acknowledged before the reset. An access in
                            and its effect is lost with them. Every other   progress at the reset may or may not have been
                            access in progress waits and is acknowledged    performed and must be repeated. A master that is
                            after edge C0+4, and takes effect after the     not reset with the port drops ``reg_req`` during
                            reset, exactly once. A request still high       the reset, or holds its address, direction and
                            after its acknowledge is not served again.      data until it does.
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

Apart from the two beats that the port's buffer holds, a CU's residuals are
taken only after its descriptor has been taken, and the block buffers the
residuals of two CUs. The parser must therefore send a descriptor without
waiting for the transform to deliver that CU's residuals, or the two streams
can wait for each other.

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

The block is a rectangle of 250.020 x 200.070 um (50,021.5 um2), long side
west to east, fixed at the RTL freeze of release 1.1. Its 411 signal pins lie
on three edges as the table shows, on M4 on the west and east edges and on M5
on the south edge. The north edge has none. The span is that of the pin
centres in the LEF of release 1.1 and 1.2, which is the same file,
measured along the edge from the block's southwest corner.

=========  ==============================================  =====  =====  ===================  ==============
Edge       Ports                                           Pins   Layer  Span (um)            Neighbor
=========  ==============================================  =====  =====  ===================  ==============
west       ``desc_*`` (64 data, valid, ready)              66     M4     y 96.204 to 105.036  parser
west       ``res_*`` (128 data, ``res_first``, 4 picture,  135    M4     y 86.028 to 104.364  transform
           valid, ready)
east       ``rec_*`` (96 data, valid, ready), below the    98     M4     y 113.676 to         deblocking
           keep-out                                                      146.892
south      ``rst_n``                                       1      M5     x 93.516             reset
south      ``clk``                                         1      M5     x 133.452            clock
south      ``scan_*`` (enable, 16 in, 16 out)              33     M5     x 165.132 to         test
                                                                         180.684
south      ``reg_*`` (clock, reset, request, write, 8      77     M5     x 171.948 to         register bus
           address, 32 write data, 32 read data, ack)                    189.996
=========  ==============================================  =====  =====  ===================  ==============

The spans leave out the four inputs that the block ignores
(``desc_data[61:60]`` and ``reg_addr[1:0]``, Interface Specification,
sections 2 and 3). ``desc_data[61:60]`` lie at y = 198.540 and 198.636 um,
at the north end of the west edge, and ``reg_addr[1:0]`` at x = 93.612 and
248.364 um on the south edge. They have no timing arcs, so the SoC can tie
them at the pin rather than route its buses to them.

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
no part in functional timing. The constraints are handed over as one SDC
for each mode and corner (``irec_func_ss.sdc``, ``irec_func_ff.sdc``,
``irec_shift_ss.sdc`` and ``irec_shift_ff.sdc``), and each loads with no
other file. Every budget in it counts from a ``-reference_pin``, the clock
pin of the register that sign-off took at that corner as the one nearest the
mean arrival of the block's registers. That register is not the same at SS
and FF, so the SoC must read the SDC of the corner that it times. The layout
keeps 12 ps of hold margin at every data input beyond the zero minimum
delay, because the Liberty model reads port hold about 10 ps worse than flat
timing of the layout (section 6.2).

5.3 Keep-out
------------

A square at the northeast corner, from (210.006, 159.840) to the corner at
(250.020, 200.070) um, is left for the SoC's process and thermal monitor. It
is 40.014 x 40.230 um, one fifth of the block's height rounded up to whole
sites and rows. The block places no cells there and no metal below M5, and
its LEF leaves M1 to M4 open over the square. The monitor and its wiring may
be placed there on M1 to M4, reached from the north or the east edge. The
block's M5 to M7 routes and its M7 supply straps cross the square, so the
SoC must not use M5 to M7 there. The highest ``rec_*`` pin is 12.948 um
below the square, against 32.904 um at release 1.0, so the deblocking
channel and the monitor's wiring from the east now run close together.

5.4 Power
---------

The block has one supply pair, VDD and VSS, at 0.7 V nominal. Its supply pins
are straps on M7 that run north to south over the whole height, 23 for each
net, 0.544 um wide, VDD and VSS alternating with 10.8 um between straps of
one net. The first VSS strap starts at x = 1.728 um and the first VDD strap
at x = 2.432 um. M8 and M9 are left to the SoC, whose grid lands on the M7
straps with vias at every crossing. The block's own static drop must stay
within 3% of the supply on each rail, measured from the M7 pins. The drops of
the block and of the SoC's grid add, so the SoC must keep its own drop to the
M7 pins within the share that its budget leaves.

The table gives the power figures of the release 1.3 build at TT from the
sign-off command's run on it. Power comes from the activity of the bench run
``workload``.

=====================================  ====================
Figure                                 Value
=====================================  ====================
Total power, ``workload`` at TT        66.31 mW
of which the seven SRAMs               50.2 mW
Leakage at TT                          1.01 mW
Static drop, VDD, from the M7 pins     0.70% (4.9 mV)
Static drop, VSS, from the M7 pins     not read from this run
=====================================  ====================

5.5 Scan
--------

Scan is full, with 16 chains. Each ``scan_in`` port passes through an AND gate
with ``scan_en`` before its chain, and each chain reaches its ``scan_out``
port through another, so the scan ports are quiet in ``func``. Clock gates
pass the clock while ``scan_en`` is 1. The chains of the release 1.3 build
(``final/scan_chains.txt``) are listed below. They include the 146 spare
flip-flops.

===========  ===========  ===========================
Chains       Clock        Flip-flops in each chain
===========  ===========  ===========================
0 to 14      ``clk``      1,468 or 1,469 (22,028 in all)
15           ``reg_clk``  83
===========  ===========  ===========================

A shift takes 1,469 cycles of both clocks at 200 MHz. No chain crosses a
clock domain, so no lockup latch is needed. The scan shift simulation of the
release 1.3 build's final netlist shifted 128 bits through every chain in
1,597 cycles with no mismatch.

5.6 Threshold voltages
----------------------

The block mixes three threshold flavours. Of the 84,722 placed cells of the
release 1.3 build's final DEF, 15,288 are LVT, 61,881 RVT and 7,553 SLVT
(8.9%, against a limit of 32%). The spare cells of the west input zone are
SLVT and the others RVT. The SRAMs have one flavour only.

6 Views
=======

6.1 What is handed over
-----------------------

``make views`` writes the hand-off from the final database: the GDS, the LEF
abstract, Liberty models at SS and FF, the netlist and its parasitics
(SPEF). ``make handoff-sdc`` then writes the four SDCs of section 5.2 from
the constraints that a sign-off run read. The LEF and the two Liberty models
are committed in ``views/``, and sign-off compares them with the ones that
each run builds. The committed views are those of the release 1.3 build,
byte for byte, and its LEF is release 1.1's, byte for byte. The GDS,
netlist, SPEF and databases are build results only.

``make check-handoff-sdc``, which ``make signoff`` runs, reads each SDC
alone in a timer with the handed-over netlist and the kit's Liberty. It
fails on a ``source`` line, an error or a warning, and it compares the
clock, value and reference pin of every port delay with those that the
sign-off run read at the same mode and corner.

6.2 What was read from the views
--------------------------------

``scripts/read_views.py`` reads the views as the SoC would, and
``make signoff`` runs it as ``make check-views``. It read the following from
the views of the release 1.3 build.

* The LEF gives a block of 250.02 x 200.07 um, equal to the layout's outline,
  with the 411 signal pins of section 5.1 on their edges and layers.
* The obstructions cover M1 to M7 over the whole block except the keep-out,
  which is open on M1 to M4. The layout tool writes the abstract with every
  used layer blocked whole, and ``make views`` cuts the keep-out out of M1 to
  M4 (``scripts/abstract_lef.py``).
* VDD and VSS are pins on M7 alone, 23 straps each of 0.544 um. The cell rails
  and the grid's lower stripes lie under the obstructions and are not pins.
* Each Liberty model holds every signal pin of the LEF. ``clk`` and
  ``reg_clk`` carry their insertion delay, at SS 192.9 to 295.4 ps for
  ``clk`` and 65.1 to 69.5 ps for ``reg_clk``, and at FF 124.7 to 176.1 ps
  and 41.2 to 43.9 ps. Every data input has setup and hold arcs and every
  output a clock-to-output arc to its own clock, the ``reg_*`` ports to
  ``reg_clk`` and the rest to ``clk``. The four ignored inputs
  (``desc_data[61:60]``, ``reg_addr[1:0]``) have no arcs.

The table gives the worst margins against the budgets of section 5.2, with
20 ps transitions at the clock and data pins and 10 fF loads, and the port
registers' mean clock arrival as the SoC's clock. Setup is read from the SS
model and hold from the FF model.

==================  =====  ============  ===========
Ports               Pins   Setup (ps)    Hold (ps)
==================  =====  ============  ===========
``desc_*`` inputs   65     153.0         48.2
``desc_ready``      1      268.1         72.8
``res_*`` inputs    134    168.5         43.3
``res_ready``       1      281.5         83.5
``rec_*`` outputs   97     243.5         52.1
``rec_ready``       1      159.1         36.7
``rst_n``           1      96.1          48.7
``reg_*`` inputs    43     2,812.6       22.8
``reg_*`` outputs   33     2,736.8       67.0
==================  =====  ============  ===========

``rst_n`` has the least setup margin of the core ports in release 1.3,
96.1 ps, because it now also reaches the register bank's acknowledge and
hold registers on the edge that samples it (Block Specification, section
3.3). Release 1.2's least was ``rec_ready`` at 79.3 ps.

At release 1.0, before the layout kept its 12 ps of margin at the inputs,
the FF model read -1.0 ps of hold at ``reg_req`` and -2.3 ps at
``reg_rst_n``, while flat timing of the same layout gave them +9.3 ps or
more. The model is that much more pessimistic at the ports, so the SoC should
judge port hold on the model with this in mind, or on flat timing.

Not read from the views: the GDS (which sign-off checks), the shift mode's
port timing, and timing at other transitions and loads.

7 Sign-off and its limits
==========================

Release 1.3, commit 4429c83, is signed off: in a clean clone of it,
``make signoff`` rebuilt the layout and the views and ran the sign-off
command, the hand-off SDCs and the project's own checks
(``runs/signoff_release_1_3.rst``), which records the release run on the
same build too.

::

  SIGNOFF PASS irec: 30 passed; not applicable: frozen, antenna, levels, record

Release 1.2 stays signed off at commit 2549778
(``runs/signoff_release_1_2.rst``), release 1.1 at 16636e3
(``runs/signoff_release_1_1.rst``) and release 1.0 at 0d949b8
(``runs/signoff_release.rst``).

The table gives the worst slack of release 1.3 in each mode
and corner, on sign-off's own extraction with 5% OCV. TNS is 0 in every
mode and corner.

=======  ======  ==============  ==============
Mode     Corner  Setup           Hold
=======  ======  ==============  ==============
func     SS      +30.9 ps        +23.8 ps
func     TT      +191.6 ps       +12.3 ps
func     FF      +252.1 ps       +4.6 ps
shift    SS      +186.2 ps       +23.8 ps
shift    TT      +423.6 ps       +12.3 ps
shift    FF      +552.3 ps       +4.6 ps
=======  ======  ==============  ==============

The sign-off command runs at SS, TT and FF in both modes. These parts of it
are estimates or partial, and the SoC should know them.

* The SRAM has a typical view only. Its timing carries a 10% derate at every
  corner, and every figure that involves it (SRAM paths, the clock lead, the
  macros' share of power and of the static drop) is an estimate.
* DRC runs the command's own deck on a sample of 110 of the die's 546
  windows, not on the whole layout.
* LVS traces the connectivity of the layout against the netlist. There is no
  LVS deck of the kit for it.
* The comparison of the RTL with the netlist is made with ``scan_en`` at 0,
  so the scan outputs are not compared, and it is not a full proof: 685 of
  22,033 registers' next states, among them products of the lanes' edge
  filter, rest on 64 random runs of 20,000 cycles.
* Power is computed from the activity of a simulation without cell delays,
  so glitch power is left out, and the static drop is taken with ideal
  supplies at the M7 pins.

8 Changes from release 1.0
==========================

Release 1.1 recovers area in the RTL at the same function, throughput and
turnaround (Block Specification, section 4.1), and its outline is fixed
smaller at the same 47% rule. The ports, their function, the register map,
the port budgets, the supply and the constraints of both modes are
unchanged. The release 1.0 figures below are those of commit 0d949b8
(``runs/signoff_release.rst``), with pin positions from its LEF
(``views/irec.lef`` at that commit) and port timing read from its two
Liberty models with the same script and the port register latencies of its
layout. The release 1.1 figures are those of run C and of sign-off's run on
it.

8.1 Outline, pins and keep-out
------------------------------

The table compares the footprint, the pin spans by edge and layer and the
keep-out. Positions are measured from the block's southwest corner.

===================================  ============================  ============================
Figure                               Release 1.0                   Release 1.1, run C
===================================  ============================  ============================
Outline                              259.200 x 207.360 um          250.020 x 200.070 um
Area                                 53,747.7 um2                  50,021.5 um2
Keep-out                             (217.674, 165.780) to         (210.006, 159.840) to
                                     (259.200, 207.360) um         (250.020, 200.070) um
Keep-out size                        41.526 x 41.580 um            40.014 x 40.230 um
West, M4, ``res_*``                  y 86.028 to 103.116           y 86.028 to 104.364
West, M4, ``desc_*``                 y 96.300 to 105.324           y 96.204 to 105.036
West, M4, ``desc_data[61:60]``       y 205.068, 205.164            y 198.540, 198.636
East, M4, ``rec_*``                  y 97.356 to 132.876           y 113.676 to 146.892
East, space from ``rec_*`` to the    32.904 um                     12.948 um
keep-out
South, M5, ``rst_n``                 x 93.516                      x 93.516
South, M5, ``clk``                   x 101.100                     x 133.452
South, M5, ``reg_*``                 x 104.172 to 112.044          x 171.948 to 189.996
South, M5, ``reg_addr[1:0]``         x 93.612, 93.708              x 93.612, 248.364
South, M5, ``scan_in`` and           x 124.332 to 134.796          x 165.132 to 171.756
``scan_out``
South, M5, ``scan_en``               x 164.364                     x 180.684
M7 supply straps                     24 a net, VSS from x 1.728,   23 a net, VSS from x 1.728,
                                     VDD from x 2.432              VDD from x 2.432
===================================  ============================  ============================

8.2 Clocks and port timing
--------------------------

The next table compares the clock figures of section 2.1 and the insertion
delays that the two Liberty models carry.

===================================  ============================  ============================
Figure                               Release 1.0                   Release 1.1, run C
===================================  ============================  ============================
``clk`` port registers, SS / FF      300.2 / 175.7 ps              297.0 / 173.7 ps
``clk`` port register skew, SS / FF  within 7.0 / 4.5 ps           within 6.0 / 5.8 ps
``reg_clk`` port registers, SS / FF  89.5 / 53.4 ps                64.6 / 39.0 ps
``reg_clk`` port register skew,      within 1.4 / 1.5 ps           within 0.7 / 0.6 ps
SS / FF
``clk`` insertion, SS model          208.6 to 315.8 ps             214.2 to 303.1 ps
``clk`` insertion, FF model          131.1 to 195.4 ps             135.8 to 181.2 ps
``reg_clk`` insertion, SS model      73.3 to 79.6 ps               53.9 to 58.9 ps
``reg_clk`` insertion, FF model      46.4 to 51.5 ps               35.3 to 38.3 ps
SRAM clock lead, SS / FF             44.6 to 64.4 / 26.2 to        48.4 to 57.4 / 27.4 to
                                     35.1 ps                       30.8 ps
===================================  ============================  ============================

The port margins of section 6.2 compare as follows, setup from the SS model
and hold from the FF model, in ps.

==================  =====  ==============  ==============  ==============  ==============
Ports               Pins   Setup, 1.0      Setup, 1.1      Hold, 1.0       Hold, 1.1
==================  =====  ==============  ==============  ==============  ==============
``desc_*`` inputs   65     148.7           146.3           48.1            48.0
``desc_ready``      1      284.3           268.1           66.0            72.1
``res_*`` inputs    134    159.2           155.0           45.2            49.8
``res_ready``       1      300.0           312.4           72.0            70.4
``rec_*`` outputs   97     282.4           248.7           44.8            51.2
``rec_ready``       1      106.0           108.1           52.4            44.7
``rst_n``           1      177.2           82.3            28.1            47.3
``reg_*`` inputs    43     2,799.1         2,814.5         26.6            20.8
``reg_*`` outputs   33     2,647.0         2,754.9         59.5            61.5
==================  =====  ==============  ==============  ==============  ==============

8.3 Power, drop and sign-off timing
-----------------------------------

The table compares the power and drop figures of section 5.4 at TT on the
``workload`` run, and the worst slacks of section 7, with release 1.0's
from its release run.

===================================  ============================  ============================
Figure                               Release 1.0                   Release 1.1, run C
===================================  ============================  ============================
Total power                          69.5 mW                       66.5 mW
of which the seven SRAMs             50.2 mW                       50.2 mW
Leakage                              1.13 mW                       1.01 mW
Static drop, VDD                     0.72% (5.0 mV), worst rail    0.67% (4.7 mV)
Static drop, VSS                                                   0.65% (4.6 mV)
Setup, ``func``, SS                  +19.2 ps                      +28.8 ps
Hold, ``func``, FF                   +4.8 ps                       +5.9 ps
Hold, ``shift``, FF                  +2.3 ps                       +5.9 ps
===================================  ============================  ============================

The logic takes 3.0 mW less on the same workload, and the SRAMs the same.
Release 1.0's record gives one drop figure, that of the worse rail. The
SRAMs' share rests on their typical-only view, so the power and drop figures
are estimates.

8.4 What the SoC must change
----------------------------

* Floorplan. The macro is 9.180 um narrower and 7.290 um lower, and
  3,726.2 um2 smaller. Where the SoC keeps the southwest corner in place,
  the west edge and its stream pins stay within 1.3 um of release 1.0's,
  and the east and north edges move in. The ignored ``desc_data[61:60]``
  lie 6.5 um lower than before.
* East pins. The ``rec_*`` pins move 16.3 um up at their lower end and
  14.0 um at their upper end, to y = 113.676 to 146.892 um. The channel to
  deblocking must be aligned again.
* South pins. The register bus moves 68 to 78 um east, to x = 171.948 to
  189.996 um, ``clk`` 32.4 um east, ``scan_in`` and ``scan_out`` 37 to
  41 um east and ``scan_en`` 16.3 um east. The ignored ``reg_addr[1]`` now
  lies at x = 248.364 um, near the southeast corner, where it is best tied
  at the pin. ``rst_n`` and ``reg_addr[0]`` keep their places.
* Keep-out. The square moves with the northeast corner, and its southwest
  corner is now at (210.006, 159.840) um. It is 1.512 um narrower and 1.350 um
  lower, so the monitor and its wiring must fit 40.014 x 40.230 um.
* Power grid. The M7 straps keep their width, pitch and offset from the west
  edge, with one strap fewer for each net. The SoC's M8 stripes land on the
  same pattern, and the last pair ends at x = 240.576 um.
* Clocks. The SoC must balance ``reg_clk`` to its new mean arrival at the
  port registers, 24.9 ps earlier at SS and 14.4 ps earlier at FF than at
  release 1.0. The mean arrival of ``clk`` moves by 3.2 ps at SS and 2.0 ps
  at FF.
* Timing. The budgets and constraints do not change, and every port keeps a
  positive margin in both models. ``rst_n`` has 82.3 ps of setup margin
  against 177.2 ps, so the reset driver in the SoC has less room than
  before.

9 Changes from release 1.1
==========================

Release 1.2 keeps release 1.1's ports, their function, outline, pin places,
keep-out, supply, port budgets and the constraints of both modes. Its LEF
is release 1.1's, byte for byte. It adds a register, spare cells and a
metal-only ECO path, and its timing models are new.

9.1 Revision register
---------------------

``REVISION`` at 0x28 reads 0x00001200 at release 1.2: ``BASE`` = 0x12 in
bits 15:8 and ``METAL`` = 0 in bits 7:0 (Interface Specification, section
6). Release 1.1 reads 0 there, so software can tell the releases apart.
``BASE`` rises with every release that changes all layers, and ``METAL``
with every metal-only change, whose releases keep the LEF and the pins and
come with new timing models, netlist, SPEF and GDS.

9.2 Spare cells and the ECO path
--------------------------------

73 islands of spare cells, 2,047 cells and 222.4 um2, stand on a grid over
the rows, denser at the west inputs, the sequencer and the register bank
(Block Specification, section 16). Their 146 flip-flops are on the ``clk``
chains, which are longer than at release 1.1 by that count spread over the chains.
Idle spare gates, whose inputs are tied, draw leakage only. The spare
flip-flops are clocked like every other register.

A metal-only fix is built by the ECO stage from a patch of the RTL, on
spare cells and rewired metal alone, and signed off with its own
configuration, which keeps the base layers, pins and outline of the release
it starts from. Drills D1 to D3 rehearse the path (Release Notes, section
2.2, and ``runs/drill_d1.rst`` and ``runs/drill_d3.rst``).

The islands fix at speed a change of the ``METAL`` bits and added state and
logic near the west inputs, as drills D1 and D2 show, and by estimate
rewires that drop a term. A fix that must drive the reference file's load
tree through new logic, or that needs arithmetic in spare gates at the
sequencer, misses 1.125 GHz in metal alone and needs a new base (Block
Specification, section 16.6).

9.3 Power
---------

The SRAM model's Liberty carries its own clock energy, and sign-off adds
the specification's 4 mW for each macro (one access a cycle) on top. The
table splits the sign-off figure at TT on the ``workload`` run, and gives
the block's power by the specification's assumption alone, that is with
the model's own SRAM energy left out.

==========================================  ========
Part                                        Power
==========================================  ========
Logic, clock tree and leakage               16.1 mW
SRAMs, the model's own clock energy         22.2 mW (3.2 mW a macro)
SRAMs, the specification's 4 mW a macro     28.0 mW
Sign-off figure                             66.3 mW
Block by the specification's assumption     44.1 mW
==========================================  ========

9.4 Clocks and port timing
--------------------------

The clock trees are rebuilt, so the mean arrival at the port registers
moves. The table compares it with release 1.1's.

===========  ======  =============  =============
Clock        Corner  Release 1.1    Release 1.2
===========  ======  =============  =============
``clk``      SS      297.0 ps       284.3 ps
``clk``      FF      173.7 ps       167.1 ps
``reg_clk``  SS      64.6 ps        94.9 ps
``reg_clk``  FF      39.0 ps        55.8 ps
===========  ======  =============  =============

Every port keeps a positive margin in both models (section 6.2). The least
setup margin of a core port is 79.3 ps at ``rec_ready`` (release 1.1:
82.3 ps at ``rst_n``), and the least hold margin 25.2 ps at ``reg_addr``
(release 1.1: 20.8 ps at the ``reg_*`` inputs).

9.5 What the SoC must change
----------------------------

* Floorplan. Nothing: the outline, pins and keep-out are release 1.1's.
* Clocks. The SoC must balance ``clk`` to its new mean arrival, 12.7 ps
  earlier at SS and 6.6 ps earlier at FF than at release 1.1, and
  ``reg_clk`` 30.3 ps later at SS and 16.8 ps later at FF.
* Timing models. The SoC must take release 1.2's Liberty models, netlist
  and SPEF. The budgets and constraints do not change.
* Software. The driver can read ``REVISION`` to tell release 1.2 and its
  metal-only successors from release 1.1.

10 Changes from release 1.2
===========================

Release 1.3 keeps release 1.2's ports, outline, pin places, keep-out,
supply, port budgets, spare cells and metal-only ECO path. Its LEF is
release 1.1's, byte for byte. It repairs three faults of release 1.2 and is
laid out again on all layers, so its timing models, netlist, SPEF and GDS
are new.

10.1 Register access across a core reset
----------------------------------------

At release 1.2 a register access in progress when ``rst_n`` fell could be
acknowledged with its effect lost: a write of ``SCRATCH`` read back the
reset value, and a read returned the value from before the reset. At
release 1.3 an access is acknowledged as it was before the reset only if its
acknowledge had reached the front end's synchronizer before edge E0, and
``reg_ack`` then rises by the second rising edge of ``reg_clk`` after E0.
Every other access in progress waits, is acknowledged after edge C0+4 and
takes effect after the reset, exactly once (section 2.3, and Interface
Specification, section 8). The port's handshake is unchanged, so the
register master needs no change. An access made during or just after a core
reset waits until the bank's hold after the reset has ended (Block
Specification, section 3.3).

10.2 PICTURES and CUS
---------------------

``PICTURES`` now counts a picture start descriptor when the port takes it,
and ``CUS`` a CU when the port sends its last beat. At release 1.2 a picture
start still waiting in the descriptor buffer was not yet counted, and a last
beat still waiting in the sample buffer was counted early, so a read while
a stream was held could be one off. Counts read while the streams are idle
are the same as at release 1.2.

10.3 Hand-off constraints
-------------------------

Release 1.2 handed over the constraints that the flow and sign-off read,
which source a file of the sign-off installation. Release 1.3 hands over one
SDC for each mode at SS and at FF, each with the budgets and reference pins
that sign-off used at that corner, and each loads with no other file
(sections 5.2 and 6.1).

10.4 What the SoC must change
-----------------------------

* Floorplan. Nothing: the outline, pins and keep-out are release 1.1's.
* Clocks. The SoC must balance ``clk`` and ``reg_clk`` to the mean
  arrivals of section 2.1.
* Timing models and constraints. The SoC must take release 1.3's Liberty
  models, netlist and SPEF, and read the SDC of the mode and corner that it
  times. The budgets do not change.
* Software. ``REVISION`` reads 0x00001300. A driver that reads ``PICTURES``
  or ``CUS`` while a stream is held now sees the transfers at the ports.
