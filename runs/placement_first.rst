First placement of the full netlist
===================================

The five layout stages were run by hand on the netlist of the first synthesis of the full RTL (59,616 cells, 11,842 registers, 8,592 um2 of cells). The whole flow took 51 s on four threads. The synthesized area is 19% above the 7,250 um2 of the plan, so the outline grew with it. The core box is 207.36 x 129.60 um (plan 194 x 121) and the L covers 20,155 um2, which puts the synthesized cells and the 2,107 um2 of SRAM at 53.08%.

.. image:: placement_first.png

Timing through the stages
-------------------------

All figures are setup at SS in the functional mode, with ideal clocks, 5% OCV, the 27 ps uncertainty and estimated wires.

=========================  ========  =========
Stage                      WNS (ps)  TNS (ps)
=========================  ========  =========
global placement           -94.8     -210.7
scan chains stitched       -108.5    -269.2
repair and legalization    +11.3     0
=========================  ========  =========

After global placement only three endpoints fail, all in the phase rotator of lane 0. Its last gate drives a long wire into the output register::

    1   23.4  290.8  121.4  855.4 ^ _112216_/Y (OAI21x1_ASAP7_75t_L)
              320.6   51.0  906.4 ^ g_lane[0].u_phase_rotator.z_q[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL)
                                  -94.8   slack (VIOLATED)

Stitching puts a scan input on the output of every flop, and the same rotator endpoints lose another 14 ps. Repair buffers the wire and sizes the path, and after legalization the five worst paths are the Horner steps of the Farrow filters in lanes 1 and 3. They run through 23 cells, six of them full adders, with little wire, so they are bound by logic::

    g_lane[1].u_farrow_filter.mu_9[2]$_DFF_P_ -> g_lane[1].u_farrow_filter.g_part[1].v2[11]$_DFF_P_   +11.3 ps
    g_lane[3].u_farrow_filter.mu_9[2]$_DFF_P_ -> g_lane[3].u_farrow_filter.g_part[0].v2[11]$_DFF_P_   +11.5 ps

The scan enable got its own tree of 308 buffers, at most 88 loads each, over 12,115 scan and clock-gate enable pins. Hold is -14.7 ps at the write data pins of the delay SRAMs, which ask for 50 ps of hold. This is with ideal clocks and is left to hold repair after the clock tree, in the channels beside the SRAMs. No slew, capacitance or fanout limit is broken.

Regions and where the units went
--------------------------------

OpenROAD's global placer knows regions only as fences: cells of a group must stay in its boxes, and the tree and repair buffers join no group. The plan's regions are guides, so the flow gives the placer no regions and uses them as boxes for measuring density (SRAMs included).

============  =========  ============
Region        Area um2   Density
============  =========  ============
delay row     3,897      66.5%
lanes         6,450      55.4%
output end    3,091      55.6%
correlator    6,719      59.0%
============  =========  ============

The delay row is above the plan's 48% to 58% because 36% of it is SRAM. The others are inside or just above the band.

The units did not go where the plan puts them. Their registers keep their hierarchical names, and their centres show that the placer put the four correlator rows in the output end (0.78 W to 0.93 W, south strip), the tracker in the correlator arm (0.28 W, 0.73 H), and the Farrow filter and rotator of lane 0 in the arm as well (0.04 W to 0.14 W, 0.8 H). Lanes 1 to 3 stay in the lanes region, though not in antenna order.

To see what following the plan costs, global placement was run once from a seeded start. Each register of a unit was put at a random place in its planned region (lanes in antenna bands, ant0 northmost, correlator rows stacked in the arm, tracker with the output end), every other cell at the mean of its placed neighbours, and global placement then started from these places. The units then sat where the plan has them, with more wire and more congestion. Global placement was also run with the fixed density of 0.65 that the flow had used before.

=======================================  ==========  =======================  ===================
Figure                                   Free start  Seeded start (plan)      Free, density 0.65
=======================================  ==========  =======================  ===================
WNS after global placement (ps)          -94.8       +12.5                    -78.4
WNS after detailed placement (ps)        +11.3       +8.7                     +9.3
wire length after legalization (um)      234,207     296,804                  223,689
routing demand, top 1% of the die        0.73        0.95                     0.79
SLVT share of cells                      10.5%       14.9%                    11.3%
cells after repair                       60,879      61,584                   60,913
=======================================  ==========  =======================  ===================

The seeded start meets timing too, but its 27% more wire and its peak routing demand near the capacity of the die are a poor trade for a layout that meets timing without it. The flow keeps the free start, and the uniform density, which gives the lowest peak demand. The seeded start is not part of the flow.

Floorplan check
---------------

``scripts/check_floorplan.py`` passes on this layout. On its first run it reported 14 broken scan links. Repair had moved some scan inputs behind an inverter pair on the flop output (``QN -> INVx1 -> INVx1 -> SI``), so the chains were intact, and the check now follows links through buffers and inverter pairs. It was seen to fail on planted faults:

- the lag-sum SRAM moved 10 um east and one delay SRAM unflipped: 9 violations, exit 1 (SRAM in the notch, pins facing west, position off the plan, 401 cells inside the halos);
- 40 flops moved from chain 7 to chain 0: 4 violations, exit 1;
- a DEF cut short and a missing chain file: exit 2.

A later run through make, on the netlist after a change to the tracker (59,098 cells, 12,042 registers), gave +11.6 ps and the same picture.

Not checked
-----------

- The clock tree, routing, hold at FF and the shift mode were not run.
- No global route was run, so overflow and DRC counts do not exist yet. The routing demand above is the placer's own estimate.
- ``signoff run --early`` on this layout passed the tap rule and the constrained and exception checks. It failed ``sdc`` because the functional constraints give the scan ports input and output delays that no entry of the sign-off limits holds.
