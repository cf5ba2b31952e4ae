Surviving mutants 96 and 102
============================

The sign-off's mutant check on the frozen RTL (last changed in commit ff0c8bd) catches 18 of its 20 control mutants. The two survivors change control logic whose effect never reaches an output:

======  ==========================  =================================================================
Mutant  Place                       Change
======  ==========================  =================================================================
96      rtl/lag_accumulator.v:215   ``swap_next`` inverted as the load condition of ``length_used``
102     rtl/config_parser.v:127     ``settings_load`` stuck at 1
======  ==========================  =================================================================

Mutant 96 reloads ``length_used`` from ``drained_length`` in every cycle except the one before the swap pulse. The tracker is the only reader of ``length_used``, and it takes the value only with the swap pulse. ``drained_length`` changes only in the cycle after a drain start, which lies at sweep position 0, while the swap pulse follows sweep position ``16 * LAGS - 1``. Both designs therefore hold the same length whenever the tracker takes it.

Mutant 102 makes the lag accumulator copy the parser's settings registers in every cycle. The registers change only on a write, and every write raises ``settings_load`` in the next cycle, which is when the unchanged design copies them. The copies agree in every cycle, and ``settings_load`` has no other reader.

No bench can catch either mutant, so both were proved equal to the RTL in place of a new scenario.

The check
---------

``make mutants`` applies tests/mutants/096.patch and 102.patch to copies of rtl/ in the build folder. For each mutant it synthesizes the units that the mutant touches, with their registers kept, and proves the netlist equal to the unchanged RTL and to the mutated RTL. Together the two proofs show that the mutated RTL equals the unchanged RTL. Every proof starts from a reset held for two cycles and leaves every other input of the units free, the reset and the scan enable included, so it covers whatever the rest of the block can drive.

The two mutants need different units:

- For mutant 102 the unit is the parser and the lag accumulator together (tests/mutants/parser_accumulator.v). Every output of both is compared, and only the settings pulse between them is internal. It reaches nothing else in the top.
- For mutant 96 the proof is split in two. The lag accumulator is proved with its ``length_used`` output shown only while ``swap`` is high (tests/mutants/accumulator_masked.v). The tracker is proved equal to a tracker that is given ``length_used`` only while ``swap`` is high (tests/mutants/tracker_masked.v), so it never reads the length at any other time. The tracker's divider, CORDIC and multiplier are black boxes in that proof, compared at their pins, to keep their arithmetic out of it. They are the same modules in both designs.

Mutant 96 was first tried in one piece, on the whole top and then on the accumulator and tracker together. Seven such runs ended without an answer when their budgets of 15 to 25 minutes ran out. One more found a difference at a black box's input in the first cycle after reset. It did not recur once synthesis kept every register, so it is taken to come from unreset registers that synthesis had merged, and the netlists of the proofs are now synthesized with every register kept.

Result
------

``make unit mutants BUILD_DIR=... THREADS=3``, with the RTL of commit ff0c8bd, took 4 minutes 43 seconds, nearly all of it in the proofs. Every proof passed:

=======  =======================  ==============================  ===========  ===========  ========
Mutant   Netlist                  Proved against                  Registers    Result       Time (s)
=======  =======================  ==============================  ===========  ===========  ========
96       mutated accumulator      unchanged accumulator, masked   605          equivalent   206
96       mutated accumulator      mutated accumulator, masked     605          equivalent   2
96       tracker, masked input    tracker                         1,753        equivalent   39
96       tracker, masked input    tracker, masked input           1,753        equivalent   2
102      mutated parser and acc.  unchanged parser and acc.       1,213        equivalent   23
102      mutated parser and acc.  mutated parser and acc.         1,213        equivalent   1
=======  =======================  ==============================  ===========  ===========  ========

The recipe ends with::

    mutant_096: the lag accumulator and tracker equal the unchanged ones from reset
    mutant_102: the configuration parser and lag accumulator equal the unchanged ones from reset

