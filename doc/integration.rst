Gonzales-FSC integration notes
==============================

These notes are for the chip team that places four Gonzales-FSC blocks, one per sub-band. The block's behaviour at its ports is given in the interface note (doc/interface.rst), and its structure in the specification (doc/specification.rst).

Views
-----

``make handoff`` rebuilds the layout from the sources and gathers the views in ``build/gonzales_fsc/handoff/``:

==========================  ===========================================================
File                        Content
==========================  ===========================================================
``gonzales_fsc.gds``        layout, kit cells as instances, SRAMs as empty cells
``gonzales_fsc.lef``        abstract (pins on M4 and M5, obstructions on M1 to M7)
``gonzales_fsc_ss.lib``     timing view at SS, 0.63 V, 100 C
``gonzales_fsc_ff.lib``     timing view at FF
``gonzales_fsc.v``          routed netlist (without fill cells)
``gonzales_fsc.spef``       parasitics of the routed layout
``gonzales_fsc.def``        routed layout
``gonzales_fsc_func.sdc``   functional constraints, 889 ps
``gonzales_fsc_shift.sdc``  scan shift constraints, 10 ns
``gonzales_fsc_pins.csv``   pin order: edge, index along the edge, layer, position
==========================  ===========================================================

Each timing view is written in a session with only its own corner loaded, from constraints without the port driving cell, so the views carry neither the slow corner's delays at FF nor the driver's delay. The SRAMs inside have a typical Liberty view only, so every figure that passes through them is an estimate.

Outline and pins
----------------

The block is a 206.064 x 129.6 um rectangle with its northeast quarter (x above 104.112 um, y above 65.88 um) left for the chip's timing and time-tag block. LEF describes a rectangle only and the kit's technology file has no overlap layer, so the abstract marks the notch as an obstruction on M1 to M7 and the device layers. M8 and M9 are left free over the whole box, notch included, for the chip's grid. The top must therefore allow the timing block to overlap the notch of the abstract, or place from the DEF outline.

The pin order file is written from the routed DEF by ``scripts/pin_order.py``. In the sign-off run of commit d934e9a it gave:

- 76 pins on the west edge, y from 45 to 63 um: the four antenna streams, ``ant3`` southmost and ``ant0`` northmost,
- 27 pins on the east edge below the notch, y up to 53 um: ``out_tvalid``, ``out_tdata``, ``out_tuser``,
- 19 pins on the south edge: ``clk`` at x = 86.7 um, ``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out``,
- no pin on the north edge or facing the notch.

Supplies
--------

VDD and VSS are brought out as M7 straps, 0.544 um wide at a pitch of 10.8 um, which are the block's supply pins. The chip's M8 grid must cross every strap. The block's own static IR drop was 0.61% (4.3 mV) with the supply fed at every M7 pin shape, in the sign-off run of the first route (runs/route_first.rst). The chip's grid adds its own drop, so the 3% per rail of the requirement must be shared between the two levels.

Power
-----

Sign-off measured 57.0 mW at TT on the workload run of the testbench (15.8 us of sustained traffic with 10% blanking). Of that, 23.5 mW is in the five SRAMs. Each SRAM is counted as its Liberty power (3.19 mW to 3.22 mW) plus the 1.5 mW that the specification fixes per SRAM for the power-grid analysis.

=============================================  ====================  ================
SRAM                                           Liberty power (mW)    Analysis (mW)
=============================================  ====================  ================
``g_lane[0].u_delay_buffer.u_sram.u_macro``    3.22                  +1.5
``g_lane[1].u_delay_buffer.u_sram.u_macro``    3.19                  +1.5
``g_lane[2].u_delay_buffer.u_sram.u_macro``    3.20                  +1.5
``g_lane[3].u_delay_buffer.u_sram.u_macro``    3.22                  +1.5
``u_lag_accumulator.u_sram.u_macro``           3.19                  +1.5
=============================================  ====================  ================

The SRAM figures rest on the kit's typical-only SRAM model and are estimates.

Clock, reset and test
---------------------

``clk`` enters on the south edge. The tree's insertion delay to the registers is 206 ps at SS and 123 ps at FF, with a skew of 32 ps at sign-off. The port budgets count from the mean clock arrival at the registers, so the chip's clock must arrive at the block's pin that much earlier than at the neighbours' registers to keep the budgets of the specification.

``rst_n`` is synchronous and registered at the port, so it needs no synchronizer at the top, only the 490 ps input budget. The block is in reset from the third edge after ``rst_n`` falls until the third edge after it rises.

Scan is full scan on eight chains of about 1,433 flops each, ``scan_in[i]`` to ``scan_out[i]``, shifted with ``scan_en`` high at up to 100 MHz. The scan flops have only an inverting output, so a chain inverts its data when its length of inverting links is odd. ``build/gonzales_fsc/scan_chains.txt`` lists each chain in order, and ``make scan_sim`` shifts through every chain of the routed netlist.

Latency
-------

A sample taken at the antenna ports at edge ``e`` leaves on ``out_*`` at edge ``e + 20`` at zero programmed delay. The chip's time tags can rely on this value for every programmed delay, since the delay only adds its own number of samples.
