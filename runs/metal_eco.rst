Metal-only change of release 1.3.1
==================================

Release 1.3.1 adds the lag-sum saturation flag to both grades in metal alone, on the routed layouts of release 1.3 (specification, Release 1.3.1: lag-sum saturation flag). These are the trials that led to the release flow. Each starts from the base that ``make base`` rebuilt from a git archive of commit 403cec2, whose routed DEFs matched the MD5 sums of the release 1.3 record in both grades::

    make GRADE=1125 route          # mapping, ECO stage, GDS and views on the base
    make GRADE=1125 patch_timing
    signoff run signoff/gonzales_fsc.toml -j 4 --out build/signoff_trial_eco_1125

.. image:: patch_cells_1250.png
   :width: 100%

The picture is drawn by ``make patch_picture`` from the routed DEF of the 1.25 GHz grade at commit 0288232. Green cells are the 93 spares that the patch uses, with the event group and the gate into ``status_word[20]`` framed, and each purple line is a new join to a base cell. ``runs/patch_cells.png`` is the same for the 1.125 GHz grade.

Trials
------

The setup and hold figures of the ECO stage are its own, with the flow's constraints and extraction. They read about 5 ps below the sign-off's.

=====================================  ===============================================  =============================================================
Trial                                  Flow                                             Result
=====================================  ===============================================  =============================================================
first mapping, both grades             nearest spare by the centroid of each cell's     0 router violations, 149 and 151 nets rerouted. The event leg
                                       joins, no attributes, AOI21 and inverter into    spread over three spare groups: setup at SS -15.6 ps at
                                       ``status_word[20]``                              1.25 GHz (``_108275_/CON``, XOR2 in g09, AO22 in g07, flop
                                                                                        in g10); +0.05 ps at 1.125 GHz on ``status_word[20]``
mapping on the placed base alone       the same patch with ``group`` and ``near``       hold at FF -69.7 ps at 1.125 GHz: the placed base has no
                                                                                        clock tree, so the spare flops joined the root of ``clk``
placed places, routed nets             spare choice from the placed base's cell         0 violations; setup +11.6 ps and +11.9 ps, hold at FF +8.5 ps
                                       places, clock leaves from the routed base        and +7.3 ps; the same spares as the placed base in CI
sign-off, 1.125 GHz, whole             ``files.synth`` a fresh synthesis of the RTL,    28 checks passed. ``frozen`` failed on 144 new VIA12s counted
                                       ``[frozen]`` with M1                             as M1 changes; ``equiv`` left 283 farrow filter registers
                                                                                        undecided against the fresh synthesis
sign-off, 1.125 GHz, ``equiv``         ``files.synth`` the base's synthesized netlist   passed in 73 s
                                       with the patch spliced in
sign-off, 1.25 GHz, six checks         ``[frozen]`` without M1, spliced netlist         ``frozen``, ``equiv``, ``slack``, ``electrical``, ``clocks``
                                                                                        and ``drc`` passed; hold at FF +6.2 ps
=====================================  ===============================================  =============================================================

From the first trial's 1.25 GHz ECO report::

    Startpoint: u_lag_accumulator.read_register[39]$_DFF_P_
    Endpoint: spare_g10_flop_0 (rising edge-triggered flip-flop clocked by clk)
         2    3.5  127.0   68.9  821.8 ^ _108275_/CON (FAx1_ASAP7_75t_L)
         1    5.4   94.6   60.1  881.9 ^ spare_g09_xor2_0/Y (XOR2x1_ASAP7_75t_L)
         1    4.8   65.2   62.1  944.0 ^ spare_g07_mux2_0/Y (AO22x1_ASAP7_75t_L)
                                 -15.6   slack (VIOLATED)

Causes and fixes
----------------

