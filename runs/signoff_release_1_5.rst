Sign-off and release of commit 070029f (release 1.5)
====================================================

Commit 070029f was cloned beside the project's locked files, with an empty build folder, and ``make -j 2 signoff SIGNOFF_OPTIONS=--record`` was run. For each of the four configurations (the 1.125 GHz and 1.25 GHz grades in the release L, the compact L and the long-baseline derivative) it synthesized the RTL, ran every stage of the flow on four threads, ran the whole sign-off with ``--record``, which wrote the figures of runs/signoff.csv, and then the project's own checks. Two configurations ran side by side at a time, the grades first. Last it compared the grades' constraints and pins, the compact pin order and the derivative's pins with the 1.125 GHz grade's, and ran the RTL checks once. It ended after 86 minutes with every goal met. ``signoff run signoff/NAME.toml -j 3 --release --out build/signoff_release/NAME`` then ran for each configuration on the same build and checkout, up to three at a time, the grades' two started while the derivative's project checks were still running. ``make handoff`` then gathered the four folders of views.

The run took ``-j 2`` rather than ``-j 4``: four trial sign-offs of the same layouts side by side on this machine, with other simulations running, had the 1.125 GHz grade's killed by the kernel's out-of-memory handler after 14 minutes, and the other three passed.

.. image:: ../doc/layout.png

.. image:: signoff_release_1_5_1250.png

The 1.125 GHz grade (top, also doc/layout.png) and the 1.25 GHz grade (bottom) in the release L, drawn from the routed DEFs by ``scripts/layout_picture.py``. The compact L and the derivative are doc/layout_compact.png and doc/layout_deep.png.

Routed layouts
--------------

==========================  ======================================  =====================================================
Configuration               MD5 of the routed DEF                   Same as
==========================  ======================================  =====================================================
release L, 1.125 GHz        ``b132c101e59f9ed45c6b23260d9a25e7``    the layout of the working tree of commit 070029f
release L, 1.25 GHz         ``77658efdd14678514bad2f05ad61dd97``    the same
compact L, 1.125 GHz        ``6c467cfb10f43e29e9d21d1971cdf011``    the same
derivative, 1.125 GHz       ``63b3cb8990958878f3c6f57be1641106``    the same
==========================  ======================================  =====================================================

Each routed DEF is bit for bit that of the layout built on the working tree before the commit, at the same thread count, so the figures of doc/integration.rst, which were read from those builds, are those of these layouts.

Sign-off
--------

Status, items passed and the time at which each check ended, from each report (build/signoff/NAME/report.json)::

    check        1.125 GHz                 1.25 GHz                  compact L                 derivative
    lock         PASS 3/3, 0 s             PASS 3/3, 0 s             PASS 3/3, 0 s             PASS 3/3, 0 s
    design       PASS 14/14, 55 s          PASS 14/14, 57 s          PASS 14/14, 40 s          PASS 14/14, 48 s
    bench        PASS 15/15, 626 s         PASS 15/15, 697 s         PASS 15/15, 748 s         PASS 15/15, 766 s
    coverage     PASS 3/3, 707 s           PASS 3/3, 758 s           PASS 3/3, 929 s           PASS 3/3, 1153 s
    mutants      PASS 2/2, 1593 s          PASS 2/2, 1557 s          PASS 2/2, 1499 s          PASS 2/2, 1807 s
    gatesim      PASS 24/24, 1454 s        PASS 24/24, 1386 s        PASS 24/24, 1247 s        PASS 24/24, 1552 s
    equiv        PASS 6/6, 202 s           PASS 6/6, 190 s           PASS 6/6, 568 s           PASS 6/6, 320 s
    rtl          PASS 7/7, 806 s           PASS 7/7, 764 s           PASS 7/7, 828 s           PASS 7/7, 836 s
    crossings    PASS 4/4, 147 s           PASS 4/4, 663 s           PASS 4/4, 175 s           PASS 4/4, 170 s
    placement    PASS 4/4, 193 s           PASS 4/4, 36 s            PASS 4/4, 32 s            PASS 4/4, 35 s
    routing      PASS 6/6, 794 s           PASS 6/6, 577 s           PASS 6/6, 716 s           PASS 6/6, 616 s
    power        PASS 3/3, 912 s           PASS 3/3, 966 s           PASS 3/3, 873 s           PASS 3/3, 1073 s
    ir           PASS 2/2, 1132 s          PASS 2/2, 1142 s          PASS 2/2, 1019 s          PASS 2/2, 1311 s
    drc          PASS 3/3, 1462 s          PASS 3/3, 1437 s          PASS 3/3, 1371 s          PASS 3/3, 1603 s
    lvs          PASS 7/7, 208 s           PASS 7/7, 257 s           PASS 7/7, 242 s           PASS 7/7, 242 s
    slack        PASS 36/36, 535 s         PASS 36/36, 569 s         PASS 36/36, 695 s         PASS 36/36, 604 s
    clocks       PASS 10/10, 996 s         PASS 10/10, 899 s         PASS 10/10, 973 s         PASS 10/10, 1042 s
    goals        PASS 4/4, 0 s             PASS 4/4, 0 s             PASS 4/4, 0 s             PASS 5/5, 0 s
    SIGNOFF PASS gonzales_fsc_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gonzales_fsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gonzales_fsc_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gonzales_fsc_deep: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks not shown (size, structure, macros, grid, parasitics, corners, electrical, sdc, constrained, exceptions) passed in all four. ``record`` is not applicable with ``--record``: it wrote 15 figures of each configuration to runs/signoff.csv and compared none. The goals::

    gonzales_fsc          bench_samples_per_cycle 1 (at least 1)  bench_latency_cycles 20 (at most 24)  die_area_um2 26706 (at most 26710)  power_mw 50.935 (at most 51)
    gonzales_fsc_1250     bench_samples_per_cycle 1 (at least 1)  bench_latency_cycles 20 (at most 20)  die_area_um2 26706 (at most 26710)  power_mw 56.566 (at most 56.7)
    gonzales_fsc_compact  bench_samples_per_cycle 1 (at least 1)  bench_latency_cycles 20 (at most 20)  die_area_um2 22633 (at most 22700)  power_mw 50.547 (at most 51)
    gonzales_fsc_deep     bench_samples_per_cycle 1 (at least 1)  bench_latency_cycles 20 (at most 20)  die_area_um2 26706 (at most 26710)  bench_delay_reach_samples 1000 (at least 1000)  power_mw 44.485 (at most 51)

