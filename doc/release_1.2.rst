Gonzales-FSC release 1.2
========================

Release 1.2 adds a 1.25 GHz speed grade (800 ps) to the 1.125 GHz block of release 1.1, for the same position in the chip. Both grades are built from the same RTL, which is that of release 1.1, by the same flow, and have the same outline, pins and pin order, five SRAMs, port budgets, scan shift at 100 MHz and latency of 20 cycles. They are built from commit 4017200, whose whole sign-off of both grades (``make -j 2 signoff`` in a clean checkout) and release runs (``signoff run --release`` of each grade) gave SIGNOFF PASS (runs/signoff_release_1_2.rst). Later commits add the documents and records and change no RTL, constraint or layout script.

What changed
------------

- A second speed grade. ``GRADE=1250`` on the make command line builds the 1.25 GHz grade in ``build/gonzales_fsc_1250`` from ``constraints/gonzales_fsc_1250_func.sdc``, which is generated from the 1.125 GHz constraints with only the period changed, and signs it off with ``signoff/gonzales_fsc_1250.toml``. Its goal is at most 56.7 mW, the 1.125 GHz grade's 51.0 mW at the same energy per combined sample. ``make signoff``, ``make ci`` and ``make handoff`` run both grades.
- No RTL change. The release 1.1 RTL met 800 ps at placement in every stage, once synthesis aimed at 800 ps (runs/speed_grade_trial.rst). The plan's candidate restructures stay in the specification, untaken, and ``make rtl_release_check`` holds the RTL to that of release 1.1.
- The core box is fixed in the settings at the size that release 1.0's netlist gave, so that the outline no longer follows the netlist. The 1.125 GHz grade places bit for bit as in release 1.1.
- The ECO stage repairs shift hold to 6 ps instead of 1 ps. This adds hold buffers on the scan enable in both grades, so the 1.125 GHz grade's routed layout differs from that of release 1.1.
- The timing views' library names carry the grade (``gonzales_fsc_1250_ss`` and so on), and each grade's hand-off folder holds its scan chains.
- New checks: ``make check_grade_pins`` (both grades' abstract pins and pin order identical), ``make check_grade_sdc`` (the generated constraints), ``make rtl_release_check``, ``make equiv_top`` (the top's wiring of the units proved equal to release 1.0 with the units as black boxes) and ``make path_report`` (paths by unit and pipeline stage).

Figures
-------

From the release run of commit 4017200:

=====================================  ===================  ===================
Figure                                 1.125 GHz            1.25 GHz
=====================================  ===================  ===================
setup slack at SS with OCV             +24.9 ps             +23.7 ps
hold slack at FF, both modes           +8.1 ps              +8.5 ps
scan enable hold at FF                 +14.6 ps             +12.0 ps
power at TT on the workload            50.71 mW             55.97 mW
power goal                             51.0 mW              56.7 mW
synthesized cells                      56,213               57,921
placed cells, taps aside               62,350               64,168
SLVT share of the routed netlist       11.3%                12.9%
clock insertion delay, SS and FF       196.1 ps, 124.0 ps   187.4 ps, 119.0 ps
static IR drop, VDD and VSS            0.65%, 0.68%         1.19%, 0.99%
die area                               26,706 um2           26,706 um2
latency                                20 cycles, 17.8 ns   20 cycles, 16.0 ns
=====================================  ===================  ===================

Power by class
--------------

The sign-off's per-instance power at TT on the workload run, split by ``scripts/power_breakdown.py``:

========================================  ===========  ===========
Class                                     1.125 (mW)   1.25 (mW)
========================================  ===========  ===========
flops                                     12.98        14.60
clock tree buffers and inverters          4.37         5.09
clock gates                               0.71         0.67
SRAM macros (Liberty)                     14.56        16.08
buffers and inverters off the clock tree  3.30         3.64
combinational                             7.30         8.39
SRAM adder of the limits (5 x 1.5 mW)     7.50         7.50
total                                     50.71        55.97
========================================  ===========  ===========

Of the 1.25 GHz grade's 48.5 mW of instance power, 47.7 mW is dynamic. The 1.125 GHz grade's dynamic power scaled by 1.25 / 1.125 gives 47.2 mW. The other 0.5 mW comes from the 800 ps netlist's larger and faster cells and from fewer flops kept at RVT by the ECO stage's Vt step (9,594 against 10,175), which together drew 0.48 mW more than release 1.1 at 889 ps in the trial (runs/speed_grade_trial.rst).

Views delivered
---------------

``make handoff`` gathers each grade's files in its own folder, ``build/gonzales_fsc/handoff/`` and ``build/gonzales_fsc_1250/handoff/``: GDS, LEF abstract, functional and shift Liberty views at SS and FF, routed netlist, SPEF, DEF, both SDCs, the pin order and the scan chains. The integration notes say which grade's views go with which chip clock and give each grade's figures.

Known limitations
-----------------

- The 1.25 GHz grade's setup slack is mostly the 20 ps that the Vt step keeps on the paths that it slows. The logic's own headroom at 800 ps is about 10 ps at placement in the Farrow coefficient adds and the division by six.
- The power margins are 0.29 mW and 0.73 mW under the goals, and 23.6 mW of the 1.25 GHz grade's power rests on the kit's SRAM models, as does every SRAM figure.
- The two grades have different scan chains and netlists, so test patterns are per grade. The cell name is the same, so only the views' library names and the constraints' period tell the grades apart.
- In the 1.25 GHz grade the delay SRAM of ``g_lane[1]`` is clocked about 60 ps ahead of the registers at SS, because the tree stage hangs it on an upper-level clock net, and that of ``g_lane[2]`` shares a leaf with 22 flops. Both meet timing. In the 1.125 GHz grade the four delay SRAMs are clocked 14 to 21 ps after the registers.
- The proofs against release 1.0 are unit by unit and for the top with the units as black boxes, with ``scan_en`` at 0. No single proof covers the whole design, and release 1.2 adds none because its RTL is that of release 1.1.
- The timing views carry the block's OCV, so the top must time the block without a derate of its own. The shift views time capture at the shift period only.
- The placer does not follow the plan's regions. The sign-off's mutant check lists mutant 102 as a survivor, which ``make mutants`` proves equivalent.