- The event leg ends the adder's longest carry chain, and the mapping placed its three cells in three groups tens of um apart, with wires of about 5 fF on x1 cells. The patch's ``group`` attribute now keeps the two carry gates, the event AO22 and the event flop in the spare group beside the real carry (5.5 um and 6.6 um from it), and ``near`` puts the last gate into ``status_word[20]`` beside that register, as one AO22 with an input on its group's high tie instead of an AOI21 and an inverter. The event leg then had +80.2 ps at 1.125 GHz and +47.0 ps at 1.25 GHz.
- A mapping on the placed base finds no clock tree. The mapping now takes the cells' places from the placed base, so that CI's mapping of the placed base picks the same spares, and the nets and clock leaves from the routed base. ``make patch_map`` compares CI's mapping with the records ``runs/patch_map.csv`` and ``runs/patch_map_1250.csv``.
- The sign-off's frozen check counts a via by the layers it touches, so each VIA12 on a spare's M1 pin is a change of M1. The merged M1 layer (19/0) of the trial's GDS equalled the base's in all its 593,511 polygons, as did V0 (18/0), while V1 (21/0) differed in 685 polygons. ``[frozen]`` now keeps the base layers, pins, pin order and outline, and ``make check_mask`` compares M1 and V0 with the base GDS. It was seen to fail on V1.
- A fresh synthesis of the new RTL laid out the farrow filters' arithmetic anew. The sign-off's ``equiv`` could not decide 283 of their registers against the base's layout of them. ``files.synth`` is now the base's synthesized netlist with the patch spliced in under the spares' names (``make route`` writes it as ``synth_eco.v``), and ``make equiv_eco`` proves the routed netlist against the RTL.

Own checks on the trial layouts
-------------------------------

- ``make equiv_eco`` (the routed netlist with the used spare flops renamed after their registers, against the RTL): EQUIVALENT at 1.125 GHz after about 30 minutes at five threads. At 1.25 GHz a first run on a loaded machine reached the job's one-hour budget and ended undecided (exit 2); with a budget of two hours it was EQUIVALENT after about 51 minutes at three threads. A first proof with the spare flops' own names ended undecided, with no partner found for the 17 flops.
- The base's routed netlist with the patch spliced in, unplaced, against the RTL: EQUIVALENT in both grades.
- ``make saturation_netlist``, 1.25 GHz: all 15 cases passed, 2 to 4 s each.
- ``make scan_sim`` and ``make xcheck``, 1.25 GHz: every chain of the base shifts as listed, and no control output is unknown after reset.
- ``make check_spares`` with the used list, both grades: PASS, every unit within reach.
- ``make patch_timing``, worst through a patch cell with the flow's extraction: setup at SS +11.6 ps (1.125 GHz, ``u_bit20`` on ``status_word[20]``) and +47.0 ps (1.25 GHz, ``u_carry_re``), hold at FF +18.2 ps and +7.3 ps (the inverter between a pending and a sending flop).

Not checked in these trials: the 1.25 GHz grade's whole sign-off, which the release run made.

Slack into ``status_word[20]``: the two extractions
---------------------------------------------------

``make patch_timing`` reads the path into ``status_word[20]`` of the 1.125 GHz grade at +11.6 ps, and the ECO stage has it as the block's worst setup path. The sign-off times the same path at +40.2 ps, well clear of its worst of +25.6 ps on a farrow filter path, so its setup report, which lists the five worst paths, does not show it. The sign-off's figure is the endpoint's row in its timing facts at SS in functional mode (``timing/func/SS/sta.tsv``)::

    slack  max  setup  0  0.040249  u_status_generator.status_word[20]$_SDFF_PP0_/D  u_status_generator.estimates_index[2]$_SDFFE_PP0P_/QN

The path starts at ``estimates_index[2]`` and passes 12 base gates and ``u_bit20`` (``spare_g05_mux2_0``), the only driver of the flop's D pin, so this row is the path of ``make patch_timing``. Every figure here is from the release run of commit 484c46b: its routed build of the 1.125 GHz grade and that build's sign-off folder.