Mutants 96 and 102 therefore change no output of the block after a reset of two cycles or more.

The check fails on a bad input. It was given two patches that do change behaviour: ``length_used`` loaded from ``counted`` at the swap, and ``settings_load`` stuck at 0. Both proofs against the unchanged RTL ended as not equivalent (exit 1), the recipe stopped, and the checker named the ``length_used`` registers and ``measured_peak_min`` as the points that differ. A missing patch also stops the recipe.

What this does not cover
------------------------

- The sign-off's own mutant check is unchanged and still lists both mutants as survivors, since its proof does not finish. Its figures stay at 100% and 90% caught.
- The split into units rests on how the top connects them: ``settings_load`` goes only to the lag accumulator, and ``length_used`` only to the tracker. This was read from rtl/gonzales_fsc.v and not proved.
- The tracker's divider, CORDIC and multiplier are taken to give equal outputs for equal inputs, as the same modules do in both designs.
- The proofs are at ``LAGS`` = 12.

Release 1.1
-----------

The gated RTL of release 1.1 changes the draw's outcome for mutant 96. ``length_used`` now sits behind ``u_swap_gate``, which opens only with ``swap_next``, so the mutant that inverts ``swap_next`` as its load condition never loads it, and the bench's ``saturation`` scenario catches it. Its proof and the wrappers it needed (``accumulator_masked.v``, ``tracker_masked.v``) were removed, and ``make mutants`` proves mutant 102 alone. On the release 1.1 RTL the proof of mutant 102 needed the accumulator's new ``scan_en`` in its wrapper, and both of its proofs ended ``EQUIVALENT (exit 0)``. The sign-off's mutant check of that RTL lists 102 as its only survivor (mutants/mutants.csv of a bench run on the working tree before the release commit).

Long-baseline derivative
------------------------

The derivative ``gonzales_fsc_deep`` (``DELAY_DEPTH`` = 1024) has a draw of its own. The sign-off's mutant check on the derivative's RTL and bench passed its bars at 27 of 30 (90%) and 19 of 20 control mutants (95%), with four survivors:

======  ================================  =====================================================================  =====================================
Mutant  Place                             Change                                                                 Outcome
======  ================================  =====================================================================  =====================================
4       rtl/phase_rotator.v:371           ``blank_14`` stuck at 0 as the condition of ``z_q`` (lane 2)           no port-level effect, half proved
21      rtl/tracker.v:561                 bit 5 of the upper clamp of ``clamped_vd`` inverted                    caught by the new case ``rate_clamp``
23      rtl/delay_buffer_deep.v:143       bit 4 of ``age + 2`` stuck at 1 in ``taken_ahead`` (lane 3)            caught by the new case ``early_step``
98      rtl/delay_buffer_deep.v:42        ``age >= 4`` stuck at 1 in ``write_slot`` (lane 2)                     no port-level effect, not proved
======  ================================  =====================================================================  =====================================

Mutant 21
~~~~~~~~~

The mutant clamps the tracker's rate ``vd`` at 2^25 - 33 instead of 2^25 - 1, which matters only once ``vd`` has run into its upper clamp. At the largest gain (``beta_d`` = 255) and error (-6 lags, -6144) ``vd`` grows by 391,680 a run, so it needs 86 runs to get there. The position state ``xd``, which takes ``vd`` every run, sits at its own clamp of +512 samples long before that, and neither the estimates nor the delays show ``vd`` until ``xd`` leaves that clamp. That takes another 102 runs at the largest opposite error (+5 lags).

The case ``rate_clamp`` (tests/gen_deep.py) does exactly this with the shortest integrations, every 1,344 positions. Constant samples on all four antennas give every lag the same power, so the lowest index wins and every run measures -6 lags. Once ``ant1``'s ``vd`` is clamped, the samples turn to single pulses, ``ant1``'s five samples after the others', so ``ant1`` measures +5 lags while the others stay at their clamps. Its ``xd`` leaves the clamp at integration 189, and the case ends three estimates later. It runs 268,110 cycles after ``saturation`` (``+test=saturation +also=rate_clamp``), and the two together took 3.8 s in the bench check. On the mutant the run fails at cycle 263,535, soon after the apply of integration 189.

