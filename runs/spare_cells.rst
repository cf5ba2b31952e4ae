Spare cells and SRAM clock leaves
=================================

Release 1.3 adds 36 groups of spare cells to both grades and gives each delay SRAM a clock buffer of its own (specification, Spare cells and metal-only changes, and Floorplan). The RTL is that of release 1.1. These are the trial runs that led to the release flow, each a full route of one grade followed by the sign-off's checks that spares and clocks touch::

    make GRADE=1125 route
    make GRADE=1125 check_spares spare_map
    signoff run signoff/gonzales_fsc.toml -j 4 --only structure,equiv,gatesim,slack,electrical,power,clocks,constrained \
      --out build/signoff_spares_trial

.. image:: spare_cells.png
   :width: 100%

The map is drawn by ``make spare_map`` from the routed DEF of the 1.125 GHz trial at commit f7874cf. Squares are groups, coloured by the class of the nearest unit, with their two flops marked, and crosses are the units' register centres. ``runs/spare_cells_1250.png`` is the same for the 1.25 GHz grade.

Trials
------

================================  ==========================================  ===========================================================
Run                               Flow                                        Result
================================  ==========================================  ===========================================================
1.125 GHz, first                  reach 30 um, SRAMs on shared leaves         ``check_spares`` failed: the ECO stage's Vt step had moved all
                                  as in release 1.2                           72 spare flops to RVT. Sign-off ``clocks`` failed: 75.0 ps of
                                                                              clock slew at TT (60 ps allowed) on 9 flops of one leaf
1.25 GHz, first (2794015)         reach 50 um, own SRAM buffers, the size     all eight checks pass: setup +14.2 ps, hold +8.1 ps,
                                  nearest the target                          55.75 mW
1.125 GHz, second (f7874cf)       reach 50 um, own SRAM buffers, smallest     all eight checks pass: setup +25.6 ps, hold +8.2 ps,
                                  size within 10 ps of the target             50.45 mW
1.25 GHz, second (f7874cf)        as the 1.125 GHz second                     routed only: the ECO stage reads +11.9 ps of setup and
                                                                              +8.85 ps of hold
================================  ==========================================  ===========================================================

None of the sign-off's checks was wrong about a spare cell: ``structure`` took the tied inputs and free outputs without an entry, ``equiv`` and ``gatesim`` ignored the unread spares, and ``constrained`` and ``clocks`` passed with the spare flops' clock pins tied, so no pending row was needed. The first failure of ``check_spares`` was a real one. The Vt step moves a flop one step up when every pin keeps 60 ps of setup slack, and the tied spare flops have no paths, so they all qualified. The ECO stage now skips every ``spare_*`` instance. The clock slew failure came from the SRAM scheme of release 1.2: the lane 0 and lane 1 SRAMs had both been hung on ``clknet_leaf_157_clk``, and their two clock pins of 25 fF each tripled that leaf's load to 73 fF. That is why every delay SRAM now has its own buffer.

Both second runs pass ``check_spares`` with 36 groups of 19 cells, all fixed, every input on its own group's tie net, no output loaded and no spare in a chain. The 612 spare cells and 72 ties are 1.09% of the 62,940 placed cells in the 1.125 GHz grade and 1.05% of 64,855 in the 1.25 GHz grade. Every register of the block lies within the 50 um reach of a group (the stage's report), and every unit's register centre within 24.4 um (1.125 GHz) and 25.9 um (1.25 GHz).

``scripts/check_spares.py`` was also seen to fail on copies of the placed DEF, each with one fault put in: a spare placed rather than fixed, a spare input moved to a functional net, a spare output given a load, a spare named in a copy of the chains file, a group missing a cell, a wrong master, an extra or stray ``spare_*`` instance, a reach of 10 um, a truncated DEF, a garbled net, and the release 1.2 layout, which has no groups. Each ended with ``check_spares: FAIL`` and exit 1.

Groups within reach of the control units, from ``make check_spares``:

======================  =================  ================
Unit                    1.125 GHz groups   1.25 GHz groups
======================  =================  ================
``u_config_parser``     7                  13
``u_lag_accumulator``   9                  10
``u_lag_correlator``    7                  8
``u_status_generator``  10                 9
``u_tracker``           7                  8
======================  =================  ================

The groups' places follow the placement of each grade, so the two grades have different maps. The stage's report (``reports/4_spare_cells.rpt``) gives each group's place and the pass that put it there: 18 for the control units, 3 (1.125 GHz) or 2 (1.25 GHz) for units beyond the reach, and the other 15 or 16 to the farthest registers.

SRAM clocks
-----------

Late arrival at each SRAM's clock pin less the mean late arrival at its own registers (the 170 flops that launch into a delay SRAM or capture from it, and the 138 of the lag-sum SRAM), from the clock reports of the views stage:

====================  ============  ============  ============  ============  ============  ============
SRAM                  1.25 GHz,     1.125 GHz,    1.125 GHz,    1.125 GHz,    1.25 GHz,     1.25 GHz,
                      release 1.2   first, SS     second, SS    second, FF    second, SS    second, FF
====================  ============  ============  ============  ============  ============  ============
lane 0                +36.1         +35.2         +2.1          -0.7          +11.1         +5.2
lane 1                -69.4         +44.8         -0.3          -1.5          +8.3          +7.0
lane 2                +24.9         +31.4         +4.1          +3.4          +8.0          +9.4
lane 3                +28.0         +19.2         +5.8          +2.2          +4.7          +2.8
lag-sum               +1.7          -1.1          -7.2          -3.5          -3.0          -1.7
====================  ============  ============  ============  ============  ============  ============

All figures are in ps. The release 1.2 column was measured on its routed 1.25 GHz layout with the new report. The lag-sum SRAM stays behind its clock gate. The buffer sizes came out as BUFx8, BUFx8, BUFx12 and BUFx8 at 1.125 GHz, and BUFx12, BUFx16f, BUFx16f and BUFx12 at 1.25 GHz, where no BUFx8 came within the 10 ps tolerance. The register skew at SS fell from 79.4 ps (release 1.2, 1.25 GHz) to 52.5 ps and 54.5 ps.

Power
-----

The sign-off's per-instance power of the second 1.125 GHz trial, split by ``scripts/power_breakdown.py``, against release 1.2 (mW):

========================================  ============  ================
Class                                     release 1.2   second trial
========================================  ============  ================
flops                                     12.98         12.98
clock tree buffers and inverters          4.37          4.17
clock gates                               0.71          0.71
SRAM macros (Liberty)                     14.56         14.56
buffers and inverters off the clock tree  3.30          3.22
combinational                             7.30          7.31
spare cells and their ties                              0.001
SRAM adder of the limits                  7.50          7.50
total                                     50.71         50.45
========================================  ============  ================

The spares draw 1 uW of leakage and nothing else, since their inputs are tied. The clock tree drew 0.20 mW less, because the SRAMs' 25 fF pins now sit on small buffers of their own instead of slowing whole leaves. The first 1.125 GHz trial, with the SRAMs on shared leaves, drew 50.90 mW.

Not run
-------

The trials ran only the eight checks named above. DRC, LVS, IR drop, the goals and the other checks ran in the release runs (runs/signoff_release_1_3.rst). The second 1.25 GHz trial was routed but not signed off, since its flow differs from the first only in the SRAM buffers' size rule.
