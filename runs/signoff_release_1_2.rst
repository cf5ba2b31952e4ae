Sign-off and release of commit 4017200 (release 1.2)
====================================================

Commit 4017200 was cloned beside the project's locked files, with an empty build folder, and ``make -j 2 signoff SIGNOFF_OPTIONS=--record`` was run with an empty HOME. Each grade ran on four threads, side by side. For each grade it rebuilt the netlist, the layout, the GDS and the views, ran the whole sign-off and wrote its rows of runs/signoff.csv, then ran the project's own checks of that grade. It then compared the two grades' pins and constraints and ran the RTL checks once. It took 68 minutes. The largest memory in use on the machine, sampled every 20 s, was 26.5 GB, with a clock tree trial on four more threads beside it. ``signoff run signoff/NAME.toml -j 4 --release --out build/signoff_release/NAME`` then ran for each grade on the same build and checkout, side by side, in 47 minutes. ``make handoff`` then gathered both grades' views.

.. image:: signoff_release_1_2.png

.. image:: signoff_release_1_2_1250.png

The pictures, the first also doc/layout.png, are drawn from the routed DEF of each grade by ``scripts/layout_picture.py``. The routed DEF of each grade has the same MD5 sum as that of the working builds from which the figures of the specification and the integration notes were read (6a0e308a... for 1.125 GHz, 3344733d... for 1.25 GHz). The 1.125 GHz grade's placement DEF is that of release 1.1 (a445b9b6...).

Sign-off
--------

Both grades, in the order of the report::

    gonzales_fsc (1.125 GHz)                          gonzales_fsc_1250 (1.25 GHz)
    PASS  lock         3 of 3 items passed, 0 s       PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 1094 s  PASS  bench        15 of 15 items passed, 1255 s
    PASS  equiv        6 of 6 items passed, 641 s     PASS  equiv        6 of 6 items passed, 290 s
    PASS  slack        36 of 36 items passed, 1027 s  PASS  slack        36 of 36 items passed, 964 s
    PASS  power        3 of 3 items passed, 1429 s    PASS  power        3 of 3 items passed, 1808 s
    PASS  gatesim      24 of 24 items passed, 2231 s  PASS  gatesim      24 of 24 items passed, 2400 s
    PASS  drc          3 of 3 items passed, 2671 s    PASS  drc          3 of 3 items passed, 2693 s
    PASS  mutants      2 of 2 items passed, 2810 s    PASS  mutants      2 of 2 items passed, 2884 s
    PASS  goals        4 of 4 items passed, 0 s       PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS gonzales_fsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gonzales_fsc_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals checks::

    gonzales_fsc        power_mw 50.707 (at most 51)     bench_latency_cycles 20 (at most 24)   die_area_um2 26706 (at most 26710)
    gonzales_fsc_1250   power_mw 55.967 (at most 56.7)   bench_latency_cycles 20 (at most 20)   die_area_um2 26706 (at most 26710)

The project's own checks that ``make signoff`` runs after the command all passed on this build:

- each grade: the floorplan (52.81% and 53.64% over the L at the floorplan, 58.51% and 59.34% placed), scan shift through the 8 chains of the routed netlist, four-state reset on the RTL and the routed netlist, the broadcast trees (scan enable hold at FF +14.6 ps and +12.0 ps), the abstract, the views in both modes (every port within 1.55 ps and 1.66 ps), the sustained run on the routed netlist (bit-exact), latency on the routed netlist (20, 21, 37 and 520 cycles at delays 0, 1, 17 and 500) and the SLVT share (7,400 of 65,773 kit cells, 11.3%, and 8,686 of 67,591, 12.9%);
- both grades: the generated constraints match their source, and the abstracts' pins and the pin order are identical (124 abstract pins, 122 pins in the DEF);
- once, on the RTL: the RTL and design.json equal those of ef84b12, the sustained run, latency, the freeze check in all 12 scenarios (0 errors), the unit bench (6,360 lag sums checked, both limits reached), the proof of mutant 102, the SRAM clock check in all 12 scenarios (0 read mismatches), the four unit proofs against release 1.0 (8 proofs, exit 0) and the proof of the top with its units as black boxes (exit 0).

Release
-------

Each grade's release run compared every figure with the runs/signoff.csv that the first run had just written, and all 17 agreed. Nothing was pending.

::

    gonzales_fsc (1.125 GHz)                          gonzales_fsc_1250 (1.25 GHz)
    PASS  lock         3 of 3 items passed, 0 s       PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        36 of 36 items passed, 1150 s  PASS  slack        36 of 36 items passed, 1180 s
    PASS  bench        15 of 15 items passed, 1214 s  PASS  bench        15 of 15 items passed, 1540 s
    PASS  power        3 of 3 items passed, 1220 s    PASS  power        3 of 3 items passed, 1641 s
    PASS  clocks       10 of 10 items passed, 1679 s  PASS  clocks       10 of 10 items passed, 1644 s
    PASS  gatesim      24 of 24 items passed, 2242 s  PASS  gatesim      24 of 24 items passed, 2463 s
    PASS  drc          3 of 3 items passed, 2557 s    PASS  drc          3 of 3 items passed, 2591 s
    PASS  mutants      2 of 2 items passed, 2739 s    PASS  mutants      2 of 2 items passed, 2781 s
    PASS  goals        4 of 4 items passed, 0 s       PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s     PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gonzales_fsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gonzales_fsc_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff`` then wrote both folders, and its pin comparison found the two grades' pins identical. The two pin order files are byte for byte the same. The abstracts differ only in their obstructions.

Figures
-------

=============================================  ===================  ===================  ===================
Figure                                         ef84b12 (1.1)        4017200, 1.125 GHz   4017200, 1.25 GHz
=============================================  ===================  ===================  ===================
period (ps)                                    889                  889                  800
power at TT, workload (mW)                     50.71                50.71                55.97
setup slack, func, SS (ps)                     +24.9                +24.9                +23.7
hold slack, func, FF (ps)                      +8.1                 +8.1                 +8.5
hold slack, shift, FF (ps)                     +4.5                 +8.1                 +8.5
setup slack, shift, SS (ns)                    +4.87                +4.85                +4.71
port register skew, SS (ps)                    20.4                 20.4                 21.8
clock pin slew, TT (ps)                        47.0                 47.0                 49.7
insertion delay, SS and FF (views, ps)         196.1 and 124.0      196.1 and 124.0      187.4 and 119.0
synthesized cells                              56,213               56,213               57,921
placed cells, taps aside                       62,349               62,350               64,168
static IR drop, VDD and VSS                    0.65%, 0.68%         0.65%, 0.68%         1.19%, 0.99%
coverage, lines and branches                   99.3%, 97.6%         99.3%, 97.6%         99.3%, 97.6%
mutants caught, all and control                100%, 95%            100%, 95%            100%, 95%
=============================================  ===================  ===================  ===================

The 1.125 GHz grade differs from release 1.1 only by the ECO stage's shift hold repair, which added hold buffers on the scan enable and one placed cell.

Not covered
-----------

- Glitch power, since the activity comes from a run without cell delays.
- What a compiled SRAM draws on a disabled clock edge, and its timing at SS. Every SRAM figure rests on the kit's typical-only model.
- The workload and the bench run at 0.889 ns in every check but the 1.25 GHz grade's power, where ``+period_ns=0.8`` is passed. The netlist runs have no cell delays, so their period does not change what they check.
