Placement seeded from the floorplan regions
===========================================

The 12-lag netlist (56,186 cells, 11,466 registers) was placed from a start seeded by the floorplan regions and routed, beside a free start of the same netlist. Both layouts route with no violation and pass the slack, clocks, electrical, routing and placement checks of sign-off. The seeded start puts the units where the plan has them, but it costs 28% more routed wire, 6.7 ps of setup slack at sign-off and a global route overflow at the inside corner of the notch. It also needed a buffer on the scan enable that the flow does not insert. The flow keeps the free start, and the seeded start stays in ``flow/3_global_place.tcl`` behind ``PLACE_FROM_REGIONS=1``, off by default.

.. image:: placement_regions.png

The picture is the routed seeded layout. Compared with the first route, a wide band of horizontal wire runs along the south strip below the notch. It carries the traffic between the correlator arm and the output end.

Seeded start
------------

The placer takes regions only as fences, so the seeded start gives it places instead of boxes. Every register and clock gate of a unit is put at a random place in its part of a region, away from the SRAM halos. Every other cell goes to the mean of its placed neighbours over nets of up to 32 pins, with ports and SRAM pins counted, in waves until nothing more is reached. Global placement then starts from these places. The parts are shares of the regions in ``flow/settings.tcl``:

===============================================  ==============  ===================================================
Units                                            Region          Part
===============================================  ==============  ===================================================
input ports                                      delay row       quarter of the height by antenna, ``ant0`` north
delay buffers                                    delay row       quarter of the width that holds the lane's SRAM
delay generators, Farrow filters, rotators       lanes           quarter of the height by antenna, ``ant0`` north
lag cell rows                                    correlator arm  west 80%, quarter of the height by row, row 0 north
lag accumulator, correlator control              correlator arm  east 40%
configuration parser                             correlator arm  southwest corner, 40% of the width, 30% of the height
combiner, requantizer, status, output, tracker   output end      whole region
===============================================  ==============  ===================================================

The reset tree is left to its neighbours. On this netlist 11,508 of 56,180 movable cells are seeded, five waves of means reach all but 50, and those 50 start in the middle of the south strip. The stage stops when a register of a unit matches no part. It was seen to fail with one unit name misspelt in the table (728 rotator registers unmatched, exit 1). The stage also prints the centre of each unit's registers after global placement, with the free start too.

Runs
----

Both layouts were built with ``make route`` in folders of their own (``BUILD_DIR=build/free_start``, and ``BUILD_DIR=build/seeded`` with ``PLACE_FROM_REGIONS=1``). Synthesis gave the same netlist in both. Each flow took about four minutes on four threads. Sign-off ran ``--only slack,clocks,electrical,routing,placement`` on a copy of the configuration whose files point at each folder, in 18 minutes each.

The seeded flow first stopped at the finish stage::

    Error: 9_finish.tcl, 65 1 ports meet logic with no buffer between, such as scan_en

The seeded start puts lane 3's phase rotator next to the ``scan_en`` pin. The scan enable tree built at detailed placement then left one scan enable pin (``g_lane[3].u_phase_rotator.q_cosine[7]``) on the port net beside the first tree buffer. The clock tree stage buffers every port but ``scan_en``, which the constraints hold constant. For this comparison one ``BUFx4f`` was inserted after the port, in a copy of the clock tree stage kept outside the repository, and the rest of the flow was run from there. The routed figures below are from that run. The first attempt, without the buffer, had routed at +22.7 ps setup and +7.6 ps hold, so a single buffer moves the routed slack by about 5 ps.

Results
-------

Setup is at SS and hold at FF, in the functional mode with 5% OCV and the 27 ps and 8 ps uncertainties. Up to global route the wires are estimated, and after detailed routing they are extracted.

==============================================  =================  ====================
Figure                                          Free start         Seeded start
==============================================  =================  ====================
WNS after global placement (ps)                 -71.1              -29.1
WNS after scan stitching (ps)                   -80.0              -48.1
WNS after detailed placement (ps)               +14.1              +10.0
wire after legalization, HPWL (um)              231,540            302,058
routing demand estimate, top 1% of the die      0.76               1.00
global route, overflow of the first pass        560 tracks         4,178 tracks
global route, overflow at the end               0                  15 tracks
global route, M4 and M6 usage                   25.0%, 19.8%       34.9%, 32.1%
global route, tightest area                     85%                104%
global route wire length (um)                   387,451            468,604
WNS after global route and repair (ps)          +21.0              +13.5
router violations, first pass and end           4,145 and 0        4,605 and 0
routed WNS, extracted (ps)                      +26.8              +17.7
routed TNS (ps)                                 0                  0
routed hold at FF (ps)                          +9.1               +8.9
sign-off setup slack at SS (ps)                 +30.9              +24.2
sign-off hold slack at FF (ps)                  +8.7               +8.3
sign-off clock latency and skew (ps)            206.5 and 31.7     197.4 and 28.8
sign-off routed wire length (um)                270,911            347,183
cells, without fillers and taps                 61,861             62,629
SLVT share of the cells                         11.9%              17.1%
==============================================  =================  ====================

