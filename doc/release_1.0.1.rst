Gonzales-FSC release 1.0.1
==========================

Release 1.0.1 is release 1.0 with timing views for scan shift and corrected documents. No RTL, constraint, floorplan or layout script changed, and the placement and routed DEF of its sign-off build are byte for byte those of a build of release 1.0 (commit cd533c3), as compared by MD5 in the run record. It is built from commit 0902673, whose whole sign-off (``make signoff`` in a clean checkout) and release run (``signoff run --release``) both gave SIGNOFF PASS (runs/signoff_release_1_0_1.rst).

Changes since 1.0
-----------------

- Timing views of the shift mode at SS and FF, written from the shift constraints, each corner in a session of its own, with the same derated delay arcs as the functional views. ``make handoff`` gathers them (runs/views_shift.rst).
- ``make check_views`` runs in both modes at both corners and compares every port rather than the worst of each group. It fails on a shift view written from the functional constraints.
- The integration notes say which view the top reads in which mode and what each view leaves out.
- The specification states the built size (56,181 synthesized and 61,550 routed cells at ``LAGS`` = 12) beside the plan's estimate of 50,000, with the reason.
- The README picture is drawn from the routed DEF with the L outline, the five SRAMs named by role and the pin edges over dimmed routing (``make picture``).
- The run records and notes state what was run and what it gave, with no figure changed.

Views delivered
---------------

==============================  ==================================================
File                            Content
==============================  ==================================================
``gonzales_fsc.gds``            layout, SRAMs as empty cells
``gonzales_fsc.lef``            abstract, obstructions clipped to the L
``gonzales_fsc_ss.lib``         functional timing view at SS
``gonzales_fsc_ff.lib``         functional timing view at FF
``gonzales_fsc_shift_ss.lib``   shift timing view at SS
``gonzales_fsc_shift_ff.lib``   shift timing view at FF
``gonzales_fsc.v``              routed netlist
``gonzales_fsc.spef``           parasitics
``gonzales_fsc.def``            routed layout
``gonzales_fsc_func.sdc``       functional constraints
``gonzales_fsc_shift.sdc``      shift constraints
``gonzales_fsc_pins.csv``       pin order
==============================  ==================================================

The figures of the release are those of 1.0 and are listed in the README.

Known limitations
-----------------

- Every timing and power figure through an SRAM rests on the kit's typical-only SRAM model and is an estimate.
- The timing views carry the block's OCV, so the top must time the block without a derate of its own. The shift views time capture at the 10 ns shift period, not at speed.
- The abstract's SIZE is the bounding box, since the kit has no overlap layer. No chip-level placement or route over the notch has been tried.
- The placer does not follow the plan's regions, and the clock tree roots north of the pin rather than at the centroid of the L.
- The sign-off's mutant check lists mutants 96 and 102 as survivors. The project's proofs show that neither can change an output, but they rest on the units' connections in the top, which were read and not proved (runs/mutants.rst).
