Whole sign-off of commit ed69891, with the ATPG
===============================================

Commit ed69891 adds the stuck-at ATPG and its pattern checks to each configuration's part of ``make signoff`` (runs/atpg.rst). Its layouts are those of release 1.5. We cloned it beside the project's locked files, with an empty build folder, and ran ``make -j 2 signoff SIGNOFF_OPTIONS=--record``. It ended after 100 minutes 47 seconds with every step passing, 15 minutes longer than the run of commit 070029f (runs/signoff_release_1_5.rst), mostly for the pattern checks in the simulator. No release run was made.

The layouts are drawn in doc/layout.png, doc/layout_compact.png, doc/layout_deep.png and runs/signoff_release_1_5_1250.png, since each routed DEF has the MD5 sum of release 1.5:

==========================  ======================================
Configuration               MD5 of the routed DEF
==========================  ======================================
release L, 1.125 GHz        ``b132c101e59f9ed45c6b23260d9a25e7``
release L, 1.25 GHz         ``77658efdd14678514bad2f05ad61dd97``
compact L, 1.125 GHz        ``6c467cfb10f43e29e9d21d1971cdf011``
derivative, 1.125 GHz       ``63b3cb8990958878f3c6f57be1641106``
==========================  ======================================

The last line of each sign-off::

    SIGNOFF PASS gonzales_fsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gonzales_fsc_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gonzales_fsc_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gonzales_fsc_deep: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` left runs/signoff.csv unchanged, so every figure of the sign-off equals that of commit 070029f. The ATPG gave the figures and pattern files of runs/atpg.rst, and every pattern passed in the simulator:

==========================  ===============  ==============  ==========  ================  ==========
Configuration               Test coverage    Fault coverage  Patterns    Bits compared     Mismatches
==========================  ===============  ==============  ==========  ================  ==========
release L, 1.125 GHz        99.983%          93.782%         2,933       33,397,506        0
release L, 1.25 GHz         99.981%          94.153%         2,927       33,326,086        0
compact L, 1.125 GHz        99.980%          93.874%         2,823       32,143,414        0
derivative, 1.125 GHz       99.996%          94.240%         4,135       50,212,638        0
==========================  ===============  ==============  ==========  ================  ==========

In each configuration ``make atpg_sim_faulty`` saw the pattern check fail on the netlist with a tied pin and on the flipped bit.

A failed run
------------

The same procedure on commit 2eb9cfc passed both grades' sign-offs and then stopped in their project checks::

    test -s build/gonzales_fsc_1250/atpg/patterns.txt
    make[2]: *** [tools/atpg.mk:16: atpg_sim] Error 1

Under ``make -j 2`` the recipe ``$(MAKE) atpg atpg_sim atpg_sim_faulty`` ran the pattern check beside the ATPG, before the patterns existed. CI had passed, since it calls the same goals with ``-j1``. Commit ed69891 runs them with ``-j1`` in ``make signoff`` as well.

Not run
-------

- ``signoff run --release`` and ``make handoff`` were not run on this build. The release runs of release 1.5 stand for these layouts.
- ``make atpg_redundant_check`` is not part of ``make signoff`` and was run on its own (runs/atpg.rst).
