Latency and blanking
====================

The latency from the antenna ports to the combined output was measured at four programmed delays, and the runs checked that blanked samples stay out of the lag sums and that the freeze reaches every pre-accumulator with the sample it marks. Each figure below names the run that gave it. The netlist runs use a copy of ``final.v`` from the sign-off build of commit d934e9a, with the kit's cell models and the project's SRAM models, without timing. Every simulation ran on three threads with seed 1.

Latency
-------

``make latency`` builds one case per delay with ``tests/gen_latency.py``. All four antennas carry zero, ``ant1`` is programmed to the delay at zero phase, and a single sample of I = 64 enters on ``ant1`` at edge E0 + 1000. Nothing else is blanked. The bench measures from the edge that takes the impulse to the first edge at which an unblanked non-zero sample is seen on ``out_*``. It also compares every output with the reference model, which places the impulse at exactly that edge. The target fails unless the measured figure is 20 cycles plus the delay.

================  ========  ===========  ==========================
Delay (samples)   Expected  RTL          routed netlist of d934e9a
================  ========  ===========  ==========================
0                 20        20           20
1                 21        21           21
17                37        37           37
500               520       520          520
================  ========  ===========  ==========================

The latency at zero delay is 20 cycles on both, against the specification's fixed value of at most 24, and each delay adds exactly its own number of samples. The sign-off's bench run (``--only lock,design,bench``) on the changed bench gave the same 20 cycles from the ``workload`` scenario. With the impulse edge in a copy of the 17-sample case moved one edge earlier, the target stopped with ``latency_rtl_17: delay 17, latency 38 cycles, expected 37``.

Blanked samples and the lag sums
--------------------------------

The reference model freezes the correlator at every position whose lag window holds a blanked combined sample, so a blanked sample adds nothing to any lag sum. The bench compares every lag sum of every readout bit for bit with the model. To see that this comparison would catch a correlator that counts blanked samples, the ``workload`` scenario was run once through a variant of the model whose freeze ignores blanking. All 48 lag sums of its readout then differ from the committed expected ones.

``make freeze_check`` ran the ten scenarios of the bench on the RTL, and ``make sustained`` ran the sustained case on the RTL and the routed netlist. Every run passed with no mismatch:

=============  ==============  =================  =================  ===============
Scenario       Blanked slots   Lag sums compared  Frozen positions   Freeze errors
=============  ==============  =================  =================  ===============
workload       2,384           48                 3,298              0
reset          2,471           48                 3,596              0
delays         3,175           48                 5,805              0
saturation     1,090           48                 1,921              0
config         2,923           48                 4,648              0
readout        2,995           97                 4,860              0
unwritten      2,913           48                 3,926              0
commit_race    2,845           0                  4,549              0
sweeps         3,421           144                4,198              0
numbering      11,110          48                 40,527             0
sustained      25,931          1,152              32,432             0
=============  ==============  =================  =================  ===============

Every scenario blanks, and all but ``commit_race`` compare lag sums after blanking. The ``readout`` count holds one sum of an aborted readout. The figures are the same for ``sustained`` on the routed netlist, except that the netlist has no freeze check (see below). The sign-off also runs the ten scenarios on the synthesized and routed netlists. That was not repeated here.

Freeze timing
-------------

The RTL keeps the freeze in two registers per half row of lag cells, eight of each. Both are loaded at stage 18. One drives the clock gates of the half row's six cells and the other zeroes their products, and the cells take the product at stage 19.

The bench had no check of this, so one was added (``tb/freeze_check.sv``), bound into the lag correlator in the RTL runs of ``make sustained``, ``make latency`` and ``make freeze_check``. The sign-off's bench may not look inside the design, so the check is not part of it. At every position after the reset has left the pipeline, it works out the freeze from the blank flags of the last 12 positions and the drain, and the correlator's freeze must equal it. Two edges later, when the cells take that position's product, each of the 48 cells must keep both sums if the position is frozen, or clear them if the cell is dumped at that edge. Over the sustained run it judged 193,484 positions, 32,432 of them frozen, and found 1,548,630 held and 8,106 cleared cell sums correct.

In a copy of the correlator, the freeze copies of the last half row were made one cycle late. In the ``workload`` scenario the check then reported 240 errors, the first eight of them in cells 42 to 47 (the six cells of that half row), and the bench's lag sums mismatched as well.

On the layout, the broadcast report of the sign-off build of commit d934e9a gives the worst setup slack at a sink of each freeze tree, with extracted parasitics::

    tree                  sources  sinks levels  fanout  slack (ps)
    freeze to gates             8     48      0       7       596.7
    freeze to products          8    693      2      59        56.1

The freeze copies reach all 48 clock gate enables without a buffer, and the 693 product pins through two buffer levels. Both slacks are positive, so each copy reaches every gate and product of its half row within the cycle after it is loaded, which is the cycle in which the cells take the sample it marks.

Sustained run
-------------

The sustained run passed on the RTL and on the routed netlist, as its run record (Sustained run) gives in full. It covers 193,531 cycles and 24 integrations on drifting delays, with 10% blanking in bursts of 1 to 628 slots. It compared 1,152 lag sums and 167,569 output samples with no mismatch, in 8 s of simulation on the RTL and 24 s on the netlist.

The release build
-----------------

``make signoff`` of commit cd533c3 ran ``make latency``, ``make freeze_check`` and ``make sustained`` on its own build. The latencies were again 20, 21, 37 and 520 cycles on the RTL and on the routed netlist, every scenario passed with 0 freeze errors, and the broadcast report of that layout gives +584.8 ps for the freeze to the gates and +63.4 ps for the freeze to the products at SS, with +63.0 ps and +44.1 ps of hold at FF (runs/signoff_release.rst).

What was not checked
--------------------

- The freeze check runs on the RTL only, because the flat netlist has no correlator to bind to. On the netlist, the exclusion of blanked samples rests on the bit-exact lag sums.
- The check shows when the freeze reaches the cells. It does not show that the product the cells take belongs to the flagged position. Only the bit-exact lag sums against the model show that.
- Latency was measured at integer delays and zero phase only.
