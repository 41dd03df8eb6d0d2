=================
Integration notes
=================

Ibague-CORR is delivered as one flat chip with its pad ring. These notes cover
what the board and the software around it must provide. Pins and registers are
in :doc:`interface`, and the function behind them in :doc:`plan`.

Board
=====

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - Core supply
     - 1.2 V on the six VDD and six VSS pads, every pad connected
   * - I/O supply
     - 3.3 V on the four IOVDD and four IOVSS pads
   * - ``core_clk``
     - 133 MHz (7.518 ns), from the board's oscillator
   * - ``fe_clk``
     - 40.96 MHz from the RF front end, the clock of its samples
   * - Front-end samples
     - Change between 2.0 ns and 15.9 ns after the rising edge of ``fe_clk``
       at the pin, as the RF front end drives them
   * - Gain outputs
     - 10 pF of load each, driven by 30 mA pads
   * - SPI
     - Mode 0, up to 20 MHz, inputs valid 10 ns before the rising edge
   * - Test pins
     - ``test_mode``, ``test_se`` and ``test_bist`` tied low in use

The front-end pins sit on the south edge and at the south end of the west edge,
facing the RF chip. SPI, interrupt and pulse per second are on the north edge,
the clock and reset on the west edge and the test pins on the east edge.

Bring-up
========

1. Hold ``core_rst_n`` low for at least 100 ns with both clocks running, and
   release it.
2. Read ``ID`` (0x49424331) to check the SPI link.
3. Write the code, gain and AGC registers of each band.
4. For each channel, write its five context words and its two filter state
   words while it is disabled, then set its ``ENABLE`` bit. The channel takes
   part from the next block start, which ``EN_EFF`` shows.
5. Enable the interrupts needed in ``IRQ_EN``, and ``PPS_EN`` if the pulse per
   second is used.

The reference model in ``model/`` builds consistent code-state words
(``model.codes.make_w2``) and computes every result record from the samples,
which the host software can use to check a port of its own.

Results
=======

Each enabled channel writes a record of six words when its code epoch ends.
Reading word R0 of a record takes a snapshot of all six, which are from one
epoch. The epoch count in R4 tells whether the record is new. ``VALID`` shows
which channels have written a record since the last tracking reset, and
``LOCK`` which are in phase lock.

Test
====

The memory BIST runs with ``test_bist`` high from reset release and takes about
2,600 ``core_clk`` cycles. Scan uses four chains from ``test_si[3:0]`` to
``test_so[3:0]`` with ``test_mode`` and ``test_se`` high and ``core_clk`` at
up to 20 MHz.