We timed the path in the session of ``make patch_timing`` (the router's timer, SS alone, four threads) on the build's ``final.odb``, once with the flow's ``final.spef`` and once with the sign-off's ``parasitics/SS.spef``. The constraints were ``constraints/gonzales_fsc_func.sdc`` of 484c46b in every session.

==============================================  ===============  ===================
Timer                                           Flow extraction  Sign-off extraction
==============================================  ===============  ===================
router, as ``make patch_timing``                +11.6 ps         +29.1 ps
router, tied inputs timed one by one            +22.8 ps         +40.3 ps
sign-off, ``timing/func/SS/sta.tsv``            not timed        +40.2 ps
==============================================  ===============  ===================

The gap of 28.7 ps has two causes. The flow's extraction puts more capacitance on every net of the path, which costs 17.5 ps, and the router's timer is slower on two gates whose inputs are tied, which costs 11.2 ps.

Extraction
~~~~~~~~~~

The flow's SPEF is the router's own extraction, written by the views stage from the routed database. The sign-off extracts the same routed DEF with OpenROAD and the kit's rules file, with the same via resistances. Both timers count coupling as capacitance to ground, so only the total per net matters. The two files agree on resistance within about 2% and on the number of resistors per net within a few, but the router's extraction finds more capacitance on nearly every net. Over the 68,424 nets of both files it totals 42.6 pF against 38.4 pF (+11%), the median signal net above 0.5 fF carries 10% more, and it counts much more of it to ground (36.8 pF against 23.9 pF) and less as coupling (5.8 pF against 14.5 pF). No net of the path is missing from either file.

On the path each net carries 3 to 25% more wire capacitance in the flow's file (the 0.03 fF stub ``_019419_`` aside), and each stage is 0.2 to 2.9 ps slower, 17.4 ps in all. The patch's own nets are no exception (``eco_word_bit20_flagged`` +10%, the rerouted ``_058329_`` +3%), so the new VIA12 and M1 access play no part. Wire capacitance and resistance are the SPEF totals of each net, and the stage delay is the cell's delay and the wire's to the next pin of the path, both from the router's timer as in ``make patch_timing``. Each pair reads flow extraction / sign-off extraction:

==============================  ==========================  =============  ===========  ===============
Stage                           Net                         Wire, fF       R, ohm       Delay, ps
==============================  ==========================  =============  ===========  ===============
``estimates_index[2]`` (QN)     ``_010976_``                3.61 / 3.23    1106 / 1123  149.2 / 146.3
``_068835_`` (INVx1)            ``_018931_``                0.42 / 0.34    245 / 252    46.2 / 44.7
``_069284_`` (OR2x4)            ``_019400_``                8.19 / 7.22    2716 / 2772  66.4 / 64.8
``_069300_`` (OR2x2)            ``_019416_``                6.66 / 5.76    2134 / 2171  74.7 / 71.8
``_069302_`` (AND4x1)           ``_019418_``                0.79 / 0.69    460 / 471    75.2 / 73.8
``_069303_`` (INVx1)            ``_019419_``                0.03 / 0.01    73 / 73      9.0 / 8.8
``_084921_`` (OR2x2)            ``_036405_``                4.42 / 3.99    1518 / 1547  43.6 / 42.8
``_084922_`` (AO21x1)           ``_036406_``                3.35 / 2.87    1152 / 1175  58.3 / 56.4
``_084957_`` (OA21x2)           ``_036441_``                2.83 / 2.60    768 / 782    54.8 / 53.8
``_084961_`` (OA332x1)          ``_036445_``                0.10 / 0.09    104 / 106    56.3 / 55.9
``_084962_`` (OA332x1)          ``_036446_``                0.47 / 0.40    159 / 161    52.3 / 51.7
``_084963_`` (INVx1)            ``_036447_``                1.23 / 1.13    259 / 262    20.8 / 20.1
``_103510_`` (AO21x1)           ``_058329_``                3.77 / 3.66    559 / 567    44.9 / 44.2
``u_bit20`` (AO22x1)            ``eco_word_bit20_flagged``  1.26 / 1.14    307 / 312    37.6 / 36.8
data path, launch to D                                                                  789.3 / 771.9
==============================  ==========================  =============  ===========  ===============

The clocks are not the cause. With the sign-off's extraction the launch clock reaches ``estimates_index[2]`` 1.6 ps later (208.2 ps against 206.5 ps) and the capture clock reaches ``status_word[20]`` 1.8 ps later (174.7 ps against 172.9 ps after the edge), so the slack gains 0.2 ps from them. Pessimism removal (6.7 ps) and the setup time (34.2 ps and 34.3 ps) hardly move, and both sessions apply the same uncertainty of 27 ps and derates of 0.95 and 1.05.

Tied inputs
~~~~~~~~~~~

``_084961_`` and ``_084962_`` are OA332x1 cells whose B2 and B3 pins share one net, and the path enters at B2. The router's timer times inputs that carry one signal as switching together. With the flow's extraction this gives the two cells 56.2 ps and 52.1 ps, against 50.2 ps and 47.2 ps when each input is timed by itself. On the path this is 11.3 ps with the flow's extraction and 11.2 ps with the sign-off's. Timed that way and with the sign-off's extraction, the router's timer gives +40.3 ps, within 0.1 ps of the sign-off's own figure.

The extraction alone accounts for the 5 ps that the trials above note between the flow's figures and the sign-off's. The sign-off's worst path, into ``g_lane[3].u_farrow_filter.g_part[0].v1[12]``, has no gate with tied inputs, and there the router's timer gives +20.2 ps with the flow's extraction and +25.5 ps with the sign-off's. The path into ``status_word[20]`` is therefore not the block's worst at sign-off, and ``make patch_timing`` and the ECO stage read it 28.7 ps below the sign-off.

We ran the sessions of the first table, at SS in functional mode, and compared the two SPEF files net by net. No extraction was repeated, so we have not seen which part of the router's extraction adds the capacitance. Hold at FF and the 1.25 GHz grade were not compared. ``make patch_timing`` itself was not run again, and its report in the working build reads +11.6 ps, as the first session does.

Frozen M1 exception
-------------------

The frozen check judges M1 net by net, and each grade's configuration names the nets that its patch changes in ``[frozen] except``, from an included list that ``make frozen_except`` generates: the patch's new nets, the base nets that it taps or whose load it moves, the clock leaves that its flops join and the tie nets of the spare groups whose inputs it rewires. The spares come from the committed mappings ``runs/patch_map.csv`` and ``runs/patch_map_1250.csv``, and the names of the base nets from the base layouts that ``make base`` rebuilds and ``make check_base`` holds to their MD5 sums. ``make check_frozen_except`` fails when a committed list differs from what the patch gives, and ``make signoff`` runs it before each grade's sign-off. It was seen to fail on a list with ``_000014_`` left out, and the script fails on a mapping that lacks a patch cell or names a spare that the base lacks, and on a patch port whose base instance is missing.

A first list held every net of the patch, and the check's item ``listed`` failed on it, because it fails each name in ``except`` that carries no change of M1. Those names are patch nets whose M1 items the router left as they were. ``_002119_`` and ``_061275_`` at 1.125 GHz, and ``_002133_`` and ``_060029_`` at 1.25 GHz, join only an XOR2 or XNOR2 spare input, whose pin has an M2 shape beside its M1 ones, and the router reached them on M2. Every new VIA12 of ``_058329_`` at 1.125 GHz, and of ``_002779_``, ``_059498_`` and ``clknet_leaf_83_clk`` at 1.25 GHz, stands where the spare pin's tie VIA12 stood in the base, so the M1 shapes at that place are unchanged. Both follow from the router's pin access, which the patch and its mapping do not fix, so these eight nets stand in ``runs/frozen_m1_kept.csv`` with their reasons, and the script leaves them out of the list. A kept net that is not a patch net of its grade stops the script. The router repeats exactly, so the lists hold as long as the patches, the mappings and the ECO stage do; a change to any of them can move a net between the two sets, and the check then fails.

=========  =============================================  =========================  =========================  ======================
Grade      Nets in the list                               layer/M1 without the list  layer/M1 with the list     listed, with the list
=========  =============================================  =========================  =========================  ======================
1.125 GHz  144 (147 patch nets, 3 kept as routed)         fail, 144 changes          pass, 0 changes            pass
1.25 GHz   146 (151 patch nets, 5 kept as routed)         fail, 146 changes          pass, 0 changes            pass
=========  =============================================  =========================  =========================  ======================

The runs without the list and with the first, full list were ``signoff run ... --only frozen -j 2`` on the release build of commit 5e9850e. The runs with the final lists were ``signoff run ... --only frozen -j 4`` on a fresh release build of the same commit with this change (``make base`` and ``make route`` for each grade, in ``build/signoff_frozen_1125_kept`` and ``build/signoff_frozen_1250_kept``). In these, every item passed::

    pass layer/M1: 0 changes
    pass listed: 0 frozen.except names that match no change
    note: layer/M1: frozen.except allows 144 changes

The base layers, pins, pin order and outline passed in all runs. A copy of the 1.125 GHz list without ``_000014_`` failed on that net alone::

    fail layer/M1: 1 changes: _000014_ (VIA12 new at 94.365 33.975)

The whole sign-off of both grades then ran at commit 3a41f81 in a clean checkout: ``make -j 2 signoff_1125 signoff_1250 SIGNOFF_OPTIONS=--record THREADS=3`` rebuilt the base of release 1.3 (held to its MD5 sums), mapped and routed each patch, checked the lists (``make check_frozen_except``), ran the sign-off, which wrote no changed figure to runs/signoff.csv, and the project's checks, ``make check_mask`` and ``make equiv_eco`` among them. ``signoff run ... -j 3 --release`` of each grade followed on the same build::

    PASS  frozen       6 of 6 items passed, 479 s
            note: layer/M1: frozen.except allows 144 changes
    SIGNOFF PASS gonzales_fsc: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gonzales_fsc_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.3.1 of both grades is therefore signed off again with nothing open.

The one rerouted net at 1.25 GHz that is not in the list, ``net1534``, is no patch net, and its DEF differs from the base's only on M2 to M4. ``make check_mask`` still compares the merged M1 and V0 layers with the base's GDS.
