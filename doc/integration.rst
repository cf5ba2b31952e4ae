Gonzales-FSC integration notes
==============================

These notes are for the chip team that places four Gonzales-FSC blocks, one per sub-band. The block's behaviour at its ports is given in the interface note (doc/interface.rst), and its structure in the specification (doc/specification.rst).

Views
-----

``make handoff`` rebuilds the layout from the sources and gathers the views in ``build/gonzales_fsc/handoff/``:

===============================  =============================================  ==============================================================
File                             Content                                        Built from
===============================  =============================================  ==============================================================
``gonzales_fsc.gds``             layout, SRAMs as empty cells                   the routed DEF with the kit's cell GDS (``scripts/merge_gds.py``)
``gonzales_fsc.lef``             abstract: pins, obstructions over the L        the routed database, clipped to the DEF outline (views stage)
``gonzales_fsc_ss.lib``          timing view at SS, 0.63 V, 100 C               the routed database, extracted parasitics, functional constraints
``gonzales_fsc_ff.lib``          timing view at FF                              as the SS view, in a session with only FF loaded
``gonzales_fsc_shift_ss.lib``    shift timing view at SS                        the routed database, extracted parasitics, shift constraints
``gonzales_fsc_shift_ff.lib``    shift timing view at FF                        as the shift SS view, in a session with only FF loaded
``gonzales_fsc.v``               routed netlist without fill cells              the finish stage
``gonzales_fsc.spef``            parasitics of the routed layout                extraction with the kit's rules in the views stage
``gonzales_fsc.def``             routed layout with fill                        the finish stage
``gonzales_fsc_func.sdc``        functional constraints, 889 ps                 ``constraints/gonzales_fsc_func.sdc`` as committed
``gonzales_fsc_shift.sdc``       scan shift constraints, 10 ns                  ``constraints/gonzales_fsc_shift.sdc`` as committed
``gonzales_fsc_pins.csv``        pin order: edge, index, layer, position        the routed DEF (``scripts/pin_order.py``)
===============================  =============================================  ==============================================================

Each timing view is written in a session with only its own corner loaded, from constraints without the port driving cell, so the views carry neither the slow corner's delays at FF nor the driver's delay. The SRAMs inside have a typical Liberty view only, so every figure that passes through them is an estimate.

The views carry the block's OCV derates (0.95 early, 1.05 late) in every arc, the clock-to-output and clock tree arcs included. The top must therefore time the block's instance with no derate of its own. The clock insertion delay is inside the arcs, and the views were checked with a propagated clock at the block's clock pin only. ``make check_views`` times each view as one cell in a wrapper and compares the figures of every port with flat timing of the routed layout in the view's own mode, within 2.0 ps. On the layout of release 1.1 (commit ef84b12), every port figure agreed within 1.6 ps at SS and 1.2 ps at FF in both modes (runs/views.rst for the method, runs/views_shift.rst for the shift views). The functional view's figures on that layout are:

================  ====================================  ===========  ===========
Ports             Figure                                SS (ps)      FF (ps)
================  ====================================  ===========  ===========
antenna inputs    latest input, before the edge         141.3        71.8
antenna inputs    earliest input, after the edge        161.9        107.6
``rst_n``         latest input, before the edge         -41.8        -21.3
``rst_n``         earliest input, after the edge        154.8        101.9
``scan_in``       latest input, before the edge         -17.6        -13.9
``scan_in``       earliest input, after the edge        153.7        104.3
stream outputs    clock to output, late                 444.5        241.5
stream outputs    clock to output, early                299.0        172.1
``scan_out``      clock to output, late                 394.8        218.6
``scan_out``      clock to output, early                283.5        168.8
================  ====================================  ===========  ===========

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

The shift views time ``scan_en`` as data to all 11,557 scan enable pins, and the shift constraints give every port 4 ns of the 10 ns period. In this layout the figures of the other ports are the same in both modes within 0.01 ps, since the clock tree and the derates are the same. The scan ports and the scan enable read as follows in the shift views (release 1.1 build):

================  ====================================  ===========  ===========
Ports             Figure                                SS (ps)      FF (ps)
================  ====================================  ===========  ===========
``scan_in``       latest input, before the edge         -17.6        -13.9
``scan_in``       earliest input, after the edge        153.7        104.3
``scan_out``      clock to output, late                 394.8        218.6
``scan_out``      clock to output, early                283.5        168.8
``scan_en``       latest input, before the edge         911.0        543.7
``scan_en``       earliest input, after the edge        179.5        112.7
================  ====================================  ===========  ===========

A chip that shifts at 100 MHz has over 9 ns of margin on each of these. The chip must still meet the scan enable's earliest input of 179.5 ps after the edge at SS, which is a hold figure like any other.

Outline and pins
----------------

The block is a 206.064 x 129.6 um rectangle with its northeast quarter (x above 104.112 um, y above 65.88 um) left for the chip's timing and time-tag block. The DEF outline is the L itself.

LEF gives a block a rectangle only, and the kit's technology file has no overlap layer, so the abstract's SIZE is the bounding box and the L is drawn by the obstructions alone. They cover the L on M1 to M7 and on the implant layers and leave the notch free on every layer. M8 and M9 carry no obstruction anywhere, for the chip's grid. The chip places its timing block in the notch by the obstructions, so its placer must allow that block to overlap the abstract's box, and its router may use the notch on every layer. ``make check_abstract`` reads the written abstract and the routed DEF. On the layout of release 1.1 (commit ef84b12) it found no obstruction or pin in the notch and none on M8 or M9, and every wire, via, pin and cell shape of the layout under an obstruction or pin on its own layer. Cut layers are not compared, since the abstract blocks the metal on both sides of each cut. No chip-level placement or route over the notch has been tried.

