Sign-off and release of commit 9e3f647 (release 1.4)
====================================================

Commit 9e3f647 was cloned beside the project's locked files, with an empty build folder, and ``make -j 3 signoff SIGNOFF_OPTIONS=--record`` was run. The three configurations ran side by side on four threads each. For the two grades of release 1.3.1 it unpacked the source of release 1.3 from a git archive of 403cec2, rebuilt the routed base by that source's own flow and checked its routed DEF against the recorded MD5 sum, mapped each grade's patch onto the base's spares and rerouted them, and wrote the GDS, the views and the netlist of the change. For the compact configuration it synthesized the RTL and ran every stage of the flow with ``OUTLINE=compact``. It then ran the whole sign-off of each configuration, wrote its rows of runs/signoff.csv, and ran the project's own checks. Last it compared the grades' pins and constraints and the compact pin order with the release L's, and ran the RTL checks once. It ended with exit 0 after 108 minutes. ``signoff run signoff/NAME.toml -j 4 --release --out build/signoff_release/NAME`` then ran for each configuration on the same build and checkout, side by side, started when the three sign-off commands had ended and ``make signoff`` was running the project's checks. The release runs of the compact L and of the 1.25 GHz grade took 44 and 48 minutes. That of the 1.125 GHz grade was killed by the kernel's out-of-memory handler after 20 minutes, when the three release runs and the two grades' proofs of ``make equiv_eco`` together left under 1 GB of the machine's 47 GB free (the memory in use was sampled once a minute). It was started again on its own build once the memory had come back, and took 39 minutes. ``make handoff`` then gathered the three folders of views.

A first start of the same run on commit 6691758 was stopped after three minutes, in the layout stages, to add the pin order check across outlines (9e3f647). Nothing of it was kept.

.. image:: signoff_release_1_4.png

The picture, also doc/layout_compact.png, is drawn from the routed DEF of the compact configuration by ``scripts/layout_picture.py``. The pictures of release 1.3.1 are unchanged (runs/signoff_release_1_3_1.rst).

Routed layouts
--------------

==========================  ======================================  ===================================================
Configuration               MD5 of the routed DEF                   Same as
==========================  ======================================  ===================================================
compact L, 1.125 GHz        ``cf0638726aa59a6da6428697e95fb7d5``    the first compact trial (runs/compact_trial.rst)
release L, 1.125 GHz        ``4089db43a856dc40658c3bcbefb51a46``    release 1.3.1 (commit 484c46b)
release L, 1.25 GHz         ``bf9643697ab92724ac011ad45b386f54``    release 1.3.1 (commit 484c46b)
==========================  ======================================  ===================================================

The bases of release 1.3 came out with their recorded MD5 sums (``e06f1851...`` and ``9c346cb2...``), and each routed DEF is bit for bit that of its earlier run, so the sign-off judged the same layouts.

Sign-off
--------

