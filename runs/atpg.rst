Stuck-at ATPG under full scan
=============================

No configuration of the block had a test figure. ``make atpg`` now generates stuck-at patterns for the capture cycle of the routed netlist (the placed one before routing) with a tool of our own in ``scripts/atpg/``, and ``make atpg_sim`` applies them to the routed netlist with the kit's cell models in the simulator, as ``make scan_sim`` does. This record gives the figures of the four configurations and the checks of the patterns.

How the patterns are made
-------------------------

Python reads the netlist, the functions of the kit's Liberty files (``LIBERTY_EQUIV``) and the scan chain file, and builds a model of one capture edge with ``scan_en`` at 0:

- The sources are the 85 primary inputs (antenna ports, ``rst_n`` and ``scan_in``, which reaches only the first SI of each chain) and the QN of every chain flop. The observation points are the next state of every chain flop and the 27 stream outputs, which are measured before the capture edge.
- Each flop's CLK is traced through the clock tree's buffers and inverters to ``clk`` or to a clock gate's GCLK, and the gate's CLK in turn. A flop behind a gate takes the Liberty ``next_state`` only when the gate's enable is 1 in that cycle, and keeps its state otherwise. The enable is read from the gate's statetable with the clock low (``ENA | SE`` for every ICG of the kit).
- The SRAM outputs are unknown, and their inputs, clock gates included, are not observed. Tie cells give constants. Spare flops are never clocked, so their outputs are unknown too.
- The build stops on a cell without a Liberty function, a register that is on no chain and is not a spare, a chain whose SI wiring disagrees with the chain file, an inverted clock, a clock tree cell that also drives data, or a combinational loop.

The fault simulator (``faultsim.cpp``, built with ``g++ -O2``) runs 64 patterns in parallel in three-valued logic, two bits a signal, in level order, and propagates each fault through its fanout by events, with fault dropping. Faults are split over a fixed number of threads, and each fault's result does not depend on the split. Random patterns run until four batches of 64 in a row detect fewer than 16 faults each, or 8,192 patterns. Each fault left is then given to python-sat (MiniSat 2.2, version 1.9.dev24 of the package) on its cone, which holds the fanout of the fault site up to the observation points and everything that those points read. Nets that can be unknown are encoded in two literals, as in the simulator, so that a test must hold for every value of the SRAM outputs. An unsatisfiable fault is tried again with the SRAM outputs free and their inputs observed. If a test exists there, the fault is blocked by the SRAMs, and if none exists, it is redundant. 20,000 conflicts end a fault as aborted. The SAT cubes of a round of 256 faults are merged where they agree, filled at random, and fault-simulated against every fault left. Last, the patterns are fault-simulated in reverse order, and a pattern stays only if it is the first, from the end, to detect some fault.

Fault classes
-------------

Every pin of every logic cell instance has a stuck-at-0 and a stuck-at-1 fault. Tap cells have no pin, and the SRAM pins are left to the memory test. Each fault ends in one class, checked in the order of the table:

======================  ==============================================================================================
Class                   Rule
======================  ==============================================================================================
shift (DS)              CLK and QN of every chain flop, SI, the pins of the buffers on the chain links and on the way
                        to ``scan_out``, the clock tree cells, CLK and GCLK of the gates that clock chain flops.
                        Also a pin of the ``scan_en`` tree stuck at its capture value, where the tree reaches the SE of
                        a chain flop. Such a fault is active in shift only and breaks the chain test.
shift (DS), gates       A gate's SE stuck at its capture value stops the shift clock where the gate's enable is low.
                        It is counted when the enable is low in a random state, which a shift of random data passes
                        through. A gate whose enable can never be low (SAT) makes it redundant. Else it is aborted.
tied (TI)               The pin holds the stuck value from the tie cells alone.
unused (UU)             No path to any observation point or SRAM input (spare cell outputs, free outputs).
blocked (MB)            Observable only at SRAM inputs, or set only by SRAM outputs, or found so by SAT.
detected (DT)           Detected by a pattern in fault simulation. SE of a chain flop stuck at 1 is an ordinary fault.
redundant (RE)          Proved untestable by SAT, with the SRAMs transparent.
aborted (AB)            SAT budget spent, or a gate enable of the shift rule that was never seen low.
======================  ==============================================================================================

