Gonzales-FSC design review
==========================

The plan was reviewed before any design work, from the requirements and the plan alone, and a second set of cases was worked through the plan later. Each row gives the failing case, its severity, the fix or the reason for none, and the bench run (``+test=NAME``) or flow run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A falling delay starves the Farrow window. At a rate of -1e-5 the second integer decrement leaves the newest tap unread, and a tracker step of -3 fails at once.
     - high
     - Window words carry their word index, the delay and fraction travel with each position, and an output whose taps are not all in the window is blanked. Steps may land in any cycle.
     - ``delays``: rates ramping the delay down and up through many steps, tracker steps of several samples each way, every other output bit-exact.
   * - DR2
     - The freeze clock gate stops the dump from clearing a cell, so a frozen cell's residue is added twice and can overflow 14 bits.
     - high
     - Gate enable is (not frozen) or (dumped now) or (reset), and a dumped cell loads the product or zero.
     - ``workload``: bursts shorter and longer than a sweep, lag sums bit-exact over two or more integrations.
   * - DR3
     - A delay step applied at a blanked combined sample lands in unblanked windows when the antennas' delays differ widely.
     - high
     - As DR1: steps apply at a fixed position and the tap check marks every affected output.
     - ``delays``: bursts of 1 to 16 samples with antennas at very different delays.
   * - DR4
     - The kit's SRAM models OR each write into the old word and start unknown.
     - high
     - The project's own models (plain overwrite, unknown after a disabled read) in every simulation, and first-sweep writes.
     - every bench run on RTL and netlists from random starts; ``delays`` runs longer than two buffer passes.
   * - DR5
     - A two-word delay takes effect half-written, and a short packet misframes the parser.
     - high
     - Shadow words committed at once when a packet completes, a separator ends a packet, a short packet is dropped whole.
     - ``config``: packets cut after every word, each followed by a good packet; 255.0 to 256.0 with no intermediate value.
   * - DR6
     - A bank swap during a lag readout mixes two integrations.
     - high
     - The drain waits for the readout of the finished bank (bounded, see R1), and the length used is reported.
     - ``readout``: a readout requested just before the end of an integration.
   * - DR7
     - Delay-buffer words never written since reset are read as samples.
     - medium
     - A per-lane count of positions since reset blanks older taps.
     - ``unwritten``: reset in mid-traffic, then a delay of 400; no unknown output, first integration exact.
   * - DR8
     - The tracker region sat on the ``ant0`` and ``ant1`` lanes and overfilled them.
     - medium
     - The tracker moved to the output end.
     - placement run: density per region from the placed design.
   * - DR9
     - The outline was sized with post-placement buffers counted, and resizing moved the notch under the lag-sum SRAM.
     - medium
     - The outline comes from the synthesized area and SRAM at 53% over the L, and regions are shares of the box.
     - the floorplan check in CI (utilization over the L, macros against the notch).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Without a blanked sample an integration never ends, so the tracker stops and the lag sums later saturate.
     - high
     - The drain starts when the count reaches the programmed length. The wait for a readout is bounded to 8,192 positions, after which the readout is aborted.
     - ``readout``: an integration with no blanking ends at its length, and a readout with no blanked slots aborts.
   * - R2
     - A synchronous reset cannot clear pre-accumulators whose clock gates are closed, so a frozen cell keeps its value through reset.
     - high
     - Every clock gate in front of registers is open while the reset is asserted (since release 1.1 the lag-sum SRAM's gate follows ``memory_enable``, which reset clears).
     - ``reset``: a reset during a freeze with non-zero pre-accumulators, first integration exact.
   * - R3
     - A tracker result can overwrite a newly configured delay.
     - high
     - The tracker writes only corrections, and a result is discarded for an antenna whose prediction was committed after the measured integration began, including at the apply position.
     - ``commit_race``.
   * - R4
     - A gap inside a configuration packet turns payload into a header.
     - medium
     - A slot without ``tvalid`` pauses a packet. Only a valid slot without the configuration bit ends it.
     - ``config``: a gap inside a packet, which still commits.
   * - R5
     - A readout requested during the drain mixes two integrations.
     - medium
     - A request from the drain request to the swap is held and starts on the newly finished bank.
     - ``readout``: a request during the drain.

Closure and hand-off review
---------------------------

A reading of the first sign-off pass (commit d934e9a) found the cases below in the constraints, the flow and the views. Each was fixed or tried, and each row names the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The outline was not among the limits, so a layout on a larger die would pass.
     - medium
     - The specification's outline is a goal of the limits: a die area of at most 26,710 um2, the 206.064 x 129.6 um box of 53% starting utilization on the frozen netlist.
     - sign-off ``goals`` in the whole run of the final commit (runs/signoff_release.rst).
   * - C2
     - The scan enable is held by case analysis in both modes, so its tree to the SE pins is never timed. A tree whose slowest branch needs 7 ns passes.
     - high
     - The shift constraints time ``scan_en`` as data with the 4 ns budget, and only the functional constraints hold it at 0.
     - sign-off ``slack`` in the shift mode, and the scan enable row of the broadcast report (runs/scan_enable.rst, doc/integration.rst).
   * - C3
     - The scan enable has no port buffer, and a scan flop placed next to its pin stops the finish stage.
     - medium
     - The clock tree stage inserts a buffer at the ``scan_en`` pin after the port buffering, whatever the placement.
     - the seeded placement finished with the committed flow, and the free one kept its slack within noise (runs/scan_enable.rst).
   * - C4
     - The flow has no ECO stage, so a routed layout that misses by a few ps, or breaks a slew or capacitance limit, can only be routed again from global route.
     - medium
     - A scripted ECO stage after detailed routing times both modes at SS and FF on extracted wires, sizes before buffering, reroutes only the touched nets and stops on any router violation or leftover miss. With nothing to repair it writes the database unchanged.
     - runs/eco_first.rst: FF hold of -1.75 ps at 17 endpoints cleared to +1.05 ps with 57 buffers and one resize, and "nothing to repair" on the signed-off layout.
   * - C5
     - Mutants 96 (``swap_next`` inverted as the load condition of ``length_used``) and 102 (``settings_load`` stuck at 1) survive the sign-off's mutant check, and only a reading of the RTL says they change no output. The 32-bit lag-sum saturation was never simulated, since it needs over 10^8 samples at the top.
     - medium
     - No RTL change. Each mutant is patched into a copy of the RTL, and the units it touches are proved equal to the unchanged ones from reset with their other inputs free. A unit bench of the lag accumulator preloads its memory near both limits and checks every stored sum.
     - ``make mutants``: six proofs, all equivalent (runs/mutants.rst). ``make unit``: 6,360 sums checked, 1,160 clamped high and 1,255 low (runs/saturation.rst).
   * - C6
     - The clock tree of one buffer type from a root beside the pin has 207 ps of insertion at SS, and 5% OCV on its unshared part costs margin.
     - low
     - Four buffer sizes with a ``BUFx24`` root and a spaced root net, kept because sign-off hold at FF improved by 2.5 ps with setup unchanged. A hand-placed trunk was not tried.
     - runs/clock_tree_trial.rst: mean register arrival 209.4 to 190.8 ps at sign-off.
   * - C7
     - The design is signed off only if the whole sign-off of the final commit passes with the outline goal.
     - high
     - ``make signoff`` from a clean checkout, recorded with ``--record``.
     - runs/signoff_release.rst.
   * - H4
     - The abstract obstructs the whole bounding box, so the chip can neither place its timing block in the notch nor route through it below M8.
     - high
     - The views stage clips the obstructions to the DEF outline and leaves M8 and M9 free. SIZE stays the bounding box, since the kit has no overlap layer.
     - ``make check_abstract``: no obstruction or pin in the notch, every layout shape blocked on its layer. It fails on the old abstract and with one obstruction removed (runs/views.rst).
   * - H5
     - The timing views carry no OCV in their clock-to-output arcs, 18 ps late and 16 ps early off flat timing at SS, so the top reads optimistic setup and hold at the block's outputs.
     - high
     - The views stage scales the clock-to-output and clock tree arcs by the constraints' derates, and the top times the block's instance without a derate of its own.
     - ``make check_views``: every port figure at SS and FF within 2 ps of flat timing. It fails on the old views (runs/views.rst).

Release review of 1.0
---------------------

Release 1.0 was read as chip integration would take it over. The cases below are the hand-off gaps that the reading found, with the run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The Liberty views hold the functional mode only, so the chip cannot time its scan shift through the block: ``scan_in`` to the first flop of each chain, the last flop to ``scan_out``, and ``scan_en`` to every scan enable pin.
     - high
     - The views stage also writes shift views at SS and FF from the shift constraints, each corner in a session of its own and with the same derated delay arcs. ``make handoff`` gathers them, and the integration notes say which view the top reads in which mode.
     - ``make check_views``: every port figure of both modes at SS and FF within 2.0 ps of flat timing in the same mode. It fails on a shift view written from the functional constraints (runs/views_shift.rst).
   * - V2
     - The layout picture does not show the floorplan: the five SRAMs cannot be told from the routing, only one is labelled, and the pin edges do not show.
     - low
     - The picture is drawn from the routed DEF with the routing dimmed and the L outline, the five macros (named by role) and the pin edges drawn over it.
     - ``make picture`` on the release build, committed as doc/layout.png and beside the release run record (runs/signoff_release_1_0_1.rst).

Review of the clock gating plan
-------------------------------

The plan for release 1.1 (specification, Clock gating for power) was reviewed against the requirements and the RTL before the RTL was changed. The cases below were worked through it cycle by cycle, and the units of a prototype were proved against release 1.0. The plan was then fixed as each row says.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 20

   * - Id
     - Case or finding
     - Severity
     - Outcome
     - Covered by
   * - P1
     - A read in the cycle after a gated idle period: the first tracker or readout read after the lag-sum macro's gate has been closed, and the first fetch into a delay-buffer slot after reset or blanking.
     - high
     - Holds. The gate's state at an edge is ``memory_enable`` of the cycle before, which is the ``ce_in`` that the macro samples, and each reader waits for a flag set one cycle after the read.
     - the bench's ``readout``, ``workload`` and ``unwritten`` scenarios; ``make gating_check`` (the macro's edges and every used read against a free-running macro, all 12 scenarios); ``make unit``.
   * - P2
     - A dump arriving while the memory's gate is closing, or in the cycle of a tracker or readout read.
     - high
     - Holds. The four requests decode distinct ``sweep[1:0]`` slots, so they never meet, and the read of a dump lands on the scheduled edge.
     - ``make gating_check``; the bench's ``readout`` and ``sweeps``; FF hold at the macro's pins in the sign-off's ``slack``.
   * - P3
     - A packet committing during a freeze, for the settings, a delay and a phase, and on a swap position.
     - medium
     - Holds. No new enable depends on the freeze.
     - the new scenario ``commit_freeze`` in the bench (``tests/cases/commit_freeze.*``), with the freeze around each commit checked in the model.
   * - P4
     - Reset in mid-traffic: on an SRAM write, during a held readout read, with a packet between the parser's taps, and a configuration word at the first edge after reset. The lag-sum SRAM's gate has no reset term, against the sentence that every functional gate is open in reset.
     - medium
     - Holds in function. The reset sentence of the specification and the interface note now says that every gate in front of registers is open in reset, and that the SRAM's gate follows ``memory_enable``, which reset clears.
     - the new scenario ``reset_gating`` in the bench; ``make xcheck`` on the RTL and the routed netlist.
   * - P5
     - Scan shift and capture with the new gates.
     - medium
     - Holds. The test enables are ``scan_en``, so every gate passes every shift edge, and capture follows the functional enables.
     - ``make scan_sim`` on the routed netlist; sign-off ``slack`` in the shift mode; sign-off ``equiv`` with ``scan_en`` at 0.
   * - P6
     - The gates alone fall short of the 5.8 mW needed (4.8 mW estimated).
     - high
     - A third measure in the layout flow: the ECO stage moves flops with ample slack one Vt step up.
     - sign-off ``power`` and ``goals`` of release 1.1 (runs/power_recovery.rst).
   * - P7
     - With its ``scan_en`` open, the locked unit bench passes a wrong gate in the lag accumulator (a write gate on the wrong stage, the SRAM gate tied off).
     - medium
     - The unit run binds a pull-down to the open ``scan_en`` (``tb/lag_accumulator_scan_tie.sv``). Both faults then fail, with 6,504 and 3,312 mismatches.
     - ``make unit``.
   * - P8
     - The SRAM saving rests on the abstract SRAM model, whose Liberty charges the clock pin on every edge whatever ``ce_in`` is.
     - medium
     - Stated with the figure in the specification and the release note.
     - not measurable here; the SRAM figures stay estimates.
   * - P9
     - No run proves that every gated register loads as in release 1.0.
     - medium
     - A proof of the RTL against release 1.0 with clock gates read as enables.
     - ``make equiv_units``: the four changed units proved equal to those of release 1.0 from reset, eight proofs (runs/power_recovery.rst).
   * - P10
     - The word line's new enable keeps the outputs but not the contents of positions without a valid bit, which stay unknown after power-up until the first word.
     - low
     - Accepted for this release, with the four-state check run on the netlist as well.
     - ``make xcheck`` on the RTL and the routed netlist; the bench's ``config``, ``commit_race`` and ``reset``.

