Sign-off pass
=============

Commit d934e9a was cloned beside the project's locked files, with an empty build folder, and ``make signoff SIGNOFF_OPTIONS=--record`` was run. It rebuilt the netlist, the layout, the GDS and the views, ran the whole sign-off and wrote runs/signoff.csv. The run took 50 minutes with other runs sharing the machine. The layout is the one of the earlier clean run (runs/signoff_clean.rst), and the verdict is a pass::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  gatesim      20 of 20 items passed, 2078 s
    PASS  drc          3 of 3 items passed, 2356 s
    PASS  mutants      2 of 2 items passed, 2542 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gonzales_fsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The N/A checks are N/A for these reasons: nothing is frozen yet, the kit has no antenna rules, no view is committed to be rebuilt, the block has no hardened sub-block, no project fault is listed, and ``record`` writes the figures on a recording run instead of comparing them.

The project's own checks
------------------------

``make signoff`` runs the project's own checks after the sign-off command. In this run they stopped at the first, because the floorplan check was given the placed netlist, which ``make signoff`` does not write, instead of the synthesized one against which the plan states its utilization. With that fixed in the Makefile (commit 3457ba3), they were run on the same build:

- floorplan (``make check_floorplan``): 52.84% over the L from the synthesized cells and SRAMs, macros and pins as planned, chains of 1,433 to 1,434 flops. Pass.
- scan shift (``make scan_sim``): the eight chains of the routed netlist, 1,498 to 1,499 bits each, none wrong or unknown. Pass.
- four-state reset (``make xcheck``): the RTL and the routed netlist over 11,630 edges, no unknown control output after reset. Pass.
- SLVT share: 7,337 of 65,284 kit cells of the routed netlist, 11.2%. Pass.
- clock report (views stage): insertion delay 206.9 ps at SS, register skew with OCV 62.6 ps.
- broadcast trees (``make broadcast_report``): below.

The broadcast trees of the lag correlator on the routed layout, with extracted parasitics::

    tree                  sources  sinks levels  fanout  slack (ps)
    freeze to gates             8     48      0       7       596.7
    freeze to products          8    693      2      59        56.1
    antenna sample             32    778      2      23        35.1
    reference stages          192   1135      3       6        30.7

The freeze reaches the 48 clock gates of the lag cells straight from its eight row copies. The copies that zero the products on a dump fan out to 693 pins through two buffer levels, and the worst of all four trees leaves 30.7 ps.

What this pass does not cover
-----------------------------

- The SRAMs are black boxes in DRC and LVS and have typical-only timing and power, so every figure through them is an estimate.
- ASAP7 has no LVS deck: sign-off traced metal and vias to the cells' pins and extracted no device.
- DRC ran on 55 of the die's 273 windows.
- 1,025 of 34,672 compare points of the RTL check rest on 20,000 random cycles.
- The 32-bit lag-sum saturation is not simulated, since it needs over 10^8 samples.
- Two control mutants survive (96 and 102). A reading of the RTL finds that neither can change an output, but the sign-off's proof did not finish, so they remain listed as survivors.
- The scan enable can reach a scan flop without a buffer when a flop lands next to its pin, which the finish stage then stops on (runs/placement_regions.rst). The free placement of this run does not hit it.
