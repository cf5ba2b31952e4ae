Gonzales-FSC release 1.3.1
==========================

Release 1.3.1 reports lag-sum saturation to software: bit 20 of word ``2+3a`` of each estimates packet is set when a lag sum of antenna ``a`` was clipped to 32 bits in the integration that the packet reports (interface note, Status packets). The change is made in metal alone on the base of release 1.3 in both speed grades. Every cell, filler, pin and supply strap stays where release 1.3 put it, the M1 and V0 masks are those of release 1.3, and only V1 and M2 to M7 are redrawn. Both grades are built from commit 484c46b, whose whole sign-off (``make -j 2 signoff`` in a clean checkout) and release runs (``signoff run --release`` of each grade) gave SIGNOFF PASS (runs/signoff_release_1_3_1.rst). Later commits add the records and documents, and change no RTL, patch, constraint or layout script.

The change
----------

- RTL (commit 1fb057c). The lag accumulator gains a saturation event register and a flag per bank and antenna, and the status generator a pending and a sending flag per antenna, 17 registers with no reset (specification, Release 1.3.1: lag-sum saturation flag). The locked testbench and its cases pass unchanged, since no sum of theirs comes near a limit.
- Patch. ``eco/saturation_1125.v`` and ``eco/saturation_1250.v`` draw the change in spare cells, 75 and 76 gates and 17 flops. They differ in the two carry nets that they tap, which synthesis and repair named differently in each grade.
- Mapping and routing. ``scripts/map_patch.py`` maps each patch cell onto a free spare of its kind, and ``flow/12_metal_eco.tcl`` reconnects the spares by odb and routes only the touched nets again. ``make route`` does both on the base that ``make base`` rebuilds from a git archive of release 1.3 and checks by its MD5 sum.
- Checks. The sign-off's frozen check holds the base layers, pins, pin order and outline against the base's routed DEF, and ``make check_mask`` holds the M1 and V0 masks against the base's GDS. ``make equiv_eco`` proves each grade's routed netlist against the RTL. ``make saturation_rtl`` and ``make saturation_netlist`` run 15 saturation cases that write near-limit sums into the lag-sum SRAM model.

Patch by grade
--------------

======================================  =========================  =========================
Item                                    1.125 GHz                  1.25 GHz
======================================  =========================  =========================
spares used                             92 of 612                  93 of 612
``inv``                                 18                         19
``nand2``, ``nor2``                     16, 16                     16, 16
``aoi21``, ``oai21``, ``aoi22``         8, 2, 6                    8, 2, 6
``mux2`` (AO22)                         5                          5
``xor2``, ``xnor2``                     3, 1                       3, 1
``flop``                                17                         17
``hold_buf``, ``drive_buf``             0, 0                       0, 0
new nets                                92                         93
nets rerouted                           147                        151
longest new connection                  55.9 um                    83.9 um
connections beyond the 50 um reach      2                          3
router violations                       0                          0
======================================  =========================  =========================

The spares by name and place are in runs/patch_map.csv and runs/patch_map_1250.csv, and runs/patch_cells.png and runs/patch_cells_1250.png draw them. No hold or slew repair was needed, so no spare buffer is used.

