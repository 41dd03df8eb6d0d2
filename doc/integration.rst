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

Views
=====

The views of the chip are made by ``make views`` from the final database
(``6_final.odb``) and written to ``views/`` in the build folder. The layout is
``6_final.gds`` beside it, with seal ring and fill.

.. list-table::
   :header-rows: 1

   * - File
     - Corner and mode
     - Made by
   * - ``ibague_corr.lef``
     - none
     - ``write_abstract_lef``: outline of 2,247 um, a pin on TopMetal2 for
       each port, obstructions on Metal1 to TopMetal2
   * - ``ibague_corr.v``, ``ibague_corr_pg.v``
     - none
     - ``write_verilog`` in the final stage, without and with supply ports
       (the second keeps the fill, corner and bond pad cells for LVS)
   * - ``ibague_corr_slow_1p08V_125C.lib``, ``ibague_corr_typ_1p20V_25C.lib``,
       ``ibague_corr_fast_1p32V_m40C.lib``
     - the named corner, func
     - ``write_timing_model`` with that corner's libraries and SPEF, in a
       session of its own, clock trees propagated
   * - ``ibague_corr_slow_1p08V_125C.spef``, ``ibague_corr_typ_1p20V_25C.spef``,
       ``ibague_corr_fast_1p32V_m40C.spef``
     - maximum RC, typical, minimum RC
     - one OpenRCX extraction of the final routes, its capacitance unit scaled
       by 1.12, 1.0 and 0.88
   * - ``ibague_corr_func.sdc``, ``ibague_corr_shift.sdc``,
       ``ibague_corr_bist.sdc``
     - the named mode
     - ``write_sdc`` after reading ``constraints/<mode>.sdc`` on the final
       database, clock trees propagated

The kit's extraction rules have one nominal model, so the corners differ in
capacitance only, and resistance is the same in all three. The nets from the
ports to the pad cells have no routed metal, since the bond pad joins them.
Each SPEF lists these 36 nets with zero wire capacitance and resistance, which
is how sign-off timed them.

In the abstract, each supply (``VDD``, ``VSS``, ``IOVDD``, ``IOVSS``) has a
terminal on one of its bond pads only, as in the final database, and the
other supply pads are covered by obstructions. The timing models carry the
supply terminals as input pins of zero capacitance. In func mode the scan
outputs ``test_so[3:0]`` have no output delay, so the models have no arcs to
them.

Each view is read back once. The abstract is read in OpenROAD with each
netlist, and every port must have a pin of the same direction with a shape.
Each timing model is read in OpenSTA with the netlist, where its pins must be
the ports and the four supplies. Each SPEF is read on the netlist with the
corner's cell libraries, with no warning and no net left without parasitics,
and the three SDC files are read on it with no warning. ``make
check-views-test`` shows these checks failing on the small design in
``tests/cases/views/``.

On run K5 the views come to the following sizes.

.. list-table::
   :header-rows: 1

   * - View
     - Size
     - Read back
   * - Abstract
     - 294 kB
     - 40 pins, 36 ports of ``ibague_corr.v`` and 40 of ``ibague_corr_pg.v``
   * - Netlists
     - 9.4 MB, 16.8 MB
     - linked in OpenROAD and OpenSTA
   * - Timing model, each corner
     - 26 kB
     - 48 pins (buses and their bits), 54 arc sets
   * - SPEF, each corner
     - 74 MB
     - 63,159 nets, none unannotated
   * - SDC, each mode
     - 11 kB
     - 3 clocks in func and bist, 1 in shift
