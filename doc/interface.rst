=====================
Ibague-CORR interface
=====================

This is what the chip shows at its pins and in its register map. A testbench
that drives only the pins can be written from it. The function behind the
registers is given in :doc:`plan`.

Pins
====

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core clock, 133 MHz (7.518 ns)
   * - ``core_rst_n``
     - in
     - async
     - Chip reset, active low, at least 100 ns
   * - ``fe_clk``
     - in
     -
     - Sample clock, 40.96 MHz (24.414 ns)
   * - ``fe_l1_i[1:0]``, ``fe_l1_q[1:0]``
     - in
     - fe_clk
     - L1/E1 sample, sign-magnitude
   * - ``fe_l5_i[1:0]``, ``fe_l5_q[1:0]``
     - in
     - fe_clk
     - L5/E5a sample, sign-magnitude
   * - ``fe_l1_gain[2:0]``, ``fe_l5_gain[2:0]``
     - out
     - fe_clk
     - Gain code, Gray-coded, 10 pF load
   * - ``spi_sclk``
     - in
     -
     - SPI clock, mode 0, up to 20 MHz
   * - ``spi_cs_n``
     - in
     - spi_sclk
     - Frame select, active low
   * - ``spi_mosi``
     - in
     - spi_sclk
     - Data in, sampled on the rising edge
   * - ``spi_miso``
     - out
     - spi_sclk
     - Data out, changed on the falling edge, low outside read data
   * - ``host_irq``
     - out
     - fe_clk
     - Interrupt, active high
   * - ``host_pps``
     - out
     - fe_clk
     - Pulse per second, active high
   * - ``test_mode``
     - in
     - static
     - Test mode, low in use
   * - ``test_se``
     - in
     - core_clk
     - Scan enable, low in use
   * - ``test_bist``
     - in
     - static
     - Memory BIST mode, low in use, ignored while ``test_mode`` is 1
   * - ``test_si[3:0]``
     - in
     - core_clk
     - Scan chain inputs
   * - ``test_so[3:0]``
     - out
     - core_clk
     - Scan chain outputs, low outside shift mode
   * - ``test_done``
     - out
     - core_clk
     - BIST finished
   * - ``test_fail``
     - out
     - core_clk
     - BIST found a fault

Input timing is against the pin edge of the named clock: front-end inputs
2.0 ns hold and 15.9 ns setup budget outside the chip, SPI inputs changing
0 to 10 ns after the falling edge of ``spi_sclk`` (so at least 15 ns before the
rising edge at 20 MHz), and outputs as in the plan's port budgets.

SPI frame
=========

A frame starts when ``spi_cs_n`` falls and ends when it rises. Bits go most
significant first. The first 16 bits are the header: bit 15 is 1 for a read,
and bits 14:0 are the word address. A write frame then carries 32-bit words,
each written when its last bit is sampled, with the address incremented after
each word, from 0x7FFF to 0x0000. A frame that ends inside a written word drops
that word. A read frame has 8 dummy cycles after the header, then returns
32-bit words from successive addresses for as long as the host clocks them. The first data bit is
driven at the falling edge after the last dummy bit.

A word of a read frame is read when the rising edge of ``spi_sclk`` that
samples its first bit comes, so a word cut inside it by the end of the frame
is read too. A word whose first bit is never sampled is not read, which holds
for the word after the last one of a frame and for the first word of a frame
that ends in its dummy cycles.

.. list-table::
   :header-rows: 1

   * - Frame
     - Bits on ``spi_mosi``
     - Bits on ``spi_miso``
   * - Write of n words
     - ``0, A[14:0], D0[31:0], ..., Dn-1[31:0]``
     - all low
   * - Read of n words
     - ``1, A[14:0]``, then don't care
     - 16 + 8 low bits, then ``D0[31:0], ..., Dn-1[31:0]``

``spi_cs_n`` may rise 25 ns after the last rising edge of a write, and must
stay high for at least 100 ns between frames. ``spi_cs_n`` must fall at least
25 ns before the first rising edge of ``spi_sclk``. A chip reset during a frame
ends it. The rest of that frame is ignored, and the next frame starts at the
next fall of ``spi_cs_n``.

