Gonzales-FSC integration notes
==============================

These notes are for the chip team that places four Gonzales-FSC blocks, one per sub-band. The block's behaviour at its ports is given in the interface note (doc/interface.rst), and its structure in the specification (doc/specification.rst).

Speed grades
------------

The block comes in two speed grades from the same RTL, and a chip uses one grade for all four blocks. The 1.125 GHz grade goes with a chip clock of 889 ps or slower, and the 1.25 GHz grade with a chip clock of 800 ps to 889 ps. Both grades share the outline, the pins and their order, the port budgets (320 ps in, 490 ps on ``rst_n``, 445 ps out), the latency of 20 cycles, the scan shift at 100 MHz and the per-SRAM allowance of the power analysis, so a chip can take either grade in the same place without a change to its floorplan, routing or time tags. The 20 cycles take 17.8 ns at 1.125 GHz and 16.0 ns at 1.25 GHz, so time tags must count cycles. Each grade has its own views, constraints, scan chains, clock insertion delay and power. The figures below are from the layouts of commit 070029f (views clock reports and sign-off runs).

==================================  ========================================  ========================================
Item                                1.125 GHz grade                           1.25 GHz grade
==================================  ========================================  ========================================
functional period                   889 ps                                    800 ps
hand-off folder                     ``build/gonzales_fsc/handoff/``           ``build/gonzales_fsc_1250/handoff/``
timing view libraries               ``gonzales_fsc_ss`` and so on             ``gonzales_fsc_1250_ss`` and so on
functional constraints              ``gonzales_fsc_func_ss.sdc`` and ``_ff``  ``gonzales_fsc_func_ss.sdc`` and ``_ff``
clock insertion delay, SS and FF    184.5 ps and 116.1 ps                     184.2 ps and 117.4 ps
register arrival spread at SS       55.7 ps                                   55.3 ps
block power at TT, workload run     50.9 mW                                   56.6 mW
scan chains                         ``gonzales_fsc_scan_chains.txt``          ``gonzales_fsc_scan_chains.txt``
==================================  ========================================  ========================================

The cell is ``gonzales_fsc`` in both grades, so LVS and the pins cannot tell the grades apart. The library names of the timing views and the period in the constraints can, and the chip's timing must read the views of the grade that it places. The scan chains are stitched by placement, so the two grades have different chains, and test patterns must be generated for the grade placed. ``make check_grade_pins`` compares the abstracts' pins and the pin order of the two grades' routed layouts. Its script found them identical on the layouts of commit 070029f, as in the release runs of releases 1.3 and 1.3.1.

Views
-----

``make handoff`` rebuilds the layouts of both grades, the compact L and the derivative from the sources and gathers each configuration's views in its own folder. The files have the same names in the folders of both grades and of the compact L:

=================================  =============================================  ==============================================================
File                               Content                                        Built from
=================================  =============================================  ==============================================================
``gonzales_fsc.gds``               layout, SRAMs as empty cells                   the routed DEF with the kit's cell GDS (``scripts/merge_gds.py``)
``gonzales_fsc.lef``               abstract: pins, obstructions over the L        the routed database, clipped to the DEF outline (views stage)
``gonzales_fsc_ss.lib``            timing view at SS, 0.63 V, 100 C               the routed database, extracted parasitics, functional constraints
``gonzales_fsc_ff.lib``            timing view at FF                              as the SS view, in a session with only FF loaded
``gonzales_fsc_shift_ss.lib``      shift timing view at SS                        the routed database, extracted parasitics, shift constraints
``gonzales_fsc_shift_ff.lib``      shift timing view at FF                        as the shift SS view, in a session with only FF loaded
``gonzales_fsc.v``                 routed netlist without fill cells              the finish stage
``gonzales_fsc.spef``              parasitics of the routed layout                extraction with the kit's rules in the views stage
``gonzales_fsc.def``               routed layout with fill                        the finish stage
``gonzales_fsc_func_ss.sdc``       functional constraints at SS, 889 or 800 ps    the grade's functional constraints, port budgets as the SS view's
``gonzales_fsc_func_ff.sdc``       functional constraints at FF                   as the SS file, port budgets as the FF view's
``gonzales_fsc_shift_ss.sdc``      scan shift constraints at SS, 10 ns            ``constraints/gonzales_fsc_shift.sdc``, port budgets as the SS view's
``gonzales_fsc_shift_ff.sdc``      scan shift constraints at FF                   as the shift SS file, port budgets as the FF view's
``gonzales_fsc_pins.csv``          pin order: edge, index, layer, position        the routed DEF (``scripts/pin_order.py``)
``gonzales_fsc_scan_chains.txt``   scan chains in shift order                     the scan stitching of the layout stage
=================================  =============================================  ==============================================================

