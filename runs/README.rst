================
Runs of the flow
================

1 Run table
===========

Each run below was made with ``make`` from a clean build folder. The RTL
commit is the one the netlist was synthesized from. Timing is at the SS
corner in ``func``, with scan flip-flops, clock gates, derates and
uncertainty, and with ideal clocks before the clock tree. From the clock
tree on, clocks are propagated, timing is read on placement estimates, on
global routes or on the flow's extraction as the stage has them, and hold
is the worst over SS and FF in both modes. Those runs reran the flow from
the floorplan on the synthesis of their RTL commit. Overflow is the global
route's in tracks, and DRC counts the router's violations. Area is the cell
and SRAM area of the stage. A dash marks a figure that the stage does not
produce yet. The placement trials of `floorplan_read`_ ran the flow's
placement scripts with regions of their own on the scan netlist of
`pass_1_1`_ (B). The trials 1 to 3 of `closure_1_1`_ are builds of the
flow with a change that run C then kept or dropped: the stitch ordered by
the whole tree (1), by its trunk (2), and a setup margin at global route
(3). Trial 2's sign-off figures are of ``--only slack``, and trial 1's are
the flow's own. The row of `fixability`_ is the good netlist of its run at 67f78c8
against release 1.2, which the planted faults are compared with. The rows
of `eco_d2_mix`_ are the release built with the faster spare mix (R) and
drill D2's metal-only ECO on a faulted base built with that mix (D2), whose
overflow, DRC and area are the base's. The commits that the rows of
`eco_d2_mix`_ name belong to an earlier checkout
whose history did not land in this repository; its work was recovered as
uncommitted files and committed here, the RTL as 6bcd951, and those builds
cannot be remade from the names they give. The rows of `signoff_rel_1_2`_ are release 1.2's
own, and its RTL commit is 6bcd951. The rows of `drill_d1`_ and `drill_d3`_
are metal-only ECO drills on release 1.2's RTL with the drill's fault and
patch, and name the commit whose tree built the ECO. D2 base is drill D2's
faulted layout before its ECO. The ``sign-off slack`` rows are of ``--only
slack``, and their overflow is the base's. The rows of `ci_time`_ are CI in
a clean clone before (A) and after (B) its steps ran side by side, 880 s and
461 s, both 15 of 15, and (C) CI at 3f01af7 with the unit tests, 19 of 19
in 811 s. The rows of `signoff_rel_1_3`_ are release 1.3's, the preview
``--only slack,clocks,electrical,crossings`` run on the development build
(P) and ``make signoff`` in a clean clone of 4429c83. CI's flow ends at global placement, and the record
gives no timing figure.

======================  ==========  ===========  ==========  =========  ======  ========  ===  ===========
Run                     RTL         Stage        WNS (ps)    TNS (ns)   Hold    Overflow  DRC  Area (um2)
======================  ==========  ===========  ==========  =========  ======  ========  ===  ===========
`synth_first`_          fc7cc05     synthesis    -79 (est)   --         --      --        --   26,108
`place_first`_          fc7cc05     placement    +1.2        0.0        --      --        --   29,339
`synth_lanes4`_         fc7cc05     synthesis    -150 (est)  --         --      --        --   22,984
`place_second`_         6ba3e21     placement    -8.2        -0.014     --      --        --   26,001
`place_lanes4`_         02568d9     placement    +9.2        0.0        --      --        --   26,097
`cts_first`_            02568d9     clock tree   +20.8       0.0        +4.7    --        --   26,744
`route_global_conge`_   02568d9     global       +8.8        0.0        +4.3    0         --   26,740
                                    route
`route_first`_          02568d9     GDS          +15.8       0.0        +2.6    0         0    26,740
`route_rtl_fix`_        474715c     global       --          --         --      29        --   --
                                    route
`signoff_first`_        02568d9     sign-off     +21.9       0.0        +3.2    0         0    26,547
`floorplan_dataflow`_   76d34c2     sign-off     +20.1       0.0        +2.7    0         0    26,876
                                    slack
`floorplan_dataflow`_   02568d9     ECO          +16.4       0.0        +7.7    0         0    26,894
`synth_ref_file`_       2ef9ec0     synthesis    -288 (est)  --         --      --        --   23,558
`signoff_release`_      d059b7e     sign-off     +19.2       0.0        +2.3    0         0    26,572
`signoff_release`_      0d949b8     release      +19.2       0.0        +2.3    0         0    26,572
`outline_trial`_        5fba896     global       +1.6        0.0        +4.4    54        --   26,720
                                    route