Mutant 23
~~~~~~~~~

``taken_ahead`` tells whether the look-ahead word has been written since reset. With bit 4 of ``age + 2`` stuck at 1 it turns true up to 16 positions early, for positions ``q`` with ``q + 6 < D <= (q + 6) | 16``. Such a position then fetches a word before word 0 (words -5 to -1, tags 1019 to 1023) from the SRAM, which lands in a slot. At any constant delay nothing needs the slot by then, so the earlier cases could not see it. Up to position 11 after a reset the delay is 0, and the bypass leaves words 1 to 4 in the window. A delay committed at E0 takes effect at position 12, and with ``D`` = 50 no word is taken until position 44. A step down before then onto taps in words 1 to 3 finds them held and blanks nothing. On the mutant the early fills have evicted them, so they are fetched again, and the position of the step and up to two after it are blanked.

The case ``early_step`` makes that step on each antenna, at 42, 43 and 44 (``p mod 4`` = 2, 3 and 0, to 28, 28 and 30 samples), one reset epoch per step, and checks in the model that none of those positions is blanked at the port. At ``p mod 4 = 1`` the words fetched again still land in time. The case has 1,277 cycles and is played after ``unwritten``. On the mutant in lane 3 it fails at the first step of ``ant3``.

Mutant 4
~~~~~~~~

The mutant no longer zeroes ``z_q`` of a blanked sample. ``z_q`` then differs only in a cycle in which the rotator's ``blank`` output is high as well, because ``blank`` follows ``blank_14`` or is set by the reset. The only readers of ``z_q`` are the combiner, which zeroes its sums and ``sample`` while any lane is blanked, and the requantizer, whose levels of that position go to the correlator with ``level_blank`` set, or while the correlator is in reset. The correlator freezes every cell while a blanked position lies in its lag window. In practice the Farrow filter zeroes ``y`` with its ``blank``, except at the first edge of a reset that meets unblanked samples, so ``z_q`` differs only in the two cycles after that edge, inside the correlator's warm-up.

``make mutant_004`` proves this in two parts, from a reset of two cycles with every other input free:

- The rotator, patched with tests/mutants/004.patch, equals the unchanged one with ``z_q`` shown only while ``blank`` is low (tests/mutants/rotator_masked.v).
- The combiner, requantizer and lag correlator give the same outputs whether or not each lane's ``z_q`` is taken as zero while that lane's ``blank`` is high (``lane_readers`` and ``lane_readers_masked`` in tests/mutants/lane_readers.v). Their outputs are ``sample``, ``blank`` and the correlator's dumps.

The split rests on the top's wiring: ``lane_q`` goes to the combiner and the requantizer only, and the units share one reset timing from the reset tree. This was read from rtl/gonzales_fsc.v and not proved.

The rotator's part is proved. The readers' part had no answer within its time and is undecided:

=========  =============================  ==============================  ===========  ===================  ==============
Part       Netlist                        Proved against                  Registers    Result               Time (s)
=========  =============================  ==============================  ===========  ===================  ==============
rotator    mutated rotator, masked        unchanged rotator, masked       182          equivalent           331
rotator    mutated rotator, masked        mutated rotator, masked         182          equivalent           7
readers    readers, masked                readers                         2,272        no answer, stopped   1,200 (twice)
readers    readers, masked                readers, masked                 2,272        not run
=========  =============================  ==============================  ===========  ===================  ==============

The first try of the rotator's part, without the synthesis stages to guide the equivalence checker, had no answer after 545 s and was stopped. With them it passed, and ``make mutant_004_rotator`` took 5 minutes 42 seconds at one thread. Mutant 102's proofs still pass with them (36 s for both). The readers' proof ran with a budget of 1,800 s, once at one thread and once at three, and was stopped both times at 1,200 s, as planned for a proof without an answer after 20 minutes. It needs the correlator's window invariant, in which a code of a blanked position may sit in the delay lines only while the blank count freezes every cell, carried over some 12 positions of 48 lag cells.

