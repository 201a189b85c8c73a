=====================================
Trial outline of 243.000 x 194.400 um
=====================================

1 Result
========

The floorplan, the power grid and the placement columns were run on a trial
outline of 243.000 x 194.400 um (47,239 um2), about 12% smaller than release
1.0's, with the release netlist. Every position comes from the die and the
SRAM abstract, and no script needed a new number. The flow ran through
global placement and the floorplan and placed design checks passed. Global
route met the congestion target over the window region but left 54 tracks
of overflow in the reference column, so ``make route_global`` stopped at its
congestion check. The netlist fills the trial outline to 53.4% at synthesis
and 54.9% at placement, against the rule's 47%, which the outline rule puts
at 258.984 x 207.360 um for this netlist.

The run used ``make route_global`` on 4 threads at commit 798287d, with the
netlist of the RTL at 5fba896. Commit 313639e, which reads the SRAM size
from its abstract, gives an identical floorplan DEF.

2 Figures
=========

The table compares the trial with the data-flow floorplan of the frozen RTL
on release 1.0's outline (``floorplan_dataflow``). Timing is at SS in
``func``.

=============================  ===================  ===================
Figure                         Release outline      Trial outline
                               (02568d9)            (5fba896)
=============================  ===================  ===================
Outline                        259.200 x 207.360    243.000 x 194.400
Cell and SRAM area at          26,894 um2 (50.0%)   26,720 um2 (56.6%)
global route
WNS after placement            +8.7 ps              +8.3 ps
WNS at global route            +16.2 ps             +1.6 ps
TNS at global route            0                    0
Hold at global route           -0.3 ps              +4.4 ps
Overflow, first and last       0, 0                 50, 54
route
Window region M2               18.1%                21.8%
Window region M3               22.0%                29.0%
Window region M4               31.9%                36.8%
Window region M5               15.9%                23.6%
=============================  ===================  ===================

The placed design passed ``check_floorplan.py`` (outline, utilization,
keep-out cells, rows and blockages, 411 pins on their edges, both SRAM rows
on their edges and mirrored in pairs, no two SRAMs in one column, routing
layers and 16 chains) and ``check_placed.tcl`` in both modes. SLVT cells
are 12.0% of the placed cells.

3 Overflow
==========

Every overflowed gcell of the last route lies in the reference column,
(130.9, 5.0) to (173.3, 108.2) um, and 51 of the 54 tracks are on M2 and
M4. The congestion script measured the column by its box
(``CONGESTION_REGION``):

::

  layer   capacity    demand   share  overflow   worst at (um)        over_85.0%  verdict
  M2        126337     57312   45.4%        18  100.0% (131.4, 89.8)      0.11%     MISS
  M3        203856     91036   44.7%         0   75.0% (134.8, 37.9)      0.00%     PASS
  M4        153572     95933   62.5%        33   88.9% (140.5, 32.8)      0.37%     MISS
  M5        145906     62117   42.6%         0   87.5% (140.5, 60.1)      0.04%     PASS

The columns stand below the line banks, so their height is the die height
less one SRAM, and it falls faster than the die: from 116.1 um to 103.2 um
(11%) for a die 6% lower. The reference samples cross the reference column
east to west towards the edge statistics and west to east towards the
window network, so the horizontal tracks that carry them fall by the same
11% while their number stays. The three columns are 40% over the area they
plan for (``regions: ... 140%``) and fill to 63%, 63% and 49% against 50%,
50% and 39% on the release outline. Once the edge statistics read only a
few reference samples, most crossings towards them go, and their column can
be taken out of ``region_plan``.

4 Pictures
==========

In the placed picture by unit the residual banks stand along the south
edge from the west corner and the line banks along the north edge east of
them, each row in mirrored pairs, with the keep-out free at the northeast
corner. The three columns fill the centre below the line banks. The lanes
settle southeast of the window column, and reconstruction between line bank
2 and the keep-out, where on the release outline the lanes stood northeast
of the window and reconstruction at the east edge. The congestion picture
shows the fullest ground in the reference column and, as on the release,
M6 over residual banks 1 and 2.