===================================  ============  ============  ============  ============
Figure                               1.125 GHz     1.25 GHz      compact L     derivative
===================================  ============  ============  ============  ============
setup at SS, functional (ps)         +11.7         +14.9         +23.9         +26.5
hold at FF, functional (ps)          +8.7          +8.1          +8.6          +9.1
hold at FF, shift (ps)               +6.9          +8.1          +8.6          +7.8
setup at SS, shift (ns)              +4.76         +4.99         +4.99         +5.03
power at TT, workload (mW)           50.94         56.57         50.55         44.49
static IR drop, VDD and VSS (%)      0.49, 0.56    0.59, 0.63    0.51, 0.55    0.69, 0.64
synthesized cells                    56,645        58,190        56,645        61,816
placed cells                         63,520        65,385        63,377        69,724
wire length (mm)                     280           281           257           300
lines and branches covered (%)       99.3, 97.7    99.3, 97.7    99.3, 97.7    99.5, 97.8
mutants caught, all and control (%)  100, 95       100, 95       100, 95       93.3, 95
===================================  ============  ============  ============  ============

Project checks
--------------

Each configuration's ``make signoff_grade`` then ran, on its routed layout, and every one passed: the floorplan and spare cell checks (684 spares in each, none used), scan shift through every chain, the four-state reset on the RTL and the netlist, the broadcast report, the abstract, the views against flat timing (every port figure within 2.0 ps, in all 16 comparisons), the hand-off constraints (all 16 files load in sta and agree with their views sessions within 1.0 ps), the sustained run, latency at every listed delay (20 + ``D`` cycles), the 15 saturation cases and the ``stale_window`` case on the routed netlist, and the SLVT count (9.8%, 13.7%, 10.0% and 10.9% of the routed netlists). The derivative also ran its cases' check (72 files equal the model's) and its sustained, latency and saturation runs on the RTL. Then::

    grade_sdc: constraints/gonzales_fsc_1250_func.sdc matches constraints/gonzales_fsc_func.sdc at 800 ps
    check_grade_pins: the pins of build/gonzales_fsc, build/gonzales_fsc_1250 are identical
    check_grade_pins: the pin order of build/gonzales_fsc, build/gonzales_fsc_compact is identical
    check_grade_pins: the pins of build/gonzales_fsc, build/gonzales_fsc_deep are identical
    rtl_release_check: 20 RTL files and the design list equal those of 1fb057c
    equiv_release_rtl: build/gonzales_fsc_compact/synth.v of the working RTL equals the RTL of 1fb057c with the working rtl/delay_buffer.v
    check_cases_window: the 4 files of tests/cases_window equal the model's
    mutant_102: the configuration parser and lag accumulator equal the unchanged ones from reset

with the ``stale_window`` case, the sustained run, latency, saturation cases, freeze check (0 errors in every run), unit bench and SRAM clock check on the RTL passing.

Release runs
------------

Each release run gave SIGNOFF PASS with nothing open, every figure equal to its sign-off run's but the bench's simulation time (``rtl_simulation_s``)::

    SIGNOFF PASS gonzales_fsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gonzales_fsc_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gonzales_fsc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gonzales_fsc_deep: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The runs took 35 minutes (1.125 GHz), 36 (1.25 GHz), 32 (compact L) and 39 (derivative), up to four side by side at three threads each. The 29th check passed is ``record``, which compares the figures with runs/signoff.csv in a release run.

Hand-off
--------

``make handoff`` ended with exit 0 and wrote the four folders (``build/gonzales_fsc/handoff``, ``build/gonzales_fsc_1250/handoff``, ``build/gonzales_fsc_compact/handoff``, ``build/gonzales_fsc_deep/handoff``), fifteen files each: GDS, LEF, DEF, SPEF, routed netlist, Liberty at SS and FF for both modes, the hand-off constraints of both modes at SS and FF, the pin order and the scan chains. Its pin checks found the grades' pins identical, the compact pin order identical to the release L's and the derivative's pins identical to the 1.125 GHz grade's. Each hand-off constraints file names its reference pin once, for example the 1.125 GHz grade's functional file at SS::

    # gonzales_fsc func constraints at SS: gonzales_fsc_func.sdc with the reference pin of
    # the port budgets as the views stage resolved it on the routed layout at this corner.
    # Set clock_tree_built to 1 before reading, so that the clock is propagated.
    ...
    set outside {-clock clk -reference_pin {u_tracker.u_cordic.y_step[10]$_DFFE_PP_/CLK}}

and the two modes of one corner name the same pin, so the sixteen files name eight pins.