The committed constraints take every port budget from the mean clock arrival at the registers, through a Tcl procedure of the sign-off installation that picks the register clock pin nearest that mean in the session that reads them. A chip session has neither that procedure nor the block's clock arrivals, so the views stage writes the hand-off constraints instead, one file for each mode and corner. Each is the mode's committed file with the port driving cell kept, the ``source`` line of that procedure left out and its call replaced by the reference pin that the view's own session chose on the routed layout and its parasitics (``set outside {-clock clk -reference_pin PIN}``). Every other line is as committed. The files read in any SDC timer, and the budgets stay those that the block was timed with, whatever clock arrivals the reading session has. The pin can differ between SS and FF, so each file must be read at its own corner. ``clock_tree_built`` must be set to 1 before a file is read, so that the clock is propagated.

``make check_handoff_sdc`` reads each file in OpenROAD's ``sta`` with its corner's Liberty, the routed netlist and the SPEF. It fails on a ``source`` or an ``at_mean_arrival`` in the file, on any warning or error while the file is read, and on a worst setup or hold slack more than 1 ps away from the one that the view's own session reports for the same file. On the layouts of commit 070029f the sixteen files of the four configurations loaded without a message, and every slack agreed within 0.48 ps.

Each timing view is written in a session with only its own corner loaded, from constraints without the port driving cell, so the views carry neither the slow corner's delays at FF nor the driver's delay. The SRAMs inside have a typical Liberty view only, so every figure that passes through them is an estimate.

The views carry the block's OCV derates (0.95 early, 1.05 late) in every arc, the clock-to-output and clock tree arcs included. The top must therefore time the block's instance with no derate of its own. The clock insertion delay is inside the arcs, and the views were checked with a propagated clock at the block's clock pin only. ``make check_views`` times each view as one cell in a wrapper and compares the figures of every port with flat timing of the routed layout in the view's own mode, within 2.0 ps. On the layouts of commit 070029f (views reports of each build), every port figure agreed within 1.62 ps at SS and 1.20 ps at FF in the 1.125 GHz grade, and within 1.03 ps and 0.76 ps in the 1.25 GHz grade, in both modes (runs/views.rst for the method, runs/views_shift.rst for the shift views). The functional views' figures are below. They differ from those of release 1.3.1 by up to 50.8 ps (the 1.125 GHz grade's ``scan_in`` at SS), so a chip must time the block again from these views.

================  ====================================  =========  =========  =========  =========
Ports             Figure (ps)                           1.125 SS   1.125 FF   1.25 SS    1.25 FF
================  ====================================  =========  =========  =========  =========
antenna inputs    latest input, before the edge         151.4      72.4       187.1      93.2
antenna inputs    earliest input, after the edge        133.5      91.0       136.7      95.5
``rst_n``         latest input, before the edge         -19.6      -8.5       0.4        -5.2
``rst_n``         earliest input, after the edge        135.4      89.6       121.2      88.1
``scan_in``       latest input, before the edge         26.2       7.4        7.3        -1.8
``scan_in``       earliest input, after the edge        148.3      98.2       145.3      98.6
stream outputs    clock to output, late                 431.9      231.6      423.2      226.6
stream outputs    clock to output, early                324.5      181.4      307.2      175.2
``scan_out``      clock to output, late                 414.9      227.3      380.6      210.2
``scan_out``      clock to output, early                277.1      161.7      276.6      156.8
================  ====================================  =========  =========  =========  =========