A written word crosses to ``core_clk`` through a two-register synchronizer and
is decoded in two more cycles. Its register takes the word at the fifth rising
edge of ``core_clk`` after the rising edge of ``spi_sclk`` that samples its
last bit, or at the sixth when the two edges are closer than the
synchronizer's setup time. The snapshot and ``REFUSED`` of a read word take
effect at the fourth rising edge of ``core_clk`` after the rising edge of
``spi_sclk`` that samples its first bit, or at the fifth when the two edges are
closer than the synchronizer's setup time. Registers change only at rising
edges of ``core_clk``.

Register map
============

Addresses are 32-bit word addresses. An address not listed reads 0 and ignores
writes. Reset values are given in hexadecimal.

Global registers
----------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ``ID``
     - R
     - 49424331
     - Chip identifier
   * - 0x0001
     - ``CTRL``
     - RW
     - 0
     - 0 ``TRK_RST`` L1, 1 ``TRK_RST`` L5, 2 ``CAP_RST`` L1, 3 ``CAP_RST`` L5,
       4 ``PPS_EN``
   * - 0x0002
     - ``STATUS``
     - R, write 1 to clear
     - 0
     - 0 ``OVERRUN`` L1, 1 ``OVERRUN`` L5, 2 ``REFUSED``, 3 ``BLOCK`` L1,
       4 ``BLOCK`` L5, 5 ``BIST_DONE``
   * - 0x0003
     - ``IRQ_EN``
     - RW
     - 0
     - One enable for each bit of ``STATUS``
   * - 0x0004
     - ``PPS_PERIOD``
     - RW
     - 0270FFFF
     - 31:0 PPS period in ``fe_clk`` cycles, minus one
   * - 0x0005
     - ``PPS_WIDTH``
     - RW
     - 00001000
     - 31:0 PPS pulse width in ``fe_clk`` cycles, 1 or more
   * - 0x0006
     - ``BIST_STATUS``
     - R
     - 0
     - 7:0 fail bit of each macro, 8 done

The macro order in ``BIST_STATUS`` is: 0 L1 sample buffer, 1 and 2 L1 context
macros, 3 L1 filter RAM, then 4 to 7 the same for L5.

``PPS_PERIOD`` and ``PPS_WIDTH`` are static. They are written while ``PPS_EN``
is clear, and their effect at any other time is undefined.

Band registers
--------------

The L1 band's registers start at 0x0100 and the L5 band's at 0x0200.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``ENABLE``
     - RW
     - 0
     - One bit per channel, 15:0
   * - 0x01
     - ``EN_EFF``
     - R
     - 0
     - Enables latched at the last block start
   * - 0x02
     - ``LOCK``
     - R
     - 0
     - Lock flag per channel
   * - 0x03
     - ``VALID``
     - R
     - 0
     - Record written since the last tracking reset, per channel
   * - 0x04
     - ``BLOCK_CYCLES``
     - R
     - 0
     - 15:0 longest block since the last chip or tracking reset, in
       ``core_clk`` cycles
   * - 0x05
     - ``BLOCK_COUNT``
     - R
     - 0
     - Blocks processed since the last chip or tracking reset
   * - 0x06
     - ``CODE_T1``
     - RW
     - 0
     - 13:0 feedback taps of LFSR 1
   * - 0x07
     - ``CODE_O1``
     - RW
     - 0
     - 13:0 output taps of LFSR 1
   * - 0x08
     - ``CODE_SEED1``
     - RW
     - 0
     - 13:0 seed of LFSR 1
   * - 0x09
     - ``CODE_T2``
     - RW
     - 0
     - 13:0 feedback taps of LFSR 2
   * - 0x0A
     - ``CODE_O2``
     - RW
     - 0
     - 13:0 output taps of LFSR 2
   * - 0x0B
     - ``CODE_LEN``
     - RW
     - 3FF
     - 13:0 code length in chips, 256 or more
   * - 0x0C
     - ``CODE_RELOAD1``
     - RW
     - 0
     - 13:0 index at which LFSR 1 reloads its seed, 0 for never
   * - 0x0D
     - ``GAINS``
     - RW
     - 0
     - 3:0 ``KC1``, 7:4 ``KC0``, 11:8 ``KF``, 15:12 ``KK1``, 19:16 ``KK0``
   * - 0x0E
     - ``AGC_WINDOW``
     - RW
     - 1000
     - 15:0 window in samples, a multiple of 4
   * - 0x0F
     - ``AGC_LOW``
     - RW
     - 07D0
     - 15:0 lower bound of the full-scale count
   * - 0x10
     - ``AGC_HIGH``
     - RW
     - 0DAC
     - 15:0 upper bound of the full-scale count
   * - 0x11
     - ``AGC_GAIN``
     - R
     - 4
     - 2:0 gain code, binary

