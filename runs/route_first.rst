First route to GDS
==================

The 12-lag netlist (56,186 cells, 11,466 registers) went through the new back-end stages with ``make route``: clock tree, global route, detailed route, fill, the GDS and the timing views at SS and FF. The whole flow from synthesis to the views took about five minutes on four threads, and two runs from the same netlist gave the same figures. The layout routes with no violation and meets setup and hold at both corners.

.. image:: route_first.png

Results by stage
----------------

Setup is at SS and hold at FF, both in the functional mode with 5% OCV and the 27 ps and 8 ps uncertainties. Up to global route the wires are estimated, and after detailed routing they are extracted.

=============================  ========  ========  =============  =================
Stage                          WNS (ps)  TNS (ps)  FF hold (ps)   Cells
=============================  ========  ========  =============  =================
detailed placement             +14.1     0         -15.1 (ideal)  57,383
clock tree, before repair      -16.8     -         -40.2          -
clock tree, after repair       +23.2     0         +9.2           -
global route, after repair     +21.0     0         +10.0          -
detailed route, extracted      +26.8     0         +9.1           61,866
sign-off                       +30.9     0         +8.7           -
=============================  ========  ========  =============  =================

The final 61,866 cells leave out 253,828 fillers and 3,423 taps. They hold 465 clock buffers and 3,860 hold buffers, and the standard cells cover 9,662 um2, or 45.7% of the core with taps and SRAMs.

Global route ends with no overflow. The busiest layers are M4 and M3 at 25% and 24% of their tracks, and the tightest spot is in the channel beside the delay SRAM of lane 0 at 85%. The router cleared its 4,145 first-pass violations in five iterations.

Clock tree
----------

The tree is built of BUFx12 cells with the M5 wire values and a skew limit of 30 ps, and routed on M5 and M6. The SRAM clock pins are taken off the clock before the tree is built and put on the register leaf whose driver is nearest, so the SRAMs are clocked with the registers around them. A leaf qualifies only if it hangs from the ungated clock through buffers alone. The figures come from ``scripts/clock_report.tcl`` on the extracted layout:

======================================  ==============  ==============
Figure (ps)                             SS              FF
======================================  ==============  ==============
mean register arrival (insertion)       206.9           125.0
register late arrivals                  194.5 to 228.2  117.4 to 138.3
register skew, early to late with OCV   62.6            37.5
SRAM pins against the register mean     +10.7 to +21.3  +4.4 to +13.2
======================================  ==============  ==============

Sign-off reads a clock skew of 31.7 ps, a latency of 206 ps and a clock slew of 43 ps, and passes its clock checks. The first tree buffer stands at (86.4, 20.8) um, straight north of the clock pin, and not at the centroid of the L at (86.0, 54.2) um. A buffer placed at the centroid ahead of the tree was tried, but the tree builder replaced it and started again from the pin, with 20 ps more latency and no better slack, so the flow keeps the builder's own root.

Hold
----

Hold is repaired with a 10 ps margin at both corners, once after the tree and once after global route. The scan enable is under case analysis in the functional constraints, which hides most shift paths, so it is freed during hold repair. After the tree that mends 1,986 endpoints, mostly QN to SI links of the chains, with 2,897 buffers. The inputs of the delay SRAMs need 50 ps of hold, which takes three or four buffers on each address and data bit.

A 20 ps margin at global route was tried on the 16-lag netlist. Repair then took on 10,039 endpoints and stopped at its buffer limit after 6,730 buffers::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [ERROR RSZ-0060] Max buffer count reached.

With 10 ps the extracted hold at FF comes out at +7.8 to +9.1 ps, so the extracted wires cost about 1 to 2 ps against the estimate.

Port buffers
------------

The first routed layout passed slack and clocks in sign-off but failed ``electrical``, because 49 ports met logic with no buffer. The clock tree stage now buffers every port first (82 inputs and 35 outputs, the scan enable keeps its own tree), and the finish stage fails when a port net reaches anything but a buffer. The buffers cost 1.9 ps of setup.

=============================  ================  ===============
Figure                         no port buffers   port buffers
=============================  ================  ===============
routed WNS at SS (ps)          +28.7             +26.8
routed FF hold (ps)            +7.8              +9.1
sign-off setup slack (ps)      +33.5             +30.9
sign-off hold slack (ps)       +7.9              +8.7
sign-off port buffers          49 ports fail     pass
=============================  ================  ===============

Checks of the new scripts
-------------------------

Each check was seen to fail on a bad input:

- the finish stage without filler placement stopped at "42.3030% of the row area is not covered by exactly one cell";
- the finish stage on the route without port buffers stopped at "85 ports meet logic with no buffer between";
- the detailed route cut to one iteration counted 2,404 violations and stopped;
- the GDS merge given the LVT cell GDS alone stopped with "no layout for 73 cells";
- the clock report stopped at "no clock is defined" without constraints, and at "clock clk is not propagated" with an ideal clock.

Sign-off
--------

One whole ``signoff run`` on this layout took 20 minutes. It failed, but every check that judges the layout passed its own items: slack, clocks, electrical, corners, parasitics, routing (no router violation), placement, macros, grid, antenna, drc (25,252 markers in rules that stock blocks break too), lvs (the SRAMs are black boxes), power (57.0 mW) and ir (0.61%). The failures fall into three classes:

- ``pending/*`` in 18 checks. The pending list still names them as waiting for a routed layout, and they now pass, so sign-off asks for their rows to be removed.
- ``structure``: three unread inputs, ``ant1_tuser[1]``, ``ant2_tuser[1]`` and ``ant3_tuser[1]``, which the RTL does not read and the configuration does not list.
- ``record``: no whole run is recorded in ``runs/signoff.csv`` yet.

Not checked
-----------

- The SRAMs have no layout in the kit, so the GDS holds them as empty cells and the decks check only their LEF pins.
- The shift mode was timed by sign-off only. The flow repairs hold in the functional mode with the scan enable free, which covers the same chain links.
- The timing views were written but not read back at a top level. The FF view gives out_tdata[0] a clock-to-output of 198 to 267 ps against 357 to 494 ps at SS, so each corner has its own delays.
- The abstract is the bounding box of the L (206.064 x 129.6 um), since the kit's technology LEF has no OVERLAP layer. It obstructs the notch on every layer, M8 and M9 included, and elsewhere only the shapes of M1 to M7. Blocking every layer in use instead would also close M8 and M9 over the whole block, where the chip's grid runs, so the flow keeps the default.
