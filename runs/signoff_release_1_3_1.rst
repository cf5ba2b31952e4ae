Sign-off and release of commit 484c46b (release 1.3.1)
======================================================

Commit 484c46b was cloned beside the project's locked files, with an empty build folder, and ``make -j 2 signoff SIGNOFF_OPTIONS=--record`` was run. Each grade ran on four threads, side by side. For each grade it unpacked the source of release 1.3 from a git archive of 403cec2, rebuilt the routed base by that source's own flow and checked its routed DEF against the recorded MD5 sum, mapped the grade's patch onto the base's spares, reconnected and rerouted them, wrote the GDS, the views and the netlist of the change, ran the whole sign-off and wrote its rows of runs/signoff.csv, then ran the project's own checks of that grade. It then compared the two grades' pins and constraints and ran the RTL checks once. It took 98 minutes. The memory in use was not sampled in this run. ``signoff run signoff/NAME.toml -j 4 --release --out build/signoff_release/NAME`` then ran for each grade on the same build and checkout, side by side, started while ``make signoff`` still ran the project's checks, which touch no file that the release runs read. They took 44 and 43 minutes. ``make handoff`` then gathered both grades' views.

Two earlier attempts did not finish. The first, on commit 125d9fa, signed off both grades, but its recipe then took the full flow's list of checks, because ``LAYOUT`` was set in a file included after the recipe's conditional, and stopped on the missing placed DEF (fixed in 8fe8ea3). The second was stopped in its base build, when a proof of the 1.25 GHz change on a loaded machine had run out of the equivalence job's hour; 484c46b gives the job two hours.

.. image:: signoff_release_1_3_1.png

.. image:: signoff_release_1_3_1_1250.png

The pictures, the first also doc/layout.png, are drawn from the routed DEF of each grade by ``scripts/layout_picture.py``. The patch is too small to show at this scale. runs/patch_cells.png and ``runs/patch_cells_1250.png`` draw it.

Base and routed layouts
-----------------------

==========  ==================================  ======================================  ======================================
Grade       Base, routed DEF of release 1.3     MD5 of the base (``make check_base``)   MD5 of the routed DEF of 1.3.1
==========  ==================================  ======================================  ======================================
1.125 GHz   ``build/base_1_3/build/...``        ``e06f1851531443642ac2408ee3efdafb``    ``4089db43a856dc40658c3bcbefb51a46``
1.25 GHz    ``build/base_1_3/build/..._1250``   ``9c346cb29b75a5a4e09484d41988e33b``    ``bf9643697ab92724ac011ad45b386f54``
==========  ==================================  ======================================  ======================================

The routed DEFs of release 1.3.1 came out bit for bit the same in the release build and in the working builds from which runs/metal_eco.rst was read.

Sign-off
--------

Both grades, in the order of the report::

    gonzales_fsc (1.125 GHz)                          gonzales_fsc_1250 (1.25 GHz)
    PASS  lock         3 of 3 items passed, 0 s       PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 1339 s  PASS  bench        15 of 15 items passed, 1656 s
    PASS  equiv        6 of 6 items passed, 326 s     PASS  equiv        6 of 6 items passed, 333 s
    PASS  rtl          7 of 7 items passed, 1821 s    PASS  rtl          7 of 7 items passed, 1809 s
    PASS  frozen       4 of 4 items passed, 407 s     PASS  frozen       4 of 4 items passed, 332 s
    PASS  slack        36 of 36 items passed, 1496 s  PASS  slack        36 of 36 items passed, 1027 s
    PASS  power        3 of 3 items passed, 1712 s    PASS  power        3 of 3 items passed, 1001 s
    PASS  ir           2 of 2 items passed, 2132 s    PASS  ir           2 of 2 items passed, 1446 s
    PASS  clocks       10 of 10 items passed, 2351 s  PASS  clocks       10 of 10 items passed, 1936 s
    PASS  gatesim      24 of 24 items passed, 2373 s  PASS  gatesim      24 of 24 items passed, 2450 s
    PASS  drc          3 of 3 items passed, 2782 s    PASS  drc          3 of 3 items passed, 2703 s
    PASS  lvs          7 of 7 items passed, 526 s     PASS  lvs          7 of 7 items passed, 520 s
    PASS  mutants      2 of 2 items passed, 2992 s    PASS  mutants      2 of 2 items passed, 2949 s
    PASS  goals        4 of 4 items passed, 0 s       PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS gonzales_fsc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gonzales_fsc_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check's figures and the goals::

    gonzales_fsc        cells added 0, removed 0, resized 0, moved 0; nets rerouted 147
    gonzales_fsc_1250   cells added 0, removed 0, resized 0, moved 0; nets rerouted 152
    gonzales_fsc        power_mw 50.479 (at most 51)     bench_latency_cycles 20 (at most 24)   die_area_um2 26706 (at most 26710)
    gonzales_fsc_1250   power_mw 55.787 (at most 56.7)   bench_latency_cycles 20 (at most 20)   die_area_um2 26706 (at most 26710)