`area_study`_           0d949b8     synthesis    -169 (est)  --         --      --        --   23,645
`area_study`_           4b578e4     synthesis    -193 (est)  --         --      --        --   21,899
`pass_1_1`_ (A)         4b578e4     sign-off     +24.6       0.0        +5.0    1         0    24,570
`pass_1_1`_ (B)         4b578e4     sign-off     +23.9       0.0        +3.2    0         0    24,570
`floorplan_read`_ (U)   4b578e4     placement    +32.6       0.0        --      --        --   24,267
`floorplan_read`_ (C)   4b578e4     placement    +12.2       0.0        --      --        --   24,256
`closure_1_1`_ (1)      4b578e4     ECO          +12.5       0.0        +2.7    0         0    24,714
`closure_1_1`_ (2)      4b578e4     sign-off     +17.0       0.0        +4.8    0         0    24,711
`closure_1_1`_ (3)      4b578e4     global       +22.8       0.0        +1.5    1         --   --
                                    route
`closure_1_1`_ (C)      4b578e4     sign-off     +28.8       0.0        +5.9    0         0    24,717
`signoff_rel_1_1`_      4b578e4     sign-off     +28.8       0.0        +5.9    0         0    24,717
`signoff_rel_1_1`_      4b578e4     release      +28.8       0.0        +5.9    0         0    24,717
`fixability`_           67f78c8     synthesis    -199 (est)  --         --      --        --   21,714
`eco_d2_mix`_ (R)       3664a7b     GDS          +25.7       0.0        +3.6    0         0    24,999
`eco_d2_mix`_ (D2)      3664a7b     sign-off     +34.1       0.0        +5.0    0         0    25,051
                                    slack
`signoff_rel_1_2`_      6bcd951     sign-off     +30.7       0.0        +5.8    0         0    24,814
`drill_d1`_ (D1)        67f78c8     sign-off     +30.7       0.0        +5.8    0         0    24,814
`drill_d1`_ (D2 base)   67f78c8     sign-off     +34.1       0.0        +7.8    0         --   --
                                    slack
`drill_d1`_ (D2)        67f78c8     sign-off     +34.1       0.0        +5.0    0         0    24,866
`drill_d3`_ (1)         67f78c8     sign-off     -241.6      -234.8     +9.2    0         --   --
                                    slack
`drill_d3`_ (2)         ca0b9fe     sign-off     -674.1      -4.9       +9.2    0         --   --
                                    slack
`drill_d3`_ (3)         ca0b9fe     sign-off     -270.8      -303.4     +9.2    0         --   --
                                    slack
`ci_time`_ (A)          9fdfdb6     CI           --          --         --      --        --   --
`ci_time`_ (B)          9fdfdb6     CI           --          --         --      --        --   --
`signoff_rel_1_3`_ (P)  bae237a     sign-off     +30.9       0.0        +4.6    0         --   --
                                    slack
`signoff_rel_1_3`_      bae237a     sign-off     +30.9       0.0        +4.6    0         0    24,855
`ci_time`_ (C)          bae237a     CI           --          --         --      --        --   --
======================  ==========  ===========  ==========  =========  ======  ========  ===  ===========

.. _synth_first: synth_first.rst
.. _place_first: place_first.rst
.. _synth_lanes4: synth_lanes4.rst
.. _place_second: place_second.rst
.. _place_lanes4: place_lanes4.rst
.. _cts_first: cts_first.rst
.. _route_global_conge: route_global_congestion.rst
.. _route_first: route_first.rst
.. _route_rtl_fix: route_rtl_fix.rst
.. _signoff_first: signoff_first.rst
.. _floorplan_dataflow: floorplan_dataflow.rst
.. _synth_ref_file: synth_reference_file.rst
.. _signoff_release: signoff_release.rst
.. _outline_trial: outline_trial.rst
.. _area_study: area_study.rst
.. _pass_1_1: pass_1_1.rst
.. _floorplan_read: floorplan_reading.rst
.. _closure_1_1: closure_1_1.rst
.. _signoff_rel_1_1: signoff_release_1_1.rst
.. _fixability: fixability.rst
.. _eco_d2_mix: eco_d2_mix.rst
.. _signoff_rel_1_2: signoff_release_1_2.rst
.. _drill_d1: drill_d1.rst
.. _drill_d3: drill_d3.rst
.. _ci_time: ci_time.rst
.. _signoff_rel_1_3: signoff_release_1_3.rst
