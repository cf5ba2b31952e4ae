Gonzales-FSC specification
==========================

Gonzales-FSC combines the four antennas of one sub-band of a wideband arraying ground receiver. Each antenna sample is delayed in an SRAM buffer, interpolated to a fractional delay by a cubic Farrow filter and rotated in phase, and the four aligned antennas are summed into one output stream. A lag correlator measures how well each antenna lines up with the other three, and a tracker turns that measurement into new delays and phases. The chip carries four instances, one per sub-band.

The block is one flat ASAP7 partition on one clock, ``clk``, at 1.125 GHz (889 ps), or at 1.25 GHz (800 ps) in its second speed grade (see Speed grade 1.25 GHz), signed off at SS, 0.63 V, 100 C with OCV, and at FF for hold. It holds five SRAM macros and 56,181 synthesized standard cells inside an L-shaped outline, and 61,550 cells once routed, tap cells aside (``LAGS = 12``, sign-off of release 1.0, commit cd533c3). The plan estimated about 50,000 cells at ``LAGS = 16``, but the lanes came out about 6,000 cells above it. The block is therefore built with 12 lags, the smallest accepted value and the one nearest the estimate (run record Lag count from the first synthesis, runs/lags_choice.rst). The exact behaviour at the ports and registers is given in the interface note (doc/interface.rst). This note gives the structure, the clocking, the budgets and the floorplan.

Data flow
---------

One complex sample per antenna arrives in every cycle (8-bit I and Q on a 16-bit AXI4-Stream with TUSER and no back-pressure), and one combined beat (12-bit I and Q) leaves in every cycle.

====================  ======  ==================================================================
Unit                  Copies  Function
====================  ======  ==================================================================
``input_port``        4       port registers, clamp of -128, blank marker for a blanked slot
``delay_buffer``      4       sample pairs in a 256 x 32 SRAM, four-word tagged window, tap check
``delay_generator``   4       integer delay, fraction and phase from prediction and correction
``farrow_filter``     4       cubic Lagrange interpolation in Horner form
``phase_rotator``     4       quarter-wave sine table and complex multiply
``combiner``          1       four-way sum, saturation to 12 bits, combined blank
``requantizer``       1       each antenna and the sum of the other three to 4 levels
``lag_correlator``    1       4 x ``LAGS`` lag cells, reference shift registers, freeze, dump
``lag_accumulator``   1       32-bit lag sums in the 256 x 64 SRAM, two banks, integration control
``tracker``           1       parabolic peak, CORDIC phase, two constant-gain Kalman filters
``config_parser``     1       in-band configuration packets on ``ant0``, register file
``status_generator``  1       estimates and lag readout packets in blanked output slots
``output_stage``      1       wire stages across the strip, sample or status word, port registers
``reset_tree``        1       port register and two-level distribution of the reset
====================  ======  ==================================================================

Every arithmetic stage rounds half up and saturates. Clock gates and the two SRAM types sit behind the wrappers ``clock_gate``, ``sram_256x32`` and ``sram_256x64``, so no kit cell is named in the RTL outside them.

``LAGS`` is the only sizing parameter (lags per antenna, even, 12 to 24). The first synthesis set it to 12, see Size and outline.

Pipeline and latency
--------------------

The latency from an antenna port to the combined output at zero programmed delay is fixed at 20 cycles. The chip's time tags assume it, and the requirement allows up to 24. The other 4 cycles are kept for registers that closure may add. Stage ``k`` of position ``p`` is the register loaded ``k`` edges after the sample was taken at the port.

=====  ======================================================================
Stage  Content
=====  ======================================================================
0      input port registers
1      pairing register
2      SRAM write register (a word is written at the edge after its second sample)
3      delay generator outputs (integer delay, fraction, phase)
4      read address of the pair, from the delay of its second position
5      SRAM read
6      four-word window, which is also the read data register
7-8    tap selection and tap check, including the two-sample Farrow look-ahead
9      Farrow coefficients
10-12  three Horner steps
13     exact division by six, round and saturate
14-15  rotator products, then add, round and saturate
16     four-way sum and saturation
17-18  two wire stages across the south strip
19     output registers, seen by the receiver one cycle later
=====  ======================================================================

The requantizer takes the aligned antennas at stage 15 and the sums at stage 16 and registers the 4-level values at stage 17. The correlator registers its inputs at stage 18, next to the lag cells, and the pre-accumulators hold the product of a position at stage 19. Every dump, drain and swap is timed by the position it belongs to, so these internal stages do not show at the ports.

Delay steps
-----------

A write takes every other cycle of a delay-buffer SRAM, so reads deliver exactly one word per two positions and can never catch up when the integer delay falls. The design makes no attempt to. Each window word carries its word index as a tag, and a slot is emptied when the SRAM overwrites its word, so a tag that repeats 1,024 words later never matches a stale slot. The delay and fraction travel down the lane with the position they belong to, and each pair of positions reads the word that its newest tap needs. An output whose four taps are not all in the window, or were never written since reset, or were blanked at the input, is marked blanked. A step down skips words and blanks the few outputs whose taps fell in them. A step up of one sample repeats taps that the window still holds and blanks nothing, and larger steps up blank at most a few. Steps may land in any cycle. The window has four words rather than three, because a slot index of the word's two low bits is cheaper than a modulo-3 index and the spare word shortens the gap after a step up.

Correlator
----------

For antenna ``a`` and lag ``l`` from ``-LAGS/2`` to ``LAGS/2 - 1`` the lag cell multiplies the antenna's 4-level sample, delayed by ``LAGS/2``, with the conjugate of the 4-level sum of the other three antennas, delayed by ``l + LAGS/2``. The levels weigh 1 and 3, so each real and imaginary product lies in -18 to 18. Both reference chips multiply 4-level by 4-level samples too (MMA Correlator ASIC Specification, section 2.2; Australia Telescope Correlator Chip, two-bit mode), the Australia Telescope chip with weights 1 and 4.

Each cell has two 14-bit pre-accumulators that add and hold in one cycle. The short synchronous accumulator emptied into wider storage follows both reference documents (MMA Correlator ASIC Specification, section 2.2; Australia Telescope Correlator Chip, accumulator and result registers). The dump sequencer empties one cell into the lag-sum SRAM every four cycles, so a cell is emptied every ``16 x LAGS`` cycles and holds at most 18 x 16 x 24 = 6,912, inside the 14-bit range of 8,191.

The freeze stops every pre-accumulator at once, as the blanking input of both reference chips does. It is asserted while any sample in the lag window is blanked and while the drain runs. It is registered twice per half row of lag cells (eight copies of each kind). One copy drives the clock gates of the half row's cells, one gate per lag cell, and the other zeroes their products, so the freeze reaches the pre-accumulators in the same cycle as the sample it marks. A cell's gate enable is (not frozen) or (dumped now) or (reset): a frozen cell must still be cleared when it is emptied, and a synchronous reset must reach cells whose gates would otherwise be closed.

Integrations and banks
----------------------

An integration ends when its count reaches the programmed length, whether or not blanking is present. The correlator then drains for one full dump sweep, which starts at a sweep boundary, and the two banks of the lag-sum SRAM swap. The first sweep into a newly swapped bank writes each sum instead of adding to it, so no bank is ever cleared and unknown contents after power-up are never read. The drain waits while the tracker runs or a lag readout of the finished bank is in progress, so a swap never lands in a readout. That wait is bounded to 8,192 positions, after which the readout is aborted, so an output stream without blanked slots cannot stop the tracking. A readout requested during a drain starts after the swap. The status packets report the length actually used.

Lag-sum SRAM schedule
~~~~~~~~~~~~~~~~~~~~~

The schedule repeats every four positions: read of the integrating bank, tracker read, write of the integrating bank, readout read. The tracker and the readout each own one slot and only address the finished bank, so no two requests can meet on one address. A dumped cell is read, added and written back within one four-position frame, and each cell is touched once per sweep, so there is no read-after-write hazard.

Tracker, configuration and status
---------------------------------

The tracker runs once per integration on the finished bank, one antenna after another, with one shared multiplier, an iterative divider and a CORDIC. Its results are applied exactly 1,024 positions after the swap, which leaves room for the 4 x ``LAGS`` reads and the arithmetic at any ``LAGS`` and keeps the outputs repeatable. The tracker writes only corrections, which are added to the prediction. A result is discarded for an antenna whose prediction was committed after the measured integration began, so a newly configured source is never moved by a measurement of the old one.

Configuration packets arrive on ``ant0`` in slots marked as configuration. A complete packet is committed in one cycle from shadow registers, so a value wider than one word never takes effect half-written, and a packet cut short is dropped whole. Only a valid slot without the configuration bit ends a packet. A slot without ``tvalid`` pauses it, so a missing sample inside a packet cannot turn payload into a header. Datapath registers take effect at a fixed eight positions after the packet's last word. The integration length, the gains and the tracker settings take effect at the next integration start.

Status packets take blanked output slots only, with ``out_tuser`` bit 1 set. The estimates are sent after every tracker run, and the lag sums are sent in lag order on request, as the MMA Correlator ASIC Specification (section 2.1) reads out its lags.

Memories
--------

==============================================  ===================  ==========  ==============================
Instance                                        Macro                Size (um)   Use
==============================================  ===================  ==========  ==============================
``g_lane[0..3].u_delay_buffer.u_sram.u_macro``  ``fakeram7_256x32``  8.36 x 42   512 samples, two per word
``u_lag_accumulator.u_sram.u_macro``            ``fakeram_256x64``   16.72 x 42  two banks of 4 x ``LAGS`` sums
==============================================  ===================  ==========  ==============================

The SRAMs have only a typical Liberty view, so sign-off derates them by 10%, and every SRAM timing or power figure is an estimate. A disabled read leaves the read data unknown, so read data is used only in the cycle after an enabled read. The kit's behavioural models OR each write into the old word and start unknown, so the project keeps its own models of both macros (plain overwrite, unknown data after a disabled read) for RTL and netlist simulation. For the power-grid analysis each SRAM is taken at 1.5 mW.

Reset, clock and scan
---------------------

``rst_n`` is registered at the port and spread through two register levels, so the whole block is in reset from the third cycle after ``rst_n`` falls until the third after it rises. While in reset the block drops antenna samples and configuration words and holds ``out_tvalid`` low. There is one clock domain and so no crossing. Every clock gate in front of registers is open during reset. The lag cells' gates open one cycle later than the others, because their enable is registered from ``rst``. The lag-sum SRAM's gate follows ``memory_enable``, which reset clears.

Clock gates with the test enable tied to ``scan_en`` serve the lag cells, the tracker, the status generator, the configuration parser with its framers and word line, the delay buffers, the delay generators, the lag accumulator and the lag-sum SRAM. The scan flops are ``SDFH`` cells, whose QN output inverts each chain. Eight chains are stitched by location after global placement, about 1,300 flops each, and a short simulation shifts through every chain in the ``shift`` mode (scan shift at 100 MHz). The scan ports are declared in the RTL, so the pin plan and the constraints see them from the first synthesis.

Clock gating for power
----------------------