The project's own checks that ``make signoff`` runs after the command:

- each grade: the base's floorplan in the base's folder (52.81% and 53.64% over the L at the floorplan, 58.94% and 59.80% placed, eight chains of 1,433 or 1,434 flops), the spare cells with the used list (92 and 93 spares used, the rest fixed, tied, unloaded and out of the chains, every unit within 24.4 um and 25.9 um of a group), scan shift through the base's 8 chains in the routed netlist of the change, four-state reset on the RTL and the routed netlist, the broadcast trees (scan enable hold at FF +13.0 ps and +13.5 ps on 11,557 SE pins), the abstract, the views in both modes (every port within 1.00 ps and 1.41 ps), the M1 and V0 masks against the base's GDS (0 polygons differ), the sustained run on the routed netlist (bit-exact), latency on the routed netlist (20, 21, 37 and 520 cycles at delays 0, 1, 17 and 500), the 15 saturation cases on the routed netlist, the proof of the routed netlist against the RTL with the used spare flops renamed after their registers (``make equiv_eco``, exit 0 in both grades), and the SLVT share (7,471 of 66,363 kit cells, 11.3%, and 9,392 of 68,278, 13.8%);
- both grades: the generated constraints match their source, and the abstracts' pins and the pin order are identical (124 abstract pins, 122 pins in the DEF);
- once, on the RTL: the RTL and design.json equal those of 1fb057c, the sustained run, latency, the 15 saturation cases, the freeze check in every scenario (0 errors), the unit bench (``LAG SUMS PASS``), the proof of mutant 102 and the SRAM clock check. The unit and top proofs against release 1.0 no longer apply to the changed RTL and were not run.

Release
-------

Each grade's release run compared every figure with the runs/signoff.csv that the first run had just written, and all 17 agreed. Nothing was pending.

::

    gonzales_fsc (1.125 GHz)                          gonzales_fsc_1250 (1.25 GHz)
    PASS  lock         3 of 3 items passed, 0 s       PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 1652 s  PASS  bench        15 of 15 items passed, 1456 s
    PASS  equiv        6 of 6 items passed, 524 s     PASS  equiv        6 of 6 items passed, 432 s
    PASS  rtl          7 of 7 items passed, 1598 s    PASS  rtl          7 of 7 items passed, 1621 s
    PASS  frozen       4 of 4 items passed, 377 s     PASS  frozen       4 of 4 items passed, 404 s
    PASS  slack        36 of 36 items passed, 643 s   PASS  slack        36 of 36 items passed, 670 s
    PASS  power        3 of 3 items passed, 1282 s    PASS  power        3 of 3 items passed, 1204 s
    PASS  ir           2 of 2 items passed, 1968 s    PASS  ir           2 of 2 items passed, 1570 s
    PASS  clocks       10 of 10 items passed, 1408 s  PASS  clocks       10 of 10 items passed, 1718 s
    PASS  gatesim      24 of 24 items passed, 2262 s  PASS  gatesim      24 of 24 items passed, 1999 s
    PASS  drc          3 of 3 items passed, 2488 s    PASS  drc          3 of 3 items passed, 2445 s
    PASS  lvs          7 of 7 items passed, 576 s     PASS  lvs          7 of 7 items passed, 588 s
    PASS  mutants      2 of 2 items passed, 2649 s    PASS  mutants      2 of 2 items passed, 2562 s
    PASS  goals        4 of 4 items passed, 0 s       PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s     PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gonzales_fsc: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gonzales_fsc_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
