Gonzales-FSC release 1.5
========================

Release 1.5 adds the long-baseline derivative ``gonzales_fsc_deep``, the 1.125 GHz block with a delay buffer of 1,024 samples per antenna, so the programmed delay reaches 1,000 samples instead of 500. Each antenna's buffer is one ``fakeram_256x64`` holding four samples a word, in place of one ``fakeram7_256x32``. The derivative keeps the release L (206.064 x 129.6 um), the pins in the same places and order, the clock, the modes, the port budgets, the DELAY register's format and the latency of 20 cycles of release 1.3.1's 1.125 GHz grade, so it drops into the same place in the chip. It is a fresh implementation from its own synthesis, built by the same flow with ``DERIVATIVE=deep`` and signed off by ``signoff/gonzales_fsc_deep.toml``.

Release 1.5 also closes the frozen M1 item of release 1.3.1: each grade's sign-off now excepts by name exactly the nets whose M1 items its patch changes (runs/metal_eco.rst, Frozen M1 exception), and both grades, rebuilt in a clean checkout of commit 3a41f81, gave SIGNOFF PASS in their whole sign-off and in their release runs.

The figures below are from the sign-off of the derivative at commit 3a41f81 on its working build (runs/deep_trial.rst), with SIGNOFF PASS, and its release run (``signoff run --release``) at commit 600a9e1 on the same build, also SIGNOFF PASS, after two bench cases were added. The release procedure, a whole ``make signoff`` of all four configurations from a clean checkout of one commit followed by ``signoff run --release`` of each, has not been run, so release 1.5 is not yet released (Known limitations).

The change
----------

- RTL. ``rtl/gonzales_fsc.v`` takes the parameter ``DELAY_DEPTH``, 512 by default (the release) or 1024, and chooses the lanes' delay buffer with it: ``delay_buffer`` with its ``sram_256x32`` in the release, ``delay_buffer_deep`` with an ``sram_256x64`` in the derivative. ``rtl/delay_generator.v`` takes the clamp and the width of ``D`` from the same depth. ``rtl/gonzales_fsc_deep.v`` is the derivative's top, a wrapper with the block's ports that sets ``DELAY_DEPTH = 1024``. Every other RTL file is that of release 1.3.1 (commit 1fb057c), and ``make rtl_release_check`` proves the release's synthesized netlist of the parameterized top equal to that commit's RTL.
- Model and cases. The model takes the same depth (``Block(depth=1024)``). ``tests/gen_deep.py`` builds the derivative's cases with the release's generators at that depth, plus its own scenarios, its latency runs at 0, 1, 3, 4, 5, 17, 500, 999 and 1,000 samples and its sustained run with delays spread over 0 to 1,000 samples.
- Bench. ``tb/gonzales_fsc_deep_tb.sv`` runs the twelve tests of the release's bench on the derivative's cases, plays the five new scenarios (``small``, ``reach``, ``reach2``, ``early_step`` and ``rate_clamp``) after five of them, and measures the delay reach from each antenna's impulses (``FIGURE delay_reach_samples``).
- Flow. ``DERIVATIVE=deep`` gives the build folder ``build/gonzales_fsc_deep``, the design description ``designs/gonzales_fsc_deep.json`` and the derivative's row of the DERIVATIVE table in ``flow/settings.tcl``. The scripts find the SRAMs and units by their names in the block's own terms, so one set serves both.
- Release 1.3.1. ``make frozen_except`` generates each grade's list of changed nets, and ``make check_frozen_except`` holds the committed lists to the patch.

The buffer as built
-------------------

The buffer follows the specification's section Long-baseline derivative. Each SRAM writes one word in four cycles and reads in the free cycles only when a fill needs a word older than the one in the write register, so reads catch up after a step down. The newest samples reach the Farrow taps from the write register (the bypass) for delays up to 8 samples, which keeps the latency at 20 cycles. The clamp moves to 1,000 samples, with the tracker's correction added to the prediction before it. Each delay SRAM sits behind the clock gate of its wrapper and is clocked only in cycles with an access.

The design review (Long-baseline derivative review, rows DR1 to DR13) corrected the plan before the RTL was written: the generator's bits for 1,000 samples, positions 0 to ``D`` blanked after reset, reset clearing the fills in flight, the bound of 251 words, the rule for held words and the bound on the positions that a step blanks.

In the derivative's workload case the model gives the four delay SRAMs an access in 43.6% of the cycles (25.0% for ``ant0``, whose delay stays below 9 samples), and in 47.8% of the sustained run's cycles.

Trials
------

One floorplan, the release floorplan with the delay-buffer row widened from 0.29 W to 0.454 W, was judged at placement and at global route and then routed and signed off. Two earlier trials of the same floorplan ran on working trees before the final RTL, and only their summary figures remain (runs/deep_trial.rst).