Sign-off passed the same five checks on both layouts, with no slew, capacitance or port buffer fault. The worst setup path is a Horner step of a Farrow filter in both (lane 3 free, lane 1 seeded). The worst hold at FF is a lag cell in the free start and the ``ant0`` input port in the seeded one.

The 15 tracks left over by global route all lie at the inside corner of the notch, between x = 103.7 and 109.4 um and y = 58.7 and 66.1 um::

    violation type: Horizontal congestion
        comment: capacity:17 usage:20 congestion:3
        bbox = (103.7400, 63.8400) - (104.3100, 64.4100) on Layer -

With the lag accumulator in the arm and the tracker and status generator at the output end, their buses turn this corner. The detailed router cleared it. The free start has no such spot, and its tightest area (85%) lies over the delay SRAM of lane 2.

Where the units went
--------------------

Centres of each unit's registers after global placement, as shares of the core box. The lanes region spans 0.29 W to 0.77 W and 0 to 0.5 H, and each lane has a band of 0.125 H in it.

===========================  ========================  ======================  ======================
Unit                         Plan                      Free start              Seeded start
===========================  ========================  ======================  ======================
lane 0 Farrow filter         lanes, 0.375 to 0.5 H     0.05 W, 0.84 H          0.29 W, 0.61 H
lane 0 phase rotator         lanes, 0.375 to 0.5 H     0.15 W, 0.74 H          0.32 W, 0.56 H
lane 1 Farrow filter         lanes, 0.25 to 0.375 H    0.16 W, 0.34 H          0.38 W, 0.40 H
lane 1 phase rotator         lanes, 0.25 to 0.375 H    0.53 W, 0.29 H          0.56 W, 0.37 H
lane 2 Farrow filter         lanes, 0.125 to 0.25 H    0.49 W, 0.09 H          0.39 W, 0.20 H
lane 2 phase rotator         lanes, 0.125 to 0.25 H    0.63 W, 0.26 H          0.47 W, 0.17 H
lane 3 Farrow filter         lanes, 0 to 0.125 H       0.71 W, 0.09 H          0.53 W, 0.06 H
lane 3 phase rotator         lanes, 0 to 0.125 H       0.74 W, 0.27 H          0.45 W, 0.08 H
delay buffers 0 to 3         delay row, 0 to 0.29 W    0.05 W to 0.51 W        0.09 W to 0.26 W
lag cell rows 0 to 3         arm, 0 to 0.4 W           0.83 W to 0.90 W,       0.11 W to 0.23 W,
                                                       0.08 H to 0.43 H        0.73 H to 0.93 H
lag accumulator              arm, 0.3 to 0.5 W         0.45 W, 0.70 H          0.38 W, 0.77 H
configuration parser         arm, southwest corner     0.24 W, 0.74 H          0.11 W, 0.64 H
tracker                      output end, 0.77 to 1 W   0.29 W, 0.71 H          0.86 W, 0.23 H
status generator             output end                0.41 W, 0.42 H          0.81 W, 0.33 H
output stage                 output end                0.71 W, 0.34 H          0.89 W, 0.31 H
===========================  ========================  ======================  ======================

The free start repeats what the first placement found. The lag rows go to the output end, the tracker to the arm, and lane 0 into the arm. In the seeded start every unit is in or next to its region. The lanes stack in antenna order, though lane 0 leans into the foot of the arm, and the lag rows stay in the arm, though not strictly in row order.

The region densities after detailed placement, from ``scripts/check_floorplan.py``, hardly differ, because the placer spreads cells to a uniform density in both:

============  =========  ==========  ============
Region        Area um2   Free start  Seeded start
============  =========  ==========  ============
delay row     3,768      66.6%       66.8%
lanes         6,237      55.2%       55.6%
output end    2,988      55.2%       55.5%
correlator    6,496      58.7%       59.0%
============  =========  ==========  ============

Decision
--------

The seeded start closes, but with less margin everywhere than the free start: 6.7 ps less setup slack at sign-off (9.1 ps less on the extracted route), 0.4 ps less hold, an overflow at global route where the free start has none, and 28% more wire, which costs power that was not measured. Its better slack after global placement is gone once repair has run. It would also need the scan enable buffered at its port before it can be the default. What it buys is the picture of the plan, and no check reads that, because the regions are guides and the densities come out the same. The flow keeps the free start.

Not checked
-----------

- Power, IR drop, DRC, LVS and antenna were not run on either layout, so the power cost of the extra wire is not known.
- Only one random seed and one set of parts was tried. A start that holds the units more firmly (a higher initial density weight) was not tried.
- The scan enable buffer that the seeded run needed was added by hand to that run only. The free start has two tree buffers on the port net and needs none, but a placement that puts a scan flop next to the ``scan_en`` pin will stop the finish stage in the same way.
- ``scripts/check_floorplan.py`` fails on both layouts, with 58.6% and 58.9% utilization over the L against the 53% of the plan. This does not depend on the start, and its other rules pass on both.
