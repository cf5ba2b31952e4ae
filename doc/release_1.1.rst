Gonzales-FSC release 1.1
========================

Release 1.1 is release 1.0.1 with its power brought down by a tenth, from 56.8 mW to 50.7 mW at TT on the workload run, with the same function, frequency, latency and outline. It is built from commit ef84b12, whose whole sign-off (``make signoff`` in a clean checkout) and release run (``signoff run --release``) both gave SIGNOFF PASS with the new goal of at most 51.0 mW (runs/signoff_release_1_1.rst). Later commits add the proofs of the changed units against release 1.0 (``make equiv_units``) and the documents and records, and change no RTL, constraint or layout script. Release 1.0 (commit cd533c3) and release 1.0.1 (commit 0902673) still build, and their figures stay in runs/.

What changed
------------

- 34 clock gates in the RTL (specification, Clock gating for power). 32 gate register groups that load under an enable on their own load conditions, in the delay buffers, the delay generators, the lag accumulator and the framers. One gates the configuration word line while no configuration word is on it. One gates the lag-sum SRAM's clock with its own enable, inside the SRAM wrapper.
- At the ECO stage, flops whose every pin keeps 60 ps of setup slack move one Vt step up (SLVT to LVT, LVT to RVT), and those that then fall under 20 ps of setup or 8 ps of hold go back. No wire changes.
- The clock tree stage leaves the gated SRAM on its gate, whose clock pin joins the register tree.
- New checks: a monitor of the lag-sum SRAM's clock and read data over every scenario (``make gating_check``), two scenarios (commits during a freeze, reset landing on SRAM accesses and packets), a pull-down on the unit bench's open scan enable, and the proofs of the changed units against release 1.0 (``make equiv_units``).
- The sign-off configuration holds the goal ``power_mw`` at most 51.0.

Power by class
--------------

The figures are the sign-off's per-instance power at TT on the workload run, split by ``scripts/power_breakdown.py``, for release 1.0.1 (commit 0902673, the layout of 1.0) and release 1.1 (runs/power_recovery.rst):

========================================  ===========  ===========
Class                                     1.0 (mW)     1.1 (mW)
========================================  ===========  ===========
flops                                     16.39        12.98
clock tree buffers and inverters          5.40         4.37
clock gates                               0.69         0.71
SRAM macros (Liberty)                     16.02        14.56
buffers and inverters off the clock tree  3.46         3.30
combinational                             7.37         7.30
SRAM adder of the limits (5 x 1.5 mW)     7.50         7.50
total                                     56.81        50.71
========================================  ===========  ===========

Views delivered
---------------

``make handoff`` gathers the same files as release 1.0.1, rebuilt from this layout: GDS, LEF abstract, functional and shift Liberty views at SS and FF, routed netlist, SPEF, DEF, both SDCs and the pin order. The integration notes give the new SRAM and block power.

Known limitations
-----------------

- The lag-sum SRAM's saving (about 1.5 mW) rests on the kit's abstract SRAM model, whose Liberty charges the clock pin on every edge whatever ``ce_in`` is. What a compiled macro draws on a disabled edge is not known. Every SRAM figure is an estimate.
- The margin under the goal is small. The 34 gates alone gave 51.23 mW on a trial build, and the Vt step at the ECO stage brought the block under the goal.
- The proofs against release 1.0 are unit by unit. The top's wiring of the units was read and not proved, and the lag-sum SRAM is read there as a model that holds its read data on an edge without ``ce_in``.
- The word line's positions without a valid bit hold stale words, unknown after power-up, which no output reads.
- The timing views carry the block's OCV, so the top must time the block without a derate of its own. The shift views time capture at the shift period only.
- The placer does not follow the plan's regions, and the clock tree roots north of the pin rather than at the centroid of the L.
- The sign-off's mutant check lists mutant 102 as a survivor. ``make mutants`` proves that it changes no output.
