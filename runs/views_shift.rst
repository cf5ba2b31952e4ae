Timing views for scan shift
===========================

The Liberty views of release 1.0 held the functional mode only, in which the constraints hold ``scan_en`` at 0. A chip could therefore not time its own scan shift through the block: ``scan_in`` into the first flop of each chain, the last flop to ``scan_out``, and ``scan_en`` to every scan enable pin. The views stage now also writes ``gonzales_fsc_shift_ss.lib`` and ``gonzales_fsc_shift_ff.lib`` from the shift constraints, each corner in a session of its own, as the functional views are written. They drop ``set_driving_cell`` and scale the clock-to-output and clock tree arcs by the constraints' derates, exactly as the functional views do. Both modes read the parasitics that the functional slow session extracts. ``make handoff`` gathers all four Liberty views.

``make check_views`` was extended in two ways. It now runs in both modes at both corners, with the flat side timed in the view's own mode. It also compares port by port, where it used to compare the worst figure of each group. A port with a path on one side only fails. The tolerance stays at the 2.0 ps of the functional views.

Results
-------

The views stage and ``make check_views`` ran on the build of commit 706ac6f at four threads. Its placement DEF, routed DEF and routed netlist have the same MD5 sums as those of a build of commit cd533c3 (release 1.0) that ran beside it, so the layout is that of 1.0. The shift view at SS against flat shift timing::

    group            figure                                ports      view      flat  difference
    antenna inputs   latest input, ps before the edge         73    112.32    113.38       -1.16
    reset            latest input, ps before the edge          1    -26.58    -25.44       -1.15
    scan inputs      latest input, ps before the edge          8    -21.81    -20.66       -1.15
    scan inputs      earliest input, ps after the edge         8    143.74    143.45       +0.31
    scan outputs     clock to output, late                     8    346.49    345.83       +0.67
    scan outputs     clock to output, early                    8    259.40    258.32       +1.08
    scan enable      latest input, ps before the edge          1    728.51    729.54       -1.04
    scan enable      earliest input, ps after the edge         1    158.90    158.72       +0.18
    every port figure within 2.0 ps

The difference column gives the largest difference of any one port in the group.

======================  ===================  ==================
View                    Largest difference   Ports compared
======================  ===================  ==================
functional, SS          1.15 ps              117 in 5 groups
functional, FF          0.86 ps              117 in 5 groups
shift, SS               1.16 ps              118 in 6 groups
shift, FF               0.85 ps              118 in 6 groups
======================  ===================  ==================

The three ``tuser[1]`` inputs of ``ant1`` to ``ant3`` have no path in either mode and are absent on both sides. Apart from the scan enable, the shift figures equal the functional ones within 0.01 ps, since both modes share the clock tree, the derates and the parasitics.

Negative test
-------------

Shift views were written from the functional constraints into a scratch folder (views stage with ``VIEW_MODE=shift`` and the functional SDC in place of the shift SDC), with the good functional views beside them, and the check was pointed at that folder with ``make check_views CHECK_VIEW_DIR=...``. The functional views passed, and the shift view at SS failed, since the functional constraints leave the scan enable with no arc::

    Error: check_views.tcl, 178 no port of scan enable has a setup path
    make: *** [tools/checks.mk:80: check_views] Error 1

Not covered
-----------

- The views give no capture timing at speed. The shift constraints time capture at the 10 ns shift period.
- No chip-level run has read the views. The check times each view in a wrapper that holds only the block.
