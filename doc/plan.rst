==========================
Ibague-CORR specification
==========================

Ibague-CORR is a dual-band GNSS correlator and tracking baseband chip for LEO
satellite receivers. It captures 2-bit I and Q samples of the L1/E1 and L5/E5a
bands at 40.96 Msps, correlates them in two lanes per band with eight
time-shared channels per lane (32 channels), closes a carrier loop and a code
loop for every channel once per code epoch, and serves the results to a host
over SPI. The chip is built flat with its pad ring in IHP SG13G2 and runs its
core at 133 MHz.

What the host sees at the pins and in the register map is given in
:doc:`interface`. This document gives the function of every unit exactly
enough for the reference model in ``model/`` to be bit-exact with the RTL,
followed by the clocking, resets, modes, pads, floorplan and the derivation of
the main sizes and margins.

Names
=====

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Chip top (with pads), sign-off level
     - ``ibague_corr``
   * - Core (no pads)
     - ``corr_core``
   * - Band engine, two instances
     - ``corr_band`` with parameter ``BAND`` (0 for L1/E1, 1 for L5/E5a)
   * - Lanes per band
     - ``LANES`` (2 to 4, set to 2 from the first synthesis)
   * - Clocks, SDC names equal to the ports
     - ``core_clk``, ``fe_clk``, ``spi_sclk``
   * - Modes
     - ``func``, ``shift``, ``bist``

Units
=====

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Per band
     - Function
   * - ``fe_capture``
     - fe_clk
     - 1
     - Input registers at the pads, packing of four samples into a word,
       sample buffer writes, Gray-coded block counter
   * - ``fe_agc``
     - fe_clk
     - 1
     - Full-scale count over a window and a 3-bit gain step, sent out Gray-coded
   * - ``sample_buffer``
     - fe_clk, core_clk
     - 1
     - Wrapper of one RM_IHPSG13_2P_256x16_c2_bm_bist and its BIST collar
   * - ``chan_seq``
     - core_clk
     - 1
     - Block reader, round sequencer, context swapper and context store arbiter
   * - ``corr_lane``
     - core_clk
     - LANES
     - Carrier NCO and wipe-off, code NCO, code generator with BOC, six
       accumulators
   * - ``ctx_store``
     - core_clk
     - 1
     - Wrapper of two RM_IHPSG13_1P_64x64_c2_bm_bist and their collars
   * - ``loop_filter``
     - core_clk
     - 1
     - Discriminators, carrier and code filters, result records, filter RAM
       arbiter
   * - ``filter_ram``
     - core_clk
     - 1
     - Wrapper of one RM_IHPSG13_1P_256x32_c2_bm_bist and its collar
   * - ``spi_slave``
     - spi_sclk
     - shared
     - SPI mode 0 frame logic and the request handshake to core_clk
   * - ``reg_file``
     - core_clk
     - shared
     - Registers, address decode, result snapshot, access refusal
   * - ``irq_ctrl``
     - core_clk, fe_clk
     - shared
     - Interrupt status and the registered ``host_irq`` output
   * - ``pps_gen``
     - fe_clk
     - shared
     - Pulse per second on ``host_pps``
   * - ``mbist_ctrl``, ``mbist_collar``
     - core_clk
     - shared, one collar per macro
     - March C- on every macro through its BIST port
   * - ``test_ctrl``
     - none
     - shared
     - Mode decode, reset bypass and clock selection in test modes

Wrappers hold every kit cell that the RTL names: ``clock_gate``
(sg13g2_slgcp_1), ``clock_mux`` (sg13g2_mux2_2), ``sync_2ff`` (two flip-flops),
``reset_sync``, the pad wrappers and the SRAM wrappers.

Sample format
=============

Each sample is a 2-bit I and a 2-bit Q value in sign-magnitude form. Bit 1 is
the sign (1 is negative) and bit 0 the magnitude (1 is 3, 0 is 1).

.. list-table::
   :header-rows: 1

   * - Code
     - 00
     - 01
     - 10
     - 11
   * - Value
     - +1
     - +3
     - -1
     - -3

A sample is full scale when its magnitude bit is 1. Four samples are packed
into a 16-bit word, the first received in the low bits. Sample k (0 to 3) of a
word sits at bits ``4k+3:4k`` as ``{I[1:0], Q[1:0]}``.

Block capture
=============

A block is 512 samples, which is 128 words. ``fe_capture`` registers the four
sample pins of its band at every rising edge of ``fe_clk`` in registers placed
at the pads, packs them, and writes one word every fourth ``fe_clk`` cycle to
port A of the sample buffer. Word j of block b is written at address
``{b[0], j[6:0]}``, so the buffer holds two blocks, one being written while the
other is read.

A 3-bit block counter counts completed blocks modulo 8 and is kept in Gray code
(``g = b ^ (b >> 1)``). It advances in the ``fe_clk`` cycle that writes word
127 of a block, from a register of its own, and reaches ``core_clk`` through
one ``sync_2ff`` per bit. The buffer write of word 127 happens on the same edge
as the counter step, which is at least two ``core_clk`` cycles before the reader
can see the new count.

