Whole sign-off from a clean checkout
====================================

Commit 4d7d7f0 was cloned into an empty folder with an empty build folder, and ``make signoff`` rebuilt the netlist, the layout, the GDS and the views and then ran the whole sign-off. The run took 45 minutes, with other runs sharing the machine. The layout came out identical to the first route (runs/route_first.rst): the same cell count, wire length and slacks.

Every check that judges the design passed. The verdict was SIGNOFF FAIL on one item, ``record``, because no whole run had been recorded in runs/signoff.csv yet. ``lock`` was N/A, since a clone outside the project's folder has no locked files beside it. ``make signoff`` stops at the failing verdict, so the project's own checks did not run after it in this run::

    PASS  slack        36 of 36 items passed, 956 s
    PASS  clocks       10 of 10 items passed, 1924 s
    PASS  routing      6 of 6 items passed, 1705 s
    PASS  drc          3 of 3 items passed, 2564 s
    PASS  mutants      2 of 2 items passed, 2698 s
    SIGNOFF FAIL gonzales_fsc (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

===========================================  ==============================================
Figure                                       Value
===========================================  ==============================================
setup slack, func, SS                        +30.9 ps
hold slack, func, FF                         +8.7 ps
setup slack, shift, SS                       +5.693 ns
clock skew / latency / slew                  31.7 ps / 206 ps / 43 ps
port skew                                    9.1 ps
synthesized / placed cells                   56,181 / 61,861
cell area, utilization with macros and taps  9,662 um2, 45.7%
router violations, DRC markers               0, 0 (25,252 in rules that stock blocks break)
IR drop                                      0.61%
power at TT (SRAMs)                          57.0 mW (23.5 mW)
coverage, lines / branches                   99.3% / 98.6%
mutants, all / control                       100% / 85%
===========================================  ==============================================

The notes that the run printed, which say what it left out: the SRAMs are black boxes in DRC and LVS, since the kit has no layout for them; ASAP7 has no LVS deck, so metal and vias were traced to the cells' pins and no device was extracted; DRC ran on 55 of the die's 273 windows; 1,025 of 34,672 compare points of the RTL check rest on 20,000 random cycles rather than a proof; one set of RC rules serves both corners; power leaves out glitches, and the SRAM power is the Liberty figure plus the specification's 1.5 mW each.
