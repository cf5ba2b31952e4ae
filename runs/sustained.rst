Sustained run
=============

The bench's ``workload`` scenario covers two tracker updates and a single lag readout in 17,800 cycles, to stay within the sign-off's time budget. A longer run was added outside that budget. It runs 24 integrations on delays that drift during the run, reads out every lag sum of every integration and compares each one, and every combined output sample, bit for bit with the reference model. It ran on the RTL and on the routed netlist of the sign-off build of commit d934e9a, and both passed with no mismatch.

Stimulus
--------

``tests/gen_sustained.py`` builds the run from the reference model with the fixed seed 21. The vectors take 5.6 MB, so they are written into the build folder at run time (``make sustained``) and never committed. Three generations gave identical files.

- The integration length is programmed to 7,680 positions (40 sweeps). Integration 0 keeps the reset length and ends at 8,256.
- Each antenna has a programmed delay and rate (12.0, 137.3, 301.6 and 55.9 samples) and a start error of -2.3 to +1.6 samples. Its true delay also drifts at a rate that the prediction does not know, between -6e-5 and +6e-5 samples per position. At the start of integration 12, halfway through the run, every drift changes and two of them change sign. The phases drift as well, by up to 3e-6 turns per position.
- Blanking is laid out in bursts over 9.7% of the input slots after the configuration. There are 124 bursts of 1 to 628 slots, and 27 of them are longer than a lag sweep (192 positions). Each burst blanks all four antennas or one or two of them, and about 40% of the bursts drop ``tvalid`` instead of setting ``tuser[0]``. The output then has 13.4% blanked slots, since every antenna's blanking shows at its own delay.
- A readout is requested after every swap, so the bank just finished is read out in lag order while the next integration runs.

The generator stops with an error unless the model shows each of the following. There must be 24 estimates packets and 24 complete lag readouts, numbered 0 to 23, with none aborted. Every readout must carry its integration's lag sums. Every tracker result must be valid with its peak inside the lags. Every result from integration 1 on must be applied, and each antenna's delay correction must change at every update and move by a sample or more over the run. Integrations 1 to 23 must end at their programmed length. Asked for integrations of one sweep, the generator stopped at the first of these goals, because the estimates packets then replace one another. In the model, the corrections ranged over:

=======  ====================================
Antenna  Delay correction over the run
=======  ====================================
ant0     +0.36 to +3.88 samples
ant1     -3.67 to +2.68 samples
ant2     +1.52 to +13.08 samples
ant3     -3.58 to +0.11 samples
=======  ====================================

The bench runs the case as the scenario ``sustained`` (``+test=sustained`` with ``+cases`` naming the build folder). For this the bench's vector arrays were widened to 262,144 lines and 8,192 status words. At the end the bench prints the integrations reported (estimates packets), the lag sums compared (from the readout trailers), the output samples compared and the mismatches. The ten committed scenarios are unchanged, and regenerating them gave identical files.

Results
-------

``make sustained`` ran on three threads, with the netlist being a copy of ``final.v`` from the sign-off build of commit d934e9a (SHA-1 cb96a841c5f7). The RTL runs with the project's SRAM models and the clock gate's cell model. The netlist runs with the kit's cell models and the project's SRAM models, from unknown register contents, without timing::

    test sustained: 193531 cycles, 24 integrations reported, 24 lag readouts, 1152 lag sums compared
    test sustained: 167569 output samples compared, 25931 blanked slots, 3840 status words, 0 mismatches
    BENCH PASS

Both runs printed the same lines.

======================================  ===========  ===============================
Figure                                  RTL          routed netlist of d934e9a
======================================  ===========  ===============================
cycles                                  193,531      193,531
integrations reported                   24           24
lag readouts                            24           24
lag sums compared                       1,152        1,152
output samples compared                 167,569      167,569
blanked slots compared                  25,931       25,931
status words compared                   3,840        3,840
mismatches                              0            0
simulation wall time, build included    8 s          24 s
======================================  ===========  ===============================

Generating the vectors took about 54 s of the 86 s that ``make sustained`` took. The netlist run is far inside half an hour, so the integrations kept their full length. On the RTL the freeze check of the run record Latency and blanking was bound into the correlator as well. It judged 193,484 positions, of which 32,432 were frozen, and found no error.

The target fails on a bad input. One bit of one expected lag sum word (status word 1,658, which is part of the readout of integration 10) was changed in a copy of the generated files. Both runs then stopped with exit 1::

    MISMATCH cycle 87779 status word 1658 expected 00007407 actual 00007406
    BENCH FAIL: 1 mismatches in sustained

The release build
-----------------

``make signoff`` runs ``make sustained`` after the sign-off command. On the routed netlist of commit cd533c3 (scan enable port buffer, four-size clock tree and ECO stage) it printed the same lines as above, with 0 mismatches on the RTL and on the netlist (runs/signoff_release.rst).

What this run does not cover
----------------------------

- The bench judges status words by their order, not by the slot they take, so a status word sent in another blanked slot would still pass. The lag sums and the order of their words are checked exactly.
- The netlist run has no timing, and it ran at a single seed.
- The largest lag sum of the run is 46,048, so the 32-bit saturation of the lag sums is still not simulated.
- Other integration lengths and aborted readouts are covered by the committed scenarios only.