The capture reset (register bit ``CAP_RST`` of the band) never moves the block
counter. Once the bit is seen high, capture stops at the next block end: no
word is written and the counter holds. While stopped, the packer and the AGC
window count are cleared. When the bit is seen low again, capture restarts
with sample 0 of a new block at the next ``fe_clk`` edge, in the half given by
the counter. The bit reaches ``fe_clk`` through a ``sync_2ff``. The bit is seen
at the second rising edge of ``fe_clk`` after the ``core_clk`` edge that writes
it, and the release of a chip reset at the second after the release of
``core_rst_n`` (the third in either case when the two edges are closer than
the synchronizer's setup time). After a chip reset, capture starts as it
restarts after ``CAP_RST``. A pulse shorter
than three ``fe_clk`` cycles may be missed, and the host keeps the bit high for
at least one SPI frame, which is far longer.

Gain control
============

``fe_agc`` counts full-scale I and Q values (up to 8 per word of four samples)
over a window of ``AGC_WINDOW`` samples (a multiple of 4, from 64 to 65,532).
At the window end the 3-bit gain code ``G`` is stepped by one and the count
cleared:

* If the count is above ``AGC_HIGH``, ``G`` falls by one, unless it is 0.
* If the count is below ``AGC_LOW``, ``G`` rises by one, unless it is 7.
* Otherwise ``G`` holds.

The target for a 2-bit quantizer is about one third full-scale values. ``G``
leaves the chip Gray-coded on ``fe_l1_gain`` and ``fe_l5_gain`` from
registers next to their pads, so that the RF chip never sees two bits change at
once. After reset ``G`` is 4 (Gray 110). ``G`` changes only at a window end,
so it holds through a capture stop and capture restarts with the code that the
stop left. The window counter starts at the first captured sample after reset
or after a capture restart. The thresholds and the window are static registers
in the ``core_clk`` domain, written only while the band's capture is stopped.

Block, round and swap schedule
==============================

``chan_seq`` holds a 3-bit read count ``r`` of the next block to process. A
block is available while the synchronized write count ``w`` differs from
``r``. The sequencer then runs the block in ``core_clk`` cycles as follows,
with ``L = LANES``:

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
     - Action
   * - Start
     - 1
     - Latch the effective enables ``EN_EFF`` from ``ENABLE``
   * - Swap of round 0
     - 24
     - Load the context of channel ``8l + 0`` into lane ``l``
   * - Run of round 0
     - 128
     - Broadcast words 0 to 127 of the block to every lane
   * - Swap of round r (1 to 7)
     - 24
     - Store channel ``8l + r - 1`` from lane ``l``, load channel ``8l + r``
   * - Run of round r
     - 128
     - As round 0
   * - Final store
     - 16
     - Store channel ``8l + 7`` from lane ``l``
   * - End
     - 1
     - ``r`` steps by one, block-done and the block length are recorded

A block therefore takes 8 x (24 + 128) + 16 + 2 = 1,234 cycles, against the
1,662.5 cycles in which a block arrives (74%). ``BLOCK_CYCLES`` holds the
longest block since reset, counted from Start to End inclusive. The lane of a
disabled channel stays idle with its clock gated for that round, and that
channel's context is neither loaded nor stored. A band with no channel enabled
still steps through its blocks.

Channel ``c`` of a band (0 to ``8L - 1``) is served by lane ``c div 8`` in
round ``c mod 8``. Its global number is ``8 L BAND + c``.

The run of a round reads the buffer on port B ahead of use, so that lane ``l``
sees word ``j`` of the block in run cycle ``j`` through a register of its own
(one copy per lane, kept apart in synthesis).

Overrun
-------

The writer overruns the reader when ``(w - r) mod 8`` reaches 2 while a block
is in progress or waiting, because the writer is then rewriting the half that
is read. The sequencer sets the band's sticky ``OVERRUN`` flag, raises its
interrupt, clears the lock flag of every channel of the band, and finishes the
current block normally, so that every context stays whole. The next block
started is the newest complete one, ``r = w - 1``.

Context store
=============

A channel context is five 64-bit words.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - W0 (rates)
     - 31:0
     - Carrier NCO rate ``FC`` (signed, 2^-32 cycle per sample)
   * -
     - 63:32
     - Code NCO rate ``FK`` (unsigned, 2^-32 chip per sample, below 2^31)
   * - W1 (phases)
     - 31:0
     - Carrier phase ``PC``
   * -
     - 63:32
     - Code phase fraction ``PK``
   * - W2 (code state)
     - 13:0
     - LFSR 1 state ``S1``
   * -
     - 27:14
     - LFSR 2 state ``S2``
   * -
     - 41:28
     - Prompt chip index ``N``
   * -
     - 46:42
     - Chip window ``CW``, bit 42 is chip ``N-1``, bit 46 chip ``N+3``
   * -
     - 47
     - BOC(1,1) enable
   * -
     - 61:48
     - LFSR 2 seed ``SEED2``
   * -
     - 63:62
     - zero
   * - W3 (sums)
     - 19:0, 39:20, 59:40
     - ``IE``, ``QE``, ``IP``
   * - W4 (sums)
     - 19:0, 39:20, 59:40
     - ``QP``, ``IL``, ``QL``

Bits 63:60 of W3 and W4 are zero. Word ``k`` of channel ``c`` has the linear
index ``i = 5c + k`` and lies in macro ``i mod 2`` at address ``i div 2``, so
successive words alternate between the two macros and a swap moves two words in
a cycle. At ``LANES = 2`` the 16 contexts fill 80 of the 128 words, and at
``LANES = 3`` 24 contexts would fill 120.

Only ``loop_filter`` and the host write W0. The store of a context writes W1
to W4 and never W0, so that a rate update can never be lost to a swap.

Access slots
------------

``chan_seq`` owns both macros and grants one access per macro and cycle in
this order of priority:

1. The swap, by a fixed table. It never uses a macro in more than 3 cycles
   in a row, and the final store uses at most one macro in each cycle.
2. Rate writes from ``loop_filter`` (W0 of a live channel), from a queue of
   ``L`` entries.
3. Host reads and writes.

Every rate write reaches its macro within 4 cycles of its request. Rate
requests come at least two cycles apart. A host
access that waits is held, never dropped.

Lane
====

A lane processes the four samples of one word in each run cycle. In run cycle
``t`` the lane has carrier phase ``PC``, carrier rate ``FC``, code fraction
``PK``, code rate ``FK``, chip window ``CW`` and prompt chip index ``N``. All
sums and phases wrap in two's complement.

Carrier
-------

Sample ``k`` (0 to 3) of the word has the carrier phase ``PC + k FC``
(mod 2^32). Its top three bits ``m`` select the local carrier, taken at the
middle of each eighth of a cycle:

.. list-table::
   :header-rows: 1

   * - ``m``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - cos
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1
     - 1
     - 2
   * - sin
     - 1
     - 2
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1

Wipe-off gives ``BI = I cos + Q sin`` and ``BQ = Q cos - I sin``, each from
-12 to +12. At the end of the cycle ``PC`` becomes ``PC + 4 FC``.

Code
----

Sample ``k`` has the code fraction sum ``U_k = PK + k FK`` (34 bits), its
chip carry ``C_k = U_k div 2^32`` (0 to 2) and its half-chip bit
``H_k = bit 31 of U_k``. With ``CW[x]`` the chip at window position ``x``
(position 0 is chip ``N-1``), and chip bit 0 read as +1 and 1 as -1:

.. list-table::
   :header-rows: 1

   * - Replica
     - Chip when ``H_k = 0``
     - Chip when ``H_k = 1``
     - BOC factor
   * - Early
     - ``CW[1 + C_k]``
     - ``CW[2 + C_k]``
     - ``-b_k``
   * - Prompt
     - ``CW[1 + C_k]``
     - ``CW[1 + C_k]``
     - ``b_k``
   * - Late
     - ``CW[C_k]``
     - ``CW[1 + C_k]``
     - ``-b_k``

With BOC off every BOC factor is +1. With BOC on ``b_k`` is +1 for
``H_k = 0`` and -1 for ``H_k = 1``, so early and late sit half a chip from the
prompt in both the code and the subcarrier. The BOC(1,1) correlation is
``1 - 3|x|`` within half a chip of its peak and ``|x| - 1`` from there to one
chip, so these two replicas lie on its negative side peaks, and the DLL of a
BOC channel takes their difference the other way round (Loop filter).

At the end of the cycle ``U_4 = PK + 4 FK`` gives the advance
``A = U_4 div 2^32`` (0, 1 or 2 chips), ``PK`` becomes ``U_4 mod 2^32``,
``N`` becomes ``(N + A) mod LEN``, and the window shifts down by ``A`` chips,
taking the next ``A`` chips from the generator.

Code generator
--------------

The generator has two LFSRs of 14 bits. Each has a state ``S``, feedback taps
``T`` and output taps ``O``. Its output is ``parity(S & O)``, and one step makes
``S = {S[12:0], parity(S & T)}``. The chip is the XOR of the two outputs. The
taps, the seed ``SEED1``, the code length ``LEN`` (256 to 16,383) and the
reload index ``RELOAD1`` are registers of the band. ``SEED2`` and the BOC enable
are part of each channel's context.

The generator state is the one whose chip has the index ``G = (N + 4) mod LEN``,
the chip after the window. The chip of index ``G`` enters the window, and the
state then moves to index ``G + 1`` by these rules, applied once for each chip
of the advance:

* If ``G + 1 = LEN``, both states load their seeds (``SEED1``, ``SEED2``), and
  the index becomes 0.
* Else, if ``G + 1 = RELOAD1``, LFSR 1 loads ``SEED1`` and LFSR 2 steps.
* Else both LFSRs step.

``RELOAD1`` equal to 0 or to ``LEN`` or more never reloads. The reload inside
the code serves codes such as the GPS L5 code, whose XA register is cut short at
chip 8,190 and restarted from all ones (IS-GPS-705, section 3.3.2.2). The two
LFSR states for an advance of one and of two chips are formed from the
registered state, and the advance only selects between them, so that the loop
closes in one cycle.

The host sets up W2 of a channel consistently: ``S1`` and ``S2`` are the states
at index ``G``, and the window holds chips ``N-1`` to ``N+3``. The reference
model has a function that does this for any ``N``.

Code sums ahead
---------------

The sums ``U_1`` to ``U_4`` of a cycle are formed in the cycle before it and
registered. The chip carries, the half-chip bits and the advance ``A`` of a run
cycle therefore come from flip-flops, and no adder lies in the code loop. The
sums are taken from the ``PK`` and ``FK`` that the next cycle will have, which
is ``U_4 mod 2^32`` for ``PK`` after a run cycle and the returned rate for
``FK`` after the cycle that loads it. The lane holds ``FK`` in this form only,
one cycle ahead, and the dump takes it from there because no rate load falls
in the second cycle after a close.

A load of W0 or W1 reaches the sums one cycle late, so the cycle after such a
load must not be a run cycle. The swap table meets this at ``LANES = 2``,
where both words of both lanes are loaded in the first half of the swap. At
``LANES = 3`` the load of W0 of lane 2 falls in the last swap cycle, and that
row of the table would have to move. An assertion in the lane checks the rule
in simulation.

Epochs and sums
---------------

A code epoch ends when the prompt chip index passes from ``LEN - 1`` to 0.
Sample ``k`` belongs to the running epoch while ``N + C_k < LEN``. The split
point ``p`` is the number of samples of the cycle that do (1 to 4). Samples
``k < p`` add into the six sums, and if ``N + A >= LEN`` the epoch closes at
the end of the cycle. The sums of the closed epoch, with samples ``k < p``
included, go to ``loop_filter``, and the new sums start from samples
``k >= p`` alone.

The six sums are 20-bit and wrap: ``IE``, ``IP``, ``IL`` add ``BI`` times the
early, prompt and late replica, and ``QE``, ``QP``, ``QL`` add ``BQ`` times
it. An epoch at the longest code and the highest rate holds at most 2^19
samples of magnitude 12 or less is 12 x 40,960 = 491,520 in 1 ms, which fits.

``LEN`` is at least 256 and the advance below two chips a cycle, so a lane
closes at most one epoch in a round, and two closes of one channel lie more
than 128 cycles apart.

Rate update
-----------

An epoch closing at the end of run cycle ``t`` sends its sums and the lane's
rates to ``loop_filter``, which returns new rates. The lane uses them from run
cycle ``t + 25`` onward, exactly, if that cycle is within the round (that is,
``t + 25 <= 127``). Otherwise the lane drops them and the channel takes them
from W0 at its next round. This makes every result a function of the samples
alone, whatever the host does. The new W0 reaches the context store within 24
cycles of the close. The budget is split as follows: the lane presents the dump
at most 3 cycles after ``t``, ``loop_filter`` returns the rates to the lane and
requests the W0 write at most 16 cycles after the dump, and ``chan_seq`` issues
that write to its macro at most 4 cycles after the request.

Loop filter
===========

``loop_filter`` takes an epoch dump from each lane through a queue of ``L``
entries and starts one every two cycles. For channel ``c`` it reads the filter
state words F0 and F1, computes the discriminators and the new rates, writes W0
through ``chan_seq``, sends the rates to the lane, and then writes the whole
record F0 to R5 in one burst.

The discriminators, with ``sat16`` saturating to -32,768 .. 32,767 and
``>>`` an arithmetic shift:

.. list-table::
   :header-rows: 1

   * - Name
     - Value
   * - PLL (Costas)
     - ``DP = sat16(IP >= 0 ? QP : -QP)``
   * - DLL (non-coherent)
     - ``DD = sat16(env(IE, QE) - env(IL, QL))`` with BOC off and
       ``DD = sat16(env(IL, QL) - env(IE, QE))`` with BOC on, where
       ``env(a, b) = max(|a|, |b|) + (min(|a|, |b|) >> 1)``
   * - FLL (cross product)
     - ``ip = IP >> 12``, ``qp = QP >> 12`` (8-bit),
       ``cross = ip0 qp - qp0 ip``, ``dot = ip0 ip + qp0 qp``,
       ``DF = sat16(dot >= 0 ? cross : -cross)``, where ``ip0`` and ``qp0``
       are the previous epoch's values from F1

The filters are second order in velocity form, so that the rate itself holds
the integrator. With the shift gains ``KC1``, ``KC0``, ``KF``, ``KK1`` and
``KK0`` of the band (0 to 15, as left shifts of a sign-extended value), and
``DP0`` and ``DD0`` the previous epoch's discriminators from F0:

* ``FC' = FC + (DP << KC1) - (DP0 << KC0) + (DF << KF)`` (mod 2^32)
* ``FK' = FK + (DD << KK1) - (DD0 << KK0)`` (mod 2^32)

A gain of 15 on a 16-bit value can reach bit 30, and sums wrap. The lock flag
of the channel is set at each close when ``|IP| > 2 |QP|`` and cleared
otherwise.

With the signal's code ahead of the prompt replica by ``e`` chips, and the
envelopes taken relative to the prompt peak, the BPSK discriminator is ``2e``
for ``|e|`` up to half a chip and keeps its sign out to 1.5 chips. The BOC
discriminator is ``2e`` for ``|e|`` up to 1/6 chip, then
``sign(e) (1 - 4|e|)`` up to half a chip, and from a quarter chip out to 1.5
chips it never pulls toward the peak. Both have the slope 2 at lock, so the
code gains mean the same with BOC on and off. Beyond a quarter chip the BOC
loop drives the replica away from the main peak.

These shapes hold where the samples of an epoch meet the code at phases spread
over the whole chip, as at 1.023 Mchip/s and 40.96 Msps. At a code rate of
``p/q`` chip per sample in lowest terms, the samples meet the code at ``q``
phases only, and both discriminators change with ``e`` in steps of ``1/q``
chip. Near such a rate the phases stay in ``q`` clusters until they move by
``1/q`` chip over an epoch, which happens ``p / (q^2 LEN)`` chip per sample
away from it. The table gives the reference model's ranges at the worst
alignment of the samples, from the DD of one clean epoch at each error
(``python3 -m model.pull_in``). They were taken with a code of 256 chips at
every ``p/q`` below 1/2 with ``q`` up to 24 (BPSK up to 12), near 1/8, 1/6,
1/4, 1/3, 3/8 and 1/2, and at rates far from them.

.. list-table::
   :header-rows: 1

   * - Code rate (chip per sample)
     - BOC pull-in range (chip)
     - Lock offset (chip)
   * - ``p/q``, ``q`` odd
     - ``1/4 - 1/(4q)``
     - up to ``1/(2q)``
   * - ``p/q``, ``q`` twice an odd number
     - ``1/4 - 1/(2q)``
     - up to ``1/q``
   * - ``p/q``, ``q`` a multiple of 4
     - at least ``1/4 - 1/q``
     - up to ``1/q``
   * - just below 1/2
     - none
     - no lock with BOC, up to 1/2 without
   * - near one of the above
     - at least that of the nearest
     - at most that of the nearest
   * - far from every ``p/q`` with ``q`` up to 24
     - 0.23 to 0.25
     - under 0.03

The lock offset is how far from a clean signal the loop comes to rest, with
BOC on or off. The BPSK pull-in range stays at one chip or more (1.0 just below 1/2 chip
per sample, 1.16 at 1/3). The host must therefore start a BOC channel within
1/6 chip of the signal. It must not turn BOC on at a code rate within
``p / (q^2 LEN)`` chip per sample of 1/8, 1/4, 3/8 or 1/2, that is with
``FK`` within ``2^26/LEN``, ``2^28/LEN``, ``3 x 2^26/LEN`` and ``2^30/LEN``
of ``2^29``, ``2^30``, ``3 x 2^29`` and ``2^31``, where the range is under
1/6 chip or none.

Filter RAM
----------

Each channel owns eight words at addresses ``8c`` to ``8c + 7``. At
``LANES = 4`` the 32 channels fill the macro.

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Bits 31:16
     - Bits 15:0
   * - 0
     - F0
     - ``DP``
     - ``DD``
   * - 1
     - F1
     - ``{ip[7:0], qp[7:0]}``
     - epoch count ``E``
   * - 2
     - R0
     - ``IE >> 4``
     - ``QE >> 4``
   * - 3
     - R1
     - ``IP >> 4``
     - ``QP >> 4``
   * - 4
     - R2
     - ``IL >> 4``
     - ``QL >> 4``
   * - 5
     - R3
     - ``DP``
     - ``DD``
   * - 6
     - R4
     - ``DF``
     - ``E``
   * - 7
     - R5
     - ``FC'``
     -

``E`` counts the channel's epochs modulo 2^16 and is written back incremented.
R4 holds the incremented count, as F1 does.
R5 holds the whole 32-bit new carrier rate.

Filter RAM access
-----------------

The filter RAM has one port, granted in this order when it is free:

1. F0 and F1 reads of a dump (two cycles).
2. A host snapshot (six reads of R0 to R5, without a break).
3. A record write (eight writes, without a break).
4. Host reads and writes of single words.

A burst that has started is never broken. The worst case for the rate return
at ``LANES = 2`` is both lanes dumping in one cycle just after a record write
has started: 7 more cycles of that burst, 3 cycles of reads until the second
lane's last F0/F1 read, and 6 pipeline cycles from that read to the rate
(two stages for the read data, then the discriminators, the filter terms and
the filter sums), 16 cycles from the dump to the last rate.

A snapshot never interleaves with the record write of the same channel, so
every record read by the host is from one epoch. ``VALID`` of a channel is set
when its record write ends, and cleared by a tracking reset.

Host access
===========

The host writes the context and filter words of a channel only while it is
disabled. A channel counts as enabled while its ``ENABLE`` bit or its
``EN_EFF`` bit is set. A write to an enabled channel is refused: nothing is
written, and the sticky ``REFUSED`` flag and its interrupt are set. ``EN_EFF``
is readable, and the host waits for it to clear before it writes.

A read of R0 takes a snapshot of R0 to R5 and returns R0, and reads of R1 to R5
return the snapshot. The SPI frame's eight dummy cycles cover the wait for the
filter RAM.

``spi_slave`` fetches the first word of a read frame in the dummy cycles and
each further word while the one before it shifts out, so the fetch of a word
goes out before the host is known to clock it. The request for the next word
therefore also commits the current one. ``reg_file`` holds the snapshot of a
fetched R0 in five registers of its own, and the refusal of a fetched read in
a flag, and copies them to the snapshot and to ``REFUSED`` only at the commit.
Holding them adds no cycle to a fetch.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Modes
   * - core_clk
     - 7.518 ns
     - 0.226 ns
     - 0.05 ns
     - func, bist
   * - core_clk
     - 50.0 ns
     - 1.5 ns
     - 0.05 ns
     - shift
   * - fe_clk
     - 24.414 ns
     - 0.733 ns
     - 0.05 ns
     - func, bist
   * - spi_sclk
     - 50.0 ns
     - 1.5 ns
     - 0.05 ns
     - func, bist

The three clocks are asynchronous to each other. Each crossing goes through a
``sync_2ff`` or is held stable and qualified by one, and each is bounded in
the SDC by ``set_max_delay -ignore_clock_latency`` with its hold check cut.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Scheme
   * - Block counter, per band
     - fe_clk
     - core_clk
     - Gray code, ``sync_2ff`` per bit
   * - Capture reset, per band
     - core_clk
     - fe_clk
     - ``sync_2ff``
   * - AGC thresholds and window
     - core_clk
     - fe_clk
     - static, written while capture is stopped
   * - Interrupt level
     - core_clk
     - fe_clk
     - ``sync_2ff``, registered at the pad
   * - PPS period and width
     - core_clk
     - fe_clk
     - static, written before the PPS is enabled
   * - PPS enable
     - core_clk
     - fe_clk
     - ``sync_2ff``
   * - SPI request toggle
     - spi_sclk
     - core_clk
     - ``sync_2ff``, with address, data and commit flag held until acknowledged
   * - AGC gain code, per band
     - fe_clk
     - core_clk
     - Gray code, ``sync_2ff`` per bit
   * - SPI acknowledge toggle
     - core_clk
     - spi_sclk
     - ``sync_2ff``, with read data held until the next request

Clock trees
-----------

Each clock has its own tree from its pad, built with leaves of at most eight
sinks, because the kit's Liberty limits every pin to a fanout of eight. The
tree builder clusters the sinks of a net only when it has more than 200 of
them. Below that, the last level of its tree takes an equal share of the
registers wherever they lie, and one ``fe_clk`` leaf drove six registers spread
over 1.2 mm. Each register of such a tree is therefore moved to the nearest
leaf of the same tree that has room under the fanout limit, nearest pairs
first, and a leaf left without loads is removed. The
tree builder puts the clock gates and the SRAM clock pins on a tree of their
own, which reaches them all at about the same time, and builds a subtree
behind each gate. Each gate is placed among the registers that it drives, and
its subtree then adds 0.5 ns (20 registers) to 1.45 ns (the loop filter's 674
registers). The flow measures every gate's subtree after the tree is built and
moves the gate's clock pin to the tree net that reaches it that much ahead of
the latest free register, and each SRAM's clock pins to the net 0.8 ns ahead
of it, which gives each macro its planned advance. Only nets that drive no
free register are taken, and nets above free registers only when they drive
tree cells alone and lie within 120 um, so that the moves leave the free
leaves where they were. Four passes are made, and the passes after the one
that left the gates nearest their targets are undone, since a move also loads
the net that it goes to. The lane gates need about 1.1 ns, more than
the nets near them give, so the free registers are first made later by one
delay cell at the top of their own tree. In each lane the gates of ``pk`` and
of the dump registers are then moved once more, so that the mean arrival of
``pk`` meets that of ``code_4`` and the dump registers meet ``fk_next``, since
the code loop (``pk`` to ``code_4``) has no margin for skew. The tree has no
dummy loads and no other delay cells. The last buffer of a branch
(``sg13g2_buf_8``) drives at most eight leaf buffers (``sg13g2_buf_4``), and
only the root, the leaves that reach macros, clock gates or clock muxes, and
the drivers of port registers keep ``sg13g2_buf_16``. Leaves that hold a
front-end output register keep their own, earlier arrival. A net that the
tree builder leaves with more than eight loads is split behind buffers. The
root buffers of each tree are placed next to the clock pad or clock mux.

The tree step judges its moves on placement parasitics, which read a long
branch to a gate as early as a short one: the dump gate of L1 lane 1 hung on a
leaf 550 um away, which placement parasitics put on time and the routed wire
put 0.56 ns late. After routing and repair, a gate stage (``flow/eco_gates.tcl``)
therefore measures each lane pair on the extracted routes, and moves the gate
of ``pk`` and of the dump registers to the tree net, or to a buffer of its own
next to the gate fed from a tree net up to 400 um away, whose arrival brings
the mean of its registers nearest that of ``code_4`` or ``fk_next``. A move is
made only where it gains 15 ps. Two rounds are made, each on the extracted
routes of the one before, since a changed net has no extracted parasitics
until it is routed. A third round makes hold cells on the paths into the
moved registers faster where setup fell short, one delay step at a time while
hold keeps 0.05 ns, and repairs hold. Each round lists every register on a
port path with its arrival against the mean of its clock's registers.

In scan shift the ``fe_clk`` and ``spi_sclk`` trees hang from the ``core_clk``
inputs of their clock muxes, and add 1.8 to 2.4 ns behind them. The tree
builder puts those inputs on late ``core_clk`` leaves far from the muxes,
which left the port registers of these trees up to 1.8 ns after the mean
register, against the 1.5 ns that shift allows. Each mux input, and the
falling-edge ``spi_miso`` inverter on the ``spi_sclk`` tree, is therefore moved
to the tree net with room that reaches it earliest within 600 um.

Port registers are placed next to their pads. The falling-edge ``spi_miso``
register takes its clock inverter and its scan lockup latch along, so that its
inverted branch starts there and not at the ``spi_sclk`` registers about
600 um away. The gain code leaves the chip from its own copy of the gain
register (``gain_copy`` in ``fe_agc``), which drives nothing but its pad,
because the 10 pF pad takes about 4.7 ns of the 7.78 ns that the output delay
leaves.

A clock gate's own clock pin is reached earlier than the registers behind
it, by as much as its subtree adds (up to 1.45 ns), so a gate enable has that
much less than the period. Every gate enable must therefore come from a
register with little logic after it. In the lanes and loop filters each
register group has one gate, clocked by the free clock, whose enable includes
the unit's own condition (``lane_active``, or a valid term of ``wake``), so
that no gate is clocked behind another. The code state's gate takes
``advance``, which is the registered top of ``code_4``, not the adder's carry.

Registers that hold their value for long stretches have gated clocks of their
own, because in both workloads they would otherwise take about 6 mW of clock
power for no change. These are the host settings in ``reg_file`` (one gate for
the global registers and one for each band, opened by a write to the group),
the five snapshot words and the five held words of a fetched R0 (opened at a
commit, and in a read burst after its first word),
the band's and each lane's copies of the settings (opened in the cycle after a
write of the band's registers, and in a lane's first cycle after its reset),
the sequencer's block counter (opened in the two cycles after a block ends)
and channel enables (opened at Start), and the address and data registers of
each context macro (opened for an access, and otherwise holding the last
one). The register file and band gates are also open while their reset is
asserted, so that a simulation that starts in reset loads the reset values.

Resets
======

``core_rst_n`` is asserted asynchronously and released through one
``reset_sync`` in each of the ``core_clk`` and ``fe_clk`` domains. Its
minimum low time is 100 ns, which covers two edges of ``fe_clk`` and so lets
both reset synchronizers and the pad registers see it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Clears
     - Leaves alone
   * - Chip reset
     - ``core_rst_n`` pin, low at least 100 ns
     - Everything, registers to their reset values
     - SRAM contents
   * - Capture reset of a band
     - ``CAP_RST`` bit
     - Packer and AGC window count, from the next block end until release
     - Block counter, gain code, sample buffer, core_clk logic
   * - Tracking reset of a band
     - ``TRK_RST`` bit
     - Sequencer, lanes, loop filter pipeline and queues, ``ENABLE``,
       ``EN_EFF``, ``LOCK``, ``VALID``, ``BLOCK_COUNT`` and ``BLOCK_CYCLES``
       of the band
     - Contexts and filter RAM contents, the capture's block counter, capture
   * - SPI frame reset
     - ``spi_cs_n`` high, or chip reset until ``spi_cs_n`` has been high
     - Bit counter and shift register of the frame
     - Request and acknowledge registers

While a band's tracking reset is held, host accesses to its contexts and filter
RAM are refused, and on release the sequencer loads ``r`` from the
synchronized write count, so that it waits for the next complete block. A
tracking reset that cuts a record write leaves that record partly written,
which is why ``VALID`` is cleared with it. A tracking reset holds for as long
as the bit is set. One SPI write sets it and a second clears it, so it always
lasts longer than the loop filter pipeline and the rate queue.

The SPI frame logic is cleared asynchronously while ``spi_cs_n`` is high.
After a chip reset it stays cleared until ``spi_cs_n`` has been seen high, so
that the rest of a frame cut by a chip reset is ignored and only the next fall
of ``spi_cs_n`` starts a frame. The release of the frame clear is timed as a
recovery check against the first rising edge of ``spi_sclk``, 13.5 ns after
the fall of ``spi_cs_n``. The request and acknowledge registers are reset by
the chip reset alone, so that a write frame that ends with ``spi_cs_n`` rising
25 ns after its last edge still completes.

Modes
=====

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``test_se``
     - ``test_bist``
     - Clocks
   * - func
     - 0
     - 0
     - 0
     - core_clk 7.518 ns, fe_clk, spi_sclk
   * - shift
     - 1
     - 1
     - 0
     - core_clk 50 ns only
   * - bist
     - 0
     - 0
     - 1
     - as func, port A of each sample buffer on core_clk

With ``test_mode`` at 1, a ``clock_mux`` at the root of the ``fe_clk`` and
``spi_sclk`` domains selects ``core_clk``, every asynchronous reset comes from
the ``core_rst_n`` pin alone, and the soft-reset bits and ``spi_cs_n`` are
blocked. Scan capture (``test_mode`` 1, ``test_se`` 0) is timed with the
shift-mode SDC, in which ``test_se`` is left free, so that functional paths
between the former domains are also timed, setup and hold, on the 50 ns
``core_clk``.

Scan uses four chains balanced to within one flip-flop, from ``test_si[3:0]``
to ``test_so[3:0]``, stitched by placement. No chain ends on the first stage of
a synchronizer. Clock gates take ``test_se`` on their test enable.

In bist mode ``mbist_ctrl`` runs March C-
(``up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)``) on every macro
at once, each through its own collar, with solid data backgrounds. On the
two-port sample buffer the collar writes on port A and makes every read on
both ports at once, so that port B sees both backgrounds at every address. Every macro's ``BIST_EN`` is high during the
test and low otherwise, with one idle cycle on each side of a change. The
sequencer and the host's memory accesses are held off while ``test_bist`` is 1,
and the sequencer's read count follows the write count, so that no overrun is
flagged.
``test_done`` rises when every collar has finished, and ``test_fail`` is high
if any read missed. Each macro's fail bit is readable in ``BIST_STATUS``.