The new paths, from ``make patch_timing`` on the release build (the flow's constraints and extraction, worst through any patch cell):

======================================  =========================  =========================
Path                                    1.125 GHz                  1.25 GHz
======================================  =========================  =========================
setup at SS, event leg                  +80.2 ps                   +47.0 ps
setup at SS, into ``status_word[20]``   +11.6 ps                    +61.7 ps
worst setup at SS through the patch     +11.6 ps (``u_bit20``)                   +47.0 ps (``u_carry_re``)
worst hold at FF through the patch      +18.2 ps                   +7.3 ps
======================================  =========================  =========================

The worst hold path through the patch runs from a pending flag through its inverter into the sending flag, whose gated clocks arrive about 20 ps apart at FF. The sign-off times every path on its own extraction. Its worst setup paths of both grades lie outside the patch, while its worst hold path of the 1.25 GHz grade is this pending-to-sending path, at +6.2 ps. The project's timing reads the path into ``status_word[20]`` of the 1.125 GHz grade at +11.6 ps, against the sign-off's worst of +25.6 ps elsewhere. The sign-off's own slack on that path is +40.2 ps: the flow's extraction puts about 10% more capacitance on its nets (17.5 ps), and the router's timer takes two tied inputs of the path's OA332 gates as switching together (11.2 ps). The run record Metal-only change of release 1.3.1 (runs/metal_eco.rst, section Slack into ``status_word[20]``) gives the figures net by net.

Frozen check
------------

The sign-off's frozen check compared each grade's routed DEF with the base's routed DEF of release 1.3, with ``keep = ["base_layers", "pins", "pin_order", "outline"]``. Every item passed with 0 changes:

======================  ==========  ==========
Figure                  1.125 GHz   1.25 GHz
======================  ==========  ==========
cells added             0           0
cells removed           0           0
cells resized           0           0
cells moved             0           0
nets rerouted           147         152
======================  ==========  ==========

The ECO stage's own comparison of every instance (name, master, place, orientation and status) found all 317,280 and 312,720 instances, fillers and taps included, as in the base. ``make check_mask`` found the merged M1 (19/0) and V0 (18/0) layers of each grade's GDS equal to the base's, with 0 polygons differing. The router rerouted one net more than the stage touched in the 1.25 GHz grade, a neighbour it moved in passing.

Figures
-------

From the release run of commit 484c46b, beside release 1.3 (commit 403cec2):

=====================================  ====================  ====================  ===================  ===================
Figure                                 1.3.1, 1.125 GHz      1.3.1, 1.25 GHz       1.3, 1.125 GHz       1.3, 1.25 GHz
=====================================  ====================  ====================  ===================  ===================
setup slack at SS with OCV             +25.6 ps              +15.4 ps              +25.6 ps             +15.4 ps
hold slack at FF, both modes           +8.3 ps               +6.2 ps               +8.2 ps              +8.7 ps
scan shift setup at 100 MHz            +4.88 ns              +4.64 ns              +4.88 ns             +4.64 ns
power at TT on the workload            50.48 mW              55.79 mW              50.45 mW             55.76 mW
power goal                             51.0 mW               56.7 mW               51.0 mW              56.7 mW
static IR drop, VDD                    0.51%                 0.74%                 0.51%                0.74%
cells of the netlist of the change     56,305                58,014                56,213               57,921
placed cells, taps aside               62,940                64,855                62,940               64,855
bench coverage, lines and branches     99.3%, 97.7%          99.3%, 97.7%          99.3%, 97.6%         99.3%, 97.6%
mutants caught, all and control        100%, 95%             100%, 95%             100%, 95%            100%, 95%
DRC markers judged                     0                     0                     0                    0
latency                                20 cycles             20 cycles             20 cycles            20 cycles
die area                               26,706 um2            26,706 um2            26,706 um2           26,706 um2
routed DEF, MD5                        4089db43...           bf964369...           e06f1851...          9c346cb2...
=====================================  ====================  ====================  ===================  ===================

The hold slack of the 1.25 GHz grade fell from +8.7 ps to +6.2 ps on the patch's path from a pending to a sending flag (spare_g04_flop_1 through spare_g04_inv_0 into spare_g04_flop_0), still above zero. Apart from it, the power grew by 0.03 mW in each grade, the patch's share, and no timing figure moved by more than 0.1 ps. Branch coverage rose to 97.7% with the new RTL's branches.

Test coverage
-------------

The 17 spare flops that the change uses stay out of the scan chains, as in release 1.3, so ``make scan_sim`` shifts the base's eight chains unchanged through the routed netlist of each grade, but release 1.3.1 needs its test patterns generated again. The scan flop ``u_status_generator.status_word[20]`` captures ``word_bit20 | (sending_word & saturated)``, where ``saturated`` comes from the sending flags. The 17 flops are clocked at every shift edge, so in capture they hold values that no pattern of release 1.3 predicts. A capture with ``estimates_current`` = 1, ``estimates_index`` = 2, 5, 8 or 11, the status reset low and ``word_bit20`` = 0 expects 0 in release 1.3, while a good die whose sending flag for that antenna holds 1 captures 1. The patterns must be generated with the 17 flops as unknown sources, which masks ``status_word[20]`` in the captures that they reach. The change also costs scan coverage: the 17 flops can be neither loaded nor read by a scan test, so the stuck-at faults of the 75 or 76 patch gates that feed only those flops cannot be observed, and the gates between the sending flags and ``status_word[20]`` can be observed but not controlled. Counted as two stuck-at faults per connected pin, the patch cells hold 648 faults (324 pins) at 1.125 GHz and 652 at 1.25 GHz, against about 505,000 in the block's routed netlist (252,591 connected pins at 1.125 GHz), so about 0.13% of the faults are new and not scan-testable. The spares were already untestable in release 1.3, tied and unloaded, and no base cell loses scan access. No ATPG was run, so this is an estimate by count, not a measured coverage. The saturation cases cover the function of the new logic in simulation of both routed netlists.

Known limitations
-----------------

- The new logic is not scan-tested, and test patterns must be generated again with the 17 flops as unknown sources (Test coverage above).
- The sign-off's frozen check does not hold M1, since it counts each new VIA12 as an M1 change. The project's ``make check_mask`` compares the M1 and V0 masks instead. From release 1.4 the check names M1 again and stands open on it, with a 'tool:' row in signoff/pending (doc/release_1.4.rst).
- The sign-off's equivalence check compares the routed netlist with the base's synthesized netlist and the patch spliced in, not with a fresh synthesis of the RTL, which it left undecided in the farrow filters. ``make equiv_eco`` proves the routed netlist against the RTL itself.
- The antenna decode of the patch relies on ``LAGS`` = 12, where each antenna starts at a multiple of four cells. The RTL is written for any ``LAGS``, but a base with another ``LAGS`` would need another patch.
- The saturation cases reach a limit by writing into the testbench's SRAM model, not by integrating for 10^8 positions.
- The limitations of release 1.3 that remain: the 1.25 GHz setup slack of +15.4 ps on a requantizer path, power margins under 1 mW, no ATPG figure, no placer regions, mutant 102 proved only by ``make mutants``, OCV in the views, and SRAM figures that are estimates.