Review of the 1.25 GHz plan
---------------------------

The plan for the 1.25 GHz grade (specification, Speed grade 1.25 GHz) and the data of its trial at 800 ps were reviewed against the requirements and the release 1.1 RTL by a reader who had no part in them, before any decision on the RTL. The cases below were worked through the plan cycle by cycle where it mattered, and the plan, the flow and the hand-off were fixed as each row says. The release record runs/signoff_release_1_2.rst gives the results of the runs named.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 20

   * - Id
     - Case or finding
     - Severity
     - Outcome
     - Covered by
   * - G1
     - The freeze reaching a pre-accumulator in the cycle of its sample, after synthesis and repair at 800 ps.
     - high
     - Holds. No register moves: both grades' synthesized and routed netlists hold the same 11,466 register names, and the freeze copies load at the same edge as the sample copies. The plan now says that a copy must be loaded from the same source as the original, since a copy of a copy puts the freeze one position behind.
     - ``make equiv`` of each grade's placed netlist (in CI), ``make sustained_netlist`` of each grade, ``make freeze_check``; the freeze rows of ``make broadcast_report``.
   * - G2
     - A configuration commit at its effective position.
     - medium
     - Holds, with the RTL unchanged. The commit add of a phase and its rate is among the tightest paths at 800 ps (+20.6 ps routed), and the plan now lists a change for it.
     - the bench's ``config``, ``commit_race`` and ``commit_freeze`` on the RTL and, in the sign-off's ``gatesim``, on both grades' netlists.
   * - G3
     - A delay step landing at a Horner stage boundary.
     - medium
     - Holds: the fraction and the blank travel with their position through stages 9 to 13. The plan now forms a recoded multiplier's digits from ``fraction`` at stage 8, registers a carry-save step's sum and carry together, allows registers beside a lane's path but no new stage, and drops a change whose proof is undecided.
     - the bench's ``delays``; ``make equiv_units`` for any changed unit.
   * - G4
     - Reset in mid-traffic.
     - medium
     - Holds, with the RTL unchanged. At 800 ps ``rst_n`` keeps +83.5 ps and the reset copies +125.6 ps in the routed trial.
     - the bench's ``reset``, ``reset_gating`` and ``unwritten``; ``make xcheck`` on each grade's routed netlist.
   * - G5
     - Scan shift and capture, and the chains of each grade.
     - high
     - Fixed in the hand-off. Shift and capture behave as in release 1.1, but the chains are stitched by placement and share few flops between the grades. Each grade's hand-off folder now holds its own chain list, and the integration notes say that chains and patterns are per grade.
     - ``make scan_sim`` on each grade's routed netlist; ``make handoff``.
   * - G6
     - An SRAM read path at 800 ps with the 10% derate on the typical-only SRAM timing.
     - medium
     - Holds as an estimate: the window read keeps +386.4 ps and the lag-sum read +462.9 ps in the routed trial. The integration notes give the slack that a compiled macro may use up in each grade.
     - the sign-off's ``slack`` and ``sdc`` (the 10% derate); ``make path_report``.
   * - G7
     - The tight structures at 800 ps are not only the Farrow steps: the delay generator's accumulation, the commit adds, the lag cells, the requantizer and the division by six are as tight.
     - medium
     - The plan now names them, with a carry-select accumulation and commit sums registered before the load pulse as candidates that keep every position's cycle.
     - ``make path_report`` by unit and stage.
   * - G8
     - The stage budget disagreed with the Timing budget section, counted 100 ps for the scan flop where the section gives 122 ps, and took no account of the RVT flops of the Vt step.
     - medium
     - Fixed. Both grades' budgets use 122 ps, the placement bar is given for each grade, and the plan says that the Vt step's kept 20 ps is the floor of the sign-off's setup slack rather than headroom.
     - the sign-off's ``slack``.
   * - G9
     - The port budgets at 800 ps.
     - low
     - Hold. The hold repair's buffers take about 128 ps of the antenna inputs' 453 ps, which the plan now states.
     - the sign-off's ``slack`` and ``clocks``; ``make check_views`` of each grade.
   * - G10
     - The power estimate scaled the fixed SRAM adder and the leakage with the clock.
     - low
     - Fixed: dynamic power alone is scaled, and the measured figure is given as an estimate resting on the SRAM models.
     - the sign-off's ``power`` and ``goals`` of each grade.
   * - G11
     - The shift hold margin of 6 ps also changes the 1.125 GHz grade's layout.
     - medium
     - Accepted. The 1.125 GHz grade is signed off again in release 1.2, and commit ef84b12 still builds release 1.1. In the trial the margin touched only the scan enable's sinks.
     - the sign-off's ``slack`` of both grades; the scan enable row of ``make broadcast_report``.
   * - G12
     - The plan claimed results of runs that had not run on the trial.
     - medium
     - Fixed: the plan names the runs, and the release record gives their results.
     - ``make signoff`` of both grades.
   * - G13
     - Both grades' views had the same library names, and the notes covered one grade.
     - medium
     - Fixed. The views' library names carry the grade, each grade has its hand-off folder, and the integration notes give each grade's views, constraints, clock insertion, power and chains, and that the 20 cycles are 17.8 ns or 16.0 ns.
     - ``make handoff``; ``make check_grade_pins`` (pins and pin order identical).
   * - G14
     - Cell counts compared with and without the SRAMs, and the Vt step's count before the flops moved back.
     - low
     - Fixed in the plan: 57,926 against 56,218 cells, SRAMs included in both, and 9,826 flops kept a step up.
     - the synthesis logs and the ECO stage's Vt report.

