Gonzales-FSC design review
==========================

The plan was reviewed before any design work by reviewers who had only the requirements and the plan, and a second set of cases was worked through the plan later. Each row gives the failing case, its severity, the fix or the reason for none, and the bench run (``+test=NAME``) or flow run that covers it.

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
     - Every functional clock gate is open while the reset is asserted.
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