Release 1.1 must bring the sign-off's ``power_mw`` at TT on the workload run to at most 51.0 mW, 5.8 mW below the 56.8 mW of release 1.0, with the same function, frequency, latency and outline. Most of the power that can be given back is clock power. Of the 11,466 scan flops, 10,448 are ``SDFHx1`` at LVT, and one that is clocked in every cycle and holds its value draws 1.38 uW, nearly all of it on its clock pin. The lag-sum SRAM draws 3.05 mW on its clock pin whether or not ``ce_in`` is set, although it is enabled in only about half of its cycles. Every power figure in this section is per-instance power at TT from the power check of release 1.0 on the workload run unless it says otherwise, and every saving is an estimate.

Register gates
~~~~~~~~~~~~~~

Each new gate is a ``clock_gate`` whose ``test_enable`` is ``scan_en``, as for the existing gates. Its enable is ``rst`` ORed with the load conditions of the registers it clocks. The code of those registers keeps its reset branch and its load condition, and only the clock of the ``always`` block changes. A block that also holds ungated registers is split in two with its conditions copied. A gated register therefore loads at the same edges and with the same data as in release 1.0, and at every other edge the closed gate holds it, as its hold mux did before. A register whose load condition is narrower than its gate's enable keeps its hold mux.

The delay-buffer slots are the one exception to keeping the code. They were written through the index ``fetch_tag[1:0]``, so each slot ``s`` now has blocks of its own under ``fetch && fetch_tag[1:0] == s``. ``slot_data`` and ``slot_tag`` become vectors with one field per slot, because an array written under four gated clocks stays a memory in the sign-off's mutant check, which then cannot try its survivors for equivalence.