Times count from the clock edge at the clock port, with the constraints' port driver (BUFx4) on every input and 4 fF on every output, and include the 27 ps setup and 8 ps hold uncertainties. A negative latest input may arrive that long after the edge. Three antenna inputs (``tuser[1]`` of ``ant1`` to ``ant3``, which the block ignores) have no path and are left out.

Views by mode
-------------

The top reads the functional views in its functional mode and the shift views in its scan shift mode. Neither holds a path inside the block, since those are closed at the block's sign-off, and neither holds power or noise data.

=====================================  ==========================================  ===================================================================
Mode at the top                        Views                                       Left out
=====================================  ==========================================  ===================================================================
functional, ``scan_en`` held at 0      ``gonzales_fsc_ss.lib``, ``_ff.lib``        ``scan_en``, which has no arc because the constraints hold it at 0
scan shift and capture at 100 MHz      ``gonzales_fsc_shift_ss.lib``, ``_ff.lib``  no port, but capture is timed at the 10 ns shift clock, not at speed
=====================================  ==========================================  ===================================================================

The shift views time ``scan_en`` as data to all 11,578 scan enable pins, and the shift constraints give every port 4 ns of the 10 ns period. In these layouts the figures of the other ports are the same in both modes within 0.01 ps, since the clock tree and the derates are the same. The scan ports read as in the functional views, and the scan enable as follows in the shift views of commit 070029f:

================  ====================================  =========  =========  =========  =========
Ports             Figure (ps)                           1.125 SS   1.125 FF   1.25 SS    1.25 FF
================  ====================================  =========  =========  =========  =========
``scan_en``       latest input, before the edge         1027.0     605.2      810.1      497.1
``scan_en``       earliest input, after the edge        166.1      103.5      143.5      92.8
================  ====================================  =========  =========  =========  =========

A chip that shifts at 100 MHz has over 8.9 ns of margin on each of these. The chip must still meet the scan enable's earliest input of 166.1 ps (1.125 GHz) or 143.5 ps (1.25 GHz) after the edge at SS, which is a hold figure like any other.

Outline and pins
----------------

The block is a 206.064 x 129.6 um rectangle with its northeast quarter (x above 104.112 um, y above 65.88 um) left for the chip's timing and time-tag block. The DEF outline is the L itself. The compact L of release 1.4 is given under Compact outline (release 1.4) below.

LEF gives a block a rectangle only, and the kit's technology file has no overlap layer, so the abstract's SIZE is the bounding box and the L is drawn by the obstructions alone. They cover the L on M1 to M7 and on the implant layers and leave the notch free on every layer. M8 and M9 carry no obstruction anywhere, for the chip's grid. The chip places its timing block in the notch by the obstructions, so its placer must allow that block to overlap the abstract's box, and its router may use the notch on every layer. ``make check_abstract`` reads the written abstract and the routed DEF. In the release runs of release 1.3 (commit 403cec2) and release 1.3.1 (commit 484c46b) it found, in both grades, no obstruction or pin in the notch and none on M8 or M9, and every wire, via, pin and cell shape of the layout under an obstruction or pin on its own layer. In the whole sign-off of commit 070029f it found the same in all four configurations (runs/signoff_release_1_5.rst). Cut layers are not compared, since the abstract blocks the metal on both sides of each cut. No chip-level placement or route over the notch has been tried.

The pin order file is written from the routed DEF by ``scripts/pin_order.py``. The pins are placed by the floorplan stage. On the layouts of commit 070029f the file is the same for both grades and the derivative, and it gives, as for commits 484c46b, 403cec2, 4017200, ef84b12 and cd533c3:

- 76 pins on the west edge, y from 45 to 63 um: the four antenna streams, ``ant3`` southmost and ``ant0`` northmost,
- 27 pins on the east edge below the notch, y up to 53 um: ``out_tvalid``, ``out_tdata``, ``out_tuser``,
- 19 pins on the south edge: ``clk`` at x = 86.7 um, ``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out``,
- no pin on the north edge or facing the notch.

Supplies
--------

