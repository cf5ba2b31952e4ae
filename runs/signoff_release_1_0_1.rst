Sign-off and release of commit 0902673 (release 1.0.1)
======================================================

Commit 0902673 was cloned beside the project's locked files, with an empty build folder, and ``make signoff SIGNOFF_OPTIONS=--record`` was run on four threads. It rebuilt the netlist, the layout, the GDS and the views (now with the shift views), ran the whole sign-off, wrote runs/signoff.csv and then ran the project's own checks. It took 50 minutes. ``signoff run signoff/gonzales_fsc.toml -j 4 --release`` then ran on the same build and checkout in 40 minutes. Other runs shared the machine during both.

.. image:: signoff_release_1_0_1.png

The picture, also doc/layout.png, is drawn from the routed DEF of this build by ``make picture`` (scripts/layout_picture.py).

Same layout as release 1.0
--------------------------

A build of commit cd533c3 (release 1.0) from a clean checkout ran beside it. The files of the two builds compare as follows:

===========================  ===========================================  =========================
File                         MD5 of both builds                           Result
===========================  ===========================================  =========================
``5_detail_place.def``       3e3811daab9571c61b5251ee1227d1b6             identical
``final.def``                f1ee9b5617cad7a1fa57ed51df70c112             identical
``final.v``                  c210413407736278d3b23089a7d6857b             identical
``final.gds``                9ec2af50... and 17a37270...                  layouts identical
===========================  ===========================================  =========================

The two GDS files differ in their bytes. KLayout's layout comparison (``LayoutDiff``, 171 cells on each side) found the layouts identical, so the difference lies outside the geometry, in the file's header records.

Sign-off
--------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 837 s
    PASS  bench        13 of 13 items passed, 1027 s
    PASS  gatesim      20 of 20 items passed, 1789 s
    PASS  drc          3 of 3 items passed, 2134 s
    PASS  mutants      2 of 2 items passed, 2270 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gonzales_fsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures written to runs/signoff.csv equal those of release 1.0, so the file is unchanged. The project's own checks that ``make signoff`` runs after the command all passed: floorplan, scan shift through the 8 chains, four-state reset on the RTL and the netlist, the broadcast trees (scan enable hold at FF +8.8 ps), the abstract, the views in both modes, the sustained run (0 mismatches on the RTL and the routed netlist), latency (20 cycles at zero delay, 21, 37 and 520 at delays 1, 17 and 500), the freeze check (0 errors), the unit bench, the two mutant proofs and the SLVT share (7,273 of 64,968 kit cells, 11.2%).

Release
-------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 666 s
    PASS  bench        13 of 13 items passed, 1230 s
    PASS  gatesim      20 of 20 items passed, 2012 s
    PASS  drc          3 of 3 items passed, 2169 s
    PASS  mutants      2 of 2 items passed, 2362 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gonzales_fsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

Every figure equals that of release 1.0: setup slack +29.8 ps at SS, hold slack +7.3 ps at FF, die area 26,706 um2, power 56.812 mW at TT, 56,181 synthesized cells. The views check of this build gave every port figure within 1.2 ps at SS and 0.9 ps at FF in both modes (runs/views_shift.rst for the method).

Not covered
-----------

- The GDS files were compared as layouts, not byte for byte.
- No chip-level run has read the views.
