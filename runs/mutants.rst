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
