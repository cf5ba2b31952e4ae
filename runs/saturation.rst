Lag-sum saturation
==================

A lag sum reaches its 32-bit limit only after more than 10^8 samples of one integration, which no top-level scenario can afford. The lag accumulator is therefore run alone (``make unit``, testbench tb/lag_accumulator_tb.sv), with its SRAM model preloaded near both limits.

The bench
---------

The accumulator runs at ``LAGS`` = 12 with its reset settings, so bank 0 integrates from position 0 and the banks swap at position 8448. Before the first position, both banks of the SRAM model are loaded with sums within 3 x 8191 of the largest or the smallest 32-bit value, some of them exactly on it. In each bank, only one cell in eight is dumped during the first sweep, which checks that a first dump replaces the old sum. The other cells start their second sweep from the preloaded sums. After that every cell is dumped once per sweep, for the remaining 43 sweeps of bank 0 and 23 of bank 1.

The dumps cover the whole 14-bit range, which is wider than the 6,912 a lag cell can reach. Each cell is driven towards one limit, the real part to one and the imaginary part to the other. Some cells take random steps that lean towards the limit, and some bounce between the largest steps of both signs. Others walk in both directions, or step exactly onto the limit and back off by one.

The bench keeps its own sums, by the rule of the interface document (section Lag sums): the old sum plus the dump, clamped to the 32-bit range, or the dump alone at a cell's first dump into its bank. It checks:

- every write into the SRAM, for both its address and both sums, against the next expected sum;
- that every dump is written once and nothing else is written;
- the 48 sums of bank 0, read through the readout port after the swap;
- the final contents of all 96 sums of both banks;
- that the swap comes at position 8448, and that the dumps reached every case: clamped at the top and at the bottom, landing exactly on either limit without clamping, and leaving a limit.

Any mismatch ends the run with ``LAG SUMS FAIL`` and a non-zero exit. A pass ends with ``LAG SUMS PASS``.

Result
------

``make unit THREADS=1`` with the RTL of commit ff0c8bd, seed 1, in under a second::

    lag sums: 3180 dumps, 6360 sums written and checked, 48 read back, 12 replaced at a first dump
    lag sums: 1160 clamped high, 1255 clamped low, 196 exactly at the top, 200 exactly at the bottom, 926 off a limit
    LAG SUMS PASS

Seeds 2 and 3 pass as well, with 1,180 and 1,217 sums clamped high and 1,196 and 1,205 clamped low.

The bench was seen to fail on three bad inputs. A copy of the accumulator that wraps instead of saturating gave 2,281 mismatches. One that clamps at one below the largest value gave 1,870. A copy of the bench whose reference clamps one below the largest value gave 1,871. Each ended with ``LAG SUMS FAIL`` and exit 1. A file list without the SRAM wrapper stops at elaboration, and the make target fails on it.

What this does not cover
------------------------

- The bench drives dumps at the slots of the real sweep, but not from a lag correlator, and the sums start from preloaded values rather than from an integration of 10^8 samples.
- The tracker's and the readout's use of saturated sums is not simulated here.
- The bench runs at ``LAGS`` = 12.