Both parts fail on a bad input. A patch that gives ``z_q`` the rotated I ended the rotator's proof as not equivalent (exit 1) in 27 s, naming the ``z_q`` registers. A masked wrapper that zeroes ``z_q`` while the lane is not blanked ended the readers' proof as not equivalent (exit 1) in 42 s, naming the combiner's ``blank`` and the correlator's ``dump_cell``. Each time the recipe stopped.

Mutant 98
~~~~~~~~~

With ``age >= 4`` stuck at 1, ``write_slot`` is also set while ``count`` is 0 in reset and in the first cycle after it. The write register then loads in reset, and just after the reset the SRAM port writes it, with samples from before the reset, to address 255. The next write of address 255 is word 255 at edge E0+1025. A read of address 255 before then would be of word -1, or of word 255 before it is written, and the fill rule reads only words ``0 <= c <= B - 1``, each written since the reset (design review DR3). The write register serves the bypass only from its load at E0+4 on, where it holds word 0 in both designs. So no output differs.

No proof was made. The difference lives in the SRAM array for 1,025 cycles, so a proof from reset must carry the whole array and the saturating age through that span, or an invariant tying every read address to the age. The unit proofs above carry neither.

Result
~~~~~~

The runs below are ``signoff run signoff/gonzales_fsc_deep.toml -j 3`` on commit 3a41f81, with ``--only mutants``, ``--only bench,mutants`` and ``--only lock,design,bench,coverage,mutants``. The last two had the changes of this section in the working tree: the two cases in tests/gen_deep.py and tests/cases_deep, and their runs in designs/gonzales_fsc_deep.json.

==============================  ==========================  ===============  ===============  ===============  ==========
Out folder                      Bench                       All              Control          Survivors        Check (s)
==============================  ==========================  ===============  ===============  ===============  ==========
``signoff_mutants_base``        as committed                27 of 30 (90%)   19 of 20 (95%)   4, 21, 23, 98    664
``signoff_mutants_1``           with ``rate_clamp``         28 of 30 (93%)   19 of 20 (95%)   4, 23, 98        545
``signoff_mutants_2``           with both cases             29 of 30 (97%)   19 of 20 (95%)   4, 98            630
==============================  ==========================  ===============  ===============  ===============  ==========

The last run, ``--only lock,design,bench,coverage,mutants``, passed all five checks. The lock found none of the 68 locked files changed. Lines were covered at 99.45% and branches at 97.84%. The 12 runs took 8.8 s of simulation together, the longest being ``saturation`` with ``rate_clamp`` at 3.8 s, and the longest run has 278,010 cycles. Its mutant report ends::

    all pass 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
    control pass 95 % (at least 70), 19 of 20 caught (5 others proved equivalent, 1 set aside)

and the repeat commands of the two caught mutants fail as planned::

    21: MISMATCH cycle 263535 out_tdata expected 001fc000 actual 001fe000
    23: MISMATCH cycle 1027 out_tuser[0] expected 00000000 actual 00000001

``make check_cases_deep`` passes with the two new cases, and the twelve release scenarios and ``small``, ``reach`` and ``reach2`` came out unchanged.

The mutant checks took 11 minutes 8 seconds (``--only mutants``), 9 minutes 7 seconds (``--only bench,mutants``) and 10 minutes 33 seconds (all five checks) from start to end.

What is left open
~~~~~~~~~~~~~~~~~

- Mutants 4 and 98 still survive the sign-off's check and are the draw's only survivors. Neither changes anything at the ports, for the reasons above.
- Mutant 4 is proved for the rotator only. The readers' proof ended undecided, so ``make mutant_004`` fails and no other target runs it.
- Mutant 98 is argued from the fill rule and DR3, and not proved.
- ``early_step`` makes its steps from 50 samples alone, and it and ``rate_clamp`` were run against the mutants of this draw only.

