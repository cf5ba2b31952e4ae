Long-baseline derivative trials
===============================

The long-baseline derivative ``gonzales_fsc_deep`` is the 1.125 GHz block with a delay buffer of 1,024 samples per antenna in a ``fakeram_256x64`` of 16.72 x 42 um, twice as wide as the release's ``fakeram7_256x32`` (specification, Long-baseline derivative). It keeps the release L of 206.064 x 129.6 um (26,705.9 um2 against the limit of 26,710 um2), the pins, the clock, the modes and the port budgets of the 1.125 GHz grade, and is a fresh implementation from its own synthesis, built by the same flow with ``DERIVATIVE=deep``. The only floorplan setting that differs is the share of W that the delay-buffer row takes, 0.454 W in place of 0.29 W, so that the channels between the four SRAMs keep the release's 6.426 um and the lanes start east of the wider row.

Each trial was judged at placement and at global route before it was routed in detail, on the bars of the compact trials: utilization over the L, global-route overflow with the congestion map, and setup WNS at SS within 5% of the period (44 ps), with scan, clock gates, OCV and uncertainty in.

Earlier trials
--------------

Two trials ran on working trees before commit b826015 (which opens the write-register gates in reset) and their builds were not kept. They filled the L to 63.4% and 63.7% synthesized and 69.9% and 70.2% placed, and the first went through detailed routing and a sign-off run with setup +18.0 ps at SS, hold +9.4 ps at FF in functional mode and +6.1 ps in shift mode, and DRC, LVS, routing, grid, clocks and electrical checks passing. Its bench, power, IR and goals checks did not run, because the derivative's bench and cases were not yet in that tree. Only these summary figures remain of it. The placed figures set the derivative's bars in ``scripts/check_floorplan.py`` (65% synthesized and 72% placed over the release L), those of the compact L's first trial, which routed with no violation at about the same fill.

Trial 3: the release floorplan with a wider delay-buffer row
------------------------------------------------------------

Commit 30ada39 builds the derivative from the RTL of commit b826015 with every other setting of the release L. The flow ran from synthesis to the views in 35 minutes on four threads, beside two other builds::

    make DERIVATIVE=deep route picture congestion_map

.. image:: ../doc/layout_deep.png
   :width: 100%

.. image:: congestion_deep_wires.png
   :width: 100%

The layout picture is doc/layout_deep.png, drawn by ``make DERIVATIVE=deep picture`` from the routed DEF. The congestion map runs/congestion_deep_wires.png counts the wires alone, and runs/congestion_deep.png every guide, via stacks and pin gcells included. The wires-only map peaks at 93.8% on M3 over the output end, and the all-guides map at 133% on M3 in one gcell there, among the lag cells' pin gcells. The four SRAMs and their channels stay light, and the read paths from each SRAM to its lane's window run east through the channel beside it.

===================================================  =====================  ============================
Figure                                               Release 1.3 base       Derivative trial 3
===================================================  =====================  ============================
synthesized cells and SRAMs over the L               52.81%                 63.73%
placed over the L (taps, scan, spares, SRAMs)        58.94%                 70.17%
densest region, placed                               delay row 66.9%        delay row 77.7%
setup WNS at SS after detailed placement             +12.2 ps               +6.1 ps
setup WNS at SS after the tree                       +20.3 ps               +22.1 ps
global route, overflow of the first routes           1,598 tracks           3,258 tracks on 1,594 edges
global route, overflow at the end                    none                   none
global route, tightest area                          90%, notch corner      85%, at (103.7, 63.8) um
setup WNS at SS after global route and repair        +14.9 ps               +19.1 ps
hold WNS at FF after global route and repair         +10.0 ps               +10.0 ps
wires-only map, peak gcell                           100% on M6             93.8% on M3
detailed route, violations                           0                      0
ECO stage, setup and hold at SS and FF               +22.6 ps, +7.0 ps      +10.1 ps, +9.9 ps
ECO stage, shift hold at FF before and after         not read               -6.5 ps to +9.3 ps
===================================================  =====================  ============================

The flow's figures are its own estimates, read from the stage logs (``worst slack max`` and ``worst hold slack``), with the flow's own extraction after routing. Synthesis gives 62,058 cells against 56,449 for the release's RTL (release 1.4), and the delay row is the densest region at 77.7%, since the SRAMs take more of it than in the release. The first routes overflowed twice as many tracks as the release base's, and the router's extra iteration cleared them all. The ECO stage repaired 17 shift-mode hold endpoints at FF, and the worst functional setup path after it runs in lane 1's Farrow filter, as in the release.

The clock tree stage keeps each delay SRAM on its clock gate and reports its clock pin against the registers around it, at SS with placement parasitics (``reports/6_sram_leaves.rpt``)::

    ...g_deep_lane[0]...u_macro clk behind ...u_gate.u_cell (ICGx8DC_ASAP7_75t_SL): 248.9 ps at SS against 244.1 ps at its 330 registers (+4.8)
    ...g_deep_lane[3]...u_macro clk behind ...u_gate.u_cell (ICGx8DC_ASAP7_75t_SL): 238.9 ps at SS against 243.3 ps at its 330 registers (-4.4)
    ...u_lag_accumulator...u_macro clk behind ...u_gate.u_cell (ICGx8DC_ASAP7_75t_SL): 243.4 ps at SS against 251.0 ps at its 138 registers (-7.6)