Pads and floorplan
==================

The chip has 56 pads of 80 um: 36 signal pads, 6 core VDD, 6 core VSS, and 4
I/O VDD and 4 I/O VSS pads.

.. list-table::
   :header-rows: 1

   * - Side
     - Signal pads
     - Core VDD/VSS pairs
     - I/O supply pairs
     - Total
   * - South
     - 10 front end: ``fe_l1_i``, ``fe_l1_q`` and ``fe_l1_gain[0]`` at the
       west part, ``fe_clk`` in the middle, ``fe_l5_*`` at the east part
     - 1
     - 2
     - 16
   * - West
     - 5 front end (``fe_l1_gain[2:1]``, ``fe_l5_gain[2:0]``) at the south
       end, ``core_clk``, ``core_rst_n``
     - 2
     - 1
     - 13
   * - North
     - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``host_irq``,
       ``host_pps``
     - 2
     - 1
     - 12
   * - East
     - ``test_mode``, ``test_se``, ``test_bist``, ``test_si[3:0]``,
       ``test_so[3:0]``, ``test_done``, ``test_fail``
     - 1
     - 0
     - 15

The gain outputs drive 10 pF through ``sg13g2_IOPadOut30mA``, the other
outputs through ``sg13g2_IOPadOut4mA``, and every input through
``sg13g2_IOPadIn``.

