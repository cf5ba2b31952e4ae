Gonzales-FSC interface
======================

This note gives what is seen at the ports and in the registers of Gonzales-FSC, exactly enough to build a testbench and a reference model from it. The block has one clock, ``clk``, and every port is sampled or driven on its rising edge. ``LAGS`` is the number of lags per antenna (even, 12 to 24) and ``H`` is ``LAGS/2``.

Ports
-----

==================  ===  =====  ============================================================
Port                Dir  Width  Function
==================  ===  =====  ============================================================
``clk``             in   1      Clock, 1.125 or 1.25 GHz by speed grade, 100 MHz in shift
``rst_n``           in   1      Synchronous reset, active low
``antA_tvalid``     in   1      Sample valid, antenna A = 0 to 3
``antA_tdata``      in   16     I in [15:8], Q in [7:0], two's complement
``antA_tuser``      in   2      Bit 0 blanked sample, bit 1 configuration word (``ant0`` only)
``out_tvalid``      out  1      Beat valid
``out_tdata``       out  24     Combined I in [23:12] and Q in [11:0], or a status word
``out_tuser``       out  2      Bit 0 blanked slot, bit 1 status word
``scan_en``         in   1      Scan shift enable, held low in functional mode
``scan_in``         in   8      Scan chain inputs
``scan_out``        out  8      Scan chain outputs (low in the RTL, driven by the chains)
==================  ===  =====  ============================================================

The streams have no TREADY. The block never stalls an input and the output must be taken in every cycle.

Reset
-----

``rst_n`` is registered at the port and passed through two more register levels, so the internal reset follows ``rst_n`` with three cycles of delay. If ``rst_n`` is sampled low at edge ``c`` the block is in reset at edge ``c+3``, and if ``rst_n`` is first sampled high again at edge ``h`` the last reset edge is ``h+2``. Every register of the block is cleared at a reset edge, except the SRAM contents and the datapath pipeline registers whose values are masked by a cleared valid or blank flag. While in reset:

- antenna samples and configuration words are dropped,
- ``out_tvalid`` and ``out_tuser`` are low and ``out_tdata`` is zero,
- every clock gate in front of registers is open, so gated registers are cleared too (the lag cells' gates from the second reset cycle on, because their enable is registered from the reset),
- the lag-sum SRAM's clock follows its enable, which reset clears.

Edge ``E0 = h+3`` is the first edge at which a sample is taken from the antenna ports. It is position 0. The sample taken at edge ``E0+p`` is position ``p`` of each antenna, and position ``p`` of the combined stream leaves the block as described under Latency. A configuration word on ``ant0`` at edge ``E0`` is accepted like any later one. There is only one clock domain, so there is no partial reset. The block must be reset after power-up before ``E0``.

Antenna samples
---------------

For each antenna and position ``p`` the input register forms a sample ``x[p]`` of two 8-bit values ``(I, Q)``.

- A slot is **blanked** when ``tvalid`` is low, or ``tuser[0]`` is high, or, on ``ant0`` only, ``tuser[1]`` is high. ``tuser[1]`` is ignored on ``ant1`` to ``ant3``.
- A blanked sample is stored as the blank marker ``I = -128, Q = 0``.
- Otherwise ``I = tdata[15:8]`` and ``Q = tdata[7:0]``, and a value of -128 is clamped to -127, so the marker never occurs in valid data.

Delay, fraction and phase
-------------------------

Each antenna ``a`` has a delay generator that gives, for every position ``p``, an integer delay ``D_p`` (0 to 500), a fraction ``f_p`` (0 to 1023) and a phase ``phi_p`` (0 to 1023, units of 1/1024 turn). Its state is:

===========  ======================  ==================================================
State        Width and unit          Update
===========  ======================  ==================================================
``P``        44-bit signed, 2^-32    predicted delay, ``P += rate`` every position (wraps)
``rate``     32-bit signed, 2^-32    from the DELAY register
``F``        32-bit, 2^-32 turn      predicted phase, ``F += frate`` every position (wraps)
``frate``    32-bit signed           from the PHASE register
``xd, vd``   26-bit signed, 2^-16    delay correction and its rate, from the tracker
``xp``       16-bit, 2^-16 turn      phase correction (wraps), from the tracker
``vp``       16-bit signed           phase correction rate, from the tracker
===========  ======================  ==================================================

Position ``p`` uses the state before the position's own update, so ``P`` advances by ``rate`` after each position. From that state:

- ``t16 = clamp((P >>> 16) + xd, 0, 500 * 2^16)``
- ``t10 = (t16 + 32) >> 6`` (delay in units of 1/1024 sample, rounded half up)
- ``D = (t10 + 1023) >> 10`` and ``f = D * 1024 - t10``
- ``phi = (((F >> 16) + xp) mod 2^16 + 32) >> 6`` taken mod 1024

The output at position ``p`` is the input interpolated at the point ``p - t10/1024``, which lies ``f/1024`` of a sample after tap ``m = p - D``.

A committed DELAY register sets ``P = min(delay, 500 * 2^16) << 16`` and ``rate``, and clears ``xd`` and ``vd``, from its effective position on (see Configuration). A committed PHASE register sets ``F`` and ``frate`` and clears ``xp`` and ``vp`` alike. A tracker result replaces ``xd, vd`` or ``xp, vp`` from its apply position on (see Tracker).

Delay buffer and tap check
--------------------------

Samples are written in pairs: word ``w`` holds ``x[2w]`` in bits [15:0] and ``x[2w+1]`` in bits [31:16], each as ``{I, Q}``, at SRAM address ``w mod 256``.

Reset empties the window: no slot holds a tag until it is written by a read. Reads serve positions in pairs ``(p, p+1)`` with ``p`` even. For each pair one word is read, ``W = floor((p + 3 - D_{p+1}) / 2)``, and stored in window slot ``W mod 4`` with the tag ``W mod 1024``. The window has four slots. Position ``p`` and ``p+1`` see the window after the read of their own pair. The SRAM write of word ``w + 256``, at the address of word ``w``, empties the slot that holds word ``w``, so a slot never holds a word that the SRAM has overwritten. With ``D`` up to 500 no tap lies in an emptied word.

Position ``p`` uses the four taps ``s = m-1, m, m+1, m+2`` with ``m = p - D_p``. A tap is good when all of these hold:

- ``s >= 0`` (it was written since reset),
- slot ``(s >> 1) mod 4`` holds the tag ``(s >> 1) mod 1024`` and has not been emptied since it took that word,
- the sample is not the blank marker.

Position ``p`` of the antenna is **blanked** if any tap is not good. A blanked position has the value zero everywhere downstream. With a constant delay the window always holds the taps, so only blanked inputs and the first few positions after reset (at most ``D+3``) are blanked. A step of the delay blanks a few positions. A step up of one sample never blanks anything. The table gives the number of positions blanked by a single step of ``k`` samples from a constant delay ``D`` of 100 or 101, by the parity of the first position ``p`` that uses the new delay (from the model's ``model/step_blanking.py``).

=============  ========  ========  ========  ========
Step ``k``     D even,   D even,   D odd,    D odd,
               p even    p odd     p even    p odd
=============  ========  ========  ========  ========
-8             3         3         4         3
-7             4         4         3         3
-6             3         3         4         4
-5             4         4         3         3
-4             3         3         4         4
-3             4         4         3         2
-2             3         3         4         3
-1             4         4         0         0
0, +1          0         0         0         0
+2, +3, +4     0         1         0         0
+5             0         1         1         0
+6             1         1         2         1
+7             2         2         3         2
+8             3         3         4         3
=============  ========  ========  ========  ========

Farrow filter
-------------

For each of I and Q, with taps ``a = x[m-1]``, ``b = x[m]``, ``c = x[m+1]``, ``d = x[m+2]`` and ``mu = f``:

- ``k3 = -a + 3b - 3c + d``, ``k2 = 3a - 6b + 3c``, ``k1 = -2a - 3b + 6c - d``
- ``v2 = k2 + floor((mu * k3 + 512) / 1024)``
- ``v1 = k1 + floor((mu * v2 + 512) / 1024)``
- ``v0 = 6b + floor((mu * v1 + 512) / 1024)``
- ``y = clamp(floor((4 * v0 + 3) / 6), -511, 511)``

This is the cubic Lagrange interpolator through the four taps, evaluated ``mu/1024`` after ``b``, times six, in Horner form. ``y`` is in units of 1/4 of an input step. All divisions are floor divisions on signed integers.

Phase rotator
-------------

The sine table has 257 entries, ``T[k] = floor(1023 * sin(pi * k / 512) + 0.5)`` for ``k = 0 .. 256``. With ``q = phi >> 8`` and ``r = phi mod 256``:

===  ==================  ==================
q    C                   S
===  ==================  ==================
0    ``T[256 - r]``      ``T[r]``
1    ``-T[r]``           ``T[256 - r]``
2    ``-T[256 - r]``     ``-T[r]``
3    ``T[r]``            ``-T[256 - r]``
===  ==================  ==================

- ``zI = clamp(floor((yI * C - yQ * S + 256) / 512), -1023, 1023)``
- ``zQ = clamp(floor((yI * S + yQ * C + 256) / 512), -1023, 1023)``

``z`` is in units of 1/8 of an input step. A blanked position gives ``z = 0``.

Combined output
---------------

``sI = zI(ant0) + zI(ant1) + zI(ant2) + zI(ant3)`` and the same for Q. The combined position is blanked if any antenna's position is blanked, and then ``sI = sQ = 0``. The output word is ``out_tdata = {clamp(sI, -2047, 2047), clamp(sQ, -2047, 2047)}`` as two 12-bit two's-complement fields, and ``out_tuser[0]`` is the blank flag. A blanked slot carries either a status word (``out_tuser = 2'b11``) or zero (``out_tuser = 2'b01``).

Latency
-------

Position ``p`` leaves the block exactly 20 cycles after it entered: the sample taken from the antenna ports at edge ``E0+p`` is seen on ``out_*`` at edge ``E0+p+20``. ``out_tvalid`` is high from edge ``E0+20`` on and stays high, one beat per cycle, until the next reset. At zero programmed delay, zero phase and no blanking, an impulse on one antenna at edge ``e`` is seen at the output at edge ``e+20``. The latency does not depend on ``LAGS`` or on the programmed delay (a delay ``D`` shows the input ``D`` positions later, on top of the 20 cycles). The latency is the same in both speed grades, 17.8 ns at 1.125 GHz and 16.0 ns at 1.25 GHz, so time tags must count cycles.

Requantizer and lag correlator
------------------------------

For antenna ``a`` at position ``n``, the antenna value is ``v = z(a)`` and the reference is ``r = s - z(a)`` (the sum of the other three, before clamping), for I and Q. The 4-level value of ``v`` against a threshold ``T`` is:

- +3 if ``v >= T``, +1 if ``0 <= v < T``, -1 if ``-T <= v < 0``, -3 if ``v < -T``.

The antenna values use ``T_ant`` and the references use ``T_ref`` (THRESHOLDS register). Let ``A[n]`` and ``R[n]`` be the complex 4-level antenna and reference values. Lag cell ``(a, l)``, with ``l = -H .. H-1``, forms at position ``n`` the product

``A[n-H] * conj(R[n-H-l])``, whose real part is ``aI*rI + aQ*rQ`` and imaginary part ``aQ*rI - aI*rQ``,

each in -18 to 18, because the levels weigh 1 and 3.

The correlator is **frozen** at position ``n`` when any of these holds:

- any combined position in ``n-LAGS+1 .. n`` is blanked, where positions before 0 count as blanked,
- the drain is running (see Integrations).

A frozen position adds nothing to any lag cell.

Pre-accumulators and dump
-------------------------

Each lag cell holds two 14-bit pre-accumulators (real and imaginary). Cells are numbered ``k = a * LAGS + (l + H)``. At every position ``n`` with ``n mod 4 = 0``, cell ``k = (n / 4) mod (4 * LAGS)`` is **dumped**: its value (the sum of its products up to position ``n-1``) is passed to the lag-sum memory, and the cell loads the product of position ``n``, or zero if ``n`` is frozen. At every other position a cell adds its product, unless frozen. A cell is therefore dumped every ``16 * LAGS`` positions and never exceeds ``18 * 16 * 24 = 6,912`` in magnitude.

Lag sums
--------

The lag-sum SRAM holds two banks. The sum of cell ``k`` in bank ``b`` lies at address ``128 * b + k``, with the real part in bits [63:32] and the imaginary part in [31:0], each 32-bit two's complement. A dumped value goes into the bank that is integrating at the dump: the new sum is the old sum plus the dumped value, saturated to 32 bits, or the dumped value alone when it is the cell's first dump into that bank since the bank started integrating. From release 1.3.1, a dump whose sum had to be saturated is reported in the ``saturated`` bit of its antenna in the estimates packet of its integration. The memory runs a four-position schedule: read for the accumulation, tracker read, write of the accumulation, readout read. No two of these ever use one address in one cycle, because the tracker and the readout only address the finished bank.

Integrations
------------

After reset bank 0 integrates, integration number 0 begins at position 0, and no finished bank exists. An integration counts its positions from its first. Its end goes through three steps:

1. **Drain request.** At the first position ``n`` where the count has reached the integration length (``n - start >= length``), the tracker is idle and no lag readout is running, the drain is requested. A readout that is still running ``8192`` positions after the count reached the length and the tracker went idle is aborted, and the drain is requested then.
2. **Drain.** The drain starts at the first position ``d`` at or after the request with ``d mod (16 * LAGS) = 0`` (the start of a dump sweep) and freezes the correlator for ``16 * LAGS`` positions, so every cell is dumped once into the integrating bank and cleared.
3. **Swap.** At position ``s = d + 16 * LAGS`` the banks swap. The integration number increases by one, the new integration begins at ``s``, and the bank just finished becomes the finished bank. The integration length and the tracker settings that the next integration uses are taken at ``s``.

The length used is ``d - (first position of the integration)``, and the status packets report it. The drain does not wait for blanking, so an integration without blanked samples ends at its programmed length.

Tracker
-------

The tracker runs once after each swap on the finished bank, antenna by antenna, and its results are applied at position ``s + 1024``. It is busy at positions ``s`` to ``s + 1023`` and idle from ``s + 1024``. The Kalman updates start from the correction states in force at ``s``. For antenna ``a``, with ``SHIFT`` and ``PEAK_MIN`` from the TRACKER register:

1. For each lag index ``i = 0 .. LAGS-1`` (lag ``i - H``): ``pr = clamp(Re >>> SHIFT, -32768, 32767)``, ``pi`` likewise from Im, and the power ``P_i = pr^2 + pi^2``.
2. The peak ``j`` is the index of the largest ``P_i``, the lowest index on a tie. The result is **valid** if ``P_j >= PEAK_MIN``.
3. If ``j`` is the first or last index, ``delta = 0``. Otherwise, with ``num = P_{j+1} - P_{j-1}`` and ``den = 2 * (2 * P_j - P_{j-1} - P_{j+1})``, ``delta = floor((2048 * num + den) / (2 * den))``, which lies in -512 to 512.
4. The measured delay error is ``m = (j - H) * 1024 + delta`` in units of 1/1024 sample. An antenna that arrives ``e`` samples late peaks at lag ``e``.
5. The phase ``theta`` of ``(pr_j, pi_j)`` comes from the CORDIC below, in units of 1/1024 turn, from -512 to 511.
6. With the innovations ``ed = -m * 64`` and ``ep = -theta * 64`` and the gains of the GAINS register:

   - ``xd' = clamp26(xd + vd + floor((alpha_d * ed + 128) / 256))``, ``vd' = clamp26(vd + floor((beta_d * ed + 128) / 256))``
   - ``xp' = (xp + vp + floor((alpha_p * ep + 128) / 256)) mod 2^16``, ``vp' = clamp16(vp + floor((beta_p * ep + 128) / 256))``

At the apply position each antenna's new ``xd, vd`` replace the old ones if the result is valid and no commit of the antenna's DELAY register has its effective position ``c`` between the start of the measured integration and the apply position, both included. The same holds for ``xp, vp`` and the PHASE register. Otherwise the old state is kept, and the result is reported as discarded. An invalid result is reported as discarded for both quantities. Because a tracker result only replaces corrections, a newly committed prediction is never overwritten by a measurement made before it.

CORDIC
~~~~~~

Angles are kept in units of 2^-16 turn, modulo 2^16. Start with ``x = pr``, ``y = pi``, ``z = 0``. If ``x < 0``, set ``x = -x``, ``y = -y`` and ``z = 32768``. Then for ``i = 0 .. 13``: if ``y >= 0``, ``(x, y, z) = (x + (y >>> i), y - (x >>> i), z + A[i])``, else ``(x, y, z) = (x - (y >>> i), y + (x >>> i), z - A[i])``, with

``A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1``.

Then ``theta10 = ((z mod 2^16) + 32) >> 6`` mod 1024, and ``theta = theta10 - 1024`` if ``theta10 >= 512``, else ``theta10``.

Configuration
-------------

Configuration words arrive on ``ant0`` in slots with ``tvalid`` and ``tuser[1]`` high (the sample is blanked). A **separator** is a slot with ``tvalid`` high and ``tuser[1]`` low. A slot with ``tvalid`` low changes nothing, so a gap pauses a packet. The parser states are:

==============  =========================================================================
State           On a configuration word
==============  =========================================================================
idle            the word is a header: ``[15:8]`` register, ``[7:0]`` count of data words
data            the word goes to the next shadow word; after the last, commit and go to done
done            the word is ignored
==============  =========================================================================

A separator returns the parser to idle from any state and drops a packet that had not received all its words. A packet whose register is unknown, or whose count differs from the register's size, is received and dropped whole. A header with a count of zero is a complete packet and is dropped. So at least one separator must come between two packets, and a short or broken packet can never change a register.

A packet completed by the configuration word taken at edge ``E0+q`` commits all its words at once, with the **effective position** ``c = q + 8``: a datapath register governs positions ``c`` and later, and a setting taken at an integration start governs the first integration that begins at or after ``c``.

===========  ======  =====  ==================================================================================  ========  ==========
Register     Addr    Words  Fields (word 0 first, each 16 bits)                                                 Reset     Effect
===========  ======  =====  ==================================================================================  ========  ==========
CONTROL      0x00    1      bit 0 requests a lag readout; other bits ignored                                    0         at ``c``
INTEGRATION  0x01    2      integration length in positions, bits [15:0], [31:16]                               8192      next start
THRESHOLDS   0x02    2      ``T_ant`` in word 0 [10:0], ``T_ref`` in word 1 [12:0]                              128, 256  at ``c``
GAINS        0x03    2      word 0 ``{beta_d, alpha_d}``, word 1 ``{beta_p, alpha_p}`` (8-bit unsigned, 1/256)  0         next start
TRACKER      0x04    3      word 0 [4:0] ``SHIFT``, ``PEAK_MIN`` in words 1 and 2                               0, 1      next start
DELAY_A      0x10+A  4      delay (unsigned, 2^-16 sample) in words 0-1, rate in 2-3                            0         at ``c``
PHASE_A      0x20+A  4      phase (2^-32 turn) in words 0-1, rate in 2-3                                        0         at ``c``
===========  ======  =====  ==================================================================================  ========  ==========

Multi-word fields are little-endian: word 0 holds bits [15:0]. A delay above 500 samples, with or without the tracker's correction, is clamped to 500. The integration length counts every position, frozen or not. A commit and a tracker result for one antenna at one position: the commit wins and the result is discarded.

Status packets
--------------

Status words use blanked output slots, with ``out_tuser = 2'b11``. One packet is sent at a time, each word in the next blanked slot, starting with the slot of the position at which the packet becomes ready. A packet that is ready waits for the one being sent. When both kinds are ready at once the estimates go first. An estimates packet that has not started when the next one becomes ready is replaced by it.

**Estimates** are sent after every tracker run, ready at the apply position, 14 words:

======  ========================================================================================
Word    Content
======  ========================================================================================
0       header ``{4'h1, number[7:0], 12'd13}``, number of the measured integration
1       length used, saturated to 24 bits
2+3a    ``{4'b0, valid, discarded_d, discarded_p, edge, m[15:0]}`` for antenna ``a``
3+3a    ``{2'b0, theta[9:0], 2'b0, xp'[15:6]}``
4+3a    ``xd' >>> 6``, sign-extended to 24 bits (the delay correction in 1/1024 sample)
======  ========================================================================================

``edge`` is set when the peak lies at the first or last lag. ``xd'`` and ``xp'`` are the tracker's new states whether or not they were applied.

From release 1.3.1, bit 20 of word ``2+3a`` is ``saturated``, and the word is ``{3'b0, saturated, valid, discarded_d, discarded_p, edge, m[15:0]}``. Release 1.3 and earlier send it as 0. ``saturated`` is set when at least one dump into a lag sum of antenna ``a`` (cells ``a * LAGS`` to ``a * LAGS + LAGS - 1``) in the integration whose ``number`` the header gives had to be saturated to 32 bits, in its real or its imaginary part, the drain's dumps included (see Lag sums). A sum that lands exactly on a limit does not count, and a first dump into a bank, which replaces the sum, never saturates. The packet takes the bits with its other fields at the apply position, when every dump of that integration has been written.

**Lag readout.** Writing CONTROL bit 0 requests a readout of the finished bank, in lag order: antenna 0 lags ``-H`` to ``H-1``, then antennas 1, 2 and 3. The packet is a header ``{4'h2, number[7:0], 12'(12 * LAGS + 1)}``, three words per lag sum ``{re[23:0]}``, ``{im[15:0], re[31:24]}``, ``{8'h00, im[31:16]}``, and a trailer ``{4'h3, number[7:0], aborted, 4'b0, lags_sent[6:0]}``, where ``number`` is that of the integration held in the finished bank that is read.

- A request while a readout is pending or running, or while its packet is still being sent, is ignored.
- A request while a drain is requested or running, the position of the drain request included, or before the first swap after reset, is held and the readout starts at the next swap, on the bank that has just finished.
- Otherwise the readout starts at once, at the request's effective position ``c``. When ``c`` is a readout slot (``c mod 4 = 3``), the readout reads in that slot.

The readout slots are the positions ``n`` with ``n mod 4 = 3``. The readout reads one lag sum in a readout slot when its three-word holding register is empty, and the register empties when its third word is sent. A read in slot ``n`` comes before the status word of slot ``n``, and its data can be sent from the next blanked slot after ``n``. A held readout starts at the swap ``s`` and its header is ready at ``s``. The readout is running from its start until its last lag sum is read. An aborted readout sends zero in place of every lag sum it did not read, so every lag packet has the length that its header gives, and the trailer gives ``aborted`` and the number of lag sums read. The zero words do not wait for readout slots and may use any blanked slot from the abort position on, that position's own slot included. An abort at a readout slot comes before that slot's read. Within one position, a configuration request is handled before the slot's status word, so a request at the position whose slot carries a trailer is still ignored.

Requests that can meet
----------------------

==========================================================  =====================================================================
Case                                                        Outcome
==========================================================  =====================================================================
Accumulation, tracker and readout on the lag-sum SRAM       fixed four-slot schedule, never the same address in one cycle
Configuration commit and tracker result, same antenna       the commit wins, the result is discarded and reported so
Commit after the measured integration began                 the result for that antenna and quantity is discarded
Readout requested while one runs                            ignored
Readout requested during a drain or before the first swap   held, starts at the swap on the newly finished bank
Readout requested at the position of the drain request      held, starts at the swap on the newly finished bank
Integration length reached during a readout                 the drain waits for the readout, at most 8192 positions
Configuration packet cut short by a separator               dropped whole, the parser is idle again
Gap (``tvalid`` low) inside a packet                        pauses the packet
Reset in mid-traffic                                        every register cleared; SRAM words never written since are masked
First cycle after reset                                     a sample or configuration word at ``E0`` is taken
Saturation in the last dump of the drain (from 1.3.1)       counted for the integration that the drain ends, in its estimates packet
An integration with a saturation, then one without (1.3.1)  ``saturated`` set in the first packet and clear in the next
Estimates packet replaced before it starts (1.3.1)          the replacing packet sends its own integration's ``saturated`` bits
Reset after a saturation (1.3.1)                            no later packet reports a dump from before the reset
==========================================================  =====================================================================

Long-baseline derivative
------------------------

The derivative ``gonzales_fsc_deep`` has the ports, reset, configuration, status and latency of the block. Its delay reaches 1,000 samples, and its delay buffer holds four samples a word. Everything above holds for it with these differences.

**Delay.** ``D_p`` runs from 0 to 1,000. A committed DELAY register sets ``P = min(delay, 1000 * 2^16) << 16``, and every position uses ``t16 = clamp((P >>> 16) + xd, 0, 1000 * 2^16)``. A delay above 1,000 samples, with or without the tracker's correction, is clamped to 1,000.

**Delay buffer.** Word ``w`` holds ``x[4w+k]`` in bits ``[16k+15:16k]``, ``k`` = 0 to 3, at SRAM address ``w mod 256``. Reset empties the window and cancels the fills in flight. The SRAM write of word ``w + 256`` empties the slot that holds word ``w``, and an emptied slot is not valid. With ``D`` up to 1,000 no tap or candidate lies in an emptied word. For each position ``q``, with ``m = q - D_q`` and ``B = floor((q+1)/4)``, the candidates are ``floor((m-1)/4)``, ``floor((m+2)/4)`` and that word plus one, in this order. A candidate ``c`` is held if slot ``c mod 4`` holds the tag ``c mod 1024`` and is valid, or if ``c`` was chosen at ``q-1`` or ``q-2``. It is available if ``0 <= c <= B``, and ``c = B`` or ``q mod 4`` is not 0. The first candidate that is available and not held is chosen, and its slot gets the word and the tag. Position ``q`` sees the window with every word chosen up to position ``q+1``.

Position ``p`` uses the taps ``s = m-1`` to ``m+2``. A tap is good when ``s >= 0``, slot ``floor(s/4) mod 4`` holds the tag ``floor(s/4) mod 1024`` and is valid, and the sample is not the blank marker. A position with any tap not good is blanked. With a constant delay ``D`` only blanked inputs and positions 0 to ``D`` after reset are blanked. A single step of the delay blanks at most the positions from one before the first position at the new delay to two after it. The specification's section Long-baseline derivative gives the table of steps by ``p mod 4``.
