Clock trunk trial at 800 ps
===========================

The review of release 1.1 noted that no trunk had been tried, and that the tree's unshared insertion under 5% OCV costs more at 800 ps. Two trunks were tried on the placement of the 800 ps trial (runs/speed_grade_trial.rst), each built by a copy of the clock tree stage with only its tree section changed and kept outside the repository, then routed globally with the committed stage. The committed tree stage was run the same way as the control and reproduced the committed logs line for line.

The premise turned out to be out of date. At 800 ps the tree builder already puts its ``BUFx24`` root at (86.3, 55.1) um, next to the centroid of the register load at (89.3, 56.6) um, and 47.8 um up in the 1.125 GHz grade. The stock tree therefore already has a trunk from the pin to the centroid, the unbuffered port net of 55 um, which reaches the root at 24.1 ps at SS. The 36 um of the clock tree trial belonged to an older layout.

Variants
--------

- Trunk at the pin: the stock tree, then a ``BUFx24`` at the clock pin driving the trunk net to the builder's root, typed as a clock net with the root's non-default rule. It goes in after the tree, because the builder rebuilds around any buffer placed before.
- Four-tap H-tree: before the tree, a ``BUFx24`` root at the register centroid and one ``BUFx24`` tap at the register centroid of each floorplan region, locked, with every sink of the clock net (the 91 clock gates included) moved to its region's tap. The stock tree command then runs without a list of nets.

Results
-------

The tree stage's figures are from placement estimates, and the global route's from its own. A slash separates the two stages.

=====================================================  ===================  ===================  ===================
Figure                                                 Stock                Trunk at pin         Four-tap H-tree
=====================================================  ===================  ===================  ===================
clock buffers                                          522                  523                  459
tree latency at the stage, SS (ps)                     210.0 to 230.2       210.0 to 230.2       230.5 to 248.7
mean register arrival, SS (ps)                         231.8 / 230.6        239.7 / 240.3        252.5 / 254.9
register spread with OCV, SS (ps)                      82.4 / 82.4          83.5 / 84.7          70.2 / 72.7
clock share of the 500 worst setup paths, mean (ps)    17.9                 18.0                 18.3
clock share of the 500 worst hold paths, mean (ps)     7.6                  7.7                  7.0
largest register clock pin slew, SS (ps)               70.4                 70.6                 79.5
setup after the tree stage's repair (ps)               +20.99               +21.65               +20.75
FF hold after the tree stage's repair (ps)             +9.01                +9.39                +9.49
setup after global route (ps)                          +19.35               +20.85               +19.95
FF hold after global route (ps)                        +10.03               +10.01               +10.01
=====================================================  ===================  ===================  ===================

The clock share of a path is the launch's late arrival less the capture's early arrival less the reconvergence credit (for hold, the reverse). On the worst setup path it is 10.9 ps.

The trunk at the pin costs more than the weak port driver saves, so the root is reached 16 ps later and every register 8 ps later at SS. It lies on the shared part of every register pair's clock, where the reconvergence credit takes its derate back, so the clock's share of the worst paths is unchanged. The builder does not keep a hand-built top of the tree. With the H-tree it added its own root at the pin and leaf buffers between the taps and their loads, one level and about 21 ps more. With a list of nets (``-clk_nets``) instead, the gated branches were left unbalanced and registers arrived 254 ps apart, which rules that method out for this block. The slack differences of up to 1.5 ps after repair come from different repair courses, not from the clock.

Neither variant is adopted. The stock tree stays.

Found on the way
----------------

Two weaknesses of the stage's SRAM hook-up showed in every variant, and neither was changed:

- The delay SRAM of ``g_lane[2]`` (25 fF of clock pin) hangs on a ``BUFx8`` leaf that also drives 22 flops, which gives the largest register clock pin slew, 70.4 ps at SS in this estimate. Sign-off's clock pin slew at TT stays within its limit of 60 ps (49.7 ps in the grade's sign-off).
- The delay SRAM of ``g_lane[1]`` hangs on an upper-level net that also drives registers, since the stage takes any net with a register on it as a leaf. It is clocked 60.5 ps ahead of the mean register arrival at SS, while the other delay SRAMs are 26 to 40 ps behind it. Its paths keep +386.4 ps of setup and +20.9 ps of hold at the routed trial.

Not run: detailed routing, extraction and sign-off of either variant.