Code registers, gains and AGC registers are static. They are written while no
channel of the band is enabled (code and gains) or while its capture is stopped
(AGC), and their effect at any other time is undefined.

Contexts and filter RAM
-----------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Content
     - Access
   * - ``0x1000 + 0x400 BAND + 16 c + 2 w + h``
     - Context word ``w`` (0 to 4) of channel ``c``, low half (``h`` = 0) or
       high half (``h`` = 1)
     - R, W while the channel is disabled
   * - ``0x2000 + 0x100 BAND + 8 c + w``
     - Filter RAM word ``w`` (0 to 7) of channel ``c``
     - R, W while the channel is disabled

The word formats are in the plan (context store, filter RAM). Offsets 10 to 15
of a channel's context block, and channels 16 and up, read 0 and ignore writes.

Access rules
============

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Word of a read frame that is not read (SPI frame)
     - No effect: no snapshot is taken and ``REFUSED`` is not set
   * - Write to the context or filter words of a channel whose ``ENABLE`` or
       ``EN_EFF`` bit is set
     - Refused: nothing is written, ``REFUSED`` is set
   * - Context or filter access to a band in tracking reset, or any memory
       access while ``test_bist`` is 1
     - Refused: a write does nothing, a read returns 0, ``REFUSED`` is set
   * - Read of filter word 2 (R0)
     - Takes a snapshot of words 2 to 7 of that channel in one burst and
       returns R0. The snapshot never overlaps the loop filter's record write,
       so the six words are from one epoch
   * - Read of filter words 3 to 7
     - Returns the snapshot taken by the last read of word 2, of any channel,
       or 0 when no word 2 has been read since the chip reset
   * - Read of filter words 0 and 1, or of a context word, of an enabled channel
     - Returns the word at the time of the read. Whether a concurrent update is
       seen is free
   * - ``ENABLE`` written in the cycle in which a block starts
     - The block uses the old value
   * - A ``STATUS`` bit set by an event in the cycle of a write that clears it
     - The bit stays set
   * - Rate word W0
     - Written by the loop filter for an enabled channel and by the host for a
       disabled one, so never by both
   * - Snapshot and loop filter at the filter RAM
     - The loop filter's F0/F1 reads go first, then a snapshot, then a record
       write. A burst that has started is finished first
   * - Host and swap at the context store
     - The swap goes first, then rate writes, then the host. A host access
       waits and is never dropped

A channel is started by writing its five context words and its two filter state
words while it is disabled, then setting its ``ENABLE`` bit. It takes part from
the next block start, which ``EN_EFF`` shows. It is stopped by clearing
``ENABLE``. It then runs to the end of the current block, and its context may
be written again once ``EN_EFF`` is clear. A channel with BOC on must be started
within the code error and away from the code rates that the plan's Loop filter
section gives, or its code loop can lose the main peak.

Interrupt and pulse per second
==============================

``host_irq`` is high while any ``STATUS`` bit is set with its ``IRQ_EN`` bit.
It is synchronized to ``fe_clk`` and registered at the pad, so it follows the
register by two to three ``fe_clk`` cycles.

``PPS_EN`` reaches ``fe_clk`` through a two-register synchronizer, and
``host_pps`` is registered at the pad. When ``PPS_EN`` is set, ``host_pps``
goes high at the third rising edge of ``fe_clk`` after the ``core_clk`` edge
that sets the bit (the fourth when the two edges are closer than the
synchronizer's setup time), stays high for ``PPS_WIDTH`` cycles, and repeats
every ``PPS_PERIOD + 1`` cycles. Clearing ``PPS_EN`` ends the output, within
a pulse too, at the third rising edge of ``fe_clk`` after the ``core_clk`` edge
that clears the bit (the fourth when the two edges are closer than the
synchronizer's setup time), and restarts the count at the next enable. With ``fe_clk`` at 40.96 MHz the
reset period is 1 s and the width 100 us.

Memory BIST
===========

With ``test_bist`` high, ``test_mode`` low, ``core_clk`` running and
``core_rst_n`` released, the BIST starts, takes about 2,600 ``core_clk`` cycles, raises ``test_done``
and sets ``BIST_DONE``. ``test_fail`` and the bits of ``BIST_STATUS`` show the
result until the next chip reset. The macros' contents are lost.
