First ECO after detailed routing
================================

The ECO stage takes the routed layout, times it on extracted wires in the functional and shift modes at SS and FF, and repairs what fails with as few cell changes as it can. Only the nets that the repair touched are routed again. It was run on two routed layouts of the 12-lag netlist: one routed with lowered repair margins, where hold fails at FF, and the layout of the sign-off build, which passes. Both runs read the constraints of commit 48d8d23, whose shift mode times the scan enable as data, and used four threads.

In each mode the stage repairs limits first, then setup by sizing and threshold swaps, then setup with buffers where sizing fell short, and last hold at the endpoints under a 1 ps margin. It runs func, shift and func again. Every cell that keeps its master is locked while the new and resized cells are legalized, and a net is routed again when its pins changed or one of its cells was added, resized or moved. Each mode has constraints of its own, read after the parasitics. Read over the functional constraints, the shift mode would keep the case analysis on ``scan_en``.

A layout that misses hold
-------------------------

The clock tree and global route were rebuilt from the placed database of the sign-off build, with temporary copies of the two stage scripts outside the repository, and the result was routed with the detailed-route stage as committed. Only the repair margins were changed:

=================  =====================  =====================
Stage              Committed (ps)         This layout (ps)
=================  =====================  =====================
clock tree         setup 5, hold 10       setup -20, hold -5
global route       setup 3, hold 10       setup -20, hold -5
=================  =====================  =====================

Lowering the margins at global route alone was not enough. That layout still routed with +3.0 ps of hold at FF, because the clock-tree stage had already padded hold by 10 ps. With both stages lowered, the route has 59,208 standard cells against 61,861 in the sign-off layout, no router violation, and the detailed-route stage reports::

    worst slack max 22.20
    worst hold slack at ss 6.82
    worst hold slack at ff -3.32

The ECO stage reads the same layout as follows::

    before repair: worst slack in ps (failing endpoints)
      func  ss  setup    22.20 (0)  hold     7.86 (0)
      func  ff  setup   295.05 (0)  hold    -1.75 (17)
      shift ss  setup  5075.78 (0)  hold     7.86 (0)
      shift ff  setup  5454.56 (0)  hold    -1.75 (17)
      limit violators: slew 0, capacitance 0, fanout 0

The two stages disagree because the detailed-route stage reads the constraints before the wires are extracted. The port budgets then count from a reference register chosen on clock arrivals without wires, and its worst end is the input port path to ``g_lane[3].u_input_port.sample_i[0]`` at -3.32 ps, where the ECO reads -1.39 ps. Of the 17 failing endpoints at FF, 14 are scan links from one register's QN to the next SI, mostly out of ``u_config_parser.line_data``, and three are ``ant3_tdata`` inputs into ``g_lane[3].u_input_port``. The worst of them, from the stage's path report::

    Startpoint: u_config_parser.line_data[86]$_DFF_P_
    Endpoint: g_lane[0].u_delay_buffer.oldest_taken_delayed[2]$_SDFF_PP0_
                          137.4  137.4   clock network delay (propagated)
                            8.0  145.4   clock uncertainty
                           -7.0  138.4   clock reconvergence pessimism
                            5.7  144.2   library hold time
                                 144.2   data required time
                                -142.4   data arrival time
                                  -1.7   slack (VIOLATED)

What the ECO changed
--------------------

The functional pass found nothing for limits or setup. Hold repair took 56 endpoints under the 1 ps margin and cleared them with 57 buffers (``BUFx2_ASAP7_75t_L``) and one resize, the port buffer ``input2343`` from ``BUFx3_ASAP7_75t_SL`` to ``BUFx4_ASAP7_75t_L``. The shift pass and the second functional pass changed nothing. No cell was removed, and no locked cell moved. The placer found every new buffer already on a legal site.

The stage routed 116 nets again, the 57 new ones and 59 whose pins changed. The router started from 3 violations and ended with none. A net-by-net comparison of the layout's DEF before and after the ECO showed that no net outside those 116 changed its wiring. Cell area went from 11,669 to 11,673 um2.

