Gonzales-FSC release 1.5
========================

Release 1.5 has four configurations, laid out afresh from one RTL at commit 070029f by one flow: the two speed grades in the release L, the compact L of release 1.4 and the long-baseline derivative ``gonzales_fsc_deep``. It brings four changes:

- The long-baseline derivative, the 1.125 GHz block with a delay buffer of 1,024 samples per antenna, so the programmed delay reaches 1,000 samples instead of 500. Each antenna's buffer is one ``fakeram_256x64`` holding four samples a word, in place of one ``fakeram7_256x32``. It keeps the release L (206.064 x 129.6 um), the pins in the same places and order, the clock, the modes, the port budgets, the DELAY register's format and the latency of 20 cycles of the 1.125 GHz grade, so it drops into the same place in the chip. It is built with ``DERIVATIVE=deep`` and signed off by ``signoff/gonzales_fsc_deep.toml``.
- The delay buffers of every configuration empty a window slot when the SRAM writes the word 256 words after the slot's own (interface note, Delay buffer and tap check; design review, DR14). Before, a slot whose residue was not read again kept its word and its 10-bit tag, and a tap in the word 1,024 words later, which has the same tag, passed the tap check with the old samples (in the derivative the stale slot also counted as held, so the word was never fetched). Only commit sequences that keep one residue unread for 1,024 words reach this, and no delay in force up to 500 (1,000) samples meets an emptied word, so the change shows only where the old block sent wrong data: those positions are now blanked.
- The hand-off constraints are written per mode and corner with the port budgets' reference pin resolved on the routed layout, so they read without the sign-off installation's Tcl (doc/integration.rst, Views).
- Both speed grades are full layouts of the RTL, like the compact L and the derivative, with new masks on every layer, fresh spare cells and every register on the scan chains. They replace the metal-only change of release 1.3.1 on the base of release 1.3, which is rebuilt from its own commit (3a41f81).

Every figure below is from the whole sign-off of commit 070029f in a clean checkout with an empty build folder (``make -j 2 signoff SIGNOFF_OPTIONS=--record``), and the release runs (``signoff run --release``) of each configuration on the same build. The run record is runs/signoff_release_1_5.rst.

The change
----------

- RTL. ``rtl/gonzales_fsc.v`` takes the parameter ``DELAY_DEPTH``, 512 by default (the release) or 1024, and chooses the lanes' delay buffer with it: ``delay_buffer`` with its ``sram_256x32`` in the release, ``delay_buffer_deep`` with an ``sram_256x64`` in the derivative. ``rtl/delay_generator.v`` takes the clamp and the width of ``D`` from the same depth. ``rtl/gonzales_fsc_deep.v`` is the derivative's top, a wrapper with the block's ports that sets ``DELAY_DEPTH = 1024``. Both delay buffers compare, in the cycle before each SRAM write, the tag of the slot of the written word's residue with the written word less 256, and a register, ``write_empties``, clears that slot's valid bit at the write (one 10-bit compare and one register per lane, 39 to 41 cells). Every other RTL file is that of release 1.3.1 (commit 1fb057c), and ``make rtl_release_check`` proves the release's synthesized netlist of the working RTL equal to that commit's RTL with the working delay buffer.
- Model and cases. The model takes the same depth (``Block(depth=1024)``) and empties slots by the same rule. ``tests/cases``, made again by the locked generator with the mended model, is unchanged. ``tests/gen_deep.py`` builds the derivative's cases with the release's generators at that depth, plus its own scenarios, its latency runs at 0, 1, 3, 4, 5, 17, 500, 999 and 1,000 samples and its sustained run with delays spread over 0 to 1,000 samples. ``tests/gen_window.py`` builds the release's ``stale_window`` case (tests/cases_window) and ``tests/gen_deep.py`` the derivative's.
- Bench. ``tb/gonzales_fsc_deep_tb.sv`` runs the twelve tests of the release's bench on the derivative's cases, plays the six new scenarios (``small``, ``reach``, ``reach2``, ``early_step``, ``rate_clamp`` and ``stale_window``) after six of them, and measures the delay reach from each antenna's impulses (``FIGURE delay_reach_samples``). The locked release bench takes twelve runs in the sign-off, so its ``stale_window`` case runs in ``make window_rtl`` (CI and ``make rtl_checks``) and ``make window_netlist`` (each configuration's ``make signoff_grade``). Both ``stale_window`` cases failed on the RTL before the mend, at the positions whose taps lie in the aliased word (2,787 in the release, 4,684 in the derivative), and pass on the mended RTL and on every routed netlist.
- Flow. ``DERIVATIVE=deep`` gives the build folder ``build/gonzales_fsc_deep``, the design description ``designs/gonzales_fsc_deep.json`` and the derivative's row of the DERIVATIVE table in ``flow/settings.tcl``. The views stage writes the hand-off constraints, and ``make check_handoff_sdc`` reads them in OpenROAD's sta. The ECO stage now repairs whenever an end misses its margin; before, it skipped the repair when no slack was negative, which left a shift hold of +1.02 ps at FF under its 6 ps margin in a trial of the 1.25 GHz grade.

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