The bands are stacked, because a 64x64 macro (784.48 x 64.36 um) is wider than
half the core. L1 takes the south half and L5 the north half, mirrored about
the middle. From the outer edge inwards each half holds a row with its sample
buffer (419.95 x 136.97 um) and filter RAM (416.64 x 118.78 um), one context
macro with its pins facing the lanes, the lanes across the core, and the second
context macro with its pins facing the lanes from the other side. The two inner
context macros stand back to back at the middle, two halos apart, with no rows
between them. A net between cells on the two sides of a context macro has to
go round one of its ends, up to 800 um further, and cells in a middle strip
were drawn there by their wire length and then met exactly that. For the same
reason a placement blockage covers the space between the outer row and the
outer context macro under the macro's whole width (784.48 x 197.45 um in each
band), so the registers at the sample buffer's and filter RAM's pins sit
beyond the ends of the context macro. The ``fe_clk`` and ``spi_sclk`` pads
face the blocked space, and their clock muxes stand beyond it, so each pad
drives an ``sg13g2_buf_16`` fixed in a hole of one row in the blockage next to
it, which drives the wire to the mux. The other
units, the sequencer, the loop filter, the host interface, BIST, test and clock
logic, are placed by wire length and timing, and only the port registers are
moved next to their pads. Macros stay R0 or MX, so that their
Metal4 supply pins run upright under the Metal5 straps.