Mutant 32
~~~~~~~~~

The delay-buffer mend (the SRAM write of word ``w + 256`` empties the slot that holds word ``w``) changed the derivative's RTL, and with it the draw. The sign-off's mutant check on the mended RTL (``make DERIVATIVE=deep bench``) catches 28 of 30 mutants (93.3%) and 19 of 20 control mutants (95%). Mutant 4 of the draw and control mutant 98 survive as above, and mutant 32 is new:

======  ================================  =====================================================================  =====================================
Mutant  Place                             Change                                                                 Outcome
======  ================================  =====================================================================  =====================================
32      rtl/lag_accumulator.v:491         reset value of ``tracker_stage`` inverted (1 in place of 0)            no functional effect, partly proved
======  ================================  =====================================================================  =====================================

With the mutant, ``tracker_stage`` holds 1 through the reset, and ``tracker_data_valid``, which reset clears, is set in the first cycle after it. We call that cycle the release cycle. Its two readers take no notice of it while ``scan_en`` is low:

- The tracker samples ``tracker_data_valid`` only on ``run_clk``, whose gate opens on ``rst | swap | running | early_read`` or on its test enable (rtl/tracker.v). In the release cycle ``running`` and ``early_count`` are still at their reset values of 0, and the accumulator's ``swap`` is low because it waits for the warm-up of 18 positions. So the gate passes no edge, and ``loaded``, ``sum_re`` and ``sum_im`` keep their values.
- A reset in the release cycle does open the gate. ``loaded`` is then cleared, but the mutant loads ``sum_re`` and ``sum_im``, which have no reset. They are read only in the cycle after a load that also sets ``loaded``, so that value is never used.
- The status generator takes it only while ``snoop_armed`` is set (rtl/status_generator.v), which reset clears and only a swap sets.

The first form of this argument missed the gate's test enable. With ``scan_en`` high in the release cycle, ``run_clk`` has an edge, ``loaded`` takes the mutant's pulse, and the tracker's multiplier gets a different operand a few cycles later. The equivalence checker found this at once. In the layout every register takes its scan input while ``scan_en`` is high, so the RTL does not describe the block in that cycle, and only functional mode matters for the mutant. The tracker's proof therefore holds ``scan_en`` at 0, as ``make equiv`` does. The other proofs leave it free.

The check
^^^^^^^^^

We first tried the natural unit, the lag accumulator, tracker and status generator wired as in rtl/gonzales_fsc.v, with the outputs that leave the three as outputs (a wrapper that is not kept). With every input free it ended not equivalent (exit 1) in 12 s, on the scan path above. With ``scan_en`` at 0 it had no answer, and the checker gave up its search at 792 s (exit 2).

``make mutant_032`` therefore proves the mutant in three parts, each from a reset of two cycles with every other input free:

- The lag accumulator, patched with tests/mutants/032.patch, equals the unchanged one with ``tracker_data_valid`` hidden in the release cycle (tests/mutants/accumulator_released.v).
- The status generator gives the same outputs whether ``tracker_data_valid`` is taken as given or as 0 in the release cycle (``status_reader`` and ``status_reader_masked`` in tests/mutants/status_reader.v).
- The tracker does the same (tests/mutants/tracker_reader.v), with ``scan_en`` at 0. Its outputs include the estimates that the status generator reads.

The flags of the two cycles after a reset edge come from tests/mutants/release_cycle.v. The readers' wrappers hold ``swap`` low in those two cycles, and the tracker's also ``generator_swap``, as the accumulator does. In every proof the tracker's divider, CORDIC and multiplier are black boxes, as in the proof of mutant 96.

The split rests on three facts, read from the RTL and not proved:

- ``tracker_data_valid`` goes to the tracker and the status generator only (rtl/gonzales_fsc.v).
- The three units take their resets from one register stage of the reset tree, so they leave reset at the same edge.
- The accumulator's ``swap`` and ``generator_swap`` are low in the two cycles after a reset edge. Reset clears both, and their next pulse waits for the warm-up count, which reset sets to 18.

Result
^^^^^^

The accumulator's and the status generator's parts are proved. The tracker's part had no answer within its budget and is undecided:

===========  ============================  ==================================  =========  ===================  ========
Part         Netlist                       Proved against                      Registers  Result               Time (s)
===========  ============================  ==================================  =========  ===================  ========
three units  mutated units                 unchanged units, every input free   3,211      not equivalent       12
three units  mutated units                 unchanged units, ``scan_en`` at 0   3,211      no answer            792
accumulator  mutated accumulator, hidden   unchanged accumulator, hidden       616        equivalent           8.5
accumulator  mutated accumulator, hidden   mutated accumulator, hidden         616        equivalent           1.1
status       status generator, masked      status generator                    848        equivalent           6.6
status       status generator, masked      status generator, masked            848        equivalent           1.1
tracker      tracker, masked               tracker                             1,753      no answer            786
tracker      tracker, masked               tracker, masked                     1,753      not run
===========  ============================  ==================================  =========  ===================  ========

``make mutant_032_accumulator mutant_032_status THREADS=4`` took 20 s. The three units were run at four threads and the tracker at two, each with a budget of 1,200 s. The tracker's job names ``loaded`` and the 64 bits of ``sum_re`` and ``sum_im`` as registers that part in some runs while no output does, and it found no relation that covers them. So ``make mutant_032`` fails, and ``mutants`` does not run it.

Smaller forms of the tracker's part, all with ``scan_en`` at 0 and a budget of 600 s at two threads, had no answer either:

- The tracker and status generator together (2,599 registers) stopped at 788 s, with a budget of 1,200 s at four threads.
- The tracker masked only while reset is low, so that no register differs between the two sides, stopped at 423 s. With ``generator_swap`` held low as well it stopped at 429 s, and with the clock gates taken as enables at 435 s.
- The tracker that ignores ``tracker_data_valid`` during reset, against the plain tracker, which is the question of ``sum_re`` alone, stopped at 422 s, and at 426 s with unreset registers left free after the reset.

The tracker's wrapper against its own netlist is proved in 2 s. The checker proves the status generator's form of the invariant in seconds but not the tracker's, even where no register differs, which points at the run gate.

Every part fails on a bad input. Each of the following ended not equivalent (exit 1) within 10 s, and the recipe stopped:

- A patch that sets ``tracker_data_valid`` itself at reset. The accumulator's proof named ``tracker_data_valid``.
- A patch that makes ``tracker_stage`` follow ``take_tracker`` in place of ``tracker_taken``. The accumulator's proof named ``tracker_data_valid`` and the ``tracker_stage`` register.
- A status wrapper that does not hold ``swap`` low after a reset. The status generator's proof named ``status_word``.
- The tracker's proof with ``scan_en`` free. It named the multiplier's operand, as on the three units.

The patches and the wrapper were given through ``MUTANT_PATCHES``, ``STATUS_FILES`` and ``MUTANT_CONSTANTS`` on the make command line and are not kept.

What is left open
^^^^^^^^^^^^^^^^^

- The tracker's part is undecided, so mutant 32 is proved for the accumulator and the status generator only, and the sign-off's check still lists it as a survivor.
- In scan mode the mutated RTL differs, as shown above. Only functional mode is claimed.
- The three facts that the split rests on are not proved.
- The proofs are at ``LAGS`` = 12, and the tracker's divider, CORDIC and multiplier are taken to give equal outputs for equal inputs.
- Every mutant proof now has a wall budget of 1,200 s (``MUTANT_BUDGET``, 1,800 s before), so the readers' proof of mutant 4 also stops itself at 20 minutes.
- Mutant 98 was not tried, since mutant 32 is not proved.
