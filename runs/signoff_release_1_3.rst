Sign-off and release of commit 403cec2 (release 1.3)
====================================================

Commit 403cec2 was cloned beside the project's locked files, with an empty build folder, and ``make -j 2 signoff SIGNOFF_OPTIONS=--record`` was run. Each grade ran on four threads, side by side. For each grade it rebuilt the netlist, the layout with its spare cells, the GDS and the views, ran the whole sign-off and wrote its rows of runs/signoff.csv, then ran the project's own checks of that grade. It then compared the two grades' pins and constraints and ran the RTL checks once. It took 62 minutes, and the largest memory in use on the machine, sampled every 20 s, was 25 GB. ``signoff run signoff/NAME.toml -j 4 --release --out build/signoff_release/NAME`` then ran for each grade on the same build and checkout, side by side, in 46 minutes. The release runs were started while ``make signoff`` still ran its RTL checks, which touch no file that they read. ``make handoff`` then gathered both grades' views.

The first release attempt, on commit f5ec0e7, signed off both grades but stopped in the project's broadcast report, which expected the scan enable tree to reach all 11,629 SE pins, the 72 of the spare flops included. Those are tied low by design, and commit 403cec2 holds them to their tie instead. Its layouts are the same as those of f5ec0e7.

.. image:: signoff_release_1_3.png

.. image:: signoff_release_1_3_1250.png

The pictures, the first also doc/layout.png, are drawn from the routed DEF of each grade by ``scripts/layout_picture.py``. The spare cells are too small to show at this scale. runs/spare_cells.png and ``runs/spare_cells_1250.png`` give their map.

Routed layouts
--------------

A later change in metal alone starts from exactly these layouts:

==========  ===========================================  ==================================
Grade       Routed DEF                                   MD5
==========  ===========================================  ==================================
1.125 GHz   ``build/gonzales_fsc/final.def``             ``e06f1851531443642ac2408ee3efdafb``
1.25 GHz    ``build/gonzales_fsc_1250/final.def``        ``9c346cb29b75a5a4e09484d41988e33b``
==========  ===========================================  ==================================

The same sums came out of three builds of the same flow: the working builds from which the run records and the integration notes were read, the clean checkout of f5ec0e7 and that of 403cec2, so the flow rebuilds these layouts bit for bit at four threads. ``make base`` of each grade then rebuilt them a fourth time, from a git archive of 403cec2 in ``build/base_1_3`` of a later checkout, and ``make check_base`` found both sums again. The check was seen to fail on the placed DEF in place of the routed one.

Sign-off
--------

Both grades, in the order of the report::

    gonzales_fsc (1.125 GHz)                          gonzales_fsc_1250 (1.25 GHz)
    PASS  lock         3 of 3 items passed, 0 s       PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 1566 s  PASS  bench        15 of 15 items passed, 1592 s
    PASS  equiv        6 of 6 items passed, 354 s     PASS  equiv        6 of 6 items passed, 525 s
    PASS  slack        36 of 36 items passed, 1137 s  PASS  slack        36 of 36 items passed, 928 s
    PASS  power        3 of 3 items passed, 1136 s    PASS  power        3 of 3 items passed, 1443 s
    PASS  clocks       10 of 10 items passed, 1578 s  PASS  clocks       10 of 10 items passed, 1518 s
    PASS  gatesim      24 of 24 items passed, 2225 s  PASS  gatesim      24 of 24 items passed, 2253 s
    PASS  drc          3 of 3 items passed, 2460 s    PASS  drc          3 of 3 items passed, 2367 s
    PASS  mutants      2 of 2 items passed, 2632 s    PASS  mutants      2 of 2 items passed, 2560 s
    PASS  goals        4 of 4 items passed, 0 s       PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS gonzales_fsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gonzales_fsc_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals checks::

    gonzales_fsc        power_mw 50.452 (at most 51)     bench_latency_cycles 20 (at most 24)   die_area_um2 26706 (at most 26710)
    gonzales_fsc_1250   power_mw 55.759 (at most 56.7)   bench_latency_cycles 20 (at most 20)   die_area_um2 26706 (at most 26710)

The project's own checks that ``make signoff`` runs after the command all passed on this build:

- each grade: the floorplan (52.81% and 53.64% over the L at the floorplan, 58.94% and 59.80% placed), the spare cells (36 groups of 19 cells, all fixed, tied, unloaded and out of the chains, every unit within 24.4 um and 25.9 um of a group), scan shift through the 8 chains of the routed netlist, four-state reset on the RTL and the routed netlist, the broadcast trees (scan enable hold at FF +11.4 ps and +13.6 ps, on 11,557 SE pins, with the 72 spare SE pins on their ties), the abstract, the views in both modes (every port within 1.00 ps and 1.41 ps), the sustained run on the routed netlist (bit-exact), latency on the routed netlist (20, 21, 37 and 520 cycles at delays 0, 1, 17 and 500) and the SLVT share (7,471 of 66,363 kit cells, 11.3%, and 9,392 of 68,278, 13.8%);
- both grades: the generated constraints match their source, and the abstracts' pins and the pin order are identical (124 abstract pins, 122 pins in the DEF);
- once, on the RTL: the RTL and design.json equal those of ef84b12, the sustained run, latency, the freeze check in every scenario (0 errors), the unit bench (6,360 lag sums checked, both limits reached), the proof of mutant 102, the SRAM clock check, the four unit proofs against release 1.0 (exit 0) and the proof of the top with its units as black boxes (exit 0).

