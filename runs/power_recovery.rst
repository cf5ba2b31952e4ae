Power recovery for release 1.1
==============================

Release 1.1 must bring the sign-off's power at TT on the workload run from the 56.8 mW of release 1.0 to at most 51.0 mW, with the same function, frequency, latency and outline. The workload, the period and the 1.5 mW that the specification's limits add for each SRAM were not changed.

Where the power went
--------------------

The tables come from ``scripts/power_breakdown.py`` on the per-instance power of the sign-off of release 1.0.1 (commit 0902673, whose layout is that of release 1.0), with its routed netlist::

    python3 scripts/power_breakdown.py --instances build/signoff/gonzales_fsc/power/instances.tsv \
      --netlist build/gonzales_fsc/final.v --limits signoff/gonzales_fsc.limits.toml

The script finds the clock tree by tracing from the clock port, attributes cells with generated names to a unit by the registers that their output cone reaches, and fails unless the classes add up to the file's total.

========================================  =======  ===========  ============  ==========  ========  =======
Class                                       Cells  Internal mW  Switching mW  Leakage mW  Total mW  Share %
========================================  =======  ===========  ============  ==========  ========  =======
flops                                      11,466       14.565         1.767       0.054    16.387     33.2
flops, SDFHx1                              10,862                                           14.565     29.5
flops, Vt L                                10,746                                           14.570     29.5
flops, Vt SL                                  720                                            1.817      3.7
flops, Vt R                                     0                                            0.000      0.0
clock tree buffers and inverters              433        2.080         3.314       0.002     5.396     10.9
clock gates                                    57        0.263         0.418       0.004     0.685      1.4
SRAM macros (Liberty)                           5       15.209         0.163       0.644    16.017     32.5
buffers and inverters off the clock tree   18,062        1.081         2.349       0.025     3.455      7.0
combinational                              31,527        3.695         3.618       0.059     7.372     14.9
fill, tap and decap                       257,917        0.000         0.000       0.000     0.000      0.0
total (instances.tsv)                     319,467       36.894        11.630       0.788    49.312    100.0
SRAM adder of the limits (5 x 1.5 mW)           5                                            7.500
total with the adder (sign-off)                                                             56.812
========================================  =======  ===========  ============  ==========  ========  =======

===================  ======  ========  ==============  =======  ==============  ========
Unit                  Flops  Flops mW  Clock gates mW  SRAM mW  Other cells mW  Total mW
===================  ======  ========  ==============  =======  ==============  ========
lane 0                1,235     2.419           0.000    3.219           1.646     7.284
lane 1                1,217     2.461           0.000    3.188           2.169     7.818
lane 2                1,217     2.456           0.000    3.202           2.098     7.756
lane 3                1,217     2.424           0.000    3.220           2.092     7.735
u_combiner               51     0.127           0.000    0.000           0.083     0.210
u_config_parser         674     1.098           0.044    0.000           0.121     1.263
u_lag_accumulator       605     1.010           0.000    3.189           0.308     4.506
u_lag_correlator      2,076     3.255           0.631    0.000           1.812     5.698
u_output_stage           82     0.174           0.000    0.000           0.022     0.196
u_requantizer           145     0.327           0.000    0.000           0.281     0.608
u_reset_tree             15     0.021           0.000    0.000           0.000     0.021
u_status_generator      838     0.163           0.004    0.000           0.010     0.177
u_tracker             2,094     0.454           0.006    0.000           0.062     0.521
ports                     0     0.000           0.000    0.000           0.123     0.123
clock tree                0     0.000           0.000    0.000           5.396     5.396
unattributed              0     0.000           0.000    0.000           0.000     0.000
fill, tap and decap       0     0.000           0.000    0.000           0.000     0.000
total                11,466    16.387           0.685   16.017          16.223    49.312
===================  ======  ========  ==============  =======  ==============  ========

The flops' internal power (14.57 mW) is mostly drawn at their clock pins, and the SRAMs' (15.21 mW) at theirs, since the SRAMs' Liberty charges the clock pin on every edge. The script reads power per cell, not per pin. The flops that load under an enable while their clock runs in every cycle, by two counts that differ in the corner cases the script lists:

==================  ======  ===========  ===================  =====  ========================  =====
Unit                 Flops  Gated clock  Enable by structure     mW  Enable by synthesis type     mW
==================  ======  ===========  ===================  =====  ========================  =====
lane 0               1,235            0                  291  0.414                       292  0.413
lane 1               1,217            0                  293  0.415                       292  0.413
lane 2               1,217            0                  295  0.421                       292  0.415
lane 3               1,217            0                  288  0.407                       292  0.411
u_combiner              51            0                    0  0.000                         0  0.000
u_config_parser        674          661                    0  0.000                         0  0.000
u_lag_accumulator      605            0                  486  0.707                       505  0.735
u_lag_correlator     2,076        1,344                   61  0.088                        61  0.088
u_output_stage          82            0                    5  0.007                         5  0.007
u_requantizer          145            0                   24  0.033                         0  0.000
u_reset_tree            15            0                    0  0.000                         0  0.000
u_status_generator     838          728                   68  0.096                        73  0.102
u_tracker            2,094        2,077                   11  0.016                        15  0.022
total               11,466        4,810                1,822  2.605                     1,827  2.604
==================  ======  ===========  ===================  =====  ========================  =====

