Gonzales-FSC release 1.4
========================

Release 1.4 is the 1.125 GHz block of release 1.3.1 in an L 15% smaller, for the chip's next floorplan. The die is 189.648 x 119.34 um (22,632.6 um2) against 206.064 x 129.6 um (26,706 um2), with the same aspect ratio of 1.6 and the same northeast-quarter notch. The RTL (commit 1fb057c, with the saturation flag of release 1.3.1), the clock, the modes, the port budgets, the memories, the pin edges and order, scan shift at 100 MHz and the latency of 20 cycles are unchanged. It is a fresh implementation from the RTL, with its own spare cells, built by the same flow with ``OUTLINE=compact`` and signed off by ``signoff/gonzales_fsc_compact.toml``. The figures below are from the release runs of commit 9e3f647 (runs/signoff_release_1_4.rst).

Release 1.3.1 of both grades stays built and signed off beside it. Its frozen check now names M1 again, which the sign-off's check counts as changed by every new VIA12 (Known limitations), so both grades of release 1.3.1 stand at SIGNOFF OPEN on that one item in the sign-off and at SIGNOFF FAIL on it alone in the release runs, which allow nothing open, with the project's mask comparison in its place.

The change
----------

- Outline. ``flow/settings.tcl`` holds one table of core boxes, one per outline, with the reason for each size (specification, Compact outline). The notch, the SRAM row and its channels, the lag-sum SRAM, the pin rows, the power grid, the spare groups and the regions follow from the core box by query, so one set of flow scripts serves the three configurations.
- Configuration. ``OUTLINE=compact`` gives the build folder ``build/gonzales_fsc_compact`` and the sign-off configuration ``signoff/gonzales_fsc_compact.toml``, with the limits of the 1.125 GHz grade, the die at most 22,700 um2, the latency at most 20 and power at most 51.0 mW.
- Checks. ``scripts/check_floorplan.py`` holds each outline to its own core box and bars. ``make check_outline_pins`` holds the compact layout to the release layout's pin edges, order, directions and layers. ``make congestion_map`` draws the route-guide usage after global routing.
- Release 1.3.1. The frozen check of both grades names M1, and a 'tool:' row in ``signoff/pending`` holds it open (Known limitations).

Area budget as built
--------------------

The standard-cell areas are those of the release build (identical to the first compact trial), counted from the routed DEF by cell kind, and the utilization is over the L of 16,477.4 um2.

====================================================  ===========  ===========  ===========
Area (um2)                                            Synthesized  Placed       Routed
====================================================  ===========  ===========  ===========
logic, with scan flops from placement on              8,197.6      9,077.2      9,085.1
repair and hold buffers                               0            142.7        478.6
clock tree buffers                                    0            0.5          98.2
spare and tie cells (36 groups, 684 cells)            0            84.0         84.0
tap cells                                             0            87.8         87.8
standard cells in all                                 8,197.6      9,392.2      9,833.6
SRAMs                                                 2,106.7      2,106.7      2,106.7
over the L                                            62.5%        69.8%        72.5%
====================================================  ===========  ===========  ===========

The routed standard cells take 9,833.6 um2 against 9,863.0 um2 in the release 1.3 base, so the smaller L cost no extra repair. The placed densities by region are 70.2% in the correlator arm (59.3% in the release L), 74.1% in the delay-buffer row (66.9%), 67.8% in the lanes (55.5%) and 67.5% at the output end, which holds the lag cells (55.4%).

Trials
------

One floorplan was tried, the release floorplan with every size derived from the compact core box, and it met the bars at placement and global route and then every sign-off check (runs/compact_trial.rst):

===================================================  =====================  ============================
Figure                                               Release 1.3 base       Compact trial 1
===================================================  =====================  ============================
synthesized cells and SRAMs over the L               52.81%                 62.54%
placed over the L                                    58.94%                 69.79%
global route, overflow at the end                    none                   none
global route, tightest area                          90%, notch corner      91%, over lane 3's SRAM
setup WNS at SS after global route and repair        +14.9 ps               +9.9 ps
sign-off setup at SS                                 +25.6 ps               +16.9 ps
===================================================  =====================  ============================