==============  ============  =============  ===========  ============
Mode, corner    Setup before  Setup after    Hold before  Hold after
==============  ============  =============  ===========  ============
func SS         +22.20        +22.20         +7.86        +7.86
func FF         +295.05       +295.05        -1.75 (17)   +1.05
shift SS        +5075.78      +5075.78       +7.86        +7.86
shift FF        +5454.56      +5454.56       -1.75 (17)   +1.05
==============  ============  =============  ===========  ============

Slacks are in ps on the stage's own extraction, with the number of failing endpoints in brackets where there are any. Slew, capacitance and fanout had no violator before or after. After the ECO, ``make route`` went on through fill, the GDS and both views. The views stage read +22.20 ps setup at SS and +1.05 ps hold at FF.

The layout of the sign-off build
--------------------------------

On the routed database of the sign-off build the stage prints::

    before repair: worst slack in ps (failing endpoints)
      func  ss  setup    26.79 (0)  hold    19.75 (0)
      func  ff  setup   288.14 (0)  hold     9.06 (0)
      shift ss  setup  5084.31 (0)  hold    14.17 (0)
      shift ff  setup  5449.83 (0)  hold     6.32 (0)
      limit violators: slew 0, capacitance 0, fanout 0
    nothing to repair

The database it writes is identical, byte for byte, to the one it read. The shift hold of +6.32 ps at FF is the path from ``scan_en`` through the first buffer of its tree to an SE pin, which the shift mode now times.

Sizing before buffering
-----------------------

Neither layout fails setup, so the stage was also run on the sign-off layout with a copy of the functional constraints whose setup uncertainty is 60 ps instead of 27. That is a test of the stage and not a layout result. SS setup was -6.21 ps at 23 endpoints. The sizing pass closed it alone with 21 threshold swaps from LVT to SLVT and two larger cells, and no buffer was added. The stage routed 102 nets again with no violation left, and SS setup came out at +0.09 ps.

Checks of the stage
-------------------

Each check was seen to fail on a bad input:

- with the router told to stop at once (a copy of the stage with a stop file), the low-margin ECO counted 192 router violations and stopped at "192 violations are left after the ECO route";
- with the antenna inputs' budget raised from 320 to 870 ps in a copy of the functional constraints, SS setup was -288.26 ps, the repair could not mend it, and the stage stopped at "the ECO leaves timing or limit violations" after routing;
- with empty shift constraints the stage stopped at its first slack query, which found no path.

Run times
---------

All runs used four threads, with other jobs on the machine. The stage's peak memory was 2.2 GB.

=======================================  ==========
Run                                      Wall time
=======================================  ==========
clock tree, lowered margins              65 s
global route, lowered margins            23 s
detailed route                           24 s
ECO on the low-margin layout             53 s
ECO on the sign-off layout               24 s
fill, GDS and views after the ECO        102 s
=======================================  ==========

Of the 53 s, the repair took 13 s, the two extractions 7 s and detailed routing 3 s. Most of the rest is spent reading the libraries and the database. Earlier runs of the low-margin ECO took 40 and 46 s and made the same changes, and a repeat with the final script wrote a byte-identical database in 50 s.

Not checked
-----------

- Sign-off was not run on the repaired layout, so its slack, DRC and LVS after the ECO are unknown. The gap between the stage's reading and the detailed-route stage's (-1.75 against -3.32 ps at FF) was not compared with sign-off's.
- Neither the limit repair nor setup buffering has met a real violation. Every run had no slew, capacitance or fanout violator, and sizing alone closed the setup test.
- Whether a repair under one mode also weighs the other mode's scenes was not established. In this run the failing endpoints were the same in both modes.
- The repaired netlist was not checked for equivalence. The ECO adds buffers and resizes cells only.
- Both layouts predate the port buffer that the clock-tree stage now gives the scan enable.