``make DERIVATIVE=deep check_floorplan`` passed on the placed DEF::

    L core 19489.1 um2, synthesized cells 8908.9 um2, SRAMs 3511.2 um2, utilization 63.73%
    placed utilization 70.17% (cells, taps, scan, repair and SRAMs)
    channel of 6.426 um west of u_core.g_deep_lane[1].u_delay_buffer.u_sram.u_macro
    region correlator    6496.4 um2, density 68.1%
    region delay_row     5898.7 um2, density 77.7%
    region lanes         4105.7 um2, density 65.9%
    region output_end    2988.3 um2, density 65.8%

Sign-off of trial 3
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/gonzales_fsc_deep.toml -j 8`` on the routed trial at commit 3a41f81 passed 28 checks and failed ``record`` alone, since runs/signoff.csv had no row for the new configuration. ``make DERIVATIVE=deep signoff_grade SIGNOFF_OPTIONS=--record`` then ran the whole sign-off again on the same build, wrote the rows and ran the project's checks::

    PASS  slack        36 of 36 items passed, 767 s
    PASS  power        3 of 3 items passed, 1540 s
    PASS  bench        15 of 15 items passed, 1730 s
    PASS  ir           2 of 2 items passed, 2177 s
    PASS  drc          3 of 3 items passed, 2420 s
    PASS  mutants      2 of 2 items passed, 2664 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: bench_latency_cycles=20 bench_samples_per_cycle=1 bench_cycles=17800 bench_delay_reach_samples=1000
      synth_cells=62053 die_area_um2=26706 core_area_um2=25986 cell_area_um2=10636 wire_length_um=2.97e+05
      power_mw=44.042 period_ns=0.889 setup_slack_ns=0.023849 hold_slack_ns=0.00901 timed_endpoints=62342
    SIGNOFF PASS gonzales_fsc_deep: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  =====================  =====================
Sign-off figure                        Release 1.3.1          Derivative trial 3
=====================================  =====================  =====================
setup at SS                            +25.6 ps               +23.8 ps
hold at FF, func and shift             +8.3 ps and +8.3 ps    +9.5 ps and +9.0 ps
scan shift at 100 MHz, setup           +4.88 ns               +4.84 ns
power at TT on the workload            50.48 mW               44.04 mW
static IR drop, worst rail             0.51%                  0.59% (VSS)
die                                    26,706 um2             26,706 um2
wire length                            277 mm                 297 mm
delay reach                            not measured           1,000 samples
=====================================  =====================  =====================

The worst setup path runs inside lane 3's Farrow filter, and the worst hold paths in shift mode end on the SE pin of a delay buffer's assembly register. The project's checks then passed on the routed trial: the floorplan at 63.73% and 70.17% over the L, the spare cells (684 of 69,543 placed cells, 0.98%, every unit within 43.5 um of a group), scan shift through the eight chains, four-state reset on the RTL and the netlist, the broadcast trees (scan enable hold at FF +10.4 ps on 12,354 SE pins), the abstract, the views within 1.61 ps in both modes, the sustained run bit-exact on the routed netlist (190,973 cycles, 159,736 output samples and 1,152 lag sums compared), latency 20 + ``D`` at every delay of the list on the routed netlist, and the 15 saturation cases on the routed netlist. The SLVT share was 8.7% (6,301 of 72,805 kit cells). The derivative's pins and pin order are identical to those of the 1.125 GHz grade rebuilt at the same commit (``scripts/check_grade_pins.py``, as ``make check_derivative_pins`` runs it). The RTL runs of the derivative's sustained, latency and saturation cases passed as well.

``signoff run signoff/gonzales_fsc_deep.toml -j 6 --release`` then ran on the same build at commit 600a9e1, which adds the cases ``early_step`` and ``rate_clamp`` to the bench and changes nothing else of the derivative. Every figure matched the record, and the bench's coverage and mutant figures rose::

    coverage | lines | pass | 99.452 % (at least 90), 1453 of 1461 covered
    coverage | branches | pass | 97.839 % (at least 90), 815 of 833 covered
    mutants | all | pass | 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
    mutants | control | pass | 95 % (at least 70), 19 of 20 caught (5 others proved equivalent, 1 set aside)
    SIGNOFF PASS gonzales_fsc_deep: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first sign-off run's mutant check left four survivors. Two new cases catch two of them, and the other two change no port (runs/mutants.rst, Long-baseline derivative).

Not tried and not checked
-------------------------

No other floorplan was tried, since the first met the bars with no overflow and then every sign-off check. ``make DERIVATIVE=deep handoff_grade`` gathered the derivative's views folder from the trial's build (13 files in ``build/gonzales_fsc_deep/handoff``). The release run of the derivative is recorded in doc/release_1.5.rst.
