Clock tree trial
================

The tree of the sign-off pass of commit d934e9a was built from one buffer type (``BUFx12``) with a ``BUFx12`` root beside the clock pin. Its insertion delay was 206.9 ps at SS and its register skew with OCV 62.6 ps (views clock report). With 5% OCV on the part of the tree that two registers do not share, a long tree costs setup and hold margin. One attempt was made to shorten it: a ``BUFx24`` root, four buffer sizes (``BUFx8``, ``BUFx12``, ``BUFx16f`` and ``BUFx24``) so that large cells drive the long upper branches and small ones the leaves, and the tree's non-default rule (double spacing) on the root net. A second variant, the same with leaf clusters of 40 sinks, was judged at the clock tree stage and dropped.

All three trees were built on the placement of the run record Scan enable timed and buffered (``BUILD_DIR=build/scanen``, port buffer included), from copies of the clock tree stage kept outside the repository, and the kept variant was then routed with the committed stages. The flow keeps the multi-size tree (commit dc06dd4).

Results
-------

The clock tree stage's figures are its own estimate, before and after its repairs. Sign-off's come from ``--only slack,clocks`` on each routed layout.

==============================================  ======================  ======================  ======================
Figure                                          one size (BUFx12)       four sizes              four sizes, 40 a leaf
==============================================  ======================  ======================  ======================
clock buffers                                   469                     433                     324
tree levels                                     6                       6                       6
root                                            BUFx12 at 86.4, 20.8    BUFx24 at 86.5, 35.9    BUFx24 at 86.8, 50.8
tree latency at the stage, SS (ps)              222.5 to 240.5          203.8 to 219.4          208.0 to 226.6
register spread by the timer, OCV (ps)          54.0                    49.3                    53.8
setup after the stage's repair (ps)             +23.3                   +22.1                   +20.6
FF hold after the stage's repair (ps)           +9.5                    +8.8                    +7.5
global route setup / FF hold (ps)               +22.4 / +10.0           +22.4 / +10.0           not run
routed, extracted, setup / FF hold (ps)         +25.7 / +8.1            +27.3 / +7.8            not run
sign-off setup, func, SS (ps)                   +29.8                   +29.8                   not run
sign-off hold, func, FF (ps)                    +4.8                    +7.3                    not run
sign-off mean register arrival, SS (ps)         209.4                   190.8                   not run
sign-off port register skew, SS (ps)            11.4                    20.9                    not run
sign-off clock pin slew, TT (ps)                43.3                    53.3                    not run
==============================================  ======================  ======================  ======================

The four sizes took 18.6 ps off the mean arrival at the registers. Setup at SS is unchanged to the tenth of a picosecond, since the worst path lies inside one Farrow filter, where both trees share most of their branches. Hold at FF improved by 2.5 ps. The leaves now drive more pins each, so the clock pin slew rose to 53.3 ps against sign-off's limit of 60 ps, and the port registers spread over 20.9 ps against 44.5 ps allowed. The variant with leaf clusters of 40 cut 109 more buffers but made the tree slower again, and it left less setup and hold after the stage's repair, so it was not routed.

The routed layout of the current flow gives an insertion delay of 184.3 ps and a register skew of 61.2 ps at SS in the views' clock report, against 206.9 ps and 62.6 ps for d934e9a.

What was not tried
------------------

- A trunk on the upper layers with buffers placed by hand, from the pin to the centre of the register load. The tree builder keeps its own root near the pin, and a root buffer placed at the centroid in an earlier run was replaced by it at a cost of 20 ps (runs/route_first.rst). The pin lies 36 um south of the root that the builder chose, so a trunk could save at most the wire of that distance.
- Fewer levels. All three trees have six, which the fanout of the upper levels (3 to 8) sets. The tree builder offers no option for the fanout of the upper levels.