===================================================  =====================  ============================
Figure                                               Release 1.3 base       Derivative trial 3
===================================================  =====================  ============================
synthesized cells and SRAMs over the L               52.81%                 63.73%
placed over the L                                    58.94%                 70.17%
densest region, placed                               delay row 66.9%        delay row 77.7%
global route, overflow at the end                    none                   none
setup WNS at SS after global route and repair        +14.9 ps               +19.1 ps
sign-off setup at SS                                 +25.6 ps               +23.8 ps
===================================================  =====================  ============================

Figures
-------

The release L column is the 1.125 GHz grade of release 1.3.1 from the release runs of commit 9e3f647 (runs/signoff_release_1_4.rst).

=====================================  ========================  ======================
Figure                                 Derivative, 1.125 GHz     Release L, 1.125 GHz
                                       (3a41f81)                 (release 1.3.1)
=====================================  ========================  ======================
die                                    26,706 um2                26,706 um2
delay reach                            1,000 samples             500 samples (clamp)
setup at SS with OCV                   +23.8 ps                  +25.6 ps
hold at FF, functional and shift       +9.5 ps and +9.0 ps       +8.3 ps and +8.3 ps
scan shift at 100 MHz, setup           +4.84 ns                  +4.88 ns
power at TT on the workload            44.04 mW                  50.48 mW
static IR drop, worst rail             0.59% (VSS)               0.51%
synthesized cells                      62,053                    56,305
latency                                20 cycles                 20 cycles
bench coverage, lines and branches     99.5%, 97.8% (600a9e1)    99.3%, 97.7%
mutants caught, all and control        96.7%, 95% (600a9e1)      100%, 95%
wire length                            297 mm                    277 mm
=====================================  ========================  ======================

Power by class
--------------

From the sign-off's per-instance power at TT on the workload run, split by ``scripts/power_breakdown.py --derivative deep``. The release L column is that of doc/release_1.4.rst (the release run of commit 484c46b).

=========================================  ==================  ==================
Class                                      Derivative (mW)     Release L (mW)
=========================================  ==================  ==================
flops                                      12.74               12.99
clock tree buffers and inverters           4.29                4.18
clock gates                                0.82                0.71
SRAM macros (Liberty)                      7.58                14.56
buffers and inverters off the clock tree   3.36                3.22
combinational                              7.75                7.31
spare cells and their ties                 0.001               0.017
SRAM adder of the limits (5 x 1.5 mW)      7.50                7.50
total                                      44.04               50.48
=========================================  ==================  ==================

The derivative draws 6.4 mW less, nearly all in the delay SRAMs, whose clock gates pass an edge only in cycles with an access. Lane 0's SRAM draws 0.90 mW and each of the others 1.66 mW, against the lag-sum SRAM's 1.70 mW, since ``ant0``'s delay stays in the bypass range in the workload case. The specification's estimate was a saving of about 6.9 mW. The combinational cells, the buffers and the 111 clock gates (91 in the release) add about 0.7 mW together, and the flops draw 0.25 mW less. Every SRAM figure rests on the kit's typical-only model and is an estimate.

Known limitations
-----------------

- Release 1.5 is not released: the whole ``make signoff`` of the four configurations from a clean checkout of one commit, ``--record``, and the ``--release`` runs have not been run, so the derivative's figures come from its working build. Its views folder was built by ``make DERIVATIVE=deep handoff_grade`` from that build, not by a whole ``make handoff``.
- The tracker's correction cannot carry a delay past 1,000 samples from 990, since the correction of one integration is bounded; the cases use 996.
- The rule for held words is kept as the review found it: a position whose word is still in flight to its slot is blanked, and the next position fetches the word again (design review, DR10).
- Tags run modulo 1,024 words, so a word 4,096 samples old can alias a current one in a slot. Only contrived commit sequences reach that, and no case does.
- The model and the RTL take the fill for position -1 from the write register; in every reachable case that is the word that position 0 takes.
- Two mutants of the derivative's draw survive the sign-off's check. Neither changes a port: mutant 4 is proved for the phase rotator and undecided for its readers, and mutant 98 is argued from the fill rule and not proved (runs/mutants.rst, Long-baseline derivative).
- The compact L of release 1.4 was rebuilt and signed off again at commit a41fad5 (``make OUTLINE=compact signoff_grade SIGNOFF_OPTIONS=--record`` and ``signoff run --release``, both SIGNOFF PASS, every recorded figure unchanged), in a checkout of its own and not with the other three from one commit.
- The limitations of release 1.3.1 remain for the RTL and the SRAM model (doc/release_1.3.1.rst).
