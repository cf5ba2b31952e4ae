Scan enable timed and buffered
==============================

The scan enable was held by case analysis in both modes, at 0 in the functional one and at 1 in the shift one. Its path from the port through the buffer tree to the 11,466 SE pins of the scan flops and the SE pins of the clock gates was therefore never timed. A tree whose slowest branch needed 7 ns would have passed. ``scan_en`` is now left free in the shift constraints, where it takes the 4 ns input budget of every shift port, so that every SE pin is checked for setup at SS and for hold at FF against the 10 ns shift clock. The functional constraints keep it at 0.

The port also lacked a buffer of its own. The clock tree stage buffers the ports, but the buffering leaves out an input under case analysis, and the scan enable tree is built at detailed placement from the port net itself. In the seeded placement of the run record Placement seeded from the floorplan regions, one SE pin stayed on the port net, and the finish stage stopped. The clock tree stage now inserts a ``BUFx12f`` at the ``scan_en`` pin after the port buffering, ahead of the tree, whatever the placement.

Shift mode with the scan enable timed
-------------------------------------

Sign-off's slack check (``--only slack``) on the signed-off layout of commit d934e9a, with the new shift constraints, gave::

    setup/shift/SS | 5.0877 ns (at least 0), scan_en to u_tracker.u_run_gate.u_cell/SE
    hold/shift/FF  | 0.005027 ns (at least 0), scan_en to g_lane[2].u_farrow_filter.g_part[1].b6_11[5]$_DFF_P_/SE

The worst hold path left the port and reached 57 SE pins through a single ``BUFx12f``, with no port buffer, and met hold by 5.0 ps at FF. The capture paths, which this mode now times too, stay far from the shift period (5.08 ns at SS). Nothing else in the shift mode failed, and the functional figures did not move.

The port buffer
---------------

Both placements were built with the committed flow, in folders of their own (``BUILD_DIR=build/scanen``, and ``BUILD_DIR=build/seeded2`` with ``PLACE_FROM_REGIONS=1``). The seeded start now passes the finish stage's port check and goes on to the GDS and the views. The free start places exactly as before, so only the tree, the repairs and the routes differ.

==========================================  ==================  ==================  ==================
Figure                                      free, d934e9a       free, port buffer   seeded, port buffer
==========================================  ==================  ==================  ==================
stage reached                               views               views               views
flow's routed WNS, extracted (ps)           +26.8               +25.7               +16.6
flow's routed FF hold (ps)                  +9.1                +8.1                +8.8
router violations                           0                   0                   0
sign-off setup, func, SS (ps)               +30.9               +29.8               not run
sign-off hold, func, FF (ps)                +8.7                +4.8                not run
sign-off setup, shift, SS (ps)              +5,088              +5,079              not run
==========================================  ==================  ==================  ==================

The sign-off figures of the free start come from ``--only slack,clocks`` (``-D build=build/scanen``), and those of d934e9a from its sign-off run, with the shift figure from the run above. Setup moved by 1.1 ps. The worst FF hold path of the new layout is an antenna input (``ant3_tdata[7]`` to ``g_lane[3].u_input_port.sample_q[7]``), whose slack follows the tree's arrival at that register against the mean arrival that the port budget counts from, and it moved by 3.9 ps with the rebuilt tree. The scan enable paths were not among the five worst hold paths of the shift mode in this layout.

The clock tree change of the run record Clock tree trial was made next, on this placement, and the routed layout of the current flow has both.

Not covered
-----------

- The seeded layout was not run through sign-off. It is still not the flow's default, for the reasons in its own run record.
- The scan enable's worst slack in the shift mode is given for the final layout by the broadcast report (doc/integration.rst).