From the sign-off runs of commit 070029f (runs/signoff_release_1_5.rst).

=====================================  ============  ============  ============  ============
Figure                                 1.125 GHz,    1.25 GHz,     1.125 GHz,    derivative
                                       release L     release L     compact L
=====================================  ============  ============  ============  ============
die (um2)                              26,706        26,706        22,633        26,706
delay reach (samples)                  500 (clamp)   500 (clamp)   500 (clamp)   1,000
setup at SS with OCV (ps)              +11.7         +14.9         +23.9         +26.5
hold at FF, functional and shift (ps)  +8.7, +6.9    +8.1, +8.1    +8.6, +8.6    +9.1, +7.8
scan shift at 100 MHz, setup (ns)      +4.76         +4.99         +4.99         +5.03
power at TT on the workload (mW)       50.94         56.57         50.55         44.49
power goal (mW)                        51.0          56.7          51.0          51.0
static IR drop, worst rail             0.56% (VSS)   0.63% (VSS)   0.55% (VSS)   0.69% (VDD)
synthesized cells                      56,645        58,190        56,645        61,816
latency (cycles)                       20            20            20            20
bench coverage, lines and branches     99.3%, 97.7%  99.3%, 97.7%  99.3%, 97.7%  99.5%, 97.8%
mutants caught, all and control        100%, 95%     100%, 95%     100%, 95%     93.3%, 95%
wire length (mm)                       280           281           257           300
=====================================  ============  ============  ============  ============

Against release 1.3.1 (runs/signoff_release_1_4.rst), the 1.125 GHz grade in the release L has 13.9 ps less setup slack (+11.7 ps against +25.6 ps) and draws 0.46 mW more (50.94 mW against 50.48 mW), and the 1.25 GHz grade 0.5 ps less and 0.78 mW more. Both are new placements of the RTL with the flow's settings unchanged.

Power by class
--------------

From the sign-off's per-instance power at TT on the workload run of commit 070029f, split by ``scripts/power_breakdown.py``.

=========================================  ==================  ==================
Class                                      Derivative (mW)     Release L (mW)
=========================================  ==================  ==================
flops                                      12.88               12.87
clock tree buffers and inverters           4.58                4.76
clock gates                                0.79                0.59
SRAM macros (Liberty)                      7.57                14.55
buffers and inverters off the clock tree   3.32                3.29
combinational                              7.84                7.39
spare cells and their ties                 0.001               0.001
SRAM adder of the limits (5 x 1.5 mW)      7.50                7.50
total                                      44.49               50.94
=========================================  ==================  ==================

The derivative draws 6.45 mW less than the 1.125 GHz grade in the release L, nearly all in the delay SRAMs, whose clock gates pass an edge only in cycles with an access. The combinational cells, the buffers and the 111 clock gates (91 in the release) add about 0.7 mW together, and the clock tree draws 0.18 mW less. Every SRAM figure rests on the kit's typical-only model and is an estimate.

Known limitations
-----------------

- The margins are thin in places. The 1.125 GHz grade in the release L has +11.7 ps of setup at SS, against +25.6 ps in release 1.3.1, the scan enable's hold at FF is +6.3 ps, and its power is 50.94 mW against the goal of 51.0 mW. The 1.25 GHz grade draws 56.57 mW against 56.7 mW. Each layout is the flow's first of this RTL, and none was tuned.
- The tracker's correction cannot carry a delay past 1,000 samples from 990, since the correction of one integration is bounded; the cases use 996.
- The rule for held words is kept as the review found it: a position whose word is still in flight to its slot is blanked, and the next position fetches the word again (design review, DR10).
- The model and the RTL take the fill for position -1 from the write register; in every reachable case that is the word that position 0 takes.
- Three mutants of the derivative's draw survive the sign-off's check, and none changes a port: mutant 4 is proved for the phase rotator and undecided for its readers, mutant 98 is argued from the fill rule, and mutant 32, new in the draw of the mended RTL, is argued from the tracker's clock gate (runs/mutants.rst, Long-baseline derivative). Mutant 102 of the release's draw is proved by ``make mutants``.
- The hand-off constraints name a register clock pin of the routed netlist as the port budgets' reference, and the pin differs between SS and FF, so each file must be read at its own corner, with ``clock_tree_built`` set.
- The limitations of release 1.3.1 remain for the RTL and the SRAM model (doc/release_1.3.1.rst), but for those of its metal-only change, which release 1.5 replaces.