VDD and VSS are brought out as M7 straps, 0.544 um wide at a pitch of 10.8 um, which are the block's supply pins. The chip's M8 grid must cross every strap. The block's own static IR drop, with the supply fed at every M7 pin shape, was 0.56% (3.90 mV, on VSS) in the 1.125 GHz grade and 0.63% (4.38 mV, on VSS) in the 1.25 GHz grade, in the sign-off runs of commit 070029f. The chip's grid adds its own drop, so the 3% per rail of the requirement must be shared between the two levels.

Power
-----

The sign-off runs of commit 070029f measured 50.9 mW (50.94) for the 1.125 GHz grade and 56.6 mW (56.57) for the 1.25 GHz grade at TT on the workload run of the testbench (15.8 us of sustained traffic with 10% blanking at 889 ps, and the same 17,800 cycles at 800 ps). Their goals are 51.0 mW and 56.7 mW, the same energy per combined sample. Of that, 22.0 mW and 23.6 mW are in the five SRAMs. Each SRAM is counted as its Liberty power plus the 1.5 mW that the specification fixes per SRAM for the power-grid analysis, which is the same in both grades. The Liberty power follows the clock, so the energy of an SRAM access is the same in both grades. The lag-sum SRAM's clock is gated with its enable.

=============================================  ===================  ===================  ================
SRAM                                           1.125 GHz (mW)       1.25 GHz (mW)        Analysis (mW)
=============================================  ===================  ===================  ================
``g_lane[0].u_delay_buffer.u_sram.u_macro``    3.22                 3.57                 +1.5
``g_lane[1].u_delay_buffer.u_sram.u_macro``    3.20                 3.54                 +1.5
``g_lane[2].u_delay_buffer.u_sram.u_macro``    3.21                 3.55                 +1.5
``g_lane[3].u_delay_buffer.u_sram.u_macro``    3.22                 3.56                 +1.5
``u_lag_accumulator.u_sram.u_macro``           1.70                 1.87                 +1.5
=============================================  ===================  ===================  ================

The SRAM figures rest on the kit's typical-only SRAM model and are estimates. The lag-sum SRAM's figure also rests on its Liberty charging the clock pin on every edge whatever ``ce_in`` is, so what a compiled macro saves behind the gate is not known. A compiled macro must also meet the model's timing. In the 1.25 GHz grade the delay-buffer SRAM's read data keeps 406 ps of setup slack into the window and the lag-sum SRAM's 472 ps into ``read_register`` at SS with the 10% derate, so a macro up to about 370 ps slower than the model at SS still fits. runs/power_recovery.rst and doc/release_1.3.rst give the power of release 1.3 by class. Each delay SRAM's own clock buffer draws 20 to 25 uW, and the spare cells 0.8 uW.

Clock, reset and test
---------------------

``clk`` enters on the south edge. The tree's insertion delay, the mean clock arrival at the registers, is 184.5 ps at SS and 116.1 ps at FF in the 1.125 GHz grade and 184.2 ps and 117.4 ps in the 1.25 GHz grade (views clock reports of commit 070029f), and the registers' arrivals spread over 55.7 ps and 55.3 ps at SS with OCV. A chip tree balanced for one grade moves the other grade's port budgets by under 1 ps at SS. The port budgets count from the mean clock arrival at the registers, so the chip's clock must arrive at the block's pin that much earlier than at the neighbours' registers to keep the budgets of the specification. The timing views hold this delay in their arcs.

``rst_n`` is synchronous and registered at the port, so it needs no synchronizer at the top, only the 490 ps input budget. The block is in reset from the third edge after ``rst_n`` falls until the third edge after it rises.

Scan is full scan on eight chains, ``scan_in[i]`` to ``scan_out[i]``, shifted with ``scan_en`` high at up to 100 MHz. In the layouts of commit 070029f (scan chain files) every one of the 11,487 registers of either grade is on a chain, seven chains of 1,436 flops and one of 1,435. The scan flops have only an inverting output, so a chain inverts its data when its length of inverting links is odd. The chains are stitched by placement, so each grade has its own. ``gonzales_fsc_scan_chains.txt`` in each grade's hand-off folder lists each chain in order, and ``make scan_sim`` shifts through every chain of each grade's routed netlist. Test patterns must be generated for the grade placed.