Signals route on Metal1 to Metal5. The grid has Metal1 rails, Metal5 straps
that cross every macro's supply pins and are denser over the lanes, upright
TopMetal1 straps every 37.8 um, TopMetal2 straps across every 75.6 um, and a
core ring on TopMetal1 and TopMetal2 tied to every core supply pad. The Metal1
rails and the Metal5 straps both run across the core, so a rail is fed only by
the via stacks under the TopMetal1 straps. A stack of five cuts on each of
Via1 to Via4 and two of TopVia1 is about 18 ohm on the technology LEF's cut
resistances, which is more than the rail between two stacks, so TopMetal1 has
half the TopMetal2 pitch and a stack on every rail that it crosses. The
TopMetal1 straps start with VDD, so that the outermost straps of both nets lie
within 48 um of their ring segment. The floorplan check holds every rail to a
stack at least every 50 um, and within 40 um of an end that stops at a macro.

The macros' abstracts carry no wiring inside the macro, so the router's antenna
check cannot see the metal that a macro pin adds to a gate. Every macro input
that is not tied by a tie cell of its own therefore gets an antenna diode
beside its pin, outside the halo, and every register that a macro output drives
gets one beside it, before global routing. Legalization leaves some of them
farther away among the registers at the pin edges. When a repair buffer splits
such a net, the diode left on the driver's side is moved to the pin's net, and
a new diode is added only where a net holds fewer diodes than pins that need
one. The antenna ratios are checked on the GDS, with the macros'
own layout in place, by the kit's antenna deck with a diode counted only from
the metal that joins it to the gate.

