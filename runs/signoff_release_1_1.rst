Sign-off and release of commit ef84b12 (release 1.1)
====================================================

Commit ef84b12 was cloned beside the project's locked files, with an empty build folder, and ``make signoff SIGNOFF_OPTIONS=--record`` was run on four threads. It rebuilt the netlist of the gated RTL, the layout with the Vt step at the ECO stage, the GDS and the views, ran the whole sign-off with the power goal, wrote runs/signoff.csv and then ran the project's own checks. It took 55 minutes. ``signoff run signoff/gonzales_fsc.toml -j 4 --release`` then ran on the same build and checkout in 42 minutes. Other runs shared the machine during both.

.. image:: signoff_release_1_1.png

The picture, also doc/layout.png, is drawn from the routed DEF of this build by ``make picture``. The placement and routed DEF have the same MD5 sums as those of the last trial build of runs/power_recovery.rst (a445b9b6... and 8f2fdc81...).

Sign-off
--------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  power        3 of 3 items passed, 856 s
    PASS  slack        36 of 36 items passed, 1060 s
    PASS  bench        15 of 15 items passed, 1465 s
    PASS  gatesim      24 of 24 items passed, 2301 s
    PASS  drc          3 of 3 items passed, 2533 s
    PASS  mutants      2 of 2 items passed, 2707 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gonzales_fsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals check holds the new goal::

    goals power_mw | 50.707 (at most 51)

The project's own checks that ``make signoff`` runs after the command all passed on this build: floorplan (52.81% over the L), scan shift through the 8 chains, four-state reset on the RTL and the routed netlist, the broadcast trees (scan enable hold at FF +4.1 ps), the abstract, the views in both modes (every port within 2.0 ps), the sustained run (0 mismatches on the RTL and the routed netlist), latency (20 cycles at zero delay, 21, 37 and 520 at delays 1, 17 and 500), the freeze check (0 errors), the unit bench, the proof of mutant 102, the SRAM clock check in all 12 scenarios (0 mismatches) and the SLVT share (7,400 of 65,772 kit cells, 11.3%).

Release
-------

The release run compared every figure with the runs/signoff.csv that the first run had just written, and all 17 agreed. Nothing was pending.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 727 s
    PASS  clocks       10 of 10 items passed, 1264 s
    PASS  bench        15 of 15 items passed, 1428 s
    PASS  power        3 of 3 items passed, 1509 s
    PASS  gatesim      24 of 24 items passed, 2086 s
    PASS  drc          3 of 3 items passed, 2340 s
    PASS  mutants      2 of 2 items passed, 2517 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gonzales_fsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

===========================================  ===================  ===================
Figure                                       cd533c3 (1.0)        ef84b12 (1.1)
===========================================  ===================  ===================
power at TT, workload (mW)                   56.81                50.71
setup slack, func, SS (ps)                   +29.8                +24.9
hold slack, func, FF (ps)                    +7.3                 +8.1
hold slack, shift, FF (ps)                   +7.3                 +4.5
setup slack, shift, SS (ns)                  +5.06                +4.87
port register skew, SS (ps)                  20.9                 20.4
clock pin slew, TT (ps)                      53.3                 47.0
insertion delay, SS and FF (views, ps)       184.3 and 116.4      196.1 and 124.0
synthesized cells                            56,181               56,213
placed cells, taps aside                     61,545               62,349
static IR drop, VDD and VSS                  0.54%, 0.67%         0.65%, 0.68%
coverage, lines and branches                 99.3%, 98.6%         99.3%, 97.6%
mutants caught, all and control              100%, 90%            100%, 95%
===========================================  ===================  ===================

The proofs of the changed units against release 1.0 (``make equiv_units``) were added after this commit and ran on a later commit with the same RTL (runs/power_recovery.rst).

Not covered
-----------

- Glitch power, since the activity comes from a run without cell delays.
- What a compiled SRAM draws on a disabled clock edge. The lag-sum SRAM's saving rests on the abstract model.
- The top's wiring of the units, which the unit proofs take as read.
