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
