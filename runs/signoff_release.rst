Sign-off and release of commit cd533c3
======================================

Commit cd533c3 was cloned beside the project's locked files, with an empty build folder, and ``make signoff SIGNOFF_OPTIONS=--record`` was run. It rebuilt the netlist, the layout, the GDS and the views, ran the whole sign-off, wrote runs/signoff.csv and then ran the project's own checks. It took 67 minutes on four threads, with CI and a proof run sharing the machine. ``signoff run signoff/gonzales_fsc.toml -j 4 --release`` then ran on the same build and checkout. This layout has the scan enable's port buffer, the four-size clock tree and the ECO stage, which found nothing to repair. The outline goal of the specification's limits is met. Its placement and routed DEF are bit for bit those of the trial build of commit dc06dd4.

.. image:: signoff_release.png

The picture, also doc/layout.png, is drawn from the routed DEF by ``flow/picture.tcl`` at a width of 600 pixels, with the supply nets hidden.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 813 s
    PASS  clocks       10 of 10 items passed, 1417 s
    PASS  bench        13 of 13 items passed, 1580 s
    PASS  ir           2 of 2 items passed, 1896 s
    PASS  gatesim      20 of 20 items passed, 2360 s
    PASS  drc          3 of 3 items passed, 2913 s
    PASS  mutants      2 of 2 items passed, 3085 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gonzales_fsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The N/A checks are N/A because nothing is frozen, the kit has no antenna rules, no view is committed to be rebuilt, the block has no hardened sub-block, the project lists no fault, and a recording run writes its figures instead of comparing them.

Release
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 1244 s
    PASS  bench        13 of 13 items passed, 1726 s
    PASS  gatesim      20 of 20 items passed, 2407 s
    PASS  drc          3 of 3 items passed, 2845 s
    PASS  mutants      2 of 2 items passed, 3001 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gonzales_fsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run took 50 minutes. It compared every figure with the runs/signoff.csv that the first run had just written, and all 17 agreed. Nothing was pending, and the pending list is empty.

Figures
-------

===========================================  ===================  ===================
Figure                                       d934e9a              cd533c3
===========================================  ===================  ===================
setup slack, func, SS (ps)                   +30.9                +29.8
hold slack, FF (ps)                          +8.7                 +7.3
setup slack, shift, SS (ns)                  +5.69                +5.06
hold, shift, scan enable at FF (ps)          not timed            +8.8
mean register arrival, SS (ps)               206.9 (views)        190.8 (sign-off)
insertion delay, SS and FF (views, ps)       206.9 and 123        184.3 and 116.4
port register skew, SS (ps)                  9                    20.9
clock pin slew, TT (ps)                      43                   53.3
die area (um2)                               26,706               26,706
cell area (um2)                              9,662                9,640
wire length (um)                             270,911              270,811
power at TT, workload (mW)                   57.0                 56.8
IR drop, VDD and VSS                         0.61%                0.54% and 0.67%
timed endpoints                              46,516               58,039
exceptions                                   2                    1
===========================================  ===================  ===================

The shift mode now times the scan enable and every capture path against the shift clock, which adds 11,523 endpoints and removes the case analysis that held ``scan_en`` at 1. The smallest hold slack at FF (+7.3 ps) lies on a scan link from the configuration parser into a delay generator, in both modes.

The project's own checks
------------------------

Each ran from ``make signoff`` on the same build and passed:

- floorplan (``make check_floorplan``): 52.84% over the L from the synthesized cells and SRAMs, 58.57% once placed, chains of 1,433 to 1,434 flops.
- scan shift (``make scan_sim``): eight chains of the routed netlist, 1,498 to 1,499 bits each, none wrong or unknown.
- four-state reset (``make xcheck``): the RTL and the routed netlist over 11,630 edges, no unknown control output after reset.
- enable and broadcast trees (``make broadcast_report``): eight trees, scan enable +5,060.6 ps setup at SS and +8.8 ps hold at FF in the shift mode (table in doc/integration.rst).
- abstract (``make check_abstract``): no obstruction or pin in the notch, none on M8 or M9, every layout shape covered on its layer.
- timing views (``make check_views``): every port figure within 1.2 ps of flat timing at SS and within 0.9 ps at FF.
- sustained run (``make sustained``): 24 integrations, 1,152 lag sums and 167,569 output samples, 0 mismatches on the RTL and on the routed netlist.
- latency (``make latency``): 20, 21, 37 and 520 cycles at delays 0, 1, 17 and 500, on the RTL and on the routed netlist.
- freeze (``make freeze_check``): the ten scenarios on the RTL, 0 freeze errors.
- SLVT share: 7,273 of 64,968 kit cells of the routed netlist, 11.2%.

The unit bench of the lag accumulator and the mutant proofs (``make unit``, ``make mutants``) were added to ``make signoff`` after this commit. They do not depend on the layout, and they were run on commit 33d2488 (``make unit mutants``, exit 0). The unit bench checked 6,360 sums and ended with ``LAG SUMS PASS``, and all six proofs ended ``EQUIVALENT (exit 0)``.

What this run does not cover
----------------------------

- The SRAMs are black boxes in DRC and LVS and have typical-only timing and power, so every figure through them is an estimate.
- ASAP7 has no LVS deck: sign-off traced metal and vias to the cells' pins and extracted no device.
- DRC ran on 55 of the die's 273 windows, and 25,430 markers in 13 rules that stock blocks break too were not judged.
- 1,026 of 34,672 compare points of the RTL check rest on 20,000 random cycles.
- The sign-off's mutant check still lists mutants 96 and 102 as survivors. The project's proofs settle them unit by unit (runs/mutants.rst).