The pin order file and the DEF pin shapes of the 1.125 GHz grade were also compared with those of the release 1.2 placed layout, kept from its working build: the pin order is identical, and so is every pin shape, the net names that the port buffers give aside.

Release
-------

Each grade's release run compared every figure with the runs/signoff.csv that the first run had just written, and all 17 agreed. Nothing was pending.

::

    gonzales_fsc (1.125 GHz)                          gonzales_fsc_1250 (1.25 GHz)
    PASS  lock         3 of 3 items passed, 0 s       PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 782 s   PASS  slack        36 of 36 items passed, 957 s
    PASS  bench        15 of 15 items passed, 959 s   PASS  bench        15 of 15 items passed, 1136 s
    PASS  power        3 of 3 items passed, 1696 s    PASS  power        3 of 3 items passed, 1960 s
    PASS  clocks       10 of 10 items passed, 1727 s  PASS  clocks       10 of 10 items passed, 1719 s
    PASS  gatesim      24 of 24 items passed, 2227 s  PASS  gatesim      24 of 24 items passed, 2333 s
    PASS  drc          3 of 3 items passed, 2570 s    PASS  drc          3 of 3 items passed, 2585 s
    PASS  mutants      2 of 2 items passed, 2706 s    PASS  mutants      2 of 2 items passed, 2770 s
    PASS  goals        4 of 4 items passed, 0 s       PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s     PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gonzales_fsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gonzales_fsc_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff`` then wrote both folders, and its pin comparison found the two grades' pins identical. The two pin order files are byte for byte the same.

SRAM clocks
-----------

Late arrival at each SRAM's clock pin against the mean at its own registers (the views' clock reports):

====================  =========  =========  =========  =========  =====================
SRAM                  1.125 SS   1.125 FF   1.25 SS    1.25 FF    buffer (1.125, 1.25)
====================  =========  =========  =========  =========  =====================
lane 0                +2.1       -0.7       +11.1      +5.2       BUFx8, BUFx12
lane 1                -0.3       -1.5       +8.3       +7.0       BUFx8, BUFx16f
lane 2                +4.1       +3.4       +8.0       +9.4       BUFx12, BUFx16f
lane 3                +5.8       +2.2       +4.7       +2.8       BUFx8, BUFx12
lag-sum               -7.2       -3.5       -3.0       -1.7       behind its clock gate
====================  =========  =========  =========  =========  =====================

Figures are in ps. Each delay SRAM has 170 registers of its own and the lag-sum SRAM 138.

Figures
-------

=============================================  ===================  ===================  ===================  ===================
Figure                                         4017200, 1.125 GHz   403cec2, 1.125 GHz   4017200, 1.25 GHz    403cec2, 1.25 GHz
=============================================  ===================  ===================  ===================  ===================
period (ps)                                    889                  889                  800                  800
power at TT, workload (mW)                     50.71                50.45                55.97                55.76
setup slack, func, SS (ps)                     +24.9                +25.6                +23.7                +15.4
hold slack, func, FF (ps)                      +8.1                 +8.2                 +8.5                 +8.7
hold slack, shift, FF (ps)                     +8.1                 +8.2                 +8.5                 +8.7
setup slack, shift, SS (ns)                    +4.85                +4.88                +4.71                +4.64
port register skew, SS (ps)                    20.4                 8.4                  21.8                 11.6
clock pin slew, TT (ps)                        47.0                 29.0                 49.7                 28.0
insertion delay, SS and FF (views, ps)         196.1 and 124.0      184.7 and 117.2      187.4 and 119.0      185.0 and 116.1
synthesized cells                              56,213               56,213               57,921               57,921
placed cells, taps aside                       62,350               62,940               64,168               64,855
spare and tie cells                            0                    684                  0                    684
static IR drop, VDD and VSS                    0.65%, 0.68%         0.51%, 0.51%         1.19%, 0.99%         0.74%, 0.74%
coverage, lines and branches                   99.3%, 97.6%         99.3%, 97.6%         99.3%, 97.6%         99.3%, 97.6%
mutants caught, all and control                100%, 95%            100%, 95%            100%, 95%            100%, 95%
=============================================  ===================  ===================  ===================  ===================

The 1.25 GHz grade's worst setup path runs from ``u_requantizer.lane_q[11]`` to ``u_requantizer.level_ref_q[2]``, a carry chain of full adders whose capture flop is clocked earlier than its launch flop. Both leaves hang from the same tree net (``clknet_5_18__f_clk``), but the launch leaf's buffer is a ``BUFx8`` driving 26 flops (39.5 ps at SS) and the capture leaf's a ``BUFx16f`` driving 28 (25.1 ps, early), so the pair loses about 14 ps to skew before reconvergence pessimism gives 24 ps back. Release 1.2's worst path at 800 ps kept the 20 ps that the ECO stage's Vt step leaves, and this one was never slowed by the step.

Not covered
-----------

- Glitch power, since the activity comes from a run without cell delays.
- What a compiled SRAM draws on a disabled clock edge, and its timing at SS. Every SRAM figure rests on the kit's typical-only model.
- A change made through the spares. The spares were checked as placed and tied, and no metal-only change has been routed on this base yet.
- The workload and the bench run at 0.889 ns in every check but the 1.25 GHz grade's power, where ``+period_ns=0.8`` is passed. The netlist runs have no cell delays, so their period does not change what they check.
