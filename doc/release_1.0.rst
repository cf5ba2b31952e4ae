Gonzales-FSC release 1.0
========================

Release 1.0 is the first Gonzales-FSC block for chip integration. It is built from commit cd533c3, whose whole sign-off (``make signoff`` in a clean checkout) and release run (``signoff run --release``) both gave SIGNOFF PASS (runs/signoff_release.rst). Later commits add the unit bench and the mutant proofs and change documents and records, and rebuild the same layout.

The block combines four antennas of one sub-band at 1.125 GHz on ASAP7, in a flat L-shaped partition of 206.064 x 129.6 um with its northeast quarter left for the chip's timing and time-tag block. The RTL is frozen at ``LAGS`` = 12, as declared in the specification.

Figures
-------

==========================================  ==========================================================
Figure                                      Release 1.0
==========================================  ==========================================================
setup slack, functional, SS, 889 ps         +29.8 ps
hold slack, FF                              +7.3 ps
scan shift at 100 MHz, setup and hold       +5.06 ns and +7.3 ps; scan enable hold +8.8 ps
latency, antenna port to output             20 cycles, plus the programmed delay
throughput                                  1.000 combined sample per cycle
sustained run, 24 integrations              1,152 lag sums and 167,569 samples bit-exact, RTL and routed netlist
cells                                       56,181 synthesized, 61,550 routed (taps aside), 11.2% SLVT
die area                                    26,706 um2 (specification's goal: at most 26,710)
static IR drop                              0.54% VDD, 0.67% VSS
power at TT, workload                       56.8 mW, 23.5 mW of it in the SRAMs (estimate)
clock insertion delay                       184.3 ps at SS, 116.4 ps at FF
DRC, LVS, router                            clean
coverage                                    99.3% of lines, 98.6% of branches
mutants caught                              100% of all, 90% in control logic; the two survivors proved equivalent
==========================================  ==========================================================

Views delivered
---------------

``make handoff`` gathers the GDS, the LEF abstract, the Liberty views at SS and FF, the routed netlist, the SPEF, the DEF, the constraints of the functional and shift modes and the pin order. The integration notes (doc/integration.rst) list what each view is built from, the supplies, the SRAM power figures and the clock's insertion delay.

Changes since the first sign-off pass
-------------------------------------

- The scan enable is timed in the shift mode and has its own port buffer (runs/scan_enable.rst).
- A scripted ECO stage runs after detailed routing (runs/eco_first.rst). On this layout it found nothing to repair.
- The clock tree uses four buffer sizes with a ``BUFx24`` root, which took 18.6 ps off the mean clock arrival (runs/clock_tree_trial.rst).
- The abstract leaves the notch free on every layer, and the timing views carry the block's OCV in every arc (runs/views.rst).
- The sustained run, the latency measurement and a freeze check were added (runs/sustained.rst, runs/latency_blanking.rst).
- The two surviving mutants are settled by proof, and a unit bench drives the lag sums into both saturation limits (runs/mutants.rst, runs/saturation.rst).

Known limitations
-----------------

- Every timing and power figure through an SRAM rests on the kit's typical-only SRAM model and is an estimate.
- The timing views hold the functional mode only. They carry the block's OCV, so the top must time the block without a derate of its own.
- The abstract's SIZE is the bounding box, since the kit has no overlap layer. No chip-level placement or route over the notch has been tried.
- The placer does not follow the plan's regions, and the clock tree roots north of the pin rather than at the centroid of the L.
- The sign-off's mutant check lists mutants 96 and 102 as survivors. The project's proofs show that neither can change an output, but they rest on the units' connections in the top, which were read and not proved (runs/mutants.rst).