A group gets a gate when it has at least 16 flops and its enable is set in under half of the cycles. A closed gate draws about 1.3 uW (the status generator's gates), and its clock pin loads the tree like four or five flop clock pins (2.27 fF for ``ICGx1`` against 0.49 fF for ``SDFHx1`` in the TT Liberty). One gate thus costs about as much as two or three flops that are clocked in every cycle, and sixteen flops at 50% give back about 11 uW, some four times that cost.

=========================  ============================  =========  ==========  =================================================================================
Gate                       Unit, copies                  Bits       Power (uW)  Registers
=========================  ============================  =========  ==========  =================================================================================
``g_slot[s].u_slot_gate``  ``delay_buffer``, 4 per lane  43         977         slot ``s`` of ``slot_data``, ``slot_tag`` and ``slot_valid``
``u_delay_gate``           ``delay_generator``, 4        58         325         ``rate``, ``xd``
``u_phase_gate``           ``delay_generator``, 4        48         269         ``phase_step``, ``xp``
``u_settings_gate``        ``lag_accumulator``           101        143         ``pending_length``, ``pending_gains``, ``pending_shift``, ``pending_peak_min``
``u_start_gate``           ``lag_accumulator``           69         97          ``active_gains``, ``active_shift``, ``active_peak_min``
``u_drain_gate``           ``lag_accumulator``           24         34          ``drained_length``
``u_swap_gate``            ``lag_accumulator``           103        144         ``finished_bank_ready``, ``finished_bank``, ``finished_number``, ``length_used``,
                                                                                ``measured_gains``, ``measured_shift``, ``measured_peak_min``
``u_hold_gate``            ``lag_accumulator``           37         59          ``hold_re``, ``hold_im``, ``hold_first``, ``hold_address``
``u_write_gate``           ``lag_accumulator``           72         109         ``memory_write_data``, ``write_address``
``u_shadow_gate``          ``config_framer``, 2          64 and 48  153         ``shadow``
=========================  ============================  =========  ==========  =================================================================================

Bits are per gate and power is for all copies, 2,310 uW in all. The enables are existing RTL signals:

===================  ======  ================================================  ==============================================================================
Gate                 Duty    Enable                                            Opens
===================  ======  ================================================  ==============================================================================
``u_slot_gate``      12.5%   ``rst | (fetch & (fetch_tag[1:0] == s))``         at the read that fills slot ``s``, every fourth read, so once per eight cycles,
                             ``| (write_empties & (sram_address[1:0] == s))``  and at the SRAM write that empties it
``u_delay_gate``     < 0.1%  ``rst | delay_load | take_delay``                 at a delay commit (stage 3 of its effective position) and at an apply pulse
                                                                               whose delay is taken, once per integration
``u_phase_gate``     < 0.1%  ``rst | phase_load | take_phase``                 as ``u_delay_gate``, for the phase
``u_settings_gate``  < 0.1%  ``rst | settings_load``                           only on a packet commit for register 01, 03 or 04, at its stage-18 pulse
``u_start_gate``     < 0.1%  ``rst | start_now``                               at an integration start, the first live position and every swap position
``u_drain_gate``     < 0.1%  ``rst | (live & drain_start)``                    at the sweep boundary where a drain starts, once per integration
``u_swap_gate``      < 0.1%  ``rst | swap_next``                               in the cycle before the swap pulse, once per integration
``u_hold_gate``      25%     ``rst | take_accumulate``                         once per four-cycle round, when a dump is taken
``u_write_gate``     25%     ``rst | accumulate_stage[2]``                     once per round, in the cycle after the dump's read data is registered
``u_shadow_gate``    0.3%    ``rst | data_word``                               only at the data words of a packet, at the framer's tap
===================  ======  ================================================  ==============================================================================

The duties are estimates from the schedule for the workload, which has 17,800 cycles with 3 integrations, one lag readout and 12 configuration packets of about four words. Three kinds of gate mix load conditions:

- ``xd`` loads on ``delay_load`` or ``take_delay`` and ``rate`` on ``delay_load`` alone, so ``rate`` keeps its mux under the OR. Both events are rare, and the OR costs nothing. ``xp`` and ``phase_step`` are alike.
- ``slot_valid`` has a reset and clears at the SRAM write that empties its slot, and ``slot_data`` and ``slot_tag`` have neither. These keep their ``fetch`` condition, so they load in reset only where they did before and hold when the gate opens for an emptying.
- Each shadow word loads on ``data_word`` with its own ``index``, and the gate takes the OR, which is ``data_word``. The framer's own gate keeps ``state`` and the registers that share its block (``index``, ``size``, ``register_number``).

``swap_next`` is the deepest of the new enables, through the length compare and the abort count. Its check is the setup at the ENA pin of ``u_swap_gate``, whose clock the tree builder makes early. On the release 1.0 layout at SS the D pins of ``finished_number``, which ``swap_next`` selects, had 255 ps of slack at a required time of 1,039.73 ps, while the ENA of an existing gate (``u_data_gate``) had a required time of 944.37 ps. About 160 ps would therefore be left at the new ENA, and its slack must be read after placement. If it fails, ``aligned_next`` can take the place of ``swap_next`` in the enable, since ``swap_next`` implies it. The group keeps ``swap_next`` as its load condition, and the gate then opens once per sweep (192 cycles).

Registers left ungated:

- Registers that load in nearly every cycle (``remaining``, ``counted``, ``elapsed`` and the other registers under ``live``, the pipelines, ``predicted`` and ``predicted_phase``).
- Groups under 16 flops: ``age`` (10 per lane), ``busy`` (10), ``integrating_bank`` with ``integration_number`` (9), the commit and discard flags of each generator (6) and the framers' ``state``, ``index``, ``size`` and ``register_number`` (13 each).
- Registers without a load enable, such as ``read_register`` and the delay buffers' ``sram_write_data`` and ``pair`` (see Estimated savings).
- The four delay-buffer SRAMs. A write and a read alternate, so they are enabled in every cycle once running and a gate would never close.

Configuration word line
~~~~~~~~~~~~~~~~~~~~~~~

The word line of ``config_parser`` has a gate (``u_line_gate``, enable ``rst | line_busy``) that was meant to stop it while it is empty, but that gate is open in 99.7% of the workload's cycles. ``config_separator`` is set in every valid slot of ``ant0`` that is not a configuration word, which keeps ``line_busy`` set in nearly every cycle, and ``line_data`` (352 flops) shifts the antenna samples through at 825 uW. The framers' gates (``rst | word_valid | separator``) are open for the same reason, which is why ``u_shadow_gate`` takes ``data_word`` instead.

``line_data`` therefore gets a gate of its own, ``u_word_gate`` with enable ``rst | config_valid | (|line_valid)``, which clocks it only while a configuration word enters or is in the line. A word enters together with its valid bit, and the gate stays open while any valid bit is set, so every position whose valid bit is set holds the same word as in release 1.0. The framers read ``word`` only while ``word_valid`` is set (the header decode, ``register_number`` and ``shadow``). Positions without a valid bit hold no defined word. ``line_data`` has no reset, so after power-up it is unknown until the first configuration word has passed through the line, and later such positions hold old words instead of samples. The four-state reset check must therefore pass on the netlist as well as on the RTL. The change keeps every output of ``config_parser`` but not every register, so its comparison with release 1.0 must be a proof of the unit's outputs from reset rather than register by register. The gate is open in about 1% of the workload's cycles, since a burst of packets keeps it open for its own length plus 22 cycles, and it gives back about 0.9 mW, its share of the clock tree included.

Lag-sum SRAM clock
~~~~~~~~~~~~~~~~~~

``sram_256x64`` gains a ``test_enable`` input and gates the macro's clock with a ``clock_gate`` (``u_gate``) whose enable is the wrapper's ``enable`` (``memory_enable``). The macro still gets ``ce_in`` and keeps the instance name ``u_macro``, which the lag accumulator's unit bench reads.

``memory_enable`` is a register, so it is stable through the whole cycle before the edge at which the macro samples it as ``ce_in``. The gate's latch is transparent while ``clk`` is low and passes that value to the next rising edge. It is closed while ``clk`` is high, and a change of ``memory_enable`` just after an edge can neither shorten nor split that edge's pulse. The macro therefore sees an edge exactly when it samples ``ce_in`` set. It is taken to keep no state between edges besides its array and ``rd_out``, as the project's model does.

The gate adds its own delay to the macro's clock. The read path into ``read_register`` had 556 ps of setup slack at SS on the release 1.0 layout, but the macro's inputs had only 15.1 ps of hold at FF (``wd_in[50]``), so the hold repair must take up the gate's delay. The clock tree stage takes the delay-buffer SRAMs' clock pins off before it builds the tree and hangs each on a register leaf afterwards. For this macro the gate's clock pin takes that place, and the macro stays on the gate's output, driven by the ``ICGx1`` alone. After the tree is built, the macro's clock arrival against the mean register arrival, the FF hold at every ``u_macro`` input and the slew at ``u_macro/clk`` must be read, and the gate cell must be upsized if that slew is above the tree's target.

Without an edge the macro holds ``rd_out``. In release 1.0 an edge with ``ce_in`` low made the project's model drive unknown read data, and the gate only replaces that unknown value by the last word read. After a write the model still drives unknown data, as before. The read data is used only in the cycle that carries a read:

====================  =========================================================  =========================================================================
Unit                  Use of ``read_register``                                   Only when
====================  =========================================================  =========================================================================
``lag_accumulator``   ``sum_re`` and ``sum_im`` into ``memory_write_data``       ``accumulate_stage[2]`` is set, and not at all when ``hold_first`` is set
``tracker``           ``tracker_data`` into ``sum_re`` and ``sum_im``,           ``tracker_data_valid`` is set
                      and ``loaded``
``status_generator``  ``tracker_data`` or ``readout_data`` as ``arriving_data``  ``push`` or ``fill_holding``, which need ``tracker_data_valid`` with
                      into ``queue_data`` and ``holding_data``                   ``snoop_armed``, or ``readout_data_valid``
====================  =========================================================  =========================================================================

A ``pop`` also copies ``arriving_data`` into a queue word, but ``queue_valid`` marks that word empty unless ``push`` is set in the same cycle, and only a valid word reaches ``holding_data`` and the status words. Each of these flags is set exactly in the cycle after the edge that registers the read, when ``read_register`` holds the word with or without the gate. Holding instead of unknown data therefore changes no output.

Once dumps run, the accumulate read and the write are made in every four-cycle round, so the macro is enabled in at least half of its cycles. The tracker adds 4 x ``LAGS`` reads per integration, and a readout adds 4 x ``LAGS`` reads and the prefetch. ``memory_enable`` was set in 51.0% of the workload's cycles, and the gate gives back 3.05 mW x 49%, about 1.49 mW. This figure rests on the abstract SRAM model. Its Liberty charges the clock pin's internal power on every edge, rising and falling, with no condition on ``ce_in``, and what a compiled macro draws on a disabled edge is not known. The saving counts toward the target only with that caveat.

The SRAM's gate is the one functional gate without ``rst`` in its enable. The macro has nothing to reset and ``memory_enable`` is cleared by reset, so an edge in reset would only be a disabled cycle.

Reset, freeze and scan
~~~~~~~~~~~~~~~~~~~~~~

While ``rst`` is set every new register gate is open, and reset values load at the same edges as before. Registers without a reset branch (``slot_data``, ``slot_tag``, the ``hold_re`` group, ``memory_write_data``, ``write_address``) keep their load conditions and load in reset only where they did before. In the first cycle after ``rst`` falls, each enable is its load condition alone, and every one of them is clear. ``fetch``, ``write_empties``, ``delay_load``, ``phase_load``, ``apply``, ``settings_load``, ``dump_valid`` and ``accumulate_stage`` come out of reset clear, ``start_now``, ``drain_start`` and ``swap_next`` wait for ``live`` 18 positions later, and ``data_word`` needs a valid word at the tap.

The freeze and the lag cells' gates are unchanged, and no new enable depends on the freeze. Dumps are taken in every round, frozen or not, and ``u_hold_gate``, ``u_write_gate`` and the SRAM follow the dump schedule alone. In the delay buffer a blanked sample is stored as the marker. ``sram_address`` and ``sram_write_data`` (ungated) load and the SRAM writes as before, and the reads, and with them the slot gates, follow ``count`` alone. An emptying write depends on ``count`` and its slot's tag, not on the freeze.

In scan shift ``scan_en`` is set and every new gate passes every edge. The sign-off's comparison of the netlist with the RTL holds ``scan_en`` at 0, as for the scan cells, and the new test enables are tied off there like those of the 57 existing gates. The scan enable tree gains 34 SE pins.

``delay_buffer``, ``delay_generator`` and ``lag_accumulator`` take ``scan_en``, ``sram_256x64`` takes ``test_enable``, and the top wires ``scan_en`` to them. The lag accumulator's unit bench leaves ``scan_en`` open. An open test enable lets a gate pass an unknown edge wherever its enable is clear, and since every register keeps its load condition, that bench would pass with a wrong enable. The unit run therefore binds a pull-down to the accumulator's ``scan_en``, and its file list holds the clock gate wrapper and the gate cell's model.

Estimated savings
~~~~~~~~~~~~~~~~~

Each figure is the group's power times the share of cycles with its gate closed, less 1.3 uW per gate. The tree draws 5.4 mW for about 11,500 sinks, or 0.47 uW per sink, and half of that is counted for each flop while its gate is closed (about 1,500 flops on average).

==========================================  =====  =============  ============
Item                                        Gates  Estimate (mW)  Trial (mW)
==========================================  =====  =============  ============
delay-buffer windows                        16     0.83
delay generators                            8      0.58
lag accumulator registers                   6      0.53
framer shadow words                         2      0.15
lag-sum SRAM clock (abstract SRAM model)    1      1.49           1.46
clock tree behind the new gates                    0.35           1.12
configuration word line, with its tree      1      0.9
total of the gates                          34     4.8            5.58
flops one Vt step up at the ECO stage              1 to 1.5       0.52
total                                              5.8 to 6.3     6.11
needed (56.8 mW to 51.0 mW)                        5.8
==========================================  =====  =============  ============

The gates give 4.8 mW by the estimate, 1.0 mW short of the 5.8 mW needed. A third measure is therefore planned in the layout flow. At the ECO stage, flops whose pins keep ample setup and hold slack after routing move one Vt step up, from SLVT to LVT or from LVT to RVT, whose clock pin draws less. The cells have the same footprint and pins, so nothing is rerouted. It is estimated at 1 to 1.5 mW. The trial column gives what trial builds measured with the sign-off's power check (runs/power_recovery.rst): the gates gave more than estimated, mostly in the clock tree, and the Vt step far less. The three measures then add up to 5.8 to 6.3 mW, which meets the target with no margin at the low end, and only with the SRAM figure above. The 5 x 1.5 mW that the specification adds for the SRAMs is part of the 56.8 mW and no change of the design moves it, so the rest must come from the other 49.3 mW. Other sources:

========================================================  =============  ===================================================================
Source                                                    Estimate (mW)  Basis
========================================================  =============  ===================================================================
flops with ample slack one Vt step up at the ECO stage    1 to 1.5       done, 0.52 measured, same footprint, no rerouting
``read_register`` loaded only after a read                0.15           not tried, new enable ``accumulate_stage[1] | tracker_stage |
                                                                         readout_stage``, 202 uW at a duty of 26%
``sram_write_data`` and ``pair`` loaded only for a write  0.2            not tried, new enables from ``count[0]``, 440 uW in the four lanes,
                                                                         half of their loads unused
``SDFHx2`` (443) and ``SDFHx4`` (157) back to ``SDFHx1``  up to 1.0      not tried, 2.8 and 3.6 uW each against 1.38 uW, limited by setup
                                                                         slack
SLVT cells to LVT                                         up to 0.5      not tried, SLVT cells draw 4.6 mW, and an idle ``SDFHx1`` draws
                                                                         1.57 uW at SLVT against 1.38 uW at LVT
clock tree (433 buffers, 5.4 mW)                          0.5 per 10%    not tried, smaller leaf buffers or fewer levels
========================================================  =============  ===================================================================

The RVT swap, the downsizing and the SLVT swap all spend setup slack, which the new enable paths also need.

Review cases
~~~~~~~~~~~~

A read in the cycle after a gated idle period, for example the first tracker read after the macro has stopped, with ``E0`` the edge that ends the cycle in which the read is taken:

- Before ``E0`` ``take_tracker`` is set. At ``E0`` ``memory_enable``, ``memory_address`` and ``tracker_taken`` load, and the macro gets no edge, since ``memory_enable`` was clear.
- Before ``E1`` the latch takes ``memory_enable`` in the low phase. At ``E1`` the macro reads, and ``tracker_stage`` sets.
- At ``E2`` ``read_register`` takes the word and ``tracker_data_valid`` sets, and the tracker loads ``sum_re`` and ``sum_im`` at ``E3``, as in release 1.0. The edges that the gate removed were disabled edges. The register gates behave in the same way and open for exactly the edge at which their registers load, a slot gate for example at the edge after its ``fetch``.

A dump arriving while the memory's gate is closing, after a write with no readout read behind it:

- In the cycle with ``sweep[1:0]`` = 2 the macro writes at the edge, and ``memory_enable`` clears because no readout read is taken.
- In the cycle with ``sweep[1:0]`` = 3 the latch takes the clear ``memory_enable``, and the gate is closed at ``E0``. The dump is taken in this same cycle, and at ``E0`` ``memory_enable``, ``memory_address``, ``accumulate_stage[0]`` and, through ``u_hold_gate``, the ``hold_re`` group load.
- In the cycle with ``sweep[1:0]`` = 0 the latch takes the set ``memory_enable``, and the macro reads the dumped cell at ``E1``, the same edge as in release 1.0. The gate's state at an edge is set by ``memory_enable`` in the cycle before it, which is the ``ce_in`` that the macro samples, so no dump can be lost.

A packet for register 03 committing during a freeze:

- The last data word is at the late tap in the cycle before ``E0``. ``u_shadow_gate`` is open, and the last shadow word and ``late_commit`` load at ``E0``. The shadow words then hold, because the framer's next word can only be a separator or a header.
- ``settings_commit`` loads at ``E1``. At ``E2`` ``gains`` loads through ``u_file_gate`` and ``settings_load`` sets.
- At ``E3`` ``pending_gains`` loads through ``u_settings_gate``, and if the position is a start, ``active_gains`` takes the new value through ``u_start_gate`` and its ``settings_load`` select. The freeze holds only the lag cells' gates in these cycles and enters none of these enables, and the commit lands as in release 1.0. A delay or phase commit goes the same way, with ``delay_load`` or ``phase_load`` at stage 3 opening ``u_delay_gate`` or ``u_phase_gate`` while ``predicted`` stays ungated.

Reset in mid-traffic:

- In the first cycle with ``rst`` set every register gate is open, and ``memory_enable`` may still be set for an access taken in the cycle before. At its edge the reset values load, that access reaches the macro as in release 1.0, and ``memory_enable`` clears.
- While ``rst`` stays set the register gates stay open and the macro gets no edge. ``read_register`` holds its word where release 1.0 had unknown data, and no valid flag and no ``accumulate_stage`` bit is set.
- In the cycle after ``rst`` falls every new gate is closed, as given above. The slot gates open a few cycles later with the first ``fetch``, ``u_start_gate`` at the first live position, and the hold, write and SRAM gates with the first dump after the correlator's warm-up.

Scan shift and capture:

- Through shift ``scan_en`` is set, every gate passes every edge, the chains shift one bit per edge and the lag-sum macro is clocked with ``ce_in`` and ``we_in`` from the chain, as in release 1.0.
- For the capture edge ``scan_en`` is clear. Each latch takes its functional enable in the low phase before that edge, and a gated register captures exactly when its load condition is set, which is also when it changed in release 1.0.
- ``scan_en`` is set again before the first unload edge, and the latch passes it in the low phase, so the unload starts with every flop clocked.

Timing budget
-------------

At SS the period of 889 ps loses 27 ps to uncertainty, about 35 ps to the 5% OCV derate on data and clock, and about 120 ps to the scan flop's clock-to-output and setup (SDFHx1 at SS has 94 ps from clock to QN and about 28 ps of setup). About 705 ps is left for logic and wire in every stage. The critical structures are pipelined or replicated in the RTL rather than left to the placer:

- the pre-accumulator add and hold (a 14-bit add and a two-way select, one stage),
- the freeze and antenna broadcasts (register copies for each half row of lag cells),
- the Farrow multiply and add (one Horner step per stage),
- the SRAM read into the window (registered on both sides of the macro),
- the reset fan-out (two register levels, a copy per unit).

Port budgets count from the mean clock arrival at the registers. The antenna inputs have 320 ps of input delay, because the downconverter abuts the block, so an antenna port register must sit near the west edge. ``rst_n`` has 490 ps and the outputs have 445 ps of output delay. Placed timing at SS with scan, clock gates, OCV and uncertainty must be within 5% of the period (-44 ps, or -40 ps in the 1.25 GHz grade) before detailed routing is tried.

Speed grade 1.25 GHz
--------------------

The block comes in two speed grades, built from the same RTL by the same flow: the 1.125 GHz grade (889 ps) and the 1.25 GHz grade (800 ps), for the same position in the chip. Both have the same L outline, pins and pin order, five SRAMs, port delays, scan shift at 100 MHz and latency of 20 cycles at zero programmed delay, so either drops into the same time tags. The port delays (320 ps in, 490 ps on ``rst_n``, 445 ps out) are the neighbours' absolute delays and do not scale with the period. Only the functional clock differs. Each grade has its own functional constraints, sign-off configuration (``signoff/gonzales_fsc.toml`` and ``signoff/gonzales_fsc_1250.toml``) and build folder, and ``GRADE`` chooses the grade in make. The 1.25 GHz constraints are generated from the 1.125 GHz ones with only the period changed. Everything else that differs by grade is set in the GRADE section of ``flow/settings.tcl``. So far that is only the library name of the timing views, which carries the grade because the cell is ``gonzales_fsc`` in both.

The 20 cycles take 17.8 ns at 1.125 GHz and 16.0 ns at 1.25 GHz, so the chip's time tags must count cycles, not time.

Budget of a stage
~~~~~~~~~~~~~~~~~

=============================================================  ========  ========
Item at SS (ps)                                                889 ps    800 ps
=============================================================  ========  ========
clock uncertainty                                              27        27
5% OCV on data and unshared clock, about                       35        32
LVT scan flop clock to QN and setup (94 + 28)                  122       122
left for logic and wire in a stage, about                      705       619
antenna input to its port register (period less 320 and 27)    542       453
``rst_n`` to its port register (period less 490 and 27)        372       283
output register to output port (period less 445 and 27)        417       328
=============================================================  ========  ========

An SLVT launch flop gives back about 20 ps of the flop's share (63 ps from clock to QN on the trial's worst path). The ECO stage's Vt step puts RVT flops only where every pin keeps 60 ps of setup slack, and moves back any that leave less than 20 ps. An RVT launch flop takes about 155 ps (136 ps from clock to QN and 19 ps of setup), so the last 20 ps of slack in sign-off are the Vt step's kept margin rather than headroom of the logic. On the input side, the hold repair at FF puts about 128 ps of delay buffers into the antenna paths, inside their 453 ps.