Release 1.3.1 review
--------------------

The plan for the lag-sum saturation flag (specification, Release 1.3.1: lag-sum saturation flag, and the interface note's estimates packet) was reviewed from its text, before any RTL, by a reader who had no part in it. The cases below were worked through the text case by case, and a probe bench on the release 1.3 RTL, with a behavioural copy of the planned flags and near-limit sums written into the SRAM model, checked the timing claims. The plan was then fixed as each row says. The last column names the tests and runs of release 1.3.1 that cover each row. Rows F12 to F14 were found while the change was built, and are listed here with the same columns.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - To be covered by
   * - F1
     - The flags were to clear at ``start_now`` for ``integrating_bank``, which at a swap still names the bank just finished. Read so, the finished bank's flags clear 1,023 cycles before they are taken: the probe reported ``1000`` for ``1010``.
     - high
     - Fixed: a bank's flags clear when it starts to integrate, bank 0 at the first position after reset and ``~integrating_bank`` in the ``swap_now`` cycle, with the reason that a set and a clear of one flag never meet.
     - ``sat_drain`` and ``sat_next_clear`` of ``make saturation_rtl`` and ``make saturation_netlist``, on the RTL and both grades' routed netlists.
   * - F2
     - The detection path was said to have a whole cycle, but its first leg ends on the clamp selects of the unit's longest path (31.1 ps and 32.9 ps of setup slack at SS in the release 1.3 trials), and the select nets are split by repair differently in each grade.
     - high
     - Fixed in the plan: the select nets are found in each grade's routed netlist and the event leg is timed at SS before a patch is drawn. The fallback registers the raw selects in two flops on the write clock and forms the event a cycle later (19 flops).
     - the clamp select is not one net in either grade (row F13); the event leg is timed in the ECO stage and by the sign-off's ``slack`` on both grades' routed layouts (doc/release_1.3.1.rst).
   * - F3
     - The gate count of about 35 left out the detect term, the clear selects, the antenna select of the sent bit, the polarity inverters and hold buffers, and counted spare groups shared by the two units twice.
     - medium
     - Fixed: about 50 to 65 gates, itemized, over at least eight groups, with 15 and 14 distinct groups within reach, and paths over several groups timed as drawn.
     - the patch has 75 gates at 1.125 GHz and 76 at 1.25 GHz with 17 flops each, over the spare groups listed in runs/patch_map.csv and runs/patch_map_1250.csv.
   * - F4
     - No stage may come between the event flop and the flags, since ``hold_address`` is read in its last valid cycle.
     - low
     - Stated in the plan.
     - the RTL sets the flags from ``saturation_event`` directly; the saturation cases on the RTL and the routed netlists.
   * - F5
     - The clock of the lag accumulator's new flops was not named. They need the free-running clock, not ``u_hold_gate`` or ``u_write_gate``, and each leaf they join must be timed again.
     - medium
     - Fixed: free-running leaves for the event flop and the flags, the pending and sending gates' nets for the status generator's flops; ``SE`` and ``SI`` stay tied low.
     - each spare flop joins the leaf of the nearest register of its clock (``scripts/map_patch.py``); the sign-off's ``clocks`` and ``slack`` and ``make scan_sim`` through the base's chains, on both grades.
   * - F6
     - The spare flops have no reset pin and the plan did not say which new flops are reset. A one-edge reset on a detect cycle left the event flop set in the probe, and only the first-position clear removed its flag.
     - medium
     - Fixed: none of the 17 flops is reset, the RTL is written the same way, and the first-position clear is stated with its reason.
     - ``sat_reset_detect``, ``sat_reset_detect_bank1``, ``sat_reset_mid`` and ``sat_reset_apply``; the sign-off's ``equiv`` and ``make equiv_eco``.
   * - F7
     - The plan did not say how the equivalence proofs pair the new registers with the spare flops, nor that the spare check must accept the spares now in use.
     - medium
     - Fixed: a register name map for the new flops, and a list of used spares for ``make check_spares``.
     - the patch's ``register`` attribute and ``scripts/rename_registers.py`` for ``make equiv_eco``; ``make check_spares`` with the used list on both grades' routed layouts.
   * - F8
     - The write into the SRAM model changes what the tracker reads, so the reference model needs the same write and the flag; a write is lost before the cell's first dump of the integration and inside its read-modify-write window; the drain's last dump carries at most 72 per part.
     - medium
     - Fixed: the injection rule, the matching model write and the three missing tests are in the plan's test section.
     - ``tests/gen_saturation.py`` follows the rules, and ``tb/saturation_tb.sv`` checks the array before each write and fails on an access to the cell within eight edges of it.
   * - F9
     - "So that the stored sum is the limit" could be read as the condition, which would count a sum that lands exactly on a limit.
     - low
     - Fixed: the sum is clamped to the limit, and a sum landing exactly on a limit does not count.
     - ``sat_exact_limit``.
   * - F10
     - "The tracker keeps the next drain from starting" is not exact: at ``LAGS`` = 16 a drain can start at the apply position itself.
     - low
     - Fixed: the next swap, which clears the reported bank, comes at least ``16 x LAGS`` positions after the apply position.
     - none needed beyond the saturation tests; the outcome is unchanged.
   * - F11
     - The interface note's draft spoke of cycles after the swap and of bank clears, which are internals.
     - low
     - Fixed: the interface note gives the rule per integration and the apply position only.
     - none.
   * - F12
     - The plan froze M1 for the sign-off's frozen check, which counts each new VIA12 as a change of M1. Every new connection to a spare lands on an M1 pin, so the first trial failed on 147 VIA12s, although the merged M1 mask of its GDS equalled the base's.
     - medium
     - Fixed: the frozen check holds the base layers, pins, pin order and outline, and ``make check_mask`` compares the merged M1 and V0 layers of the GDS with the base's.
     - ``make check_mask`` on both grades; it was seen to fail on V1, which the change redraws.
   * - F13
     - The clamp select named by the plan is not a net of its own in either grade's routed netlist: random simulation of the write data's cone found none equal to it.
     - high
     - Fixed: the patch forms the event from the carry into bit 31 of each part and the two signs, which is the same function for operands of like sign, and the proofs of the routed netlists confirm it.
     - ``make equiv_eco`` and the sign-off's ``equiv`` on both grades.
   * - F14
     - A first mapping spread the event leg over three spare groups and put the last gate into ``status_word[20]`` two groups away, which missed setup by 15.6 ps at 1.25 GHz and left 0.05 ps at 1.125 GHz.
     - high
     - Fixed: the patch's ``group`` and ``near`` attributes keep the event leg in the group beside the real carry, and the last gate into bit 20 is one AO22 beside its register.
     - the ECO stage's timing and the sign-off's ``slack`` on both grades.

Compact outline review
----------------------

The cases below were worked through the plan of section Compact outline of the specification before the layout was signed off, with the data of the first compact trial (build/gonzales_fsc_compact and its sign-off run) at hand, against the release 1.3 base and the 1.125 GHz trial of release 1.3.1 (build/signoff_trial_eco_1125) in the release L.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CO1
     - At 70.2% placed density in the correlator arm (59.3% in the release L) the lag cells' wiring could overflow global routing or leave the detailed router with violations. The plan puts the lag cells in the arm, but the placer puts 93% to 98% of each lag row's registers in the output end, as it did in the release L (80% to 98%). The arm holds the tracker, the configuration parser, the lag accumulator, the status generator and lane 0's Farrow filter and rotator.
     - medium
     - No change to the layout. Where the lag cells stand (output end, 67.5% against 55.4%) the guides' demand per track rose from 32% to 36% on M2 and from 37% to 42% on M3, the gcells at 90% or more of their tracks (all guides) from 20 to 38, and the wires-only map peaks at 75% (73%). In the arm those gcells rose from 185 to 248, with a wires-only peak of 87.5% in both. Over the block the demand rose by about 11%, less than the area ratio, since the wires are 7% shorter. Plan change: the region table and the list of hot places name the units where they stand.
     - compact trial 1 global route: overflow (770 tracks on the first routes and none at the end, against 1,598 and none) and congestion map by region; its detailed route: no violations after six iterations, as in the release L; sign-off ``drc`` and ``routing`` of the compact configuration (no violations).
   * - CO2
     - The 76 antenna inputs share 12.3 um of the west edge (y = 45.23 to 57.52 um) at 0.164 um, 3.4 M4 tracks on average, and the strip above the delay SRAMs keeps 16.6 um (21.7 um in the release L, not the 22.7 um of the plan). Crowded pin access, or port registers pushed away from the edge, could break the 542 ps that the 320 ps input delay leaves.
     - low
     - None. The pins snap to 3 or 4 tracks apart and route without violations. The port registers of lanes 1 to 3 stand in the channel beside the first delay SRAM, down to a few um above the south edge, as in the release L. The worst input path at SS (``ant1_tuser[0]`` to ``g_lane[1].u_input_port.sample_q[0]``) keeps +221.9 ps (+216.0 ps in the release L), so it uses about 320 ps of the 542 ps, and hold at FF keeps +8.0 ps from ``ant0_tdata[12]`` (+10.4 ps). Plan change: the snapped pitch and 21.7 um.
     - sign-off of the compact configuration: ``slack``, func SS input paths from ``ant*`` and func FF hold from ``ant*``; sign-off ``drc`` of the compact configuration (no violations).
   * - CO3
     - The channels between the delay SRAMs shrink from 6.43 to 5.24 um (3.08 um of rows between the halos), and each SRAM's 32 read-data pins face east into one of them. The window registers could be pushed away, so that the read into the window (stage 5 to 6) gains wire or its wires overflow the channel. The plan keeps the windows in the delay-buffer row.
     - medium
     - No timing change. The placer puts each window beside its tap selection, 41 to 69 um (median) from its SRAM's read pins, lane 0's in the arm and the others in the lanes (35 to 102 um in the release L). The read data leave the channels at once and cross the next SRAMs on M6, since M1 to M4 are blocked over the macros. Global routing's tightest area, 91% of what detailed routing can fill, lies there, over the west side of lane 3's SRAM at y = 4.6 to 6.8 um, and M6 over the read pins rose from 13% to 19% of its tracks. The read paths keep +513.4 to +525.2 ps at SS (+518.4 to +528.8 ps in the release L) and at least 186.8 ps of hold at FF. Plan change: the SRAM row's M6 is named as a hot place, and the windows are no longer placed in the delay-buffer row.
     - compact trial 1 global route: tightest area and congestion map over the SRAM row; timing of the trial's routed database with its own extraction, paths from ``rd_out`` of each delay SRAM; sign-off of the compact configuration: ``slack``, func SS at the windows' ``slot_data`` registers (at least +403.7 ps).
   * - CO4
     - Nets between the arm (tracker, configuration, lag accumulator and the lag-sum SRAM's west-facing pins) and the strip (lanes and lag cells) turn round the notch's inner corner, which comes 8% nearer in each direction. The release L's tightest global-route area, 90%, lay at that corner.
     - low
     - None. In the routed trial 818 nets cross the foot of the arm (8.7 per um, 8.4 in the release L), 545 cross the notch's inner wall below it (9.3 per um, 9.8), and 56 wrap the corner (60). Within 10 um of the corner the wires-only map peaks at 86.7% (100% in the release L), and the tightest area has moved to the SRAM row (CO3).
     - compact trial 1 global route: congestion map within 10 um of the notch corner; its detailed route: no violations; sign-off ``drc`` of the compact configuration (no violations).
   * - CO5
     - The same power over 85% of the area raises the current density by 1/0.85, on 17 VDD and 18 VSS M7 straps against 19 each. The plan expects the drop to stay near 0.51% because the squared distance to the feed falls by 0.85. The chip feeds every M7 strap, whose 10.8 um pitch is kept, so that distance does not change and the drop rises with the current density.
     - low
     - Plan change: the argument is replaced. The mean drop rose from 0.69 to 0.84 mV on VDD (0.69 to 0.81 mV on VSS), close to the ratio, while the worst drop, which local current peaks set, fell to 0.49% and 0.47% (0.51% in the release L), with the worst VDD drop at lane 0's delay SRAM. The release L gave 0.51% to 0.68% at 1.125 GHz over releases 1.0 to 1.3.1, so the worst drop is read from the sign-off, not scaled.
     - sign-off ``ir`` of the compact configuration: worst and mean drop of VDD and VSS, within 3%.
   * - CO6
     - Shorter wires speed up the scan enable's branches and the chain hops, and the ECO stage repairs shift hold only to 6 ps. The plan does not mention shift hold.
     - low
     - None in the flow. Before the ECO stage one SE pin failed in shift, that of ``g_lane[2].u_delay_buffer.slot_data[108]``, a window register behind a slot gate placed at (78.3, 1.6) um beside the ``scan_en`` pin and fed straight from its port buffer: -16.5 ps at FF and -27.1 ps at SS (-21.2 and -28.8 ps at one SE pin of the release 1.3 base). Three hold buffers brought it to +7.2 ps. The sign-off gives +6.8 ps at FF on SE pins of lane 1's Farrow filter, with 16 SE pins under 10 ps (none in the release L), +8.8 ps on the chains' SI pins and +8.0 ps on the antenna inputs. Plan change: shift hold at FF is stated as repaired at the ECO stage and read at the SE pins.
     - the ECO stage's shift hold at FF and SS before and after repair (logs/9_eco.log of each compact trial); sign-off of the compact configuration: ``slack``, shift FF hold.
   * - CO7
     - At 69.8% placed utilization a group could land far from its site, and a unit could lose groups within the 50 um reach. The plan says that the groups stand closer together and that every unit has at least as many groups in reach as before.
     - low
     - Every register is within the reach (none of 11,574 beyond, the farthest unit centre 22.7 um from a group against 24.4 um), and the groups landed no farther from their sites (mean 2.3 um, at most 29.3 um, against 2.6 and 28.7 um). The groups are placed by query, not scaled, and six units have fewer in reach: the lag correlator's dump and freeze control has 6 against 7, below the seven that section Count gives each control unit, lag row 3 has 4 against 7 and ``g_lane[1].u_delay_buffer`` 4 against 6. Six groups still hold 90 gates and 12 flops. Plan change: the trial's counts replace the claim.
     - ``make check_spares`` on the compact placed and routed DEFs: reach and groups per unit (PASS on the trial); the group distances in reports/4_spare_cells.rpt.
   * - CO8
     - The plan's rule for a change before detailed routing, a hot spot above 90% of the wires' tracks, names neither map nor global routing's own figure, and they disagree on the first trial: the wires-only map peaks at 87.5%, the map of all guides at 150% with 434 gcells at 100% or more (131% and 162 in the release L), and global routing's tightest area at 91%. The maps model no blockages, power straps or pin access. Their hottest gcells lie in the lanes around the rotator and Farrow multipliers (532 gcells at 90% or more, against 140), a place that the plan does not list.
     - medium
     - Plan change. A trial must end global routing with no overflow and detailed routing with no violations, and global routing's tightest area and the wires-only map locate the spot for a change. The list of hot places gains the lanes' multipliers and the SRAM row's M6 (CO3), and the lag cells move from the arm to the output end (CO1).
     - compact trial 1 global route: overflow and tightest area; ``make congestion_map``, both maps; its detailed route: violations.

Long-baseline derivative review
-------------------------------

The cases below were worked through the plan of section Long-baseline derivative of the specification as first written, before any RTL or model of the derivative existed, against the interface note and the release's delay buffer and delay generator for the conventions: a choice for position ``q`` is made in the cycle after ``E0+q+3``, the SRAM reads at ``E0+q+5``, the fill lands at ``E0+q+6`` and position ``q`` takes its taps from the window after ``E0+q+7``. The timing was followed edge by edge by hand, and the fill rule, taken literally, was stepped through a cycle-level sketch outside the project (constant delays from 0 to 1,024, single steps at every ``p mod 4``, 4,000 random steps, random step sequences, blanked samples and resets). The counts in the Failing case and Fix columns come from that sketch. The plan was then corrected as each Fix says, and the model, the RTL and the derivative's cases followed the corrected plan. The model's step table (``python3 model/step_blanking.py --depth 1024``) gives exactly the 12 non-zero cells listed under DR4.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - At ``D = 0`` the newest tap of position ``q`` is ``x[q+2]``, in word ``w = floor((q+2)/4)``, which is whole in the write register only from edge ``E0+4w+4``. If the bypass of ``w`` were chosen later than position ``4w-1``, or landed one edge later, position ``4w-2`` would be blanked, one position in four, and the output at ``D = 0`` would lose its latency of 20 cycles.
     - medium
     - None for the rule. At ``D = 0`` the only fill is the bypass of word ``a+1`` chosen at ``q = 4a+3`` (``B = a+1``, with ``a`` already held), landing at ``E0+4a+9``. Positions ``4a`` to ``4a+2`` choose nothing: ``4a`` may only take ``B = a``, which is held, and at ``4a+2`` word ``a+1`` is above ``B``. The newest word of ``q`` lands at ``E0+q+5``, ``q+4``, ``q+7`` and ``q+6`` for ``q mod 4`` = 0, 1, 2 and 3, so the slack against ``E0+q+7`` is 2, 3, 0 and 1 edges. The plan's table for ``q = 4w-2`` is right and the SRAM is never read. After reset only position 0 is blanked (tap ``x[-1]``): word 0 is in the write register from ``E0+4`` and lands at ``E0+5`` or ``E0+6`` (chosen at position -1 or 0), before position 1 is checked after ``E0+8``. Plan change: give the slack by ``q mod 4``, and state that after reset a constant delay blanks exactly positions 0 to ``D`` (``D+1`` positions, where the release blanks up to ``D+3``). The model and the derivative's interface text must say the same.
     - the derivative's latency runs (``tests/gen_deep.py latency``, ``D`` = 0, 1, 3, 4, 5, 17, 500, 999 and 1,000); case ``small`` (impulses at ``D = 0`` on positions 40 to 43, one for each ``p mod 4``, and position 0 alone blanked after three resets at ``D = 0``), played after ``reset`` in tb/gonzales_fsc_deep_tb.sv. The plan, the interface note and the model state positions 0 to ``D``.
   * - DR2
     - For ``D`` = 1, 3, 4 and 7 the newest word must come from the write register while the SRAM cannot yet return it. At the change from bypass to SRAM read (``D`` = 8 to 9) a word could be left unfetched, or be fetched twice and break the SRAM activity that the plan claims.
     - low
     - None. Word ``w`` is first needed by position ``4w+D-2``. It is chosen at ``D = 1`` as the newest word, by bypass at ``4w-1`` with 1 edge of slack, and otherwise as the look-ahead: at ``D`` = 3 and 4 by bypass at ``4w-1`` (3 and 4 edges), at ``D = 7`` by bypass at ``4w+1`` and at ``D = 8`` at ``4w+2`` (5 edges each), at ``D = 9`` by an SRAM read at ``4w+3`` (5 edges), and at ``D = 10`` by an SRAM read at ``4w+5``, which passes over the write cycle ``4w+4`` (4 edges). Each word is fetched once, so the SRAM is accessed in a quarter of its cycles up to ``D = 8`` and in half of them from ``D = 9``, as the plan says. No position after ``D`` is blanked.
     - case ``small``: each constant delay from 0 to 10, held for 96 positions, a staircase from 0 to 10 in steps of one sample and a ramp from 0 to 10 and back; the model's SRAM activity on the workload and sustained cases (a quarter of the cycles up to ``D = 8``, half from ``D = 9``).
   * - DR3
     - An SRAM read of a word not yet written, or written before the reset, would give a wrong sample under a good tag. A write cycle could also block the only position that could read a word, so that a constant delay is blanked.
     - low
     - None. A read is of a word ``c`` with ``0 <= c <= B-1``, at ``E0+q+5`` with ``q mod 4`` not 0. Word ``B-1`` was written at ``E0+4B+1``, which is 3, 5 or 6 edges before the read at ``q mod 4`` = 3, 1 or 2, and ``c >= 0`` keeps out words that have not been written since reset. Writes fall on edges ``E0+4w+5`` and reads never do. At a constant delay of 9 or more each word is read by the look-ahead in one of the four positions ``4w+D-6`` to ``4w+D-3``, three of which can read, and it lands 4 or 5 edges before its first use. So a write cycle delays a read by at most one position and never drops it.
     - ``delays`` and ``unwritten`` at depth 1024 (every output compared with the model); the simulation model of the 256 x 64 macro returns X for a word never written since power-up.
   * - DR4
     - A step of the delay across a word boundary moves the taps into words that are not in the window. With one word chosen per position and one write cycle in four, the new words could arrive too late and blank more positions than the plan's table shows, or a position before the step could lose a word.
     - low
     - None for the bound (see DR10 for the rule). From ``D = 100``, steps to 99 and to 101 blank nothing at any ``p mod 4``. A step of one sample either way never blanks, which was checked from ``D`` = 0 to 1,000. The step 100 → 108 at ``p mod 4 = 3`` blanks ``p`` and ``p+1`` (DR10), and 100 → 92 blanks nothing. For steps of -8 to +8 from ``D`` = 100 to 103, 12 of the 272 cells are not zero, all at ``p`` or ``p+1``. Given as ``D``, step and ``p mod 4``, with the count of positions blanked: 100, +7, 3: 1; 100, +8, 0: 1; 100, +8, 3: 2; 101, -8, 3: 1; 101, +7, 0: 1; 101, +8, 0: 2; 101, +8, 1: 1; 102, -8, 0: 1; 102, +8, 2: 1; 103, +7, 2: 1; 103, +8, 2: 2; 103, +8, 3: 1. From these four delays no step of -7 to +6 blanks anything.
     - ``python3 model/step_blanking.py --depth 1024``, which must count by ``p mod 4`` (four columns for each ``D``) rather than by parity, checked against the cells given here; ``delays`` at depth 1024.
   * - DR5
     - The oldest tap at ``D = 1000`` lies 1,001 samples back. If its word's address had already been rewritten with word ``c+256`` before the read, the fill would carry the tag of ``c`` with the newer data: a wrong sample that passes the tap check.
     - low
     - Plan correction. Word ``c+256`` is written at ``E0+4c+1029``. A read at ``E0+q+5`` finds every word from ``B-255`` on at ``q mod 4`` = 1 or 2, and from ``B-256`` on at ``q mod 4 = 3``, where the address is rewritten one edge after the read. No read happens at ``q mod 4 = 0``. At ``D = 1000`` the oldest candidate ``floor((q-1001)/4)`` is ``B-251`` at ``q mod 4`` = 0 and 3, and ``B-250`` at 1 and 2, not 252. This leaves 5 words spare: up to ``D = 1020`` every read is served. At 1,021, reached by a step up, the read of word ``B-256`` at ``q mod 4 = 1`` returns word ``B`` and the tap is wrong. A constant delay up to 1,024 stays inside, because the look-ahead reads each word earlier. The clamp at 1,000 is what keeps the reads inside. Replace "at most 252 words behind ``B``" by "at most 251 words behind ``B`` (250 at ``q mod 4`` = 1 and 2), and a read finds every word from ``B - 255`` on (``B - 256`` at ``q mod 4 = 3``)".
     - case ``reach2``, played after ``config``: ``D = 1000`` held from position 1,001 to 5,299 with five impulses seen unblanked through all four taps, the 1,001-sample tap included, and steps 1000 → 0 → 1000 → 500 → 1000 at each ``p mod 4``. The plan now gives 251 words.
   * - DR6
     - A DELAY commit above 1,000 samples must give ``D = 1000``, ``f = 0``. The plan says only that the bound of 500 is replaced by 1,000 and that ``D`` is one bit wider. The release's delay generator compares the whole DELAY value with the clamp, its load path's sum takes bits [24:0] of the value, and ``D`` is bits [24:16] of both sums. That holds only because 500 x 2^16 + 65,504 is below 2^25. With just the bound and the output width changed, a commit of 600 samples gives ``D = 88``, and any delay from 512 to 1,000 comes out 512 samples short, both at the commit and from the running state.
     - medium
     - Plan change: the load path's sum takes bits [25:0] of the DELAY value, and ``D`` is bits [25:16] of both sums (1,000 x 2^16 + 65,504 is below 2^26). The delay buffer's delay input, its tap arithmetic and its age test take the 10-bit ``D``. A 10-bit age that saturates at 1,023 still covers ``D + 5 <= 1005``. The clamp itself is right: ``P = min(delay, 1000 x 2^16) << 16`` fits the 44-bit ``P``, and a commit above 1,000 gives ``D = 1000``, ``f = 0``.
     - case ``reach``, played after ``delays``: commits of 0 to 1,000 (0, 1, 3, 4, 5, 17, 500, 511, 512, 513, 600, 999 and 1,000 samples), 1,000 + 2^-16, 1,001 and the largest register value, each with an impulse on every antenna, and ``FIGURE delay_reach_samples``; case ``reach2``: a ramp from 508 to 516 samples. The plan now names the bits.
   * - DR7
     - A tracker correction carries the delay past 1,000 samples: ``t16 = clamp((P >>> 16) + xd, 0, 1000 x 2^16)`` must give ``D = 1000``, ``f = 0``, and the step at the apply position must not leave the buffer's reach.
     - low
     - None. ``(P >>> 16) + xd - (1000 x 2^16 + 1)`` lies between about -2.33 x 10^8 and +1.02 x 10^8, inside the release's 29 bits, so the test against the bound is exact. Past the bound it gives ``D = 1000`` with ``f = 0``, and below 0 it gives ``D = 0``. The correction steps the delay by at most 512 samples at the apply position, and such a step blanks at most positions ``p-1`` to ``p+2`` (DR11) with its oldest read inside the SRAM (DR5).
     - case ``reach2``: tracker results applied at position 10,816 carry ``ant2`` from a prediction of 996 samples past 1,000 (+5.98 samples) and ``ant3`` from 2 samples below 0 (-4.98 samples). One result moves the delay by at most about 6 samples at the largest gain, so a prediction of 990 cannot reach 1,000.
   * - DR8
     - A blanked input in a partly written word: the marker sits in one of the four samples. A partly assembled word could reach the window from the write register before it is whole, and the wrong positions could be blanked.
     - low
     - None. The input port stores the marker at stage 0, so the assembly registers and the word carry it. A blank at ``x[s]`` blanks exactly positions ``s+D-2`` to ``s+D+1`` for every ``s mod 4``, as in the release (worked for ``D`` = 0, 1, 3, 7, 9, 100 and 1,000). A partly assembled word never reaches the window. Every candidate is at most ``B``, and ``B`` is the word in the write register, which is loaded only whole, at ``E0+4B+4``. The assembly registers have no path to the window. At ``D = 0`` the partly assembled word ``B+1`` is a candidate of ``q mod 4 = 2`` but is not available there, and the next position takes it by bypass.
     - ``delays`` at depth 1024 (bursts of 1 to 16 blanked samples); case ``small``: single blanked samples at ``x[4w+k]``, ``k`` = 0 to 3, on each antenna at ``D`` = 0 and 1.
   * - DR9
     - A reset in the middle of a word: samples from before the reset in the assembly registers and the write register, old words in the SRAM and fills in flight could reach the window after the reset. The plan says only that reset clears the slots' valid bits. A fill chosen before the last reset edge that lands after it would put a valid old word into its slot, under a tag that a position after the reset can match. Its word is then held, never fetched, and taken as good: in the sketch, an old word with tag 0 left in slot 0 gave wrong, unblanked outputs at positions 501 to 504 at ``D = 500``.
     - low
     - Plan change: reset also clears the two fills in flight (the chosen-fill flags of stages 4 and 5) and the SRAM enable, as the release clears its ``fetch`` and ``sram_enable``, so no fill lands after the last reset edge. With that, no old word is used. The count and the write phase restart at ``E0``. The assembly registers are loaded at ``E0+1`` to ``E0+3`` and the write register at ``E0+4``, before its first use by the fill that lands at ``E0+5`` or ``E0+6`` and by the write at ``E0+5``, so they need no reset. Reads take only ``0 <= c <= B-1``, and each such word has been written since the reset (DR3). An old word in the SRAM, or one written during the reset, is therefore never read. After resets at all four phases of a word, with old delays of 0, 7 and 1,000 and new delays of 0 to 1,000, only positions 0 to ``D`` were blanked and no tap was wrong.
     - ``reset`` and ``unwritten`` at depth 1024; case ``reach2``: five one-edge resets, each while a fill of word 0 to 3 is in flight (bypass and SRAM read, at the read and at the landing edge, every ``p mod 4``), each followed by delays of 500 and 7. A copy of the RTL that does not clear the fills in flight fails ``reach2`` at its cycle 44. Words 0 to 3 come from the write register after each reset, since the earliest commit takes effect at position 12.
   * - DR10
     - The held rule with two fills in flight: a chosen fill could be evicted before it is used and then not fetched again, and leave a constant-delay position blanked for good.
     - low
     - Not permanent, but the rule misses reads. A candidate whose slot holds it now counts as held even when a fill in flight, chosen by ``q-1`` or ``q-2``, will overwrite that slot before ``q`` takes its taps. Example, 100 → 108 at ``p = 4003`` (``p mod 4 = 3``): ``p`` needs words 973 and 974. ``p-1``, still at ``D = 100``, chose its look-ahead 977, which goes to the same slot as 973 and lands at ``E0+p+5``. At ``p``'s choice the slot still holds 973, so 973, 974 and 975 all count as held and nothing is chosen. Then 977 evicts 973, and ``p+1`` is a write cycle, so ``p`` and ``p+1`` are blanked although ``p`` could have read 973. Such a word is chosen again at most two positions later, once the evicting fill has landed. At a constant delay the words of one position, its look-ahead and its neighbours' words are four consecutive words in four distinct slots, so nothing needed is evicted. In 3,000 random runs of 1 to 30 delay changes, no position was blanked more than 2 positions after the last change. Plan change: a candidate is held if it is in flight, or if its slot holds its tag, valid, and no fill in flight goes to that slot. This costs two 2-bit comparisons per candidate. With it the non-zero cells of DR4 fall from 12 (up to 2 positions) to 4 (1 position each), and nothing is blanked after the last change. If the rule is kept instead, the sentence "the two words of the new taps are fetched in the next cycles that can" must go. The rule is kept as written, so the plan's sentence on fetching in the next cycles that can was replaced by one on the held word that a fill in flight evicts. The model and the RTL follow the same rule.
     - ``python3 model/step_blanking.py --depth 1024`` (the cells of DR4 for the rule as written: 100 → 107 and 108 at ``p mod 4 = 3`` show it); ``delays`` at depth 1024.
   * - DR11
     - Catch-up after large steps down and up: several new words are needed at once, one word is chosen per position, and the write cycle or a position before the step could be left without its words.
     - low
     - The claim holds, with a bound to state. 1000 → 0 at ``p mod 4 = 0``: ``p`` needs words ``B-1`` and ``B``, but in a write cycle only the bypass of ``B`` can be chosen, so only ``p`` is blanked. At ``p mod 4 = 2``, ``p`` and ``p+1`` bypass ``B`` and ``B+1`` and nothing is blanked. 0 → 1000 at ``p mod 4 = 3``: ``p-1``, still at ``D = 0``, needs the bypass that ``p`` would have made, and ``p`` reads its own oldest word instead. ``p+1`` is a write cycle, so ``p-1`` and ``p`` are blanked. Over 4,000 random single steps (any delay to any delay, and steps of 1 to 20, at each ``p mod 4``), 0, 1, 2 and 3 positions were blanked in 1,833, 1,763, 379 and 25 runs, only among ``p-1`` to ``p+2``, and no tap was wrong. ``p-1`` is blanked when the fill of ``p`` evicts a word that ``p-1`` still uses, or takes the place of the bypass that ``p-1`` needs at ``D = 0``. Plan change: a single step blanks at most positions ``p-1`` to ``p+2`` (``p-1`` and ``p`` with the DR10 rule), and ``p-1`` can be among them.
     - the step-blanking table at depth 1024 (steps of -100, ±17, +600 and +900 besides -8 to +8); case ``reach2``: 1000 → 0 and 0 → 1000 at each ``p mod 4``. The plan and the interface note give the bound.
   * - DR12
     - 10-bit tags: a slot left unfilled for a long time could hold a word 1,024 words older than the needed one under the same tag, and pass a wrong sample.
     - low
     - None for the width. Positions advance every cycle, idle and blanked slots included, so the window does not idle. Every fill is of a word from ``B-251`` to ``B``, and with ``|rate| < 0.5`` the taps pass every word between steps, so each slot is refilled within a few words. Only a contrived sequence of about 256 DELAY steps, each skipping the same slot, could leave a slot unfilled for 1,024 words, as in the release. In 400 runs with DELAY steps every 6 to 40 positions over 7,500 positions, 9- and 10-bit tags never matched a wrong word, while 8-bit tags did (38 wrong taps). Plan change: the position count is 12 bits (the release's 11 bits give word numbers modulo 512 with four-sample words). ``c <= B`` is tested modulo 1,024 (candidates lie from ``B-251`` to ``B+2``, so it is ``(B - c) mod 1024 < 512``), and ``c >= 0`` comes from the saturating age, as in the release.
     - the RTL's 12-bit count; case ``reach2`` (positions past 4,096 at ``D = 1000``); the derivative's sustained run; ``delays`` at depth 1024.
   * - DR13
     - The derivative's bench is written from the specification and the interface note. The interface note still gives ``D`` from 0 to 500, the clamp to 500 (Delay, fraction and phase; Configuration), pair words with one read per pair, at most ``D+3`` positions blanked after reset and a step table by parity (Delay buffer and tap check).
     - low
     - Plan change: the interface note gains the derivative's values. These are ``D`` from 0 to 1,000 and the clamp to 1,000; four-sample words with the fill rule of the specification and the tap check on ``floor(s/4)``; positions 0 to ``D`` blanked after reset (DR1); the step table by ``p mod 4``; and the bound of DR11.
     - the interface note's section Long-baseline derivative; the derivative's testbench, written from the specification and the interface note.
   * - DR14
     - A slot whose residue is never filled again keeps its word and 10-bit tag while the reads advance by 1,024 words, so the word of the same tag passes the tap check with the old samples (in the derivative it also counts as held and is never fetched). DELAY commits every 6 positions do it in the release, and commits 6 to 10 positions apart at about half a sample per position in the derivative.
     - medium
     - Rule change: the SRAM write of word ``w + 256`` empties the slot that holds word ``w`` (interface note, Delay buffer and tap check, and Long-baseline derivative). The model follows it.
     - case ``stale_window`` of the release (tests/cases_window, run by ``make window_rtl`` and ``make window_netlist``, position 2,787 blanked) and of the derivative (played after ``sweeps`` in its bench, position 4,684 blanked).