The three configurations, in the order of the report::

    gonzales_fsc_compact                            gonzales_fsc (1.125 GHz)                        gonzales_fsc_1250 (1.25 GHz)
    PASS  lock         3 of 3 items passed, 0 s     PASS  lock         3 of 3 items passed, 1 s     PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 1732 s PASS  bench      15 of 15 items passed, 1356 s PASS  bench      15 of 15 items passed, 1409 s
    PASS  equiv        6 of 6 items passed, 480 s   PASS  equiv        6 of 6 items passed, 619 s   PASS  equiv        6 of 6 items passed, 1216 s
    PASS  rtl          7 of 7 items passed, 1448 s  PASS  rtl          7 of 7 items passed, 2143 s  PASS  rtl          7 of 7 items passed, 1581 s
    N/A   frozen       the configuration freezes    OPEN  frozen       4 of 5 items passed, 387 s   OPEN  frozen       4 of 5 items passed, 369 s
    PASS  slack        36 of 36 items passed, 987 s PASS  slack        36 of 36 items passed, 978 s PASS  slack        36 of 36 items passed, 1029 s
    PASS  power        3 of 3 items passed, 1479 s  PASS  power        3 of 3 items passed, 1255 s  PASS  power        3 of 3 items passed, 1956 s
    PASS  ir           2 of 2 items passed, 1703 s  PASS  ir           2 of 2 items passed, 1761 s  PASS  ir           2 of 2 items passed, 2284 s
    PASS  clocks       10 of 10 items passed, 1605 s PASS  clocks     10 of 10 items passed, 1464 s PASS  clocks     10 of 10 items passed, 1534 s
    PASS  gatesim      24 of 24 items passed, 2192 s PASS  gatesim    24 of 24 items passed, 2239 s PASS  gatesim    24 of 24 items passed, 2289 s
    PASS  drc          3 of 3 items passed, 2420 s  PASS  drc          3 of 3 items passed, 2563 s  PASS  drc          3 of 3 items passed, 2636 s
    PASS  lvs          7 of 7 items passed, 292 s   PASS  lvs          7 of 7 items passed, 555 s   PASS  lvs          7 of 7 items passed, 648 s
    PASS  mutants      2 of 2 items passed, 2600 s  PASS  mutants      2 of 2 items passed, 2757 s  PASS  mutants      2 of 2 items passed, 2800 s
    PASS  goals        4 of 4 items passed, 0 s     PASS  goals        4 of 4 items passed, 0 s     PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS gonzales_fsc_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN gonzales_fsc (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN gonzales_fsc_1250 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

The frozen check of release 1.3.1 now names M1. Its four other items passed with 0 changes, and M1 failed on the new VIA12s, which the 'tool:' rows of signoff/pending hold open::

    gonzales_fsc        fail layer/M1: 144 changes: _000014_ (VIA12 new at 94.365 33.975), _000840_ (VIA12 new at 81.783 57.627), ... [open: tool: ...]
    gonzales_fsc_1250   fail layer/M1: 146 changes: _000014_ (VIA12 new at 86.427 65.115), _000840_ (VIA12 new at 81.405 64.755), ... [open: tool: ...]
    gonzales_fsc        cells added 0, removed 0, resized 0, moved 0; nets rerouted 147
    gonzales_fsc_1250   cells added 0, removed 0, resized 0, moved 0; nets rerouted 152

Before the rows were written, two trials of ``except`` on the 1.125 GHz layout showed what it can name. Listing the 92 used spares by instance name matched no change ("92 frozen.except names that match no change"), and a pattern over net names (``_*_``) took 22 changes out of the count. The check's ``except`` therefore names the changed nets, not the cells whose M1 pins take the vias, and the failure is a limit of the check. ``make check_mask`` found the merged M1 (19/0) and V0 (18/0) layers of both grades equal to the base's GDS.

The goals::

    gonzales_fsc_compact  power_mw 50.421 (at most 51)     bench_latency_cycles 20 (at most 20)   die_area_um2 22633 (at most 22700)
    gonzales_fsc          power_mw 50.479 (at most 51)     bench_latency_cycles 20 (at most 24)   die_area_um2 26706 (at most 26710)
    gonzales_fsc_1250     power_mw 55.787 (at most 56.7)   bench_latency_cycles 20 (at most 20)   die_area_um2 26706 (at most 26710)

The project's own checks that ``make signoff`` runs after the command, all passed:

- the compact L: its floorplan (62.54% over the L synthesized, 69.79% placed, eight chains of 1,435 or 1,436 flops), the spare cells (36 groups of 19, fixed, tied, unloaded and out of the chains, every unit within 22.7 um of a group), scan shift through its 8 chains in the routed netlist, four-state reset on the RTL and the routed netlist, the broadcast trees (scan enable hold at FF +6.9 ps on 11,574 SE pins), the abstract, the views in both modes (every port within 1.52 ps), the sustained run on the routed netlist (bit-exact), latency on the routed netlist (20, 21, 37 and 520 cycles at delays 0, 1, 17 and 500), the 15 saturation cases on the routed netlist, and the SLVT share (8,407 of 65,857 kit cells, 12.8%);
- each grade of release 1.3.1, as in its release record: the base's floorplan in the base's folder, the spare cells with the used list (every unit within 24.4 um and 25.9 um of a group), scan shift through the base's chains, four-state reset, the broadcast trees (scan enable hold at FF +13.0 ps and +13.5 ps), the abstract, the views, the M1 and V0 masks against the base's GDS (0 of 593,511 and 2,086,728 polygons differ at 1.125 GHz, 0 of 597,724 and 2,097,579 at 1.25 GHz), the sustained run, latency and the 15 saturation cases on the routed netlist, the proof of the routed netlist against the RTL (``make equiv_eco``, exit 0 in both grades), and the SLVT share (11.3% and 13.8%);
- all three: the generated constraints match their source, both grades' abstract pins and pin order are identical (124 abstract pins, 122 pins in the DEF), and the compact L keeps the release L's pin order, edge by edge (``make check_outline_pins``);
- once, on the RTL: the RTL and design.json equal those of 1fb057c, the sustained run, latency, the 15 saturation cases, the freeze check in every scenario (0 errors), the unit bench (``LAG SUMS PASS``), the proof of mutant 102 and the SRAM clock check.

``make handoff`` then wrote build/gonzales_fsc_compact/handoff beside the two grades' folders, 13 files each, and ``make check_outline_pins`` passed again.

Release
-------

Each configuration's release run compared every figure with the runs/signoff.csv that the sign-off run had just written, and all 17 agreed in each. The compact L passed every check. A release run allows nothing open, so the two grades of release 1.3.1 failed on the frozen check's M1 item alone, which their pending rows mark as open for the reason that starts with 'tool:'.

::

    gonzales_fsc_compact                          gonzales_fsc (1.125 GHz)                      gonzales_fsc_1250 (1.25 GHz)
    PASS  lock       3 of 3 items passed, 0 s     PASS  lock       3 of 3 items passed, 0 s     PASS  lock       3 of 3 items passed, 0 s
    PASS  bench      15 of 15 items passed, 1475 s PASS  bench     15 of 15 items passed, 955 s PASS  bench      15 of 15 items passed, 1790 s
    PASS  equiv      6 of 6 items passed, 477 s   PASS  equiv      6 of 6 items passed, 259 s   PASS  equiv      6 of 6 items passed, 476 s
    PASS  rtl        7 of 7 items passed, 1838 s  PASS  rtl        7 of 7 items passed, 1272 s  PASS  rtl        7 of 7 items passed, 2155 s
    N/A   frozen     the configuration freezes    FAIL  frozen     4 of 5 items passed, 303 s   FAIL  frozen     4 of 5 items passed, 390 s
    PASS  slack      36 of 36 items passed, 920 s PASS  slack      36 of 36 items passed, 547 s PASS  slack      36 of 36 items passed, 1294 s
    PASS  power      3 of 3 items passed, 1612 s  PASS  power      3 of 3 items passed, 1354 s  PASS  power      3 of 3 items passed, 1515 s
    PASS  ir         2 of 2 items passed, 1878 s  PASS  ir         2 of 2 items passed, 1582 s  PASS  ir         2 of 2 items passed, 1964 s
    PASS  clocks     10 of 10 items passed, 1408 s PASS  clocks    10 of 10 items passed, 1316 s PASS  clocks    10 of 10 items passed, 1848 s
    PASS  gatesim    24 of 24 items passed, 2331 s PASS  gatesim   24 of 24 items passed, 1876 s PASS  gatesim   24 of 24 items passed, 2324 s
    PASS  drc        3 of 3 items passed, 2482 s  PASS  drc        3 of 3 items passed, 2201 s  PASS  drc        3 of 3 items passed, 2727 s
    PASS  lvs        7 of 7 items passed, 380 s   PASS  lvs        7 of 7 items passed, 489 s   PASS  lvs        7 of 7 items passed, 714 s
    PASS  mutants    2 of 2 items passed, 2634 s  PASS  mutants    2 of 2 items passed, 2327 s  PASS  mutants    2 of 2 items passed, 2873 s
    PASS  goals      4 of 4 items passed, 0 s     PASS  goals      4 of 4 items passed, 0 s     PASS  goals      4 of 4 items passed, 0 s
    PASS  record     17 of 17 items passed, 0 s   PASS  record     17 of 17 items passed, 0 s   PASS  record     17 of 17 items passed, 0 s
    SIGNOFF PASS gonzales_fsc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL gonzales_fsc (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL gonzales_fsc_1250 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

The frozen item of each grade carries its pending row's reason in the report::

    fail layer/M1: 144 changes: _000014_ (VIA12 new at 94.365 33.975), ... [open: tool: the check counts each new VIA12 that lands on a cell's M1 pin ...

Not run in these runs: an ATPG of any configuration, and a chip-level placement of the compact abstract.