The critical structures of the 1.125 GHz grade are the Farrow coefficient adds (stage 9) and the three Horner steps (stages 10 to 12). Each Horner step is an 11 x 10 multiply with an add and a rounding offset, 23 to 26 cells deep with six full adders in series, and it is bound by logic, not by wire. Next to them are the delay generator's 44-bit accumulation of ``predicted`` and ``rate`` (a one-cycle recurrence), the commit add of a new phase and its rate, the lag cells' pre-accumulator, the requantizer and the division by six of stage 13.

Plan
~~~~

The grade is first placed from the release 1.1 RTL, synthesized for 800 ps. A structure changes only where that trial, or a later run, shows a path of it failing. The candidate changes are held ready in this order, cheapest in flops and power first:

=====================================================  ===================================================================
Change                                                 Where it would apply
=====================================================  ===================================================================
faster adders and more SLVT cells, by synthesis        every stage, within the 25% SLVT limit
register copies, each loaded from the same source      the freeze, antenna-sample and reset broadcasts
as the original                                        
recoded multiplier, with the radix-4 digits of         Horner steps
``fraction`` formed at stage 8 and carried beside
``mu``
a carry-save Horner step with one carry-propagate      Horner steps, with the sum and carry of the same position
add                                                    registered together
logic moved across a stage boundary                    the coefficient adds of stage 9 into the tap check of stage 8
carry-select halves for the accumulation               the delay generator's ``predicted`` and phase recurrences
commit sums registered before the load pulse           the configuration commit adds
placement regions for the lanes                        if lane paths show wire delay above a tenth of their arrival
clock trunk from the L's centroid                      if the tree's unshared insertion costs more than 20 ps of setup
=====================================================  ===================================================================

A change must keep the latency of 20 cycles, since the grade has no spare stage. Registers may be added beside a lane's path, as copies or as a wider register between steps, but no stage may be added, and every event timed by position (configuration effective positions, the freeze and its sample, dump, drain and swap, the status slots) must keep its cycle. A copy of a freeze or sample register must be loaded from the same source as the original, because a copy loaded from a copy moves the freeze one position behind its sample. The changed units must be proved equal to those of release 1.1 from reset, outputs compared. A change whose proof ends undecided is not taken.

Trial and decision
~~~~~~~~~~~~~~~~~~

The trial (runs/speed_grade_trial.rst) placed the release 1.1 RTL at 800 ps. Synthesis for 800 ps gave 57,926 cells against 56,218 at 889 ps, the five SRAMs included in both, with the same 11,466 registers by name. It built the adders faster and took more SLVT cells (14.8% of the placed cells against 12.3%). Every stage met 800 ps at placement with scan, clock gates, OCV and uncertainty, the worst at +10.2 ps in the coefficient adds of stage 9, the Horner steps at +12.9, +14.6 and +13.1 ps, and the delay generator at +20.0 ps. The routed trial met setup by 23.7 ps at SS and hold by 2.2 ps at FF in sign-off.

The first row of the table is therefore the whole change. No RTL change is tied to a failing path, so the RTL stays that of release 1.1. Synthesis keeps every register by name and the layout flow only sizes cells, swaps their Vt and adds buffers, so neither grade adds, moves or removes a register. The latency then stays 20 cycles, and every event timed by position keeps the cycle it has in release 1.1. ``make rtl_release_check`` holds the RTL to that of release 1.1, and the latency runs at delays of 0, 1, 17 and 500, the sustained run and the equivalence of each grade's placed netlist with the RTL are run on both grades (release record runs/signoff_release_1_2.rst).

The one change in the flow comes from the trial's hold. At FF in the shift mode the scan enable's sinks had only 2.2 ps of hold slack, because the scan enable enters from a port with no minimum input delay and the ECO stage repaired hold only to 1 ps. The ECO stage now repairs shift hold to 6 ps in both grades, which in the trial touched only the scan enable's sinks. Functional hold stays repaired to 1 ps. The change also applies to the 1.125 GHz grade, whose layout therefore differs from that of release 1.1 and is signed off again in release 1.2. Commit ef84b12 still builds the release 1.1 layout.

Power of each grade
~~~~~~~~~~~~~~~~~~~

Dynamic power scales with the clock, while leakage and the fixed 1.5 mW per SRAM of the limits do not. Of the 50.7 mW of release 1.1, 42.4 mW is dynamic, so the 1.25 GHz grade was estimated at 42.4 x 1.25 / 1.125 + 0.8 + 7.5 = 55.4 mW, plus about 0.5 mW for the larger and faster netlist, against its goal of 56.7 mW. The trial measured 55.97 mW at 800 ps in sign-off. The figure is an estimate: 23.6 mW of it rests on the kit's SRAM models, and glitch power is left out. The ECO stage's Vt step keeps fewer flops a step up at 800 ps, because fewer have 60 ps of slack (9,826 against 10,575 in the trial builds, after those moved back). The 1.125 GHz grade keeps its goal of 51.0 mW.

Size and outline
----------------

============================================================  ===================  ==================================================
Part                                                          Plan, ``LAGS`` = 16  Built, ``LAGS`` = 12
============================================================  ===================  ==================================================
four lanes (input, delay buffer, generator, Farrow, rotator)  26,000               about 32,000
correlator                                                    12,000
lag accumulator                                               1,500
tracker                                                       6,000
combiner, requantizer, configuration, status, output, reset   4,500
total                                                         50,000 (estimate)    56,181 synthesized, 61,550 routed, tap cells aside
============================================================  ===================  ==================================================

The built column gives only the counts that a run made. The lanes figure is from the first synthesis of the full RTL (commit dd2c685), and the totals are from the sign-off of release 1.0 (commit cd533c3).

The outline is a 1.6 : 1 rectangle of width ``W`` and height ``H`` with its northeast quarter removed for the chip's timing and time-tag block. The core is therefore ``0.75 W H``. The starting utilization of 53% counts the synthesized standard cells and the 2,107 um2 of SRAM over the L-shaped core:

- ``core = (synthesized cell area + 2,107 um2) / 0.53``
- ``H = sqrt(core / (0.75 x 1.6))`` and ``W = 1.6 H``

The clock tree, repair and hold buffers add about 15% inside that core later. At the planned 7,250 um2 of cells the core is about 17,650 um2 and the box about 194 x 121 um. The flow derived the outline from the synthesized netlist up to release 1.1. Since the 1.25 GHz grade, the core box of release 1.0 (203.904 x 127.44 um) is fixed in the settings for both grades, and the regions are shares of the box.

The first synthesis of the full RTL gave 59,098 cells at 16 lags and 56,186 at 12, with the lanes about 6,000 cells above the plan. Every lag count lies above 50,000, and 12 comes nearest, so the block uses ``LAGS = 12`` (run record Lag count from the first synthesis, runs/lags_choice.rst). The tracker then sees delay errors from -6 to +5 samples. The outline derived from it is a box of 206.1 x 129.6 um.

Floorplan
---------

Data flows west to east along the south strip below the notch, and the correlator fills the west arm above it. The placer knows regions only as fences, which the tree and repair buffers cannot join, so the flow places freely and uses the regions to measure density. A start seeded from the regions put every unit where the table has it, but with 27% more wire and a peak routing demand near capacity (runs/placement_first.rst, runs/placement_regions.rst).

================  ===================  ===================  ==========================================================
Region            x                    y                    Contents
================  ===================  ===================  ==========================================================
delay-buffer row  0 to 0.29 W          0 to H/2             four delay SRAMs in a row, flipped so their pins face east
lanes             0.29 W to 0.77 W     0 to H/2             four Farrow and rotator lanes by antenna, ``ant0`` north
output end        0.77 W to W          0 to H/2             combiner, requantizer, status, output stage, tracker
correlator arm    0 to W/2             H/2 to H             lag cells in four rows, lag accumulator, configuration
lag-sum SRAM      W/2 - 19 to W/2 - 2  H/2 + 2 to H/2 + 44  at the inside corner, pins facing west
================  ===================  ===================  ==========================================================

The antenna ports lie on the west edge of the south strip in antenna order. The output ports lie on the east edge below the notch. ``clk``, ``rst_n`` and the scan ports lie on the south edge, with ``clk`` at 0.42 W below the centroid of the L. Nothing faces the notch.