Fault coverage is (DT + DS) over all faults, and test coverage is (DT + DS) over all faults less TI, UU, MB and RE.

What was run
------------

The routed netlists and scan chain files are those of the main checkout's build at commit b292d20, which differs from the clone's commit 10e56dd by one line of the specification. They were copied into each configuration's build folder of the clone, where ``CHECK_NETLIST`` is ``final.v``, and the ATPG ran on the clone at 10e56dd with the new files. Each configuration ran ``make atpg`` at four threads (``THREADS``, seed 1), two configurations at a time, with other jobs on the machine.

==========================  ================================================  ===========================================
Configuration               Command                                           SHA-1 of ``final.v``
==========================  ================================================  ===========================================
release L, 1.125 GHz        ``make atpg``                                     ``4da95cbf4fbfdba295deb444de67eacf38cc40d4``
release L, 1.25 GHz         ``make atpg GRADE=1250``                          ``066e40187956908ee9f0ce5b91c99daafe0b42d8``
compact L, 1.125 GHz        ``make atpg OUTLINE=compact``                     ``dbec197b6aa1edbb770bc46a6b10fc159ef0a7f9``
derivative, 1.125 GHz       ``make atpg DERIVATIVE=deep``                     ``77e75f29b93cd80e840268f5f61d9387144a5844``
==========================  ================================================  ===========================================

Results
-------

From the four reports (``build/NAME/atpg/report.txt``):

==========================  ===========  ===========  ===========  ===========
Faults                      1.125 GHz    1.25 GHz     compact L    derivative
==========================  ===========  ===========  ===========  ===========
detected by a pattern       384,128      392,835      382,878      428,809
detected by the shift test  94,047       95,837       94,981       101,105
tied                        2,032        2,032        2,032        2,032
unused                      2,310        2,308        2,296        2,396
blocked by the SRAMs        6,018        6,470        5,556        2,494
redundant                   21,261       19,444       21,205       25,442
aborted                     82           92           96           22
all faults                  509,878      519,018      509,044      562,300
fault coverage              93.782%      94.153%      93.874%      94.240%
test coverage               99.983%      99.981%      99.980%      99.996%
patterns                    2,933        2,927        2,823        4,135
run time of ``make atpg``   5 min 9 s    4 min 38 s   4 min 54 s   5 min 45 s
peak memory                 0.61 GB      0.59 GB      0.61 GB      0.72 GB
==========================  ===========  ===========  ===========  ===========

SAT takes 75 to 80% of each run (218 to 274 s), and the model about 13 s. The shift class of the 1.125 GHz grade is made of 22,974 faults each on the CLK, QN and SI pins of the chain flops, 11,487 on their SE stuck at 0, 13,190 on the buffers of the clock tree, the chain links and the ``scan_en`` tree, and 448 on clock gate pins. Of its 6,018 blocked faults, 3,256 are on buffers and inverters and 2,754 on other logic that either feeds only SRAM inputs or is set only by SRAM outputs. Eight are on the pins of the gate of the lag-sum SRAM's clock.

A first run of each configuration counted the SE stuck-at-1 faults of the chain flops, and those of the ``scan_en`` tree, as blocked by the SRAMs, since the rule for nets that only SRAM outputs set took the scan enable's constant 0 in capture for no value. With the constant counted, the blocked faults of the 1.125 GHz grade fell from 18,057 to 6,018. Of the 12,039 faults that left the class, 12,001 were detected by patterns that the run made anyway and 38 were proved redundant, and the pattern sets of the 1.125 GHz grade, the compact L and the derivative stayed the same. The 1.25 GHz grade's first file was not kept, but its check in the simulator compared the same number of bits before and after. The table is from the corrected runs.

Most redundant faults are on one pin of a cell whose inputs share a net. In the 1.125 GHz grade 7,711 cells have two inputs on one net, among them 4,107 of the 5,032 ``AO32x1`` with A2 and A3 together, and 8,489 of the 21,261 redundant faults are on A2 or A3 of an ``AO32x1``. No SAT test failed to detect its own fault in fault simulation (``unconfirmed 0`` in each report), so the cone encoding and the simulator agree on every test that SAT found.

