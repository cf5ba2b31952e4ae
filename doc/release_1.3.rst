Gonzales-FSC release 1.3
========================

Release 1.3 is a new base for both speed grades, 1.125 GHz and 1.25 GHz, with a reserve of spare cells in its base layers, so that a later change of function can be made in the wires and vias alone. Its RTL is that of release 1.1, and it keeps every target of release 1.2. Both grades are built from commit 403cec2, whose whole sign-off (``make -j 2 signoff`` in a clean checkout) and release runs (``signoff run --release`` of each grade) gave SIGNOFF PASS (runs/signoff_release_1_3.rst). Later commits add the documents and records and the plan of release 1.3.1, and change no RTL, constraint or layout script.

What changed
------------

- Spare cells. A new stage, ``flow/4_spare_cells.tcl``, places 36 groups of 17 spare cells and two tie cells between scan stitching and detailed placement, by query from the units' registers, and fixes them. The groups favour the control units and reach every unit within 50 um (specification, Spare cells and metal-only changes). ``make check_spares`` holds each layout to that plan, and ``make spare_map`` draws the map (runs/spare_cells.png).
- SRAM clocks. Each delay SRAM gets a clock buffer of its own beside its clock pin, driven from the tree net above the leaf that clocks most of the registers that launch into it and capture from it, and sized to their mean arrival. The four delay SRAMs are now clocked within -0.3 to +5.8 ps of their own registers at SS in the 1.125 GHz grade and within +4.7 to +11.1 ps in the 1.25 GHz grade, against up to -69 ps in release 1.2.
- The ECO stage's Vt step leaves the spare flops as they are, and the broadcast report holds the spare flops' scan enable pins to their tie instead of the tree.
- The clock report gives each SRAM's arrival against its own registers, and the power breakdown gives the spares a class of their own.

Spare cells
-----------

Both grades carry the same 36 groups by content, placed where each grade's own placement put the units' registers:

======================  ========================  =========  =====
Kind                    Cell                      Per group  Total
======================  ========================  =========  =====
``inv``                 ``INVx1_ASAP7_75t_L``     3          108
``nand2``               ``NAND2x1_ASAP7_75t_L``   2          72
``nor2``                ``NOR2x1_ASAP7_75t_L``    2          72
``aoi21``               ``AOI21x1_ASAP7_75t_L``   1          36
``oai21``               ``OAI21x1_ASAP7_75t_L``   1          36
``aoi22``               ``AOI22x1_ASAP7_75t_L``   1          36
``mux2``                ``AO22x1_ASAP7_75t_L``    1          36
``xor2``                ``XOR2x1_ASAP7_75t_L``    1          36
``xnor2``               ``XNOR2x1_ASAP7_75t_L``   1          36
``hold_buf``            ``BUFx2_ASAP7_75t_L``     1          36
``drive_buf``           ``BUFx4_ASAP7_75t_L``     1          36
``flop``                ``SDFHx1_ASAP7_75t_L``    2          72
``tie_lo``, ``tie_hi``  ``TIELOx1``, ``TIEHIx1``  1 each     72
======================  ========================  =========  =====

The 612 spare cells and 72 ties are 1.09% of the 62,940 placed cells of the 1.125 GHz grade and 1.05% of the 64,855 of the 1.25 GHz grade. By unit neighbourhood (groups within 50 um of the unit's register centre):

======================  ==========  =========  =========
Unit                    Class       1.125 GHz  1.25 GHz
======================  ==========  =========  =========
``u_config_parser``     control     7          13
``u_lag_accumulator``   control     9          10
``u_lag_correlator``    control     7          8
``u_status_generator``  control     10         9
``u_tracker``           control     7          8
the 28 datapath units   datapath    2 to 10    4 to 12
======================  ==========  =========  =========

Every unit's register centre lies within 24.4 um (1.125 GHz) and 25.9 um (1.25 GHz) of a group, and every register within 50 um. ``make check_spares`` gives the full table by unit and kind. A later metal-only change may redraw V1 and M2 to M7, and must leave the base layers, M1 included, as they are.

Figures
-------

From the release run of commit 403cec2:

=====================================  ===================  ===================
Figure                                 1.125 GHz            1.25 GHz
=====================================  ===================  ===================
setup slack at SS with OCV             +25.6 ps             +15.4 ps
hold slack at FF, both modes           +8.2 ps              +8.7 ps
scan enable hold at FF                 +11.4 ps             +13.6 ps
power at TT on the workload            50.45 mW             55.76 mW
power goal                             51.0 mW              56.7 mW
spare cells' power                     1 uW                 1 uW
synthesized cells                      56,213               57,921
placed cells, taps aside               62,940               64,855
SLVT share of the routed netlist       11.3%                13.8%
clock insertion delay, SS and FF       184.7 ps, 117.2 ps   185.0 ps, 116.1 ps
static IR drop, VDD and VSS            0.51%, 0.51%         0.74%, 0.74%
die area                               26,706 um2           26,706 um2
latency                                20 cycles, 17.8 ns   20 cycles, 16.0 ns
routed DEF, MD5                        e06f1851...          9c346cb2...
=====================================  ===================  ===================

Power by class
--------------

=========================================  ===========  ===========
Class                                      1.125 (mW)   1.25 (mW)
=========================================  ===========  ===========
flops                                      12.98        14.44
clock tree buffers and inverters           4.17         4.85
clock gates                                0.71         0.79
SRAM macros (Liberty)                      14.56        16.08
buffers and inverters off the clock tree   3.22         3.65
combinational                              7.31         8.45
spare cells and their ties                 0.001        0.001
SRAM adder of the limits (5 x 1.5 mW)      7.50         7.50
total                                      50.45        55.76
=========================================  ===========  ===========

The clock tree draws 0.20 mW and 0.24 mW less than in release 1.2, since each SRAM's 25 fF clock pin now sits on a small buffer of its own instead of slowing a leaf of flops.

Known limitations
-----------------

- The 1.25 GHz grade's setup slack fell from +23.7 ps to +15.4 ps. The worst path is in the requantizer (``lane_q`` to ``level_ref_q``), bound by logic and by a capture flop clocked earlier than its launch flop: the tree builder gave the launch leaf a ``BUFx8`` and the capture leaf a ``BUFx16f`` under the same net. The tree differs from release 1.2's, since the SRAMs no longer load its leaves, and the skew of this pair is not steered.
- The power margins are 0.55 mW and 0.94 mW under the goals. Every SRAM figure rests on the kit's typical-only model.
- The spare flops stay out of the scan chains, so logic that a later change builds on them is not scan-tested. The block has no ATPG figure.
- The reach of 50 um was derived for a patch whose gates sit in one group. A patch spread over several groups must be timed as drawn.
- The spares were checked as placed and tied. No metal-only change has been made on this base yet, so the routing of a change through the spares is untried.
- The limitations of release 1.2 that remain: the proofs against release 1.0 are unit by unit and for the top with black boxes; the placer runs without the plan's regions; the sign-off's mutant check lists mutant 102 as a survivor, which ``make mutants`` proves; the views carry the block's OCV; SRAM figures are estimates.