The power grid has M1 and M2 followpins, M5 and M6 straps, and M7 straps that are the block's supply pins for the chip's M8 grid. Nothing is placed or routed above M7. The SRAMs get a macro grid from M4 to M5. The static IR drop must stay within 3% per rail. The clock enters at 0.42 W on the south edge, below the centroid of the L. The tree builder chooses its own root, and a root buffer placed at the centroid by hand was replaced by the builder at a cost of 20 ps of latency (runs/route_first.rst). In release 1.2 the root lies 47 um north of the pin in the 1.125 GHz grade and at (86.3, 55.1) um, next to the centroid of the register load, in the 1.25 GHz grade. A trunk from the pin and a four-tap H-tree were tried at 800 ps and not adopted (runs/clock_trunk_trial.rst). The delay-buffer SRAMs' clock pins are taken off the clock while the tree is built. From release 1.3 each then gets a clock buffer of its own beside its clock pin, driven from the tree net above the leaf that clocks most of its own registers (those that launch into it and capture from it), and the buffer's size is the tree buffer whose arrival at SS comes nearest the mean arrival at those registers. The target is that mean, and the clock report of each corner gives every SRAM's arrival against it. An SRAM's clock pin loads 25 fF, as much as a leaf of flops, so on a shared leaf, as in release 1.2, it came up to 45 ps after its registers, or 60 ps before them where it hung on an upper net. The lag-sum SRAM stays behind its clock gate, whose clock pin joins the register tree.

Vt and layers
-------------

LVT cells are used without restriction and SLVT cells for at most 25% of the cells. From release 1.1 the ECO stage also places RVT flops, where a flop keeps ample slack, for power. No repair uses RVT. Routing uses M1 to M7.

Spare cells and metal-only changes
----------------------------------

From release 1.3 the block carries a reserve of unused cells in its base layers, so that a later change of function can be made in the wires and vias alone while the transistor and cell masks stay as taped out. A metal-only change of this block connects spare cells to the existing nets, cuts and reroutes the nets it touches and leaves every cell where it is.

Kinds
~~~~~

The spares are cells that the netlist already uses, chosen for small control changes, in groups of 19 cells. Each group has its own tie cells, so that a change can take a constant from inside the group.

====================  =======================  =========  ===========  ==================================================
Kind                  Cell                     Per group  Inputs tied  Use
====================  =======================  =========  ===========  ==================================================
``inv``               ``INVx1_ASAP7_75t_L``    3          low          inversion, mux select
``nand2``             ``NAND2x1_ASAP7_75t_L``  2          high         AND and OR terms
``nor2``              ``NOR2x1_ASAP7_75t_L``   2          low          AND and OR terms, reset of a flop by logic
``aoi21``             ``AOI21x1_ASAP7_75t_L``  1          low          set and hold terms
``oai21``             ``OAI21x1_ASAP7_75t_L``  1          low          set and hold terms
``aoi22``             ``AOI22x1_ASAP7_75t_L``  1          low          two-term select
``mux2``              ``AO22x1_ASAP7_75t_L``   1          low          2:1 mux, with an ``inv`` on its select
``xor2``, ``xnor2``   ``XOR2x1``, ``XNOR2x1``  1 each     low          compare, parity, toggle
``hold_buf``          ``BUFx2_ASAP7_75t_L``    1          low          hold delay on a short patch path
``drive_buf``         ``BUFx4_ASAP7_75t_L``    1          low          repeater on a long patch wire
``flop``              ``SDFHx1_ASAP7_75t_L``   2          low          state; D, SI, SE and CLK all tied
``tie_lo``            ``TIELOx1_ASAP7_75t_L``  1                       the group's low net
``tie_hi``            ``TIEHIx1_ASAP7_75t_L``  1                       the group's high net
====================  =======================  =========  ===========  ==================================================

The library has no mux cell, so the 2:1 mux is an ``AO22x1`` with one of the inverters on its select. The block's resets are synchronous, so a spare flop needs no reset pin: a ``nor2`` or ``aoi21`` of the group puts the reset into its D input. The flops are ``SDFHx1``, the scan cell of the whole netlist, since no plain flop is in use. The NAND inputs sit on the high tie and all other inputs on the low one, so each spare has a fixed output and draws only leakage, and both levels are at hand for a change that uses fewer inputs than a gate has.

Count
~~~~~

A change that such a block meets after tape-out is a feature of some tens of gates and up to about a dozen flops, such as a status flag with its capture and clear, or a counter limit. The block carries 36 groups: 612 spare cells with 72 flops, and 72 tie cells, about 1% of the placed cells. Each control unit then has at least seven groups within reach, which covers such a change about three times over in gates and at least once in flops.

Placement
~~~~~~~~~

The groups are placed by query from the data flow, after scan stitching and global placement, in three passes over the registers and clock gates of each unit as global placement left them:

- The control units get several groups each, at the centres of a k-means split of their registers: the configuration parser, the status generator, the lag accumulator (integration control) and the tracker four each, and the lag correlator's own dump and freeze control two.
- Every unit whose register centre has no group within the reach gets one at that centre.
- The remaining groups go, one at a time, to the register farthest from any group, so that the datapath is covered evenly.

Each group then takes the free two-row spot nearest its place, on the site grid and clear of taps, SRAM halos and other groups. In both grades every register of the block ends within the reach of a group.

The reach is 50 um (Manhattan), derived from the longest wire that a patch path at 800 ps can carry beside a few gates. A path from a new flop through ``NAND2x1``, ``NOR2x1``, ``AOI21x1`` and ``XOR2x1`` to a new flop was timed at SS with OCV and uncertainty, with two long wires of equal length (register to group and group back) in the platform's average signal RC and in that of M2:

=============================================  =========  =========
Limit at SS, 800 ps, two long wires            avg RC     M2
=============================================  =========  =========
setup slack reaches 0, with 30 ps of skew      199 um     173 um
slew reaches 320 ps (the kit's limit) at NAND  124 um     110 um
=============================================  =========  =========

The slew of the x1 driver binds long before timing does. At 124 um the path still has about 235 ps of setup slack. A reach of 50 um is 0.45 of the M2 slew limit, which leaves a routed wire about 2.2 times its Manhattan length. A patch that needs a longer wire takes the group's ``drive_buf`` as a repeater, which doubles a lone wire. A patch whose gates are spread over several groups is bound by timing at about 80 um a wire and must be timed as it is drawn. At FF a four-gate patch path keeps 18 ps of hold slack after a 30 ps allowance for skew between leaves, while a one-gate patch sits near zero and must take the ``hold_buf``.

In flow and layout
~~~~~~~~~~~~~~~~~~

The stage ``flow/4_spare_cells.tcl`` places the groups between scan stitching and detailed placement. Every spare and tie cell is placed fixed, so legalization, the clock tree, repair and the ECO stage leave it where it is. The gates, the tie cells and the tie nets are also marked don't-touch, so that no repair sizes or buffers them. The flops are not, because a don't-touch flop stops the tree builder. Their inputs are tied and their outputs drive nothing. The stage writes its groups and the reason for each place to ``reports/4_spare_cells.rpt``. ``make check_spares`` counts the spares by kind and by unit neighbourhood in a placed or routed DEF, and checks that every spare is fixed, that every input is on its own group's tie net, that no spare output is loaded or in a scan chain and that every unit has a group within the reach. ``make spare_map`` draws the map over the L with the units' register centres (runs/spare_cells.png).

Spare flops
~~~~~~~~~~~

A spare flop could be tied off, so that a change connects its clock pin to a nearby leaf, or put on the tree as a balanced sink. The spare flops are tied off:

====================  ============================================  ===================================================
Cost                  On the tree                                   Tied off
====================  ============================================  ===================================================
power                 about 0.1 mW for the 72 clock pins            leakage only
                      (1.38 uW each at 1.125 GHz, TT), plus the
                      leaf wire and buffers to the groups; about
                      half of the 1.125 GHz grade's 0.29 mW margin
skew                  72 more sinks, many at the die's edges,       none until a change; then one clock pin of
                      that the tree must reach and balance          0.46 fF on a leaf that carries 20 to 45 fF
hold                  none until a change                           the leaf moves by about a picosecond, which the
                                                                    change re-times and repairs with spare buffers
====================  ============================================  ===================================================

The spare flops stay out of the scan chains, since they are placed after stitching. A flop used by a later change is therefore neither loaded nor observed by scan, and the faults of the change's logic can be found only through functional capture in neighbouring scan flops. For a change of a dozen flops and some tens of gates that is about 0.1% of the cells. The block has no ATPG run, so no coverage figure is given, and the scan test checked in the project is the flush of every chain.

Names
~~~~~

Every spare is named ``spare_gNN_KIND_I``, with ``NN`` the group and ``I`` the index of the kind in the group (``spare_g07_nand2_1``). The tie cells are ``spare_gNN_tie_lo`` and ``spare_gNN_tie_hi`` on the nets ``spare_gNN_lo`` and ``spare_gNN_hi``. Scripts and the sign-off find the spares by these names, and the power breakdown gives them a class of their own.

Layers
~~~~~~

A metal-only change may redraw the layers from V1 to M7 and must leave the base layers as they are. The layer numbers are those of the kit's layer map.

===================================================================  =========================================
Base layers, frozen (GDS layer)                                      May change (GDS layer)
===================================================================  =========================================
well (1), fin (2), gate (7), dummy gate (8), gate cut (10),          V1 (21), M2 (20), V2 (25), M3 (30),
active (11), N and P select (12, 13), LIG (16), LISD (17), V0 (18),  V3 (35), M4 (40), V4 (45), M5 (50),
M1 (19), SDT (88), Vt layers (97, 98, 110), boundary (100)           V5 (55), M6 (60), V6 (65), M7 (70)
===================================================================  =========================================

M1 sets the line. The kit's cells draw their pins and inner wiring on M1, and the supply followpins run on M1 as well, so M1 belongs to the cells. The router draws signal wiring from M2 upwards and reaches each pin through a ``VIA12``, so a new connection to a spare needs new V1 cuts over its pins, and V1 is the lowest layer a change may touch. The via's M1 enclosure (18 x 22 nm) sits on the pin's own M1 shape. The routed layout of the 1.125 GHz trial holds 205,062 M1 shapes in its signal nets, every one of them such a via and none a wire. The M2 followpins and the M5 to M7 straps of the power grid lie on changeable layers, but a change must leave them as they are. V7 and above are not drawn by the block.

Release 1.3.1: lag-sum saturation flag
--------------------------------------

A lag sum saturates without notice. At ``LAGS`` = 12 a position adds at most 18 to a sum, so a sum held at full-scale correlation reaches its 32-bit limit after about 1.2 x 10^8 positions, a tenth of a second at 1.125 GHz, while the integration length may be set up to 4.3 x 10^9 positions. The tracker then interpolates the peak on clipped sums. Release 1.3.1 reports it: bit 20 of word ``2+3a`` of the estimates packet becomes ``saturated`` for antenna ``a``. The change is made in metal alone on the base layers of release 1.3, with the spare cells (Spare cells and metal-only changes). ``make base`` rebuilds each grade's routed layout of release 1.3 from a git archive of commit 403cec2 and checks it against the MD5 sum of the release record, which is where the change starts. The behaviour at the ports is given in the interface note (Status packets). The behaviour and its cases were reviewed before any RTL (doc/design_review.rst, rows F1 to F11), and the implementation below is the one built. Release 1.3 does not have the flag, and its bit 20 reads 0.

Behaviour
~~~~~~~~~

A dump saturates when the old sum plus the dumped value lies outside the 32-bit range in its real or its imaginary part. The stored sum is then clamped to the limit. A sum that lands exactly on a limit does not count, and a first dump into a bank replaces the old sum and never saturates. ``saturated`` of antenna ``a`` is set when at least one dump into one of that antenna's cells (``k = a * LAGS`` to ``a * LAGS + LAGS - 1``) saturated in the integration that the packet's ``number`` names, the drain's dumps included. Bits [23:21] stay zero, and the lag readout does not change.

An integration's dumps end with the drain. The drain's last dump, of cell ``4 * LAGS - 1``, is written seven cycles after the swap pulse, while the next integration already runs in the other bank, whose first sweep only replaces. The estimates packet takes its fields at the apply position, 1,024 positions after the swap, when every dump of the measured integration has been written. The next swap, which clears the flags of the reported bank, comes at least ``16 x LAGS`` positions after the apply position. The flag is therefore taken with the packet's other fields and belongs to the same integration.

=============================================  ============================================================================
Case                                           Outcome
=============================================  ============================================================================
saturation in the last dump of the drain       counted for the integration that the drain ends, reported in its packet
an integration with a saturation, then one     the first packet has ``saturated`` set, the next has it clear
without
estimates packet replaced before it starts     the replacing packet carries the flags of its own integration, and the
                                               replaced flags are never sent, like the other fields
estimates packet waiting behind a lag packet   it keeps the flags taken at its apply position, whatever later swaps clear
while the next integration swaps
reset, also after a saturation or between a    every flag clears; integration 0 starts with clear flags, the packet of the
swap and the apply position                    interrupted integration is never sent, and no later packet reports a dump
                                               from before the reset
saturation on one antenna                      that antenna's bit alone
sum landing exactly on a limit                 not counted
=============================================  ============================================================================

Implementation
~~~~~~~~~~~~~~

Release 1.3.1 made this change in metal alone on the spares of release 1.3, as described below. From release 1.5 both grades are full layouts of the RTL, the 17 registers are ordinary scan flops, and the patches and scripts named below stand in the tree as they were at commit 3a41f81, where they run on the base of commit 403cec2. The current flow reads none of them (README, Layout of the repository).

The RTL adds 17 registers, none of them with a reset, since the spare flops have no reset pin and a reset by logic would cost a gate each. The first clear of bank 0 removes whatever a reset leaves, and no estimates packet starts before ``take_results`` loads the pending flags.

=============================  =================  ======================  ==================================================================
Register                       Unit               Clock                   Next state
=============================  =================  ======================  ==================================================================
``saturation_event``           lag accumulator    free-running            ``accumulate_stage[2] & ~hold_first`` and either part clamped
``saturated_bank0[3:0]``       lag accumulator    free-running            cleared by ``~started`` or by ``swap & integrating_bank``, else set
                                                                          by the event for the antenna of ``hold_address``
``saturated_bank1[3:0]``       lag accumulator    free-running            cleared by ``swap & ~integrating_bank``, else set as bank 0
``pending_saturated[3:0]``     status generator   ``u_pending_gate``      the finished bank's flags (``finished_saturated``)
``sending_saturated[3:0]``     status generator   ``u_sending_gate``      ``pending_saturated``
=============================  =================  ======================  ==================================================================

A part is clamped when ``total[32] != total[31]`` in its 33-bit sum, as in the saturating add. The flags are set from the event in the cycle after it, while ``hold_address`` still names the dumped cell, so no stage may be added between the event and the flags. Bit 20 of the status word is the sending flag of the antenna that ``estimates_index`` selects, for words 2, 5, 8 and 11.

Two clears differ from the first plan. Bank 0 clears while ``started`` is low, from reset through the first position, rather than at ``first_position`` alone: no dump is made in the warm-up, and ``started`` is one register output of the base where ``first_position`` is logic. The swap clear takes the ``swap`` register, which is high in exactly the ``swap_now`` cycle, before ``integrating_bank`` flips.

The change is drawn as a gate-level patch of spare cells for each grade, ``eco/saturation_1125.v`` and ``eco/saturation_1250.v``, written by ``eco/saturation_patch.py``. The clamp select is not a net of its own in either grade's routed netlist. Synthesis merged it into the output logic of the 32 bits, and random simulation of the netlist's cone found no net equal to it. The patch forms it from the carry into bit 31 of each part, which is one net in each grade, and the two signs: the operands of a clamped sum have like signs, and the sum is clamped exactly when the carry into bit 31 differs from that sign. The equivalence proofs of the routed netlists confirm the function.

=========  ============================  ============================  ===================================
Grade      Real carry into 31            Imaginary carry               Setup slack of the real carry (SS)
=========  ============================  ============================  ===================================
1.125 GHz  ``_106044_/CON``              ``_106011_/CON``, inverse     66.2 ps in the base
1.25 GHz   ``_108275_/CON``, inverse     ``_106804_/CON``, inverse     53.9 ps in the base
=========  ============================  ============================  ===================================

The patch has 75 gates and 17 flops at 1.125 GHz and 76 gates at 1.25 GHz, which needs one more inverter for the polarity of its taps. That is more than the 50 to 65 gates of the first estimate, because the antenna of a cell is decoded from ``hold_address[6:2]`` in 17 gates (with 12 lags each antenna starts at a multiple of four cells). Each port of a patch names the base pin or clock it joins, and three attributes steer the mapping: ``register`` pairs a flop with its RTL register for the proofs, ``group`` puts cells into one spare group and ``near`` puts a cell or group beside a base cell. The event leg (the two carry gates, the AO22 that forms the event and the event flop) shares the group beside the real carry, and the last gate into ``status_word[20]`` is one AO22 with an input on its group's high tie, beside that register. A first trial without them spread the event leg over three groups and missed setup at 1.25 GHz by 15.6 ps.

``scripts/map_patch.py`` maps each patch cell onto the nearest free spare of its master. It takes the cells' places from the placed base and the nets and clock leaves from the routed one, so that the placed base in CI gives the same spares. A spare flop's clock pin joins the leaf of the nearest register of its clock. The mappings are kept as run records (``runs/patch_map.csv`` and ``runs/patch_map_1250.csv``), and ``make patch_map`` fails when a new mapping picks other spares.

The sign-off's equivalence check compares the routed netlist with the netlist of the change, which is the base's synthesized netlist with the patch spliced in under the spares' names (``scripts/splice_patch.py``, ``build/.../synth_eco.v``). A fresh synthesis of the new RTL laid out the farrow filters' arithmetic anew, and the check left 283 of their registers undecided against it. ``make equiv_eco`` proves the routed netlist itself against the RTL, with the used spare flops renamed after the registers that they hold.

The ECO stage (``flow/12_metal_eco.tcl``) reads the base's routed database, connects the spares by odb, destroys the wires of every touched net (new nets, base nets that gain or lose a pin, tie nets that lose a pin), and routes them again by incremental global and detailed routing. It fails when any cell differs from the base in name, master, place, orientation or status. V1 and M2 to M7 change. The masks of M1 and V0 must equal those of the base: every new VIA12 lands inside an M1 pin of a cell, so it adds no M1 shape, and ``make check_mask`` compares the merged layers of the two GDS files. The sign-off's frozen check holds the base layers, pins, pin order and outline, and from release 1.4 it names M1 as well. It counts each new VIA12 on a cell's M1 pin as a change of M1 on that net (144 in the 1.125 GHz layout and 146 in the 1.25 GHz one), so each grade's configuration excepts by name exactly the nets whose M1 items the patch changes, from a list that ``make frozen_except`` generates from the patch, its mapping and the base layout (runs/metal_eco.rst, Frozen M1 exception). M1 is then held on every other net, and ``make check_mask`` compares the masks as well.

Tests
~~~~~

A real saturation needs about 10^8 positions, which no simulation of the block can afford. The tests reach it by writing into the array of the testbench's model of the lag-sum SRAM (``tb/fakeram_256x64.v``) from the test, and the reference model gets the same write at the same position. A write counts only inside the integration that it targets and outside the cell's read-modify-write window, and not before the cell's first dump into the bank, which replaces the sum. For the drain's last dump, of cell ``4 * LAGS - 1``, which carries only the positions ``d-4`` to ``d-1``, at most 72 per part, the written sum must lie within that distance of the limit, with those positions unblanked. The locked testbench and its cases stay as they are: the largest lag sum of the sustained run is 46,048, so bit 20 stays zero there.

``tests/gen_saturation.py`` builds each case from the model and writes a sum one past a limit (or exactly on it) halfway between two dumps of the target cell. ``tb/saturation_tb.sv`` makes the writes, checks that the array held the sum the model expects, fails if the design touches the cell within eight edges of a write, and compares all 24 bits of every status word. ``make saturation_rtl`` runs the cases on the RTL and ``make saturation_netlist`` on a routed netlist.

=========================  ===========================================================================
Case                       Check
=========================  ===========================================================================
sat_one_antenna            a saturation on one antenna sets that antenna's bit alone
sat_real_positive          the positive limit of the real part
sat_real_negative          the negative limit of the real part
sat_imag_positive          the positive limit of the imaginary part
sat_imag_negative          the negative limit of the imaginary part
sat_exact_limit            a sum landing exactly on a limit is not counted
sat_antenna_edges          the first and last cell of each antenna
sat_drain                  a saturation in the drain's last dump, at the clear of the other bank
sat_next_clear             an integration with a saturation, then integrations without
sat_reset_mid              reset in mid-integration after a saturation
sat_reset_apply            reset between a swap and the apply position
sat_reset_detect           a one-edge reset on a detect cycle, bank 0
sat_reset_detect_bank1     a one-edge reset on a detect cycle, bank 1
sat_replaced               an estimates packet replaced before it starts
sat_waiting                an estimates packet waiting behind a lag packet while the next swap comes
=========================  ===========================================================================

RTL freeze
----------

The RTL of release 1.0 was frozen at commit ff0c8bd, the last change to rtl/ in that release, which set ``LAGS`` to 12. The first whole sign-off runs on the routed layout called for no change to the RTL, and the bench covered 99.3% of its lines and 98.6% of its branches at that point. A later change to the RTL needs a reason from a report, a review or a failing test, and is recorded with it.

Release 1.1 changes the RTL to bring the power down, as planned under Clock gating for power. The reasons are in the per-instance power of the release 1.0 sign-off at TT on the workload run:

- Flops that load under an enable on a free-running clock drew 2.6 mW in 1,822 flops, as counted by the power breakdown script.
- The lag-sum SRAM drew 3.05 mW on its clock pin whether or not ``ce_in`` was set.
- The configuration word line (``line_data``) drew 825 uW, because its gate was open in 99.7% of the workload's cycles.

=======================  ===============================================================================
File                     Change in release 1.1
=======================  ===============================================================================
``delay_buffer.v``       one gate per window slot, the slots in blocks of their own, ``scan_en`` port
``delay_generator.v``    gates for the delay and phase rates and corrections, ``scan_en`` port
``lag_accumulator.v``    gates for the settings, start, drain, swap, hold and write groups, ``scan_en`` port
``sram_256x64.v``        macro clock gated by ``enable``, ``test_enable`` port
``config_framer.v``      gate for the shadow words
``config_parser.v``      gate for the word line's data
``gonzales_fsc.v``       ``scan_en`` to the delay buffers, delay generators and lag accumulator
=======================  ===============================================================================

Each gated register keeps its load condition, so its hold branch is reached only while its gate passes an edge with the condition clear, which no cycle with ``scan_en`` clear does. The sign-off's coverage check of the release 1.1 RTL gave 99.3% of lines (1,427 of 1,437) and 97.6% of branches (784 of 803), and eight of the branches missed are such hold branches.

Release 1.2 leaves the RTL of release 1.1 unchanged, since its 1.25 GHz trial tied no change to a failing path (Speed grade 1.25 GHz). Release 1.3 keeps it too. Release 1.3.1 adds the saturation flag (commit 1fb057c), for the reason and with the tests given under Release 1.3.1: lag-sum saturation flag. ``make rtl_release_check`` compares the RTL files and design.json with that commit.

Compact outline
---------------

Release 1.4 lays out the same 1.125 GHz block in a smaller L for the chip's next floorplan. The RTL (commit 1fb057c), the clock, the modes, the port delays, the memories, the pin edges and pin order, scan shift at 100 MHz and the latency of 20 cycles are those of release 1.3.1. Only the outline changes, so the block is a fresh implementation from the RTL with spare cells of its own. ``OUTLINE=compact`` selects it in the flow, and ``signoff/gonzales_fsc_compact.toml`` signs it off against the limits of the 1.125 GHz grade, with the die at most 22,700 um2 and the latency at most 20.

Outline
~~~~~~~

The L keeps the aspect ratio of 1.6 and the northeast-quarter notch. Its bounding box may be 85% of the release L's 26,706 um2, about 190.0 x 119.5 um before snapping. The core height must be an even number of rows (0.54 um) and the width an even number of sites (0.108 um), so that the notch edges land on row and site edges, and the die adds four rows (1.08 um) on every side. With 436 rows the box is 190.512 x 119.88 um (22,838 um2), over the limit, so the core has 434.

==========================  ====================  ====================
Figure                      Release L             Compact L
==========================  ====================  ====================
core box                    203.904 x 127.44 um   187.488 x 117.18 um
rows x sites                472 x 3,776           434 x 3,472
die                         206.064 x 129.6 um    189.648 x 119.34 um
bounding box                26,706 um2            22,632.6 um2
core of the L (0.75 W H)    19,489.1 um2          16,477.4 um2
notch (core)                101.952 x 63.72 um    93.744 x 58.59 um
==========================  ====================  ====================

Area budget
~~~~~~~~~~~

The budget counts the netlist of the RTL of commit 1fb057c in the first compact trial (run record Compact outline trials, runs/compact_trial.rst). The routed standard cells of the release 1.3 base, for comparison, take 9,863.0 um2.

====================================================  ===========  ============  ===========
Area (um2)                                            Synthesized  Placed        Routed
====================================================  ===========  ============  ===========
logic, with scan flops from placement on              8,197.6      9,077.2       9,085.1
repair and hold buffers                               0            142.7         478.6
clock tree buffers                                    0            0.5           98.2
spare and tie cells (36 groups, 684 cells)            0            84.0          84.0
tap cells                                             0            87.8          87.8
standard cells in all                                 8,197.6      9,392.2       9,833.6
SRAMs                                                 2,106.7      2,106.7       2,106.7
====================================================  ===========  ============  ===========

- Over the compact L the synthesized netlist fills 62.5%, against 52.8% in the release L. The placed netlist with its taps, scan cells, spares and SRAMs fills 69.8%, and the routed one 72.5%.
- The SRAM halos of 1.08 um take up to 586 um2 more (114 um2 at each delay SRAM, 132 um2 at the lag-sum SRAM), less where a halo meets the core edge.
- The channels between the delay SRAMs shrink from 6.43 to 5.24 um, which leaves 3.08 um of rows between the halos.

The regions keep their shares of the box. The placer places freely, so each region holds what the placement put there, in both outlines. Their placed densities, counted over each region less its SRAMs by ``make check_floorplan``, are those of the release 1.3 base and of the first compact trial:

================  ===============  ===============  ==========================================================
Region            Release L        Compact L        Holds
================  ===============  ===============  ==========================================================
correlator arm    59.3%            70.2%            tracker, configuration parser, lag accumulator, status generator, lane 0's Farrow filter, rotator and window
delay-buffer row  66.9%            74.1%            input ports, part of the delay generators, a third of the configuration parser
lanes             55.5%            67.8%            Farrow filters, rotators and windows of lanes 1 to 3, combiner, requantizer, output stage
output end        55.4%            67.5%            lag cells (the correlator array)
================  ===============  ===============  ==========================================================

Macro places
~~~~~~~~~~~~

The SRAMs stand where the release floorplan puts them, by the same rules scaled by query. The four delay SRAMs fill 0.29 W along the south edge, flipped so that their pins face east, at x = 1.080, 14.678, 28.276 and 41.874 um and y = 1.104 um. The lag-sum SRAM sits 2 um west of the notch's inner corner and 2 um above the strip, at (76.086, 61.584) um, pins to the west. Each SRAM is 42 um tall, so the strip keeps 16.6 um of rows above the delay SRAMs (21.7 um in the release L).

Pins
~~~~

The pins keep their edges and order and are placed by the same script. The 76 antenna inputs lie on the west edge on M4 between the delay SRAMs' halo and the notch line, from y = 45.23 to 57.52 um, an average pitch of 0.164 um, or 3.4 M4 tracks of 0.048 um (0.232 um and 4.8 tracks in the release L). Snapped to the tracks, they stand 3 or 4 tracks apart. The 27 outputs lie on the east edge on M4 from 12.78 to 47.96 um at a pitch of 1.35 um. ``clk`` stays at 0.42 W on the south edge (x = 79.84 um) with ``rst_n``, ``scan_en`` and the scan ports beside it.

Power grid
~~~~~~~~~~

The grid keeps its layers and pitches: M1 and M2 followpins, M5 and M6 straps at 5.4 um, and M7 straps at 10.8 um that are the block's supply pins. The compact L has 17 VDD and 18 VSS straps on M7 against 19 of each, and draws the same power over 85% of the area. The chip feeds every M7 strap and the pitches are kept, so the distance to a feed does not change, and the mean drop rises with the current density, by about 1/0.85. The worst drop is set by local current peaks and is read from the sign-off. The first trial gave 0.49% on VDD and 0.47% on VSS (0.51% in the release L), with a mean drop of 0.84 mV against 0.69 mV, well within 3%.

Clock tree
~~~~~~~~~~

The tree is built as in release 1.3. The SRAMs' clock pins are taken off the clock while the tree is built, and each delay SRAM then gets a buffer of its own on a leaf of its own, driven from the tree net above the leaf that clocks most of its registers. The lag-sum SRAM stays behind its clock gate. Each SRAM's clock pin must arrive within 12 ps of its own registers' mean arrival at SS. In the first trial the mean register arrival at SS was 191.6 ps in the sign-off, against 190.9 ps in the release L, and each delay SRAM's clock pin came within 7.6 ps of its own registers.

Shift hold at FF is first timed at the ECO stage, which repairs it to 6 ps. In the first trial one SE pin, of a window register beside the ``scan_en`` pin, started at -16.5 ps, and the sign-off gave +6.8 ps at the scan enable's SE pins.

Spare cells
~~~~~~~~~~~

The block keeps 36 groups of 19 cells (684 cells with the ties, about 1.1% of the placed cells) and the reach of 50 um. The groups are placed by query from the placement, so the count within reach changes unit by unit. In the first trial every register lay within the reach, the farthest unit centre 22.7 um from a group, and each unit had at least three groups in reach. The lag correlator's dump and freeze control had six (seven in the release L), which still hold 90 gates and 12 flops. The groups stood on average 2.3 um from their sites and at most 29.3 um, and ``reports/4_spare_cells.rpt`` gives the distance of each. ``make check_spares`` holds every unit within the reach.

Congestion
~~~~~~~~~~

Routing demand per track rises by less than the area ratio, since the wires shrink too. In the first trial global-route usage rose from 18.5% to 20.5% and the sign-off's wire length fell from 277 mm to 253 mm. Demand is expected to be highest in three places:

- Over the delay SRAMs on M6, where the read data of lanes 0 to 2 cross to their windows. The first trial's tightest global-route area (91%) lay over lane 3's SRAM.
- In the lanes around the rotator and Farrow multipliers, and at the lag cells at the east end of the strip.
- At the notch corner, where the arm's wiring turns into the strip. The release L's tightest global-route area lies there.

The plan keeps the placer's routability mode, the global-route adjustment of 0.25 on M2 to M7 and the uniform density. A trial must end global routing with no overflow and detailed routing with no violations. If it does not, the tightest area that global routing reports and the wires-only congestion map (``make congestion_map``) locate the spot for a change before any further detailed routing: wider delay-SRAM channels, the lag-sum SRAM moved along the notch, or a placement blockage. A blockage in a channel mouth does not relieve wires that cross over the SRAMs.

Long-baseline derivative
------------------------

The long-baseline derivative is the 1.125 GHz block with a delay buffer of 1,024 samples per antenna, so the programmed delay reaches 1,000 samples instead of 500. Each antenna's buffer is one ``fakeram_256x64`` holding four samples a word, in place of one ``fakeram7_256x32`` holding two. The clock, the ports and their budgets, the modes, the release L (206.064 x 129.6 um), the pin edges and order, the DELAY register's format and the latency of 20 cycles are those of release 1.3.1's 1.125 GHz grade, so the derivative drops into the same place in the chip. Only the delay clamp and the delay buffer change.

One RTL serves both. The top ``gonzales_fsc`` takes the parameter ``DELAY_DEPTH``, the buffer's size in samples, which is 512 by default (the release) and 1024 in the derivative. The derivative's top ``gonzales_fsc_deep`` is a wrapper with the same ports that sets ``DELAY_DEPTH = 1024``, and its design description (``designs/gonzales_fsc_deep.json``) names it. The model takes the same parameter (``Block(depth=1024)``). At the default the release's lanes keep their instance names (``g_lane[0..3]``), so the release netlists do not change, and the derivative's lanes are ``g_deep_lane[0..3]``. ``DERIVATIVE=deep`` selects the derivative in the flow, and ``signoff/gonzales_fsc_deep.toml`` signs it off against its own limits, which add the delay reach of at least 1,000 samples.

==================  =====================================  =====================================
Item                Release                                Long-baseline derivative
==================  =====================================  =====================================
delay SRAM          ``fakeram7_256x32``, 8.36 x 42 um      ``fakeram_256x64``, 16.72 x 42 um
samples a word      2                                      4
samples held        512                                    1,024
delay ``D``         0 to 500                               0 to 1,000
SRAM schedule       write and read in alternate cycles     one write in four cycles, reads only when needed
window              four 32-bit slots, 10-bit tags         four 64-bit slots, 10-bit tags
SRAM clock          every cycle                            gated, only in cycles with an access
==================  =====================================  =====================================

Delay clamp
~~~~~~~~~~~

The delay generator is the release's with the bound of 500 samples replaced by 1,000 and ``D`` one bit wider. The load path compares the whole 32-bit DELAY value with the clamp, and its sum then takes bits [25:0] of the value. ``D`` is bits [25:16] of both sums, against [24:0] and [24:16] in the release. A committed DELAY register sets ``P = min(delay, 1000 * 2^16) << 16``, which fits the 44-bit ``P`` (1000 x 2^32 is below 2^43). Every position then uses ``t16 = clamp((P >>> 16) + xd, 0, 1000 * 2^16)``, so the tracker's correction is added to the prediction before the clamp, and a correction that carries the sum past 1,000 samples gives ``D = 1000`` with ``f = 0``. The correction ``xd`` keeps its 26 bits (up to 512 samples either way).

Write schedule
~~~~~~~~~~~~~~

Word ``w`` holds ``x[4w+k]`` in bits ``[16k+15:16k]`` for ``k = 0`` to 3, each sample as ``{I, Q}``, at SRAM address ``w mod 256``. Samples ``x[4w]`` to ``x[4w+2]`` wait in three 16-bit assembly registers, each loaded once in four cycles. The write register is loaded with the whole word at edge ``E0+4w+4``, in the cycle after ``x[4w+3]`` reached the port register, and holds it for four cycles. The SRAM writes it at edge ``E0+4w+5``.

The SRAM port serves one access per cycle. Its cycles come in frames of four positions: in one the port writes, and the other three are free for reads. The write register, the assembly registers and the window are loaded only in the cycles that change them, and the SRAM sits behind the clock gate of its ``sram_256x64`` wrapper, which passes an edge only in a cycle with a write or a read.

Window and fill schedule
~~~~~~~~~~~~~~~~~~~~~~~~

The window has four slots of 64 bits. Slot ``c mod 4`` holds word ``c`` with the tag ``c mod 1024`` and a valid bit, which reset and the SRAM write of word ``c + 256`` clear. The stages of the release stay: the delay of position ``q`` is known at stage 3, a fill is chosen for it at stage 4, and its taps are selected at stage 8.

In the cycle in which position ``q`` is at stage 3, with ``m = q - D_q``, three candidate words are considered in this order:

1. ``floor((m - 1) / 4)``, the word of the oldest tap,
2. ``floor((m + 2) / 4)``, the word of the newest tap,
3. that word plus one, fetched ahead for the positions that follow.

A candidate ``c`` is **held** if its slot holds the tag ``c mod 1024`` and is valid, or if ``c`` was chosen in one of the two cycles before, whose fills have not landed yet. A candidate is **available** if ``0 <= c <= B`` with ``B = floor((q + 1) / 4)``, and either ``c = B`` or ``q mod 4`` is not 0. The first candidate that is available and not held is chosen, and at most one word is chosen per position. Word ``B`` is the one in the write register during the fill, so it is taken from there and the SRAM stays idle (the bypass). An older word is read from the SRAM at edge ``E0+q+5``. In cycles with ``q mod 4 = 0`` the port writes word ``q/4``, so only the bypass can fill. Either way the fill lands at edge ``E0+q+6``, with its tag and valid bit. If no candidate qualifies, nothing is fetched.

Position ``q`` sees the window as it stands after edge ``E0+q+7``, which holds every fill chosen up to position ``q+1``. Its four taps ``s = m-1, m, m+1, m+2`` come from at most two words. A tap is good when ``s >= 0`` (taken since reset), slot ``floor(s/4) mod 4`` holds the tag ``floor(s/4) mod 1024`` and is valid, and the sample is not the blank marker. A position with any tap not good is blanked, as in the release. A word older than ``B - 255`` would already be overwritten, but with ``D <= 1000`` the oldest candidate is at most 251 words behind ``B``. The clamp is what protects the reads: from ``D = 1021`` on, a step up could read an overwritten word under a good tag.

The position count has 12 bits, so word numbers and tags run modulo 1,024, and ``c <= B`` is tested on the difference modulo 1,024. Reset clears the slots' valid bits, the two fills in flight and the SRAM enable, so no word chosen before reset lands after it. In reset and before word 0 is written the SRAM has no access. The fill choice already runs for position -1, whose delay is 0 since no commit can take effect that early, and it takes word 0 from the write register one position before position 0 would. After reset a constant delay blanks exactly positions 0 to ``D``, where the release blanks up to ``D + 3``.

Reads catch up
~~~~~~~~~~~~~~

The release reads one word per two positions, exactly what a constant delay uses, so after a step down the skipped words are never read and a few outputs are blanked. Here a constant delay uses one word in four positions, and three cycles in four can read. After a step the words of the new taps are fetched in the following cycles, oldest first, one per position, and a write cycle can hold an SRAM read back by one position. A word whose slot an in-flight fill is about to overwrite still counts as held, so a position that needs it right after that fill lands is blanked, and the next position fetches it again. The fill chosen for the first position at the new delay can also evict a word that the last position at the old delay needs, so a step blanks at most the positions from one before it to two after it.

The table gives the positions blanked by a single step of ``k`` samples from a constant delay ``D`` of 100 to 103, by ``p mod 4`` of the first position ``p`` that uses the new delay, counted from ``p - 8`` on (``python3 model/step_blanking.py --depth 1024``). From a delay of 13 samples on, steps of up to six samples either way blank nothing. Below that, a step from 0 to 6 (``p mod 4 = 3``) or from 11 to 5, 11 to 6 or 12 to 6 (``p mod 4 = 0``) blanks one position.

+--------------+-----------------------+-----------------------+-----------------------+-----------------------+
| Step ``k``   | ``D`` = 100           | ``D`` = 101           | ``D`` = 102           | ``D`` = 103           |
+--------------+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+
| ``p mod 4``  | 0   | 1   | 2   | 3   | 0   | 1   | 2   | 3   | 0   | 1   | 2   | 3   | 0   | 1   | 2   | 3   |
+==============+=====+=====+=====+=====+=====+=====+=====+=====+=====+=====+=====+=====+=====+=====+=====+=====+
| -8           | 0   | 0   | 0   | 0   | 0   | 0   | 0   | 1   | 1   | 0   | 0   | 0   | 0   | 0   | 0   | 0   |
+--------------+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+
| -7 to +6     | 0   | 0   | 0   | 0   | 0   | 0   | 0   | 0   | 0   | 0   | 0   | 0   | 0   | 0   | 0   | 0   |
+--------------+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+
| +7           | 0   | 0   | 0   | 1   | 1   | 0   | 0   | 0   | 0   | 0   | 0   | 0   | 0   | 0   | 1   | 0   |
+--------------+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+
| +8           | 1   | 0   | 0   | 2   | 2   | 1   | 0   | 0   | 0   | 0   | 1   | 0   | 0   | 0   | 2   | 1   |
+--------------+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+
| -100         | 1   | 0   | 0   | 1   | 0   | 1   | 0   | 0   | 0   | 1   | 1   | 0   | 0   | 0   | 1   | 2   |
+--------------+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+
| -17          | 0   | 1   | 1   | 2   | 1   | 1   | 1   | 2   | 1   | 1   | 1   | 2   | 1   | 1   | 1   | 1   |
+--------------+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+
| +17          | 1   | 1   | 1   | 2   | 1   | 1   | 1   | 1   | 0   | 1   | 1   | 2   | 1   | 1   | 1   | 2   |
+--------------+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+
| +600         | 1   | 0   | 0   | 1   | 1   | 0   | 0   | 1   | 1   | 0   | 0   | 0   | 0   | 0   | 0   | 1   |
+--------------+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+
| +900         | 1   | 1   | 0   | 1   | 1   | 1   | 1   | 1   | 1   | 1   | 1   | 2   | 1   | 1   | 1   | 2   |
+--------------+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+

The same script steps across word boundaries at small and large delays. Every step between 0 and 1, 3 and 4, 4 and 5, 7 and 8, 8 and 9, 12 and 13, 996 and 1,000, and 999 and 1,000, in either direction, blanks nothing. A step from 0 to 9 blanks one position when ``p mod 4 = 3``, from 0 to 17 one position, and from 17 to 0 one or two.

Small delays
~~~~~~~~~~~~

At ``D = 0`` the newest tap of position ``q`` is ``x[q+2]``, and its word ``floor((q+2)/4)`` is complete only after ``x[4 floor((q+2)/4) + 3]`` arrives, up to three positions later. The SRAM could return that word three edges after the write register holds it, too late for stage 8. The bypass serves it instead. For position ``q = 4w - 2`` at ``D = 0``:

==================  ===================================================
Edge                Event
==================  ===================================================
``E0+4w+3``         ``x[4w+3]`` in the port register
``E0+4w+4``         word ``w`` in the write register
``E0+4w+5``         fill of word ``w`` from the write register (chosen at position ``4w-1``), SRAM write
``E0+4w+6``         taps of position ``4w-2`` selected, stage 8
==================  ===================================================

So the latency stays 20 cycles with no slack at ``D = 0``. For ``D`` up to 8 the newest word is first chosen while it is still in the write register, and from ``D = 9`` on it is read from the SRAM, one position in four.

SRAM activity and clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With a constant delay each word is written once and, for ``D`` of 9 or more, read once, so the SRAM has an access in half of its cycles, and in a quarter of them for ``D`` up to 8. The release's ``fakeram7_256x32`` is enabled in every cycle. The kit's Liberty model charges the ``fakeram_256x64`` the same clock-pin energy per edge as the ``fakeram7_256x32``, so gating the idle cycles saves that share of the delay SRAMs' clock power. The model's fill schedule gives the four delay SRAMs an access in 43.6% of the cycles of the workload case (25.0% on ``ant0``, whose delay stays near one sample, and 49.6% to 49.8% on the others) and in 47.8% of the sustained run's. A ``fakeram_256x64`` clocked in every cycle draws 3.05 mW on its clock pin at TT (the lag-sum SRAM in the power check of release 1.0), so the gates are expected to save about 4 x 3.05 x 0.564 = 6.9 mW on the workload run. This is an estimate from the typical-only SRAM model.

Floorplan
~~~~~~~~~

The outline, the regions and the pins are the release L's. The four 16.72 um wide delay SRAMs stand in a row along the south edge from the west corner, flipped so that their pins face east, with channels of the release's width between them, so the row takes about 0.45 W instead of 0.29 W. The antenna inputs stay on the west edge above the row, each lane's write register and window stand at its SRAM's pin edge, and the 64-bit read data and the bypass from the write register both enter the window there. The lanes region starts east of the row. The lag-sum SRAM keeps its place at the inside corner.

Budgets
~~~~~~~

The derivative adds 1,404.4 um2 of SRAM (4 x 351.1 um2) to the release's 2,106.7 um2. The first synthesis of the derivative's RTL (commit 190c098, the release's script and rules) gave 62,058 cells with 12,243 registers and 8,908.8 um2 of standard cells, against 56,454 cells and 8,197.6 um2 for the release. Each lane's buffer takes 424.8 um2 against 256.3 um2: the window doubles to 256 bits, the write register holds 64 bits and the fill choice compares three candidates with four slot tags and two fills in flight. The synthesized cells and SRAMs therefore fill 63.7% of the L, above the compact L's 62.5%, and the floorplan must be judged at placement and global route. The power goal is that of the release, at most 51.0 mW at TT on the workload run, and the SRAM clock gating is expected to pay for the wider window and the added logic. Spare cells follow the release's rules, about 1% of the placed cells in groups of 19 within 50 um of every unit.

The cases of the design review's section Long-baseline derivative review work the plan through small delays, word boundaries, the clamp and reset. Case ``stale_window``, in the release's bench and the derivative's, leaves one slot unfilled while the taps advance by 1,024 words and must blank the position whose tap lies in the word of the slot's tag (review row DR14).