Stuck-at patterns for the block's capture cycle come from ``make atpg`` (runs/atpg.rst). On the routed netlists of the layouts of commit 070029f it gave a test coverage of 99.98% in both grades (93.8% and 94.2% of all faults) with 2,933 and 2,927 patterns, and ``make atpg_sim`` shifted every pattern through the chains of the routed netlist in the simulator without a mismatch. The SRAMs' outputs are unknown in capture and their pins carry no faults, so the memories need a test of their own. The patterns test no delay faults and are in the project's own text format (``build/.../atpg/patterns.txt``), not in a tester's format.

Spare cells
-----------

Every configuration carries 36 groups of spare cells for later changes made in metal alone: 612 cells of kinds the netlist uses, among them 72 flops, and 72 tie cells, about 1% of the cells. In the layouts of commit 070029f (spare cell reports of each build) these are the fresh spares of each layout, and none is used. Every spare is named ``spare_*``, fixed in place, with its inputs tied to its group's tie cells and its outputs free. The spares are in the netlist, the GDS and the LEF obstructions, draw under 1 uW, and are outside the scan chains. A later metal-only change of the block may redraw V1 and M2 to M7 (GDS layers 21, 20, 25, 30, 35, 40, 45, 50, 55, 60, 65 and 70 of the kit's layer map) and leaves the base layers, M1 included, as they are. The block's pins, supply straps and outline do not change in such a change. The base of such a change is the routed layout of the release that it patches. The MD5 sums of release 1.3's DEFs, the base of release 1.3.1, are in runs/signoff_release_1_3.rst.

Release 1.5
-----------

Release 1.5 lays out all four configurations afresh from the RTL of commit 070029f by one flow: both grades in the release L, the compact L and the derivative. Each has new masks on every layer, fresh spare cells and scan chains stitched anew. The outline, the pins and their order, the supply straps, the port budgets and the latency are unchanged, so the chip's floorplan, routing and time tags stay as they were. A chip must take the new views and masks of the configuration that it places, all the files of its folder together (GDS, LEF, Liberty, netlist, SPEF, constraints, pin order and scan chains), time the block again from the new views and generate its test patterns again. This holds for a chip that took release 1.3, 1.3.1 or 1.4. The changes are:

- The delay buffers empty a window slot when the SRAM overwrites its word, so an old word can no longer pass the tap check under a tag that repeats 1,024 words later. A position that would have taken such a word is blanked instead (interface note, Delay buffer and tap check, and design review, DR14). No delay of the legal range needs an overwritten word, and only unusual sequences of DELAY commits (DR14) reach the change.
- The 17 flops of the saturation flag, which release 1.3.1 placed outside the scan chains, are ordinary scan flops on the chains, so test patterns need no unknown sources for them.
- Each folder holds the hand-off constraints for each mode and corner, with resolved port budgets (Views).
- Each configuration has fresh spare cells, none used (Spare cells).

``make handoff`` gathered the four folders from the build of the whole sign-off of commit 070029f, fifteen files each (runs/signoff_release_1_5.rst).

Release 1.3.1
-------------

Release 1.3.1 added the saturation flag in metal alone on the base of release 1.3, with its 17 new flops in spare cells outside the scan chains (doc/release_1.3.1.rst). Release 1.5 replaces it with full layouts, so a chip that took release 1.3 or 1.3.1 must take all masks of release 1.5 and generate its test patterns again. A chip that stays on release 1.3.1 cannot use the test patterns of release 1.3: the 17 flops are clocked at every shift edge and reach the scan flop ``u_status_generator.status_word[20]`` through the sending flags, so its patterns must be generated again with the 17 flops as unknown sources, which masks ``status_word[20]`` in the captures that they reach (doc/release_1.3.1.rst, Test coverage).

Software reads bit 20 of word ``2+3a`` of each estimates packet as ``saturated``: at least one of antenna ``a``'s lag sums was clipped to 32 bits during the integration that the packet's header numbers, so its delay and phase estimates were interpolated on clipped sums. The usual remedy is a shorter integration length or a lower gain. Release 1.3 and earlier send the bit as 0. The lag readout does not change (interface note, Status packets).

