Compact outline trials
======================

Release 1.4 lays out the 1.125 GHz block in the compact L of the specification (section Compact outline): a core of 187.488 x 117.18 um and a die of 189.648 x 119.34 um, 22,632.6 um2 against the limit of 22,700 um2. The RTL is that of commit 1fb057c, the constraints and every flow setting but the core box are those of the release outline, and the block carries its own spare cells. Each trial was judged at placement and at global route before it was routed in detail, on three bars: utilization over the L, global-route overflow with the congestion map, and setup WNS at SS within 5% of the period (44 ps), with scan, clock gates, OCV and uncertainty in.

The first trial met every bar and then every sign-off check, so it was adopted and no other floorplan was tried. The flow took 2 minutes from the netlist to the clock tree, 30 s for global routing and 5 minutes for detailed routing, the ECO stage, the GDS and the views, on four threads::

    make OUTLINE=compact cts global_route detail_route finish gds
    make OUTLINE=compact congestion_map picture spare_map
    make OUTLINE=compact route
    signoff run signoff/gonzales_fsc_compact.toml -j 4

Trial 1: the release floorplan scaled by query
----------------------------------------------

Commit 1b86465 adds the outline table and nothing else. The SRAM row, its channels, the lag-sum SRAM, the pin rows, the power grid and the spare groups follow from the core box as in the release L, so the trial tests the floorplan as it stands at 85% of the area.

.. image:: ../doc/layout_compact.png
   :width: 100%

.. image:: congestion_compact_wires.png
   :width: 100%

The layout picture is doc/layout_compact.png, drawn by ``make OUTLINE=compact picture`` from the routed DEF. The congestion map is drawn by ``make OUTLINE=compact congestion_map`` from the guides that the global-route stage writes after its repairs: runs/congestion_compact_wires.png counts the wires alone (guides over two gcells or more), and runs/congestion_compact.png every guide, via stacks and pin gcells included. The maps of the release 1.3 base, runs/congestion_release_1_3.png and runs/congestion_release_1_3_wires.png, were drawn by the same script from guides written from the base's global-route checkpoint in a separate session, since the flow of release 1.3 does not write them.

===================================================  =====================  ============================
Figure                                               Release 1.3 base       Compact trial 1
===================================================  =====================  ============================
synthesized cells and SRAMs over the L               52.81%                 62.54%
placed over the L (taps, scan, spares, SRAMs)        58.94%                 69.79%
densest region, placed                               delay row 66.9%        delay row 74.1%
setup WNS at SS after detailed placement             +12.2 ps               +3.9 ps
setup WNS at SS after the tree                       +20.3 ps               +23.9 ps
global route, overflow of the first routes           1,598 tracks           770 tracks on 521 edges
global route, overflow at the end                    none                   none
global route, tightest area                          90%, notch corner      91%, over lane 3's SRAM
setup WNS at SS after global route and repair        +14.9 ps               +9.9 ps
hold WNS at FF after global route and repair         +10.0 ps               +10.0 ps
wires-only map, peak gcell                           100% on M6             87.5% on M3
detailed route, violations                           0                      0
ECO stage, setup and hold at SS and FF               +22.6 ps, +7.0 ps      +12.1 ps, +8.5 ps
ECO stage, shift hold at FF before and after         not read               -16.5 ps to +7.2 ps
===================================================  =====================  ============================

The flow's figures are its own estimates, read from the stage logs (``worst slack max`` and ``worst hold slack``), with the flow's own extraction after routing. At placement the compact trial is 8 ps behind the release base, and after global routing and repair 5 ps behind. The hold repair at global route costs the most here: the trial left global routing at +21.9 ps before repair and +9.9 ps after it. The release base's overflow and region figures are from the routed base of release 1.3 and from ``scripts/check_floorplan.py`` run on its placed DEF.

The ECO stage repaired one SE pin of a window register in the delay-buffer row, beside the ``scan_en`` pin, which failed shift hold by 16.5 ps at FF and 27.1 ps at SS, with three hold buffers::

    shift ss  setup  5033.56 (0) ->  5033.99 (0)  hold   -27.10 (1) ->    14.83 (0)
    shift ff  setup  5409.49 (0) ->  5409.68 (0)  hold   -16.48 (1) ->     7.21 (0)

Sign-off of trial 1
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/gonzales_fsc_compact.toml -j 4`` on the routed trial at commit 1b86465 passed 28 checks and failed one, ``record``, because runs/signoff.csv had no row for the new configuration before a run with ``--record``::

    PASS  slack        36 of 36 items passed, 1368 s
    PASS  power        3 of 3 items passed, 1627 s
    PASS  ir           2 of 2 items passed, 1890 s
    PASS  drc          3 of 3 items passed, 2667 s
    PASS  goals        4 of 4 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for gonzales_fsc_compact: run once with --record, and commit it
    figures: bench_latency_cycles=20 bench_samples_per_cycle=1 bench_cycles=17800 synth_cells=56449 die_area_um2=22633
      core_area_um2=21970 cell_area_um2=9745.8 wire_length_um=2.5317e+05 power_mw=50.421 period_ns=0.889
      setup_slack_ns=0.016902 hold_slack_ns=0.006785 timed_endpoints=58226 exceptions=1 excepted_endpoints=0

=====================================  =====================  =====================
Sign-off figure                        Release 1.3.1          Compact trial 1
=====================================  =====================  =====================
setup at SS                            +25.6 ps               +16.9 ps
hold at FF, func and shift             +8.3 ps and +8.3 ps    +8.0 ps and +6.8 ps
power at TT on the workload            50.48 mW               50.42 mW
static IR drop, worst rail             0.51%                  0.49%
die                                    26,706 um2             22,633 um2
wire length                            277 mm                 253 mm
clock latency at SS, skew              190.9 ps, 25.1 ps      191.6 ps, 22.3 ps
=====================================  =====================  =====================

The project's checks then passed on the trial (``make OUTLINE=compact`` with each target): the floorplan at 62.54% and 69.79% over the L, the spare cells (36 groups, every unit centre within 22.7 um of a group), scan shift through the eight chains, four-state reset, the broadcast trees (scan enable hold at FF +6.9 ps on 11,574 SE pins), the abstract, the views within 1.52 ps in both modes, the sustained run, latency at delays 0, 1, 17 and 500, and the 15 saturation cases on the routed netlist. The SLVT share was 12.8% (8,407 of 65,857 kit cells), and each delay SRAM's clock pin arrived within 7.6 ps of its own registers' mean at SS.

The trial's placed utilization set the compact bars of ``scripts/check_floorplan.py`` (64% synthesized and 72% placed over the L). The check was seen to fail on the trial's placed DEF judged against the release outline's bars (core box, 62.54% over 58% and 69.79% over 65%).

Not tried and not checked
-------------------------

No second floorplan was tried, since the first met the bars with no overflow. The setup margin fell from +25.6 to +16.9 ps and the scan enable's hold at FF from +13.0 to +6.9 ps, and the power margin stays under 1 mW. The release runs of the compact configuration are in runs/signoff_release_1_4.rst.