Of the 90 clock gates of the 1.125 GHz grade with SE faults of shift alone, 88 had the enable low in a random state. The two others, ``u_config_parser.u_line_gate.u_cell`` and ``u_config_parser.u_word_gate.u_cell``, can have their enable low (SAT), but no random state showed it, so their two faults are counted as aborted. The same two gates are left in each configuration.

Fault simulation of 4,096 further random patterns, from another seed, detected none of 400 redundant faults and 400 blocked faults drawn at random, nor any of the 82 aborted faults, of the 1.125 GHz grade. That does not prove the classes, but a wrong proof of a fault that random patterns find easily would have shown there. A sample of the redundant class is proved in the equivalence checker, as described below.

Repeatability
-------------

The 1.125 GHz grade ran five times with seed 1 at four threads over an hour and a half, once from a scratch folder and then through ``make atpg``, while the classes of the ``scan_en`` tree were corrected and the code was tidied between runs. The five pattern files are identical (SHA-1 ``0c4f39af704ef9eccd8fcf8af4b99ea5a891e6a8``), and the last two fault lists too. The 1.25 GHz grade ran twice through ``make atpg`` with the same code, the second time into ``ATPG_DIR=build/gonzales_fsc_1250/atpg_repeat``, and gave the same patterns (``b2acac4885a5b917684631e705551c1a6b42f4d1``), the same fault list and the same report but for the times. A different thread count splits the faults differently over the threads but does not change any fault's result, and the SAT workers each solve whole faults, so the patterns should not depend on it. The 1.125 GHz grade then ran once at eight threads from the same ``final.v`` and scan chain file (``make atpg THREADS=8 ATPG_DIR=build/gonzales_fsc/atpg_threads8``, with no other run of ours beside it but other jobs on the machine) and gave the same patterns (``0c4f39af704ef9eccd8fcf8af4b99ea5a891e6a8``) and the same fault list as the four-thread run above. The reports differ in three lines only:

==========================  ===========================  ===========================
Report line                 4 threads                    8 threads
==========================  ===========================  ===========================
threads                     4                            8
time                        sat 245 s, total 296 s       sat 129 s, total 178 s
memory                      0.58 GB peak resident        0.59 GB peak resident
==========================  ===========================  ===========================

The model, random and compaction times were 11 s, 8 s and 8 s at four threads and 11 s, 8 s and 6 s at eight, and ``make atpg`` took 3 min 4 s.

Patterns in the simulator
-------------------------

``make atpg_sim`` builds ``tests/atpg/atpg_tb.sv`` with the routed netlist, the kit's cell models and the SRAM models of ``tb/``, without specify blocks, as ``make scan_sim`` does. For each pattern the bench shifts the load into the eight chains with ``scan_en`` high while it compares the unload of the previous pattern at every ``scan_out``, then sets ``scan_en`` low, applies the inputs, compares the stream outputs, gives one capture edge and raises ``scan_en``. A last shift unloads the last pattern. Every bit that the ATPG gives as 0 or 1 is compared, and a bit that it gives as unknown is skipped. The pattern file gives each chain's load and unload per shift cycle, so the chain inversions and the padding of the shorter chain are the ATPG's.

``make atpg_sim``, with the configuration's options as for ``make atpg``, ran at four threads, two configurations side by side, and compared every chain bit and output of every pattern without a mismatch:

==========================  ==========  ==============  ==============  ==========  ===========  ===========
Configuration               Patterns    Bits compared   Unknown bits    Mismatches  Run time     Peak memory
==========================  ==========  ==============  ==============  ==========  ===========  ===========
release L, 1.125 GHz        2,933       33,397,506      375,989         0           14 min 15 s  0.41 GB
release L, 1.25 GHz         2,927       33,326,086      378,319         0           9 min 43 s   0.43 GB
compact L, 1.125 GHz        2,823       32,143,414      363,431         0           10 min 31 s  0.40 GB
derivative, 1.125 GHz       4,135       50,212,638      544,487         0           21 min 10 s  0.41 GB
==========================  ==========  ==============  ==============  ==========  ===========  ===========