Compact outline (release 1.4)
-----------------------------

Release 1.4 is the 1.125 GHz block in a smaller L, for a chip whose floorplan gives the block 85% of the area. It is a third configuration beside the two grades, not a change to them: a chip places either the release L (either grade) or the compact L. The compact block is a layout of the same RTL as the grades, with the saturation flag in bit 20, so software sees no difference. Both columns below are from the layouts of commit 070029f (views clock reports, scan chain files and sign-off runs).

==================================  ======================================  =======================================
Item                                Release L, 1.125 GHz                    Compact L
==================================  ======================================  =======================================
die                                 206.064 x 129.6 um                      189.648 x 119.34 um
notch (northeast, left free)        x above 104.112, y above 65.88 um       x above 95.904, y above 60.75 um
bounding box                        26,706 um2                              22,632.6 um2
antenna inputs, west edge, M4       y from 45.23 to 62.65 um                y from 45.23 to 57.52 um
outputs, east edge, M4              y from 13.84 to 52.04 um                y from 12.78 to 47.96 um
``clk`` on the south edge, M5       x = 86.70 um                            x = 79.84 um
scan ports on the south edge, M5    eight pairs at (i + 0.5) W / 8          the same rule over the smaller W
M7 supply straps                    19 VDD, 19 VSS at 10.8 um               17 VDD, 18 VSS at 10.8 um
hand-off folder                     ``build/gonzales_fsc/handoff/``         ``build/gonzales_fsc_compact/handoff/``
timing view libraries               ``gonzales_fsc_ss`` and so on           ``gonzales_fsc_compact_ss`` and so on
clock insertion delay, SS and FF    184.5 ps and 116.1 ps                   178.9 ps and 113.5 ps
register arrival spread at SS       55.7 ps                                 52.7 ps
block power at TT, workload run     50.94 mW                                50.55 mW
static IR drop, worst rail          0.56%                                   0.55%
scan chains                         8 of 1,435 or 1,436 flops               8 of 1,435 or 1,436 flops
==================================  ======================================  =======================================

The compact L shares with the release L the cell name ``gonzales_fsc``, the ports, the pin edges and the pin order (every pin on the same edge in the same order, on the same layer, checked by ``make check_outline_pins``, whose script found so on the layouts of commit 070029f), the port budgets (320 ps in, 490 ps on ``rst_n``, 445 ps out), the functional and shift constraints, the latency of 20 cycles, the scan shift at 100 MHz on eight chains, the supply straps' layer, width and pitch, and the interface. It does not share the pin positions, the outline, the abstract, the timing views, the scan chains (stitched by placement), the spare cells' places or the masks. A chip that moves from the release L to the compact L must take the compact folder's GDS, LEF, Liberty, netlist, SPEF, constraints, pin order and scan chains together, generate its test patterns again, and time the block from its own views. The cell name is the same in both outlines, so LVS and the pins cannot tell them apart, and the library names of the timing views and the abstract's size can.

The compact L's timing views of commit 070029f give at the ports (the same conditions as the table under Views):

================  ====================================  ===========  ===========
Ports             Figure (ps)                           compact SS   compact FF
================  ====================================  ===========  ===========
antenna inputs    latest input, before the edge         165.5        88.7
antenna inputs    earliest input, after the edge        138.5        94.9
``rst_n``         latest input, before the edge         -5.8         -4.9
``rst_n``         earliest input, after the edge        124.6        86.5
``scan_in``       latest input, before the edge         -5.6         -7.1
``scan_in``       earliest input, after the edge        138.5        94.2
stream outputs    clock to output, late                 416.6        225.3
stream outputs    clock to output, early                317.9        179.2
``scan_out``      clock to output, late                 396.0        214.1
``scan_out``      clock to output, early                266.2        156.7
``scan_en``       in shift, latest input before edge    799.3        499.4
``scan_en``       in shift, earliest input after edge   147.7        96.5
================  ====================================  ===========  ===========