Two more findings came from reading the RTL against these figures. The configuration parser's word line (``line_data``, 352 flops, 825 uW) sat behind a gate that was open in 99.7% of the workload's cycles, because every valid antenna sample kept it busy. The lag-sum SRAM, enabled in 51% of the cycles, drew its clock pin's 3.05 mW in every cycle.

Steps
-----

The plan is in the specification (Clock gating for power), and its review is in the design review (Review of the clock gating plan). Each step was judged at placement and by the sign-off's power and slack checks on a trial build of its own (``signoff run ... --only power,slack``), at four threads.

=================================  ==========================  ===========  =============  ==========  =========
Step                               Build                       Placement    Sign-off       Hold, FF    Power
                                                               WNS (ps)     setup SS (ps)  (ps)        (mW)
=================================  ==========================  ===========  =============  ==========  =========
release 1.0, as signed off         commit cd533c3              +14.1        +29.8          +7.3        56.81
flops LVT to RVT at the ECO stage  1.0 RTL, trial              +13.9        +26.2          +1.5        56.68
34 clock gates                     1.1 RTL, trial              +14.8        +26.7          +6.1        51.23
34 clock gates, flops LVT to RVT   1.1 RTL, trial              +11.2        +24.9          +4.0        50.81
34 clock gates, flops one Vt step  1.1 RTL, trial (full run)   +11.2        +24.9          +4.5        50.71
=================================  ==========================  ===========  =============  ==========  =========

- The RVT step alone gave back only 0.13 mW on the release 1.0 layout. At the clock pins' slews in this tree the RVT flop's clock pin draws a few percent less than the LVT one, far from the tenth that the Liberty tables show at large slews, and the step cost 5.8 ps of hold at FF in the shift mode. The first version kept no hold margin. The ECO stage now puts a flop back wherever a path through it falls under 20 ps of setup or 8 ps of hold in either mode, and reads the constraints again, since the new clock pins move the mean register arrival from which the port budgets count.
- The 34 gates gave back 5.58 mW, against 4.8 mW estimated: 2.79 mW in the flops, 1.46 mW in the lag-sum SRAM and 1.12 mW in the clock tree, which shrank from 433 to 367 buffers. The tree gave three times its estimate, because the gated groups' leaf nets stop with their gates.
- With the gates, the Vt step gave back 0.42 mW for LVT to RVT and 0.52 mW with SLVT to LVT as well, which brought the block under the goal.

