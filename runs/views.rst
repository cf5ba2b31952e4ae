Abstract and timing views against the routed layout
====================================================

The views stage was run again at SS and FF on the routed layout of the sign-off pass of commit d934e9a (runs/signoff_final.rst), and the views were compared with the layout. Before any change, the stage gave the same abstract and Liberty files as the sign-off pass. Two faults showed: the abstract blocked the notch, and the clock-to-output arcs of both timing views were written without the OCV derates.

Abstract
--------

The abstract writer gives the block a SIZE of 206.064 x 129.6 um and blocks the whole notch on every layer it writes, from the implants to Pad. The views stage used to drop M8 and M9 only, so the notch stayed blocked on 18 layers and the chip could neither place its timing block there nor route through it below M8.

The views stage now passes the writer's abstract through ``scripts/clip_abstract.py``. It reads the die outline from the DEF beside the database, splits it into rectangles, and keeps each obstruction whole where it lies inside the L and clipped where it reaches the notch. Layers left with nothing are dropped, and so are M8 and M9 over the whole block. The pins and the SIZE are left as written, and the pin section of the new abstract is the same text as before.

``make check_abstract`` compares the abstract with the routed DEF. Its run on the new abstract::

    layer       shapes  abstract  uncovered
    LVTN        286057      6027          0
    SLVTN        33055      5208          0
    M1         2240725        14          0
    M2          820777       248          0
    M3          551753      4244          0
    M4          176442      4302          0
    M5           73044      6643          0
    M6           20279      2446          0
    M7            6050      1249          0
    check_abstract: 886707 shapes on cut layers not checked, since the abstract blocks the metal on each side

=========================================  ========================  ========================
Figure                                     before                    after
=========================================  ========================  ========================
SIZE                                       206.064 x 129.6 um        206.064 x 129.6 um
layers with obstructions                   18                        11
obstruction rectangles                     41,463                    41,443
notch blocked                              100% on each of 18        0% on every layer
obstructions on M8, M9, Pad                none, none, notch         none
layout shapes with nothing above them      none                      none
``make check_abstract``                    18 failures               pass
=========================================  ========================  ========================

Timing views
------------

``make check_views`` times each view as one cell of a wrapper netlist, with the functional constraints less the derates, and compares it with flat timing of the routed layout and its SPEF, one corner a session. Per port group it takes the latest and earliest input times at the pins and the late and early clock-to-output times, all from the clock edge at the clock port, so the figures do not depend on where the port budgets count from. It fails when a figure differs by more than 2 ps, or when the two sides time a different number of ports.

On the views of the sign-off pass the inputs agreed within 0.65 ps, but every clock-to-output figure was off:

============================  =========  =========  ==========  =========  =========  ==========
Outputs, clock to output      SS view    SS flat    difference  FF view    FF flat    difference
============================  =========  =========  ==========  =========  =========  ==========
stream, late                  372.26     390.32     -18.06      207.68     217.71     -10.02
stream, early                 323.60     307.11     +16.49      185.17     175.76     +9.41
``scan_out``, late            333.86     349.85     -15.99      189.05     198.13     -9.08
``scan_out``, early           284.56     270.02     +14.54      166.01     157.50     +8.51
============================  =========  =========  ==========  =========  =========  ==========

The view was late by as much as flat timing is early, and the other way round, which points at the derates. A view written from the same constraints without any derate had the same clock-to-output tables to the last digit, while its setup and hold tables changed. The timing model writer thus takes the 0.95 and 1.05 derates into the setup and hold arcs but leaves the clock-to-output and clock tree arcs at nominal delay. The SS clock-to-output of ``out_tvalid`` shows it, 365.41 ps in the view against 383.35 ps in flat timing from the clock pin, which is 1.05 times 365.1.

The views stage now scales the delay tables of the clock-to-output arcs (the early ones by 0.95, the late ones by 1.05) and of the clock tree arcs, 144 tables a corner, with the derates it reads from the functional constraints. It stops if the cell and wire derates differ, or if a delay table appears in an arc of another kind. The views now hold the block's OCV in every arc, and the top must not derate the block's instance again. After the change:

::

    Timing view gonzales_fsc_ss.lib against flat timing of final.odb at ss, in ps

    group            figure                                ports      view      flat  difference
    antenna inputs   latest input, ps before the edge         73     85.65     86.26       -0.61
    antenna inputs   earliest input, ps after the edge        73    151.24    151.15       +0.08
    reset            latest input, ps before the edge          1    -42.27    -41.63       -0.64
    reset            earliest input, ps after the edge         1    144.25    144.17       +0.08
    scan inputs      latest input, ps before the edge          8    -31.48    -30.84       -0.64
    scan inputs      earliest input, ps after the edge         8    148.56    148.47       +0.08
    stream outputs   clock to output, late                    27    390.54    390.32       +0.22
    stream outputs   clock to output, early                   27    307.72    307.11       +0.61
    scan outputs     clock to output, late                     8    350.22    349.85       +0.38
    scan outputs     clock to output, early                    8    270.63    270.02       +0.62

At FF every figure is within 0.36 ps. The remaining differences come from the wrapper, whose clock port drives the view's pin load instead of the first tree buffer (about 0.4 ps), and from interpolating the view's tables. The 2 ps tolerance is three times the largest of them and a quarter of the smallest fault above.

Checks of the new scripts
-------------------------

Each check was seen to fail on a bad input:

- ``check_abstract`` on the abstract of the sign-off pass failed on 18 layers, each with obstructions outside the outline over the notch;
- ``check_abstract`` on the new abstract less one M3 obstruction (10.764 to 14.49 um, 39.515 to 40.199 um) failed with 41 uncovered areas on M3;
- ``check_views`` on the views of the sign-off pass failed on the four clock-to-output figures at SS, and the FF view on the same four;
- ``broadcast_report`` on a copy of the database with ``u_reset_tree.pin_reset`` renamed stopped at "tree 'reset stages': registers found for tree_reset, not for each of pin_reset tree_reset";
- ``broadcast_report`` with the shift constraints from before commit 16c41d8, which hold ``scan_en`` by case analysis, stopped at "tree 'scan enable': no timed path through its 11523 sinks at scene shift_ss".

What was not checked
--------------------

- The layout is that of the sign-off pass, older than the ECO stage and the port buffer of ``scan_en``. The views of a new build have not been compared.
- Cut layers are not compared with the abstract, which has no cut obstructions.
- No chip-level placement or route has used the notch.
- The views were timed with a propagated clock only. The timing tool takes the insertion delay back out of the arcs under an ideal clock.
- The views hold the functional mode alone. ``scan_en`` has no arcs, so the chip cannot time the shift mode from them.
- The whole sign-off was not run on the new views.