``make check_views`` found every port figure of the compact views within 1.62 ps of flat timing in both modes. Against the release L's 1.125 GHz grade at SS, the stream outputs leave 15.3 ps earlier at the latest and 6.6 ps earlier at the earliest, and the antenna inputs need 14.1 ps more setup. The scan enable's earliest input of 147.7 ps after the edge at SS is the hold figure that a chip must meet in shift.

The compact abstract is drawn as that of the release L: the SIZE is the bounding box, the obstructions cover the L on M1 to M7 and the implant layers, the notch is free on every layer and M8 and M9 carry no obstruction. ``make check_abstract`` found so in the release run of release 1.4. No result of it on the layout of commit 070029f is recorded.

Long-baseline derivative (release 1.5)
--------------------------------------

Release 1.5 adds ``gonzales_fsc_deep``, the 1.125 GHz block whose programmed delay reaches 1,000 samples instead of 500, for longer baselines. It takes the place of the 1.125 GHz grade in the release L, so a chip places either of them there. The DELAY register keeps its format. A committed delay above 1,000 samples is clamped to 1,000, and the tracker's correction is added before the clamp, so the delay in force stays between 0 and 1,000 samples. A programmed delay of ``D`` samples still adds exactly ``D`` cycles to the latency of 20 (interface note, Long-baseline derivative). Both columns below are from the layouts of commit 070029f (views clock reports, scan chain files, spare cell reports and sign-off runs).

==================================  ======================================  ======================================
Item                                Release L, 1.125 GHz                    Long-baseline derivative
==================================  ======================================  ======================================
cell name                           ``gonzales_fsc``                        ``gonzales_fsc_deep``
delay in force                      0 to 500 samples                        0 to 1,000 samples
delay SRAMs                         4 ``fakeram7_256x32``, 8.36 x 42 um     4 ``fakeram_256x64``, 16.72 x 42 um
lag-sum SRAM                        1 ``fakeram_256x64``                    the same
delay SRAM clocks                   every cycle                             gated, only in cycles with an access
die and notch                       206.064 x 129.6 um, northeast quarter   the same
hand-off folder                     ``build/gonzales_fsc/handoff/``         ``build/gonzales_fsc_deep/handoff/``
timing view libraries               ``gonzales_fsc_ss`` and so on           ``gonzales_fsc_deep_ss`` and so on
clock insertion delay, SS and FF    184.5 ps and 116.1 ps                   185.8 ps and 117.4 ps
register arrival spread at SS       55.7 ps                                 53.8 ps
block power at TT, workload run     50.94 mW                                44.49 mW
static IR drop, worst rail          0.56%                                   0.69%
scan chains                         8 of 1,435 or 1,436 flops               8 of 1,530 or 1,531 flops
spare cells                         612 and 72 ties, none used              612 and 72 ties, none used
==================================  ======================================  ======================================

The derivative shares with the 1.125 GHz grade the ports, the pin edges, order, layers and places (``make check_derivative_pins`` compares the abstracts' pins and the pin order with the 1.125 GHz grade's, and its script found them identical on the layouts of commit 070029f), the port budgets (320 ps in, 490 ps on ``rst_n``, 445 ps out), the functional and shift constraints, the latency of 20 cycles, the scan shift at 100 MHz on eight chains, the supply straps and the per-SRAM allowance of 1.5 mW in the power analysis. Its RTL holds the saturation flag in bit 20 of the estimates packets, so software sees no difference besides the delay range. It does not share the cell name, the views, the scan chains, the spare cells' places or any mask. A chip that moves to the derivative must take its folder's GDS, LEF, Liberty, netlist, SPEF, constraints, pin order and scan chains together and generate its test patterns again. ``make handoff`` builds the folder, whose files are named after the cell (``gonzales_fsc_deep.gds``, ``gonzales_fsc_deep_ss.lib`` and so on).

The derivative's timing views of commit 070029f give at the ports (the same conditions as the table under Views). ``make check_views`` found every port figure within 1.47 ps of flat timing in both modes:

================  ====================================  ===========  ===========
Ports             Figure (ps)                           deep SS      deep FF
================  ====================================  ===========  ===========
antenna inputs    latest input, before the edge         123.7        65.2
antenna inputs    earliest input, after the edge        138.3        96.5
``rst_n``         latest input, before the edge         8.8          2.3
``rst_n``         earliest input, after the edge        104.9        79.3
``scan_in``       latest input, before the edge         11.0         1.4
``scan_in``       earliest input, after the edge        130.2        90.2
stream outputs    clock to output, late                 415.1        226.5
stream outputs    clock to output, early                315.9        179.1
``scan_out``      clock to output, late                 384.2        210.6
``scan_out``      clock to output, early                256.5        152.6
``scan_en``       in shift, latest input before edge    755.5        462.2
``scan_en``       in shift, earliest input after edge   168.9        103.4
================  ====================================  ===========  ===========

Against the 1.125 GHz grade at SS, the antenna inputs need 27.7 ps less setup and 4.8 ps more hold, the stream outputs leave 16.8 ps earlier at the latest and 8.6 ps earlier at the earliest, and ``scan_out`` 30.7 ps earlier at the latest. The derivative's clock insertion delay is 1.3 ps longer at SS (185.8 ps against 184.5 ps). The scan enable's earliest input of 168.9 ps after the edge at SS is the hold figure that a chip must meet in shift. The abstract is drawn as that of the release L. ``make check_abstract`` found the notch free on every layer and M8 and M9 free on the derivative's build of commit 3a41f81. No result of it on the layout of commit 070029f is recorded.

Broadcast and enable trees
--------------------------

``make broadcast_report`` finds every broadcast and enable tree of the routed layout and gives its depth, its worst fanout and its worst slacks, setup at SS and hold at FF, in the mode that times it. The sources are registers, except that the scan enable starts at its port and the clock gate enables are traced back from the ENA pin of each ICG cell to the logic that makes the enable. The figures below are from the layouts of commit 070029f (broadcast reports of each build), with extracted parasitics, setup at SS and hold at FF in ps for each grade. The shift constraints time ``scan_en`` as data with a 4 ns budget:

============================================  ==========  ======  ======  =========  =======  =========  =======
Tree                                          Mode        Sinks   Levels  1.125      1.125    1.25       1.25
                                                                          setup      hold     setup      hold
============================================  ==========  ======  ======  =========  =======  =========  =======
freeze to the lag cells' clock gates          functional  48      0       562.6      73.2     474.1      64.7
freeze to the products                        functional  711     2       39.0       49.4     28.6       39.6
antenna samples                               functional  772     2       23.5       52.7     18.0       41.8
reference stages                              functional  1,133   3       21.4       14.9     23.0       16.2
reset stages (``pin_reset``, ``tree_reset``)  functional  14      2       606.5      30.2     514.2      28.7
reset copies (``rst[0]`` to ``rst[12]``)      functional  1,257   7       180.4      28.3     124.2      34.1
clock gate enables                            functional  91      4       139.9      73.2     121.4      64.7
scan enable                                   shift       11,578  16      4,755.5    6.3      4,982.2    14.2
============================================  ==========  ======  ======  =========  =======  =========  =======

Sinks and levels are the larger of the two grades, since each grade's repair built its own trees (the freeze reaches 700 product sinks in the 1.125 GHz grade and 711 in the 1.25 GHz grade, the antenna samples 772 and 761, the reference stages 1,133 and 1,112, the reset copies 1,257 and 1,245). Levels are the buffers and inverters between the source and the farthest sink. The scan enable reaches every SE pin, those of the 11,487 scan flops and of the 91 clock gates, except those of the 72 spare flops, which are tied low. It runs through its port buffer and a tree that repair built for slew and load, 16 levels deep in both grades. Its depth costs nothing at the 10 ns shift period. The ECO stage repairs shift hold to 6 ps, and the scan enable's hold at FF of 6.3 ps in the 1.125 GHz grade is just above that margin (13.0 ps in release 1.3.1).

Latency
-------

A sample taken at the antenna ports at edge ``e`` leaves on ``out_*`` at edge ``e + 20`` at zero programmed delay. The chip's time tags can rely on this value for every programmed delay, since the delay only adds its own number of samples.