The gates alone miss the goal by 0.23 mW, and the estimate of the RVT step in the plan (1 to 1.5 mW) was far too high. The sources that the plan lists and that were not tried (``read_register`` and the delay buffers' write registers under new enables, downsizing the ``SDFHx2`` and ``SDFHx4`` flops, SLVT logic to LVT and a lighter clock tree) stay open.

Release 1.1
-----------

The release build of commit ef84b12 has the same placement and routed DEF as the last trial (same MD5 sums), and its sign-off gave 50.707 mW, setup slack +24.9 ps at SS and hold slack +4.5 ps at FF (runs/signoff_release_1_1.rst). The tables compare the per-instance power of the sign-off of release 1.0.1 with that of this layout, written by the same script with ``--compare``:

========================================  ============  ===========  =========  ========  =========
Class                                     Cells before  Cells after  mW before  mW after  Change mW
========================================  ============  ===========  =========  ========  =========
flops                                           11,466       11,466     16.387    12.979     -3.407
flops, SDFHx1                                   10,862       10,815     14.565    11.089     -3.475
flops, Vt L                                     10,746          940     14.570     1.865    -12.704
flops, Vt SL                                       720          351      1.817     1.056     -0.760
flops, Vt R                                          0       10,175      0.000    10.057    +10.057
clock tree buffers and inverters                   433          382      5.396     4.368     -1.028
clock gates                                         57           91      0.685     0.706     +0.021
SRAM macros (Liberty)                                5            5     16.017    14.562     -1.455
buffers and inverters off the clock tree        18,062       19,061      3.455     3.295     -0.159
combinational                                   31,527       31,349      7.372     7.296     -0.076
fill, tap and decap                            257,917      256,222      0.000     0.000     +0.000
total (instances.tsv)                          319,467      318,576     49.312    43.207     -6.105
SRAM adder of the limits                             5            5      7.500     7.500     +0.000
total with the adder (sign-off)                                         56.812    50.707     -6.105
========================================  ============  ===========  =========  ========  =========

===================  ============  ===========  =========  ========  =========
Unit                 Flops before  Flops after  mW before  mW after  Change mW
===================  ============  ===========  =========  ========  =========
lane 0                      1,235        1,235      7.284     6.857     -0.427
lane 1                      1,217        1,217      7.818     7.364     -0.454
lane 2                      1,217        1,217      7.756     7.385     -0.371
lane 3                      1,217        1,217      7.735     7.306     -0.430
u_combiner                     51           51      0.210     0.208     -0.001
u_config_parser               674          674      1.263     0.169     -1.094
u_lag_accumulator             605          605      4.506     2.376     -2.130
u_lag_correlator            2,076        2,076      5.698     5.576     -0.122
u_output_stage                 82           82      0.196     0.193     -0.003
u_requantizer                 145          145      0.608     0.596     -0.012
u_reset_tree                   15           15      0.021     0.020     -0.001
u_status_generator            838          838      0.177     0.169     -0.008
u_tracker                   2,094        2,094      0.521     0.484     -0.037
ports                           0            0      0.123     0.136     +0.013
clock tree                      0            0      5.396     4.368     -1.028
unattributed                    0            0      0.000     0.000     -0.000
fill, tap and decap             0            0      0.000     0.000     +0.000
total                      11,466       11,466     49.312    43.207     -6.105
===================  ============  ===========  =========  ========  =========

==================  ============  ===========  =========  ========  =========
Unit                Flops before  Flops after  mW before  mW after  Change mW
==================  ============  ===========  =========  ========  =========
lane 0                       291           23      0.414     0.033     -0.381
lane 1                       293           21      0.415     0.030     -0.386
lane 2                       295           22      0.421     0.031     -0.390
lane 3                       288           23      0.407     0.034     -0.373
u_combiner                     0            0      0.000     0.000     +0.000
u_config_parser                0            0      0.000     0.000     +0.000
u_lag_accumulator            486          102      0.707     0.148     -0.559
u_lag_correlator              61           61      0.088     0.086     -0.003
u_output_stage                 5            5      0.007     0.007     -0.000
u_requantizer                 24           24      0.033     0.032     -0.001
u_reset_tree                   0            0      0.000     0.000     +0.000
u_status_generator            68           61      0.096     0.083     -0.013
u_tracker                     11           11      0.016     0.015     -0.001
total                      1,822          353      2.605     0.499     -2.106
==================  ============  ===========  =========  ========  =========

The flops draw 3.41 mW less: 2.79 mW from the gates and the rest from the Vt step, which moved 10,175 flops from LVT to RVT and 369 from SLVT to LVT. The lag accumulator and the configuration parser gave back the most, 2.13 mW and 1.09 mW, and each lane about 0.43 mW. The clock gates grew from 57 to 91 cells for 0.02 mW, since most of the new gates are closed in most cycles. The 2.79 mW of the gates alone is from the trial build without the Vt step.

Function unchanged
------------------

``make equiv_units`` proves each unit that release 1.1 changed equal to that of release 1.0 (commit cd533c3) from reset, with ``scan_en`` at 0 and clock gates read as enables. Each unit of the working tree is synthesized, and the netlist is proved against the golden unit and against its own RTL. It ran on commit 69c0606, whose RTL is that of the release commit ef84b12, in 10 minutes at four threads. The recipe cuts each verdict line at 60 characters::

    delay_buffer against golden: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the
    delay_buffer against working: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the
    delay_generator against golden: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the
    delay_generator against working: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the
    lag_accumulator against golden: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the
    lag_accumulator against working: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the
    config_parser against golden: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the
    config_parser against working: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the
    equiv_units: delay_buffer delay_generator lag_accumulator config_parser of the working tree equal those of cd533c3 from reset

The registers are free in these proofs rather than paired, for two reasons. The word line keeps other words than release 1.0 in positions that carry no valid bit, which no output reads, and the delay buffer's slots became vectors. The lag-sum SRAM is read as a model with its array on both sides, which holds its read data on an edge without ``ce_in``. That the block reads the data only in the cycle after a read rests on the specification and on ``make gating_check``, which compares every read that the lag accumulator uses with a macro on the free-running clock, in all 12 scenarios.

The target was seen to fail. With the word line's gate enable missing ``config_valid``, the configuration parser's proof against release 1.0 ended ``NOT-EQUIVALENT (exit 1)``, with 352 differing points in the word line and a difference at ``delay_value[13]``. With the reset term taken out of the settings gate's enable, the lag accumulator's proof ended ``INCONCLUSIVE (exit 2)`` when its 1,800 s budget ran out, which fails the target but found no trace.

A proof of the whole top, register by register, was tried first. It ended undecided (exit 2), since the word line and the slot vectors have registers without partners, so the proof runs unit by unit. The top's wiring of the units, which only passes ``scan_en`` to three more units, was read and not proved.

Not covered
-----------

- The SRAM saving rests on the abstract SRAM model (specification, Lag-sum SRAM clock).
- Activity comes from the sign-off's zero-delay run of the workload, so glitch power is left out, as in release 1.0.
- Only the steps in the table were tried. The other sources that the plan lists were not.