No second floorplan was tried. The review of the plan (design review, Compact outline review, rows CO1 to CO8) corrected where the plan placed the units and what it expected of IR drop, spares and congestion, and asked for no change to the layout.

Figures
-------

The release L column is the 1.125 GHz grade of release 1.3.1, signed off again at commit 9e3f647 on the same layout.

=====================================  ======================  ======================
Figure                                 Compact L, 1.125 GHz    Release L, 1.125 GHz
                                       (release 1.4)           (release 1.3.1)
=====================================  ======================  ======================
die                                    22,633 um2              26,706 um2
setup at SS with OCV                   +16.9 ps                +25.6 ps
hold at FF, functional and shift       +8.0 ps and +6.8 ps     +8.3 ps and +8.3 ps
scan shift at 100 MHz, setup           +5.04 ns                +4.88 ns
scan enable hold at FF                 +6.9 ps, 11,574 pins    +13.0 ps, 11,557 pins
power at TT on the workload            50.42 mW                50.48 mW
static IR drop, worst rail             0.49%                   0.51%
SLVT share of the routed netlist       12.8%                   11.3%
synthesized cells, placed cells        56,449 and 62,845       56,305 and 62,940
clock insertion delay, SS and FF       181.3 ps and 114.6 ps   184.9 ps and 117.3 ps
register arrival spread at SS          52.3 ps                 52.6 ps
delay SRAMs against their registers    -3.5 to +7.6 ps at SS   -0.3 to +5.7 ps at SS
timing views against flat timing       within 1.52 ps          within 1.00 ps
latency                                20 cycles               20 cycles
bench coverage, lines and branches     99.3%, 97.7%            99.3%, 97.7%
mutants caught, all and control        100%, 95%               100%, 95%
wire length                            253 mm                  277 mm
=====================================  ======================  ======================

The synthesized cells of the compact L are a fresh synthesis of the RTL. Those of release 1.3.1 are the base's synthesized netlist with the patch spliced in. The clock figures are from the views' clock reports, with the flow's extraction; the sign-off's mean clock arrival at SS is 191.6 ps and 190.9 ps.

Power by class
--------------

From the sign-off's per-instance power at TT on the workload run, split by ``scripts/power_breakdown.py``. The release L column is that of the release run of commit 484c46b, whose layout release 1.4 keeps for release 1.3.1. The used spares of the saturation patch draw 0.017 mW there.

=========================================  ==================  ==================
Class                                      Compact L (mW)      Release L (mW)
=========================================  ==================  ==================
flops                                      12.85               12.99
clock tree buffers and inverters           4.20                4.18
clock gates                                0.71                0.71
SRAM macros (Liberty)                      14.56               14.56
buffers and inverters off the clock tree   3.22                3.22
combinational                              7.38                7.31
spare cells and their ties                 0.001               0.017
SRAM adder of the limits (5 x 1.5 mW)      7.50                7.50
total                                      50.42               50.48
=========================================  ==================  ==================

The compact L draws 0.06 mW less. Its switching power falls with the wire (10.59 mW against 10.67 mW), while its clock tree and combinational cells draw a little more.

Known limitations
-----------------

- The compact outline's setup margin is +16.9 ps at SS against +25.6 ps in the release L, and its scan enable's hold at FF +6.9 ps against +13.0 ps. The margin under the power goal is under 1 mW.
- The 76 antenna inputs stand 3 or 4 M4 tracks apart on 12.3 um of the west edge, against 4 or 5 tracks on 17.4 um in the release L.
- The compact configuration has its own spare groups at its own places, and no metal-only change has been drawn on it. A patch of release 1.3.1 does not apply to it, since it already holds the saturation flag in its RTL.
- The placer runs without the plan's regions, so the units stand where it put them (specification, Compact outline, Area budget).
- The frozen check of release 1.3.1 names M1 again and fails on it, since the sign-off counts each new VIA12 on a cell's M1 pin as a change of M1 and its ``except`` matches the changed nets, not the cells that take the vias. Both grades of release 1.3.1 therefore stand open on that item, with a 'tool:' row in ``signoff/pending``, and ``make check_mask`` (M1 and V0 masks equal to the base's GDS) is the check that holds.
- The limitations of release 1.3.1 remain for its two grades, and those of the RTL and the SRAM model for all three configurations (doc/release_1.3.1.rst).