The pin order file is written from the routed DEF by ``scripts/pin_order.py``. The pins are placed by the floorplan stage, and for commit ef84b12, as for commit cd533c3, the file gives:

- 76 pins on the west edge, y from 45 to 63 um: the four antenna streams, ``ant3`` southmost and ``ant0`` northmost,
- 27 pins on the east edge below the notch, y up to 53 um: ``out_tvalid``, ``out_tdata``, ``out_tuser``,
- 19 pins on the south edge: ``clk`` at x = 86.7 um, ``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out``,
- no pin on the north edge or facing the notch.

Supplies
--------

VDD and VSS are brought out as M7 straps, 0.544 um wide at a pitch of 10.8 um, which are the block's supply pins. The chip's M8 grid must cross every strap. The block's own static IR drop was 0.65% on VDD and 0.68% (4.75 mV) on VSS with the supply fed at every M7 pin shape, in the sign-off run of commit ef84b12. The chip's grid adds its own drop, so the 3% per rail of the requirement must be shared between the two levels.

Power
-----

Sign-off of release 1.1 (commit ef84b12) measured 50.7 mW at TT on the workload run of the testbench (15.8 us of sustained traffic with 10% blanking), against 56.8 mW for release 1.0. Of that, 22.1 mW is in the five SRAMs. Each SRAM is counted as its Liberty power plus the 1.5 mW that the specification fixes per SRAM for the power-grid analysis. The lag-sum SRAM's clock is gated with its enable, so its Liberty power fell from 3.19 mW to 1.70 mW. The delay-buffer SRAMs are enabled in every cycle and are unchanged.

=============================================  ====================  ================
SRAM                                           Liberty power (mW)    Analysis (mW)
=============================================  ====================  ================
``g_lane[0].u_delay_buffer.u_sram.u_macro``    3.20                  +1.5
``g_lane[1].u_delay_buffer.u_sram.u_macro``    3.23                  +1.5
``g_lane[2].u_delay_buffer.u_sram.u_macro``    3.20                  +1.5
``g_lane[3].u_delay_buffer.u_sram.u_macro``    3.23                  +1.5
``u_lag_accumulator.u_sram.u_macro``           1.70                  +1.5
=============================================  ====================  ================

The SRAM figures rest on the kit's typical-only SRAM model and are estimates. The lag-sum SRAM's figure also rests on its Liberty charging the clock pin on every edge whatever ``ce_in`` is, so what a compiled macro saves behind the gate is not known. runs/power_recovery.rst gives the power by class and by unit.

Clock, reset and test
---------------------

``clk`` enters on the south edge. The tree's insertion delay, the mean clock arrival at the registers, is 196.1 ps at SS and 124.0 ps at FF (views clock report of commit ef84b12), and the registers' arrivals spread over 61.0 ps at SS with OCV. The port budgets count from the mean clock arrival at the registers, so the chip's clock must arrive at the block's pin that much earlier than at the neighbours' registers to keep the budgets of the specification. The timing views hold this delay in their arcs.

``rst_n`` is synchronous and registered at the port, so it needs no synchronizer at the top, only the 490 ps input budget. The block is in reset from the third edge after ``rst_n`` falls until the third edge after it rises.

Scan is full scan on eight chains of about 1,433 flops each, ``scan_in[i]`` to ``scan_out[i]``, shifted with ``scan_en`` high at up to 100 MHz. The scan flops have only an inverting output, so a chain inverts its data when its length of inverting links is odd. ``build/gonzales_fsc/scan_chains.txt`` lists each chain in order, and ``make scan_sim`` shifts through every chain of the routed netlist.

Broadcast and enable trees
--------------------------

``make broadcast_report`` finds every broadcast and enable tree of the routed layout and gives its depth, its worst fanout and its worst slacks, setup at SS and hold at FF, in the mode that times it. The sources are registers, except that the scan enable starts at its port and the clock gate enables are traced back from the ENA pin of each ICG cell to the logic that makes the enable. The figures below are from the layout of release 1.1 (commit ef84b12) with its extracted parasitics. The shift constraints time ``scan_en`` as data with a 4 ns budget:

============================================  ==========  =======  ======  ======  ======  ========  =======
Tree                                          Mode        Sources  Sinks   Levels  Fanout  Setup SS  Hold FF
============================================  ==========  =======  ======  ======  ======  ========  =======
freeze to the lag cells' clock gates          functional  8        48      0       7       561.7     73.0
freeze to the products                        functional  8        700     2       54      39.3      36.7
antenna samples                               functional  32       800     2       27      34.4      49.1
reference stages                              functional  192      1,164   3       6       20.9      15.3
reset stages (``pin_reset``, ``tree_reset``)  functional  2        14      2       12      599.6     30.5
reset copies (``rst[0]`` to ``rst[12]``)      functional  13       1,319   7       63      191.1     27.8
clock gate enables                            functional  91       91      4       49      137.0     73.0
scan enable                                   shift       1 port   11,557  18      109     4,860.7   4.1
============================================  ==========  =======  ======  ======  ======  ========  =======

Slacks are in ps. Levels are the buffers and inverters between the source and the farthest sink, and the fanout is the largest number of loads on one net of the tree. The scan enable reaches every SE pin, those of the 11,466 scan flops and of the 91 clock gates, through its port buffer and a tree that repair built for slew and load. Its depth of 18 levels costs nothing at the 10 ns shift period.

Latency
-------

A sample taken at the antenna ports at edge ``e`` leaves on ``out_*`` at edge ``e + 20`` at zero programmed delay. The chip's time tags can rely on this value for every programmed delay, since the delay only adds its own number of samples.