The run time follows the pattern count and the load of the machine (the 1.25 GHz grade took 13 min 23 s beside the 1.125 GHz grade, and 9 min 43 s beside the derivative's last minutes). The unknown bits are the captures that an SRAM output reaches, and the one padding bit of the shorter chain in each pattern.

Bad inputs
----------

``make atpg_sim_faulty`` makes two bad inputs with ``tests/atpg/corrupt.py`` and requires the bench to fail on both, with mismatches, on the first 32 patterns:

==========================  ====================================  ==========  ===============================  ==========
Configuration               Pin tied to its stuck value           Detected    First mismatch                   Mismatches
==========================  ====================================  ==========  ===============================  ==========
release L, 1.125 GHz        ``_088420_.A1`` (``OAI21x1``) at 1    pattern 3   pattern 3, chain 7, shift 1152   8
release L, 1.25 GHz         ``_089636_.B`` (``NOR2x1``) at 1      pattern 10  pattern 10, chain 7, shift 301   5
compact L, 1.125 GHz        ``_088313_.B1`` (``AO222x2``) at 0    pattern 9   pattern 9, chain 1, shift 449    6
derivative, 1.125 GHz       ``_095893_.A`` (``INVx1``) at 1       pattern 0   pattern 0, chain 6, shift 1372   14
==========================  ====================================  ==========  ===============================  ==========

The pin is the middle one, in name order, of the input pins of logic cells that one of the first 32 patterns detects, and the first mismatch falls on the pattern that the fault list names for it. In the patterns with a flipped bit (the first expected bit of chain 0, shift 0 of pattern 0), the bench reported exactly that bit in each configuration. The lines of the 1.125 GHz grade::

    mismatch: pattern 0 chain 0 shift 0 is 1, 0 expected
    atpg_sim: 364224 bits compared, 4256 unknown bits skipped, 1 mismatches
    ATPG FAIL: 1 mismatches in 32 patterns

``make atpg`` fails, with the reason, on a missing netlist, on a netlist line that cannot be read, on a cell without a Liberty function and on a fault left without a class::

    make atpg BUILD_DIR=build/bad_missing
    test -s build/bad_missing/5_detail_place.v
    make: *** [Makefile:363: atpg] Error 1

    make atpg BUILD_DIR=build/bad_parse       (a line "this line is ( not a netlist line" added)
    atpg: build/bad_parse/final.v:5000: expected '(', found 'is'

    make atpg BUILD_DIR=build/bad_cell        (one INVx1_ASAP7_75t_L renamed INVx1_ASAP7_75t_Q)
    atpg: cell INVx1_ASAP7_75t_Q of _062691_ has no function in the Liberty files

    the 1.125 GHz grade's model with every stage that classifies skipped before the report
    atpg: fault _062691_/Y stuck-at-0 left unclassified

The last was run from a short script that calls the report directly, since no input of the flow leaves a fault without a class.

Redundant faults in the equivalence checker
-------------------------------------------

Random patterns give no proof of the redundant class, so ``make atpg_redundant_check`` proves a sample of it again with the equivalence checker, a different tool from the ATPG's SAT stage. It draws ``ATPG_REDUNDANT_COUNT`` faults of class RE (8 by default, seed ``ATPG_REDUNDANT_SEED`` 1) from the fault list in ``ATPG_DIR`` with ``tests/atpg/corrupt.py sample`` and writes one copy of the netlist for each:

- At an input pin, the pin is connected to the stuck value (``.A2(1'b1)``), so only that branch of the net is faulty.
- At an output pin, the pin is left open and the net is driven by an assign of the stuck value, so every load of the net and a port on it see the fault.

``scan_out`` is made a wire in the netlist and in every copy, as ``make equiv`` does. Each copy must equal the netlist from the first cycle on, with ``scan_en`` held at 0, the SRAMs compared at their pins (outputs free, inputs compared) and each clock gate taken as the enable of the flops that it clocks, as in the capture model. Each proof has a wall budget of ``ATPG_REDUNDANT_BUDGET`` (600 s), and every result but equivalent fails the target, no answer included.

The first job paired the registers one to one and compared each pin of each flop. It proved seven of the eight faults below and found fault 3 not equivalent. The inverter ``_069558_`` takes the QN of ``u_lag_accumulator.pending_length[1]`` into the hold term of the flop's D (``_094355_``, an ``AO32x1`` whose B2 is the inverse of the enable of ``u_lag_accumulator.u_settings_gate``). The hold term is selected only while that gate stops the flop's clock, so no capture can observe it, but a paired proof compares the D pin in every cycle. With the gates taken as enables the fault was proved equivalent, and the target keeps that job.

We ran the target on the 1.125 GHz grade at four threads, with the files of "What was run" and the fault list of the four-thread run. All eight faults were proved equivalent, in 49 s for the whole target. The time of a fault is the wall time of its proof:

=====  ==================  ==============  =====  ==========  ======
Fault  Pin                 Cell            Stuck  Verdict     Time
=====  ==================  ==============  =====  ==========  ======
1      ``_076801_.A2``     ``AO32x1``      1      equivalent  3.4 s
2      ``_102803_.A2``     ``AO32x1``      1      equivalent  3.1 s
3      ``_069558_.A``      ``INVx1``       1      equivalent  18.2 s
4      ``_083450_.A2``     ``AO32x1``      1      equivalent  3.3 s
5      ``_075062_.A``      ``OR5x1``       1      equivalent  3.4 s
6      ``_096653_.A2``     ``OA332x1``     0      equivalent  3.3 s
7      ``_094470_.A``      ``OR4x1``       1      equivalent  3.5 s
8      ``_095635_.A2``     ``AO32x1``      1      equivalent  3.8 s
=====  ==================  ==============  =====  ==========  ======

Since the proofs are quick, the target ran again with ``ATPG_REDUNDANT_COUNT=100``, whose draw begins with the same eight. All 100 were proved equivalent in 6 min 14 s, with the same job. Five of them are output faults: ``rebuffer1254.Y``, ``_094201_.CON`` and ``_067484_.SN`` at 1, ``_100931_.Y`` and ``_103524_.Y`` at 0. Most proofs took 2.4 to 4.1 s, and six took 13.4 to 16.5 s, fault 3 among them. The cells follow the class: 42 of the 100 are on A2 or A3 of an ``AO32x1``.

The target must fail on a fault that is not redundant. ``ATPG_REDUNDANT_DETECTED`` adds that many faults of class DT to the sample, drawn after the redundant ones. With ``ATPG_REDUNDANT_DETECTED=1`` the ninth fault was the D pin of a scan flop::

    fault_09 DT g_lane[1].u_delay_buffer.sram_write_data[13]$_DFF_P_.D stuck-at-1 (SDFHx1_ASAP7_75t_R, input) not equivalent in 5.4 s
    atpg_redundant_check: 1 of 9 faults not proved equivalent, logs in .../build/gonzales_fsc/atpg_redundant
    make: *** [tools/atpg.mk:75: atpg_redundant_check] Error 1

With ``ATPG_REDUNDANT_COUNT=0 ATPG_REDUNDANT_DETECTED=8`` all eight detected faults came out not equivalent, in 8.9 to 51.7 s each, two of them output faults (``_072858_.Y`` and ``_096600_.Y`` at 0), and the target failed. With ``ATPG_REDUNDANT_BUDGET=1`` the first proof ended without an answer after 1.1 s, and the target failed with ``undecided``.

This check does not show the following:

- The class as a whole. 100 of 21,261 faults were proved, and a wrong proof of the ATPG that is rare would pass such a sample.
- Anything of the blocked or aborted faults.
- The capture model's reading of the clock gates. The check takes the gates as enables, as the model does, so an error in that reading would not be found here.
- The cell functions. Both tools read them from the same Liberty files.

Not covered
-----------

- Transition and path delay faults. The patterns have one capture edge at the shift clock and test no timing. The simulation runs without delays.
- The SRAMs. Their pins carry no faults here, their outputs are unknown in every capture, and faults that only they observe or set are blocked. They need a memory test of their own. No pattern runs the SRAMs through a write and a read.
- Bridging, open and cell-internal faults.
- The shift class is counted by rule and is not fault-simulated through the shift. The flush of ``make scan_sim`` and the loads of every pattern do shift every chain, but a single stuck SE of a chain flop is assumed to show in the chain test, and the rule for the clock gates rests on random states rather than on the chain test's own data.
- Three-valued logic is pessimistic where an SRAM output reaches a gate twice, and at a flop whose gate enable is unknown, which is taken as unknown rather than as the state when both agree.
- Compaction is static. Each SAT cube sets every source of its cone, so few cubes merge, and the pattern counts (2,823 to 4,135) are higher than a tool with dynamic compaction would give.
- ``scan_out`` is not observed in capture, and the inputs stay at the pattern's values during the shift.