Sizes and margins
=================

Lanes
-----

The first synthesis of the whole RTL (Yosys with the slow-corner library,
hierarchy kept, ABC mapping for delay, no buffers) counted 61,297 cells at
``LANES = 3`` and 48,524 at ``LANES = 2``. A lane takes about 6,400 cells, the
loop filter about 6,900 in each band and the register file about 3,000.
``LANES = 2`` comes nearest the planned 32,000 cells, so the chip has two lanes
per band and 32 channels. The context store keeps two macros per band and the
filter RAM is half used.

Outline
-------

The core area follows from 54% utilization of cells and macros. The macros
take 2 x (57,521 + 2 x 50,489 + 49,488) = 415,974 um2. The synthesis at
``LANES = 2`` (flat, slow-corner library, prefix-tree adders, no buffers) gives
793,963 um2 of cells, so the core is sqrt(1,209,937 / 0.54) = 1,497 um on a
side, rounded up to 396 rows of 3.78 um (1,496.88 um). Each side then takes an
80 um gap for the core ring, 180 um of pad, 70 um of bond pad and 45 um for
the seal ring, which gives a square die of 2,247 um. The seal ring itself lies
in the outer 30 um, and the other 15 um keep the 25 um between ring and pad
opening that the kit's Pad.dR rule asks for. The 1,650 um between the corners
hold the 16 pads of the south side (1,280 um).

