Gonzales-FSC specification
==========================

Gonzales-FSC combines the four antennas of one sub-band of a wideband arraying ground receiver. Each antenna sample is delayed in an SRAM buffer, interpolated to a fractional delay by a cubic Farrow filter and rotated in phase, and the four aligned antennas are summed into one output stream. A lag correlator measures how well each antenna lines up with the other three, and a tracker turns that measurement into new delays and phases. The chip carries four instances, one per sub-band.

The block is one flat ASAP7 partition on one clock, ``clk``, at 1.125 GHz (889 ps), signed off at SS, 0.63 V, 100 C with OCV, and at FF for hold. It holds five SRAM macros and 56,181 synthesized standard cells inside an L-shaped outline, and 61,550 cells once routed, tap cells aside (``LAGS = 12``, sign-off of release 1.0, commit cd533c3). The plan estimated about 50,000 cells at ``LAGS = 16``, but the lanes came out about 6,000 cells above it. The block is therefore built with 12 lags, the smallest accepted value and the one nearest the estimate (run record Lag count from the first synthesis, runs/lags_choice.rst). The exact behaviour at the ports and registers is given in the interface note (doc/interface.rst). This note gives the structure, the clocking, the budgets and the floorplan.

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

A write takes every other cycle of a delay-buffer SRAM, so reads deliver exactly one word per two positions and can never catch up when the integer delay falls. The design makes no attempt to. Each window word carries its word index as a tag, the delay and fraction travel down the lane with the position they belong to, and each pair of positions reads the word that its newest tap needs. An output whose four taps are not all in the window, or were never written since reset, or were blanked at the input, is marked blanked. A step down skips words and blanks the few outputs whose taps fell in them. A step up of one sample repeats taps that the window still holds and blanks nothing, and larger steps up blank at most a few. Steps may land in any cycle. The window has four words rather than three, because a slot index of the word's two low bits is cheaper than a modulo-3 index and the spare word shortens the gap after a step up.

Correlator
----------

For antenna ``a`` and lag ``l`` from ``-LAGS/2`` to ``LAGS/2 - 1`` the lag cell multiplies the antenna's 4-level sample, delayed by ``LAGS/2``, with the conjugate of the 4-level sum of the other three antennas, delayed by ``l + LAGS/2``. The levels weigh 1 and 3, as in the 4-level product tables of the reference documents (Australia Telescope Correlator Chip, two-bit mode; MMA Correlator ASIC Specification, section 2.2), so each real and imaginary product lies in -18 to 18.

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

``rst_n`` is registered at the port and spread through two register levels, so the whole block is in reset from the third cycle after ``rst_n`` falls until the third after it rises. While in reset the block drops antenna samples and configuration words and holds ``out_tvalid`` low. There is one clock domain and so no crossing. Every functional clock gate is open during reset.

Clock gates with the test enable tied to ``scan_en`` serve the lag cells, the tracker, the configuration registers and the status generator. The scan flops are ``SDFH`` cells, whose QN output inverts each chain. Eight chains are stitched by location after global placement, about 1,300 flops each, and a short simulation shifts through every chain in the ``shift`` mode (scan shift at 100 MHz). The scan ports are declared in the RTL, so the pin plan and the constraints see them from the first synthesis.

Timing budget
-------------

At SS the period of 889 ps loses 27 ps to uncertainty, about 35 ps to the 5% OCV derate on data and clock, and about 100 ps to the scan flop's clock-to-output and setup (SDFHx1 at SS has 94 ps from clock to QN and about 28 ps of setup). About 690 ps is left for logic and wire in every stage. The critical structures are pipelined or replicated in the RTL rather than left to the placer:

- the pre-accumulator add and hold (a 14-bit add and a two-way select, one stage),
- the freeze and antenna broadcasts (register copies for each half row of lag cells),
- the Farrow multiply and add (one Horner step per stage),
- the SRAM read into the window (registered on both sides of the macro),
- the reset fan-out (two register levels, a copy per unit).

Port budgets count from the mean clock arrival at the registers. The antenna inputs have 320 ps of input delay, because the downconverter abuts the block, so an antenna port register must sit near the west edge. ``rst_n`` has 490 ps and the outputs have 445 ps of output delay. Placed timing at SS with scan, clock gates, OCV and uncertainty must be within 5% of the period (-44 ps) before detailed routing is tried.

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

The clock tree, repair and hold buffers add about 15% inside that core later. At the planned 7,250 um2 of cells the core is about 17,650 um2 and the box about 194 x 121 um. The flow derives the outline from the synthesized netlist, so it follows the netlist, and the regions are shares of the box.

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

The power grid has M1 and M2 followpins, M5 and M6 straps, and M7 straps that are the block's supply pins for the chip's M8 grid. Nothing is placed or routed above M7. The SRAMs get a macro grid from M4 to M5. The static IR drop must stay within 3% per rail. The clock enters at 0.42 W on the south edge, below the centroid of the L. The tree builder roots the tree just north of the pin, because a root buffer placed at the centroid was replaced by the builder at a cost of 20 ps of latency (runs/route_first.rst). The SRAM clock pins are hung on the register tree after it is built.

Vt and layers
-------------

LVT cells are used without restriction and SLVT cells for at most 25% of the cells. Routing uses M1 to M7.

RTL freeze
----------

The RTL is frozen at commit ff0c8bd, the last change to rtl/, which set ``LAGS`` to 12. The first whole sign-off runs on the routed layout called for no change to the RTL, and the bench covered 99.3% of its lines and 98.6% of its branches at that point. A later change to the RTL needs a reason from a report, a review or a failing test, and is recorded with it.