This outline is fixed at RTL freeze. The frozen RTL synthesizes to 797,306 um2
of cells, 0.4% more than the synthesis that set the core, which starts it at
54.1% utilization on the same 1,496.88 um.

Port budgets
------------

The front end leaves 24.414 - 15.9 - 0.733 = 7.78 ns for the input pad, the
``fe_clk`` insertion delay and capture, and the same for the gain outputs' clock
insertion, register and 30 mA pad into 10 pF, which takes about 4.1 ns at the
slow corner. The gain registers therefore sit next to their pads, and
``fe_clk`` reaches them in under 2 ns. SPI inputs have 25 - 10 - 1.5 = 13.5 ns
from the falling-edge launch to the rising-edge capture, and ``spi_miso`` has
25 - 10 = 15 ns from the falling edge.

SRAM timing
-----------

The macros give read data 5.03 to 5.14 ns after their clock at the slow
corner (datasheets of the kit's SRAM macros, section Timing Characteristics),
which leaves about 1.5 ns of the 7.518 ns period after the 5% derate and the
uncertainty. Every SRAM output is registered directly at the macro's pin edge.
The inputs need up to 1.4 ns of hold at the slow corner, so each macro is
clocked about 0.8 ns ahead of the registers that drive it, which also widens
the read margin. Every wrapper ties ``BIST_CLK`` to the net of ``CLK``, since
the Liberty views time ``DOUT`` from ``CLK`` alone, and ties ``A_DLY`` and
``B_DLY`` to 1.

IR drop budget
--------------

The static drop limit is 24 mV (2% of 1.2 V) at 1.25 times the power-virus
power, which is 19.2 mV (1.6%) at the virus power itself, fed only from the six
core pads of each rail. The chip is one flat level, so the whole budget belongs
to it.

The analysis (``make ir``) sets every metal and cut layer to the technology
LEF's resistance before it solves. The database carries the platform's timing
correlation from placement on (Metal1 at 1.37 ohm a square against 0.135, cuts
at a tenth of the LEF's value), which the solver would otherwise read.

Workloads
=========

The power-virus run inverts I and Q in every word, so that every bit of the
broadcast word toggles in every cycle, turns BOC on and sets the highest code
and carrier rates on all 32 channels, uses the shortest code (256 chips) so
that every lane closes an epoch in every round, and reads results over SPI back
to back. Its rates lie within 0.01% of the highest and have alternating low
bits, so that the phase adders carry in every cycle. The tracking run tracks
32 channels on noise-like samples that carry the bands' own codes. The
standard-cell power of the virus is to be at least 1.3 times that of the
tracking run.

Both runs are measured over L1 capture blocks 3 to 15 (150 us), in which
every channel runs and the host reads results, and the virus prints that
window as ``FIGURE power_from_ns`` and ``power_to_ns``. The activity of every
pin comes from a zero-delay simulation of the final netlist, and the power is
taken at the typical corner with parasitics extracted from the final
database (``make power``).

Unit interfaces
===============

The ports of the units that meet inside a band are fixed as follows.

Lane
----

.. list-table::
   :header-rows: 1

   * - Signal
     - Timing
   * - ``run_next``, ``word_next``
     - Driven by ``chan_seq`` in the cycle before each run cycle, and
       registered by the lane (its own copy of the broadcast word)
   * - ``ctx_load``, ``ctx_word``, ``ctx_wdata``, ``ctx_chan``
     - Outside run cycles only. The word is written at the clock edge.
       ``ctx_chan`` is taken with word 0. Any load clears a pending rate
       update
   * - ``ctx_rdata``
     - State word ``ctx_word``, from the state registers without a register of
       its own
   * - ``lane_active``
     - Clock enable of the lane: high in the swap and run cycles of an
       enabled channel, and in at least two cycles after its last run cycle
   * - ``dump_*``
     - ``dump_valid`` is high for one cycle, at most 3 cycles after the closing
       run cycle ``t``. The sums, the channel and the rates used in cycle ``t``
       are held until the next dump
   * - ``rate_valid``, ``rate_fc``, ``rate_fk``
     - One cycle, no later than cycle ``t + 22``. The lane loads the rates at
       the end of cycle ``t + 24`` if that is a run cycle of the same round
   * - State after a run
     - The lane's state words are final 4 cycles after its last run cycle, so
       stores of a swap start in its fifth cycle or later

Memories
--------

Each wrapper takes a request (enable, write enable, address, data) in cycle
``n`` on ``core_clk``, and a read gives its word on ``dout`` in cycle ``n + 2``
from a register at the macro's pins. ``bm`` of the context store is a bit mask,
all ones for whole words. Each wrapper holds its macros' collars, whose
``bist_start`` is a one-cycle pulse and whose ``bist_done`` and ``bist_fail``
hold until reset.

Host bus of a band
------------------

``hb_req`` is a one-cycle pulse, and the other request signals hold until
``hb_ack``. A context address is ``{c[4:0], w[2:0], h}`` and a filter address
``{c[4:0], w[2:0]}``. A read returns each word with ``hb_rvalid``: one for a
single read, six (R0 to R5) for a snapshot. ``hb_ack`` is a one-cycle pulse with
or after the last word, and for a write once the macro has taken it. One
request is outstanding at a time. Refusals are decided in ``reg_file`` before
the request reaches the band.
