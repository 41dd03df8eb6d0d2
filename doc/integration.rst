=================
Integration notes
=================

Ibague-CORR is delivered as one flat chip of 2,247 um square with its pad ring,
seal ring and fill. These notes give what the board, the package and the
tester must provide. Pins and registers are in :doc:`interface`, and the
function behind them in :doc:`plan`.

Pad ring
========

The ring holds 56 pads of 80 um width and 180 um depth: 36 signal pads, six
core VDD, six core VSS, four IOVDD and four IOVSS pads, with a
``sg13g2_Corner`` cell in each corner and pad fillers between the pads. Each pad
has a bond pad of 70 x 70 um (``bondpad_70x70``) on TopMetal2 outside it, on
the pad's centre line and centred 80 um from the die edge. The pad cell centres
lie 205 um from the die edge. The front-end pins sit on the south side and at
the south end of the west side, facing the RF chip. SPI, interrupt and pulse per
second are on the north side, the core clock and reset on the west side, and
the test pins on the east side.

The tables list the pads of each side in order of increasing coordinate (west
to east on the south and north sides, south to north on the west and east
sides). Coordinates are the pad cell centres in um from the lower left corner
of the die.

South side
----------

.. list-table::
   :header-rows: 1

   * - Position
     - Pin or rail
     - Instance
     - Cell
     - Centre x, y (um)
   * - 1
     - ``fe_l1_i[0]``
     - ``u_pad_fe_l1_i_0.u_cell``
     - ``sg13g2_IOPadIn``
     - 357.0, 205.0
   * - 2
     - ``fe_l1_i[1]``
     - ``u_pad_fe_l1_i_1.u_cell``
     - ``sg13g2_IOPadIn``
     - 459.0, 205.0
   * - 3
     - ``fe_l1_q[0]``
     - ``u_pad_fe_l1_q_0.u_cell``
     - ``sg13g2_IOPadIn``
     - 561.0, 205.0
   * - 4
     - ``fe_l1_q[1]``
     - ``u_pad_fe_l1_q_1.u_cell``
     - ``sg13g2_IOPadIn``
     - 663.0, 205.0
   * - 5
     - ``fe_l1_gain[0]``
     - ``u_pad_fe_l1_gain_0.g_30ma.u_cell``
     - ``sg13g2_IOPadOut30mA``
     - 765.0, 205.0
   * - 6
     - IOVDD
     - ``u_pad_iovdd_0.u_cell``
     - ``sg13g2_IOPadIOVdd``
     - 867.0, 205.0
   * - 7
     - IOVSS
     - ``u_pad_iovss_0.u_cell``
     - ``sg13g2_IOPadIOVss``
     - 969.0, 205.0
   * - 8
     - VDD
     - ``u_pad_vdd_0.u_cell``
     - ``sg13g2_IOPadVdd``
     - 1,071.0, 205.0
   * - 9
     - ``fe_clk``
     - ``u_pad_fe_clk.u_cell``
     - ``sg13g2_IOPadIn``
     - 1,173.0, 205.0
   * - 10
     - VSS
     - ``u_pad_vss_0.u_cell``
     - ``sg13g2_IOPadVss``
     - 1,275.0, 205.0
   * - 11
     - IOVDD
     - ``u_pad_iovdd_1.u_cell``
     - ``sg13g2_IOPadIOVdd``
     - 1,377.0, 205.0
   * - 12
     - IOVSS
     - ``u_pad_iovss_1.u_cell``
     - ``sg13g2_IOPadIOVss``
     - 1,479.0, 205.0
   * - 13
     - ``fe_l5_i[0]``
     - ``u_pad_fe_l5_i_0.u_cell``
     - ``sg13g2_IOPadIn``
     - 1,581.0, 205.0
   * - 14
     - ``fe_l5_i[1]``
     - ``u_pad_fe_l5_i_1.u_cell``
     - ``sg13g2_IOPadIn``
     - 1,683.0, 205.0
   * - 15
     - ``fe_l5_q[0]``
     - ``u_pad_fe_l5_q_0.u_cell``
     - ``sg13g2_IOPadIn``
     - 1,785.0, 205.0
   * - 16
     - ``fe_l5_q[1]``
     - ``u_pad_fe_l5_q_1.u_cell``
     - ``sg13g2_IOPadIn``
     - 1,887.0, 205.0

West side
---------

.. list-table::
   :header-rows: 1

   * - Position
     - Pin or rail
     - Instance
     - Cell
     - Centre x, y (um)
   * - 1
     - ``fe_l1_gain[1]``
     - ``u_pad_fe_l1_gain_1.g_30ma.u_cell``
     - ``sg13g2_IOPadOut30mA``
     - 205.0, 379.0
   * - 2
     - ``fe_l1_gain[2]``
     - ``u_pad_fe_l1_gain_2.g_30ma.u_cell``
     - ``sg13g2_IOPadOut30mA``
     - 205.0, 503.0
   * - 3
     - ``fe_l5_gain[0]``
     - ``u_pad_fe_l5_gain_0.g_30ma.u_cell``
     - ``sg13g2_IOPadOut30mA``
     - 205.0, 627.0
   * - 4
     - ``fe_l5_gain[1]``
     - ``u_pad_fe_l5_gain_1.g_30ma.u_cell``
     - ``sg13g2_IOPadOut30mA``
     - 205.0, 751.0
   * - 5
     - ``fe_l5_gain[2]``
     - ``u_pad_fe_l5_gain_2.g_30ma.u_cell``
     - ``sg13g2_IOPadOut30mA``
     - 205.0, 875.0
   * - 6
     - IOVDD
     - ``u_pad_iovdd_2.u_cell``
     - ``sg13g2_IOPadIOVdd``
     - 205.0, 999.0
   * - 7
     - IOVSS
     - ``u_pad_iovss_2.u_cell``
     - ``sg13g2_IOPadIOVss``
     - 205.0, 1,123.0
   * - 8
     - VDD
     - ``u_pad_vdd_1.u_cell``
     - ``sg13g2_IOPadVdd``
     - 205.0, 1,247.0
   * - 9
     - VSS
     - ``u_pad_vss_1.u_cell``
     - ``sg13g2_IOPadVss``
     - 205.0, 1,371.0
   * - 10
     - ``core_clk``
     - ``u_pad_core_clk.u_cell``
     - ``sg13g2_IOPadIn``
     - 205.0, 1,495.0
   * - 11
     - ``core_rst_n``
     - ``u_pad_core_rst_n.u_cell``
     - ``sg13g2_IOPadIn``
     - 205.0, 1,619.0
   * - 12
     - VDD
     - ``u_pad_vdd_2.u_cell``
     - ``sg13g2_IOPadVdd``
     - 205.0, 1,743.0
   * - 13
     - VSS
     - ``u_pad_vss_2.u_cell``
     - ``sg13g2_IOPadVss``
     - 205.0, 1,867.0

North side
----------

.. list-table::
   :header-rows: 1

   * - Position
     - Pin or rail
     - Instance
     - Cell
     - Centre x, y (um)
   * - 1
     - VDD
     - ``u_pad_vdd_3.u_cell``
     - ``sg13g2_IOPadVdd``
     - 388.0, 2,042.0
   * - 2
     - VSS
     - ``u_pad_vss_3.u_cell``
     - ``sg13g2_IOPadVss``
     - 521.0, 2,042.0
   * - 3
     - IOVDD
     - ``u_pad_iovdd_3.u_cell``
     - ``sg13g2_IOPadIOVdd``
     - 654.0, 2,042.0
   * - 4
     - IOVSS
     - ``u_pad_iovss_3.u_cell``
     - ``sg13g2_IOPadIOVss``
     - 787.0, 2,042.0
   * - 5
     - ``spi_sclk``
     - ``u_pad_spi_sclk.u_cell``
     - ``sg13g2_IOPadIn``
     - 920.0, 2,042.0
   * - 6
     - ``spi_cs_n``
     - ``u_pad_spi_cs_n.u_cell``
     - ``sg13g2_IOPadIn``
     - 1,053.0, 2,042.0
   * - 7
     - ``spi_mosi``
     - ``u_pad_spi_mosi.u_cell``
     - ``sg13g2_IOPadIn``
     - 1,186.0, 2,042.0
   * - 8
     - ``spi_miso``
     - ``u_pad_spi_miso.g_4ma.u_cell``
     - ``sg13g2_IOPadOut4mA``
     - 1,319.0, 2,042.0
   * - 9
     - ``host_irq``
     - ``u_pad_host_irq.g_4ma.u_cell``
     - ``sg13g2_IOPadOut4mA``
     - 1,452.0, 2,042.0
   * - 10
     - ``host_pps``
     - ``u_pad_host_pps.g_4ma.u_cell``
     - ``sg13g2_IOPadOut4mA``
     - 1,585.0, 2,042.0
   * - 11
     - VDD
     - ``u_pad_vdd_4.u_cell``
     - ``sg13g2_IOPadVdd``
     - 1,718.0, 2,042.0
   * - 12
     - VSS
     - ``u_pad_vss_4.u_cell``
     - ``sg13g2_IOPadVss``
     - 1,851.0, 2,042.0

East side
---------

.. list-table::
   :header-rows: 1

   * - Position
     - Pin or rail
     - Instance
     - Cell
     - Centre x, y (um)
   * - 1
     - ``test_mode``
     - ``u_pad_test_mode.u_cell``
     - ``sg13g2_IOPadIn``
     - 2,042.0, 363.0
   * - 2
     - ``test_se``
     - ``u_pad_test_se.u_cell``
     - ``sg13g2_IOPadIn``
     - 2,042.0, 471.0
   * - 3
     - ``test_bist``
     - ``u_pad_test_bist.u_cell``
     - ``sg13g2_IOPadIn``
     - 2,042.0, 579.0
   * - 4
     - ``test_si[0]``
     - ``u_pad_test_si_0.u_cell``
     - ``sg13g2_IOPadIn``
     - 2,042.0, 687.0
   * - 5
     - ``test_si[1]``
     - ``u_pad_test_si_1.u_cell``
     - ``sg13g2_IOPadIn``
     - 2,042.0, 795.0
   * - 6
     - ``test_si[2]``
     - ``u_pad_test_si_2.u_cell``
     - ``sg13g2_IOPadIn``
     - 2,042.0, 903.0
   * - 7
     - ``test_si[3]``
     - ``u_pad_test_si_3.u_cell``
     - ``sg13g2_IOPadIn``
     - 2,042.0, 1,011.0
   * - 8
     - VDD
     - ``u_pad_vdd_5.u_cell``
     - ``sg13g2_IOPadVdd``
     - 2,042.0, 1,119.0
   * - 9
     - VSS
     - ``u_pad_vss_5.u_cell``
     - ``sg13g2_IOPadVss``
     - 2,042.0, 1,227.0
   * - 10
     - ``test_so[0]``
     - ``u_pad_test_so_0.g_4ma.u_cell``
     - ``sg13g2_IOPadOut4mA``
     - 2,042.0, 1,335.0
   * - 11
     - ``test_so[1]``
     - ``u_pad_test_so_1.g_4ma.u_cell``
     - ``sg13g2_IOPadOut4mA``
     - 2,042.0, 1,443.0
   * - 12
     - ``test_so[2]``
     - ``u_pad_test_so_2.g_4ma.u_cell``
     - ``sg13g2_IOPadOut4mA``
     - 2,042.0, 1,551.0
   * - 13
     - ``test_so[3]``
     - ``u_pad_test_so_3.g_4ma.u_cell``
     - ``sg13g2_IOPadOut4mA``
     - 2,042.0, 1,659.0
   * - 14
     - ``test_done``
     - ``u_pad_test_done.g_4ma.u_cell``
     - ``sg13g2_IOPadOut4mA``
     - 2,042.0, 1,767.0
   * - 15
     - ``test_fail``
     - ``u_pad_test_fail.g_4ma.u_cell``
     - ``sg13g2_IOPadOut4mA``
     - 2,042.0, 1,875.0

Supplies and bonding
--------------------

.. list-table::
   :header-rows: 1

   * - Rail
     - Pads
     - Voltage
     - Carries
   * - VDD
     - 6 (``sg13g2_IOPadVdd``): south 1, west 2, north 2, east 1
     - 1.2 V
     - Standard cells and SRAM macros through the core ring on TopMetal1
       and TopMetal2, and the core side of the pad cells
   * - VSS
     - 6 (``sg13g2_IOPadVss``), on the same sides as the VDD pads
     - 0 V
     - Return of VDD
   * - IOVDD
     - 4 (``sg13g2_IOPadIOVdd``): south 2, west 1, north 1
     - 3.3 V
     - The 3.3 V side of the signal pads
   * - IOVSS
     - 4 (``sg13g2_IOPadIOVss``), each next to an IOVDD pad
     - 0 V
     - Return of IOVDD

Every supply pad is to be bonded. The core ring is tied to every core supply pad,
and the IR analysis feeds each core rail from its six pads and from nothing
else (Power). The pad ring's rails join the pads of each supply inside the
chip, but the final database and the LEF abstract carry each supply's
terminal on one of its bond pads only, so a package or board check that reads
them sees a single supply pin.

The pad pitch, centre to centre, is 102 um on the south side, 124 um on the
west, 133 um on the north and 108 um on the east side. Bond wires land on the
TopMetal2 of the bond pads. The seal ring is the kit's ``sealring`` cell,
placed with a 10 um edge box so that its metal lies in the outer 30 um of the
die. The bond pads start 45 um in, which keeps the 25 um of the kit's Pad.dR
rule between the ring and the pad openings. Fill stays 5 um inside the seal
ring.

Clocks and reset
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Period
     - Setup uncertainty
     - Modes
   * - ``core_clk``
     - Board oscillator, west position 10
     - 133 MHz at most
     - 7.518 ns
     - 0.226 ns
     - func, bist
   * - ``core_clk``
     - Tester, in scan
     - 20 MHz at most
     - 50.0 ns
     - 1.5 ns
     - shift and capture
   * - ``fe_clk``
     - RF front end, south position 9
     - 40.96 MHz
     - 24.414 ns
     - 0.733 ns
     - func, bist
   * - ``spi_sclk``
     - Host, north position 5, SPI mode 0
     - 20 MHz at most
     - 50.0 ns
     - 1.5 ns
     - func, bist

``core_clk`` must run at 98.8 MHz or more, since a block and the cycle between
blocks take 1,235 cycles of the 12.5 us in which a block arrives, and below
that the sequencer falls behind and blocks overrun. ``spi_sclk`` may be at most
``core_clk`` / 6.65 (20 MHz at 133 MHz), so that a read's wait for the filter
RAM fits the eight dummy cycles.

The three clocks are asynchronous to each other and need no phase relation.
Every crossing goes through a two-register synchronizer or is held stable and
qualified by one (:doc:`plan`, Clocks). The constraints take a 50% duty cycle
on every clock, and jitter at the pins must stay within the setup uncertainty
of the table. ``spi_sclk`` may stop between frames. In scan the test clock
muxes put the ``fe_clk`` and ``spi_sclk`` domains on ``core_clk``, so only
``core_clk`` is needed.

``core_rst_n`` is asserted asynchronously and released through one reset
synchronizer in each of the ``core_clk`` and ``fe_clk`` domains. It is held
low for at least 100 ns with both clocks running, which covers two edges of
``fe_clk``. Every path from the pin is bounded to one ``core_clk`` period.
With ``test_mode`` high the synchronizers are bypassed and every asynchronous
reset comes straight from the pin.

The host has three soft resets besides the chip reset: the capture reset of a
band (``CAP_RST``), the tracking reset of a band (``TRK_RST``), and the SPI
frame reset while ``spi_cs_n`` is high. None of them moves the capture's block
counter or the gain code, or clears the SRAM contents (:doc:`plan`, Resets).
In test mode all three are blocked, so that neither a bit shifting through a
chain nor an idle ``spi_cs_n`` can clear registers.

Port timing
===========

The constraints (``constraints/system.sdc`` with ``func.sdc`` and
``bist.sdc``) assume the board timing below, every delay against the named
edge of the clock at the chip's pin. Inputs are timed as driven by a strong
buffer (``sg13g2_buf_4``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock edge
     - Latest
     - Earliest
     - Load
   * - ``fe_l1_i``, ``fe_l1_q``, ``fe_l5_i``, ``fe_l5_q``
     - ``fe_clk`` rising
     - input delay 15.9 ns
     - input delay 2.0 ns
     -
   * - ``fe_l1_gain``, ``fe_l5_gain``
     - ``fe_clk`` rising
     - output delay 15.9 ns
     - output delay 0 ns
     - 10 pF
   * - ``spi_cs_n``, ``spi_mosi``
     - ``spi_sclk`` falling
     - input delay 10 ns
     - input delay 0 ns
     -
   * - ``spi_miso``
     - ``spi_sclk`` rising
     - output delay 10 ns
     - output delay 0 ns
     - 5 pF
   * - ``host_irq``, ``host_pps``
     - ``fe_clk`` rising
     - output delay 12.2 ns
     - output delay 0 ns
     - 5 pF
   * - ``test_done``, ``test_fail``
     - ``core_clk`` rising
     - valid within four cycles
     - 0 ns
     - 5 pF
   * - ``test_si``
     - ``core_clk`` rising
     - input delay 2.0 ns
     - input delay 0 ns
     -
   * - ``core_rst_n``
     - none, asynchronous
     - low for at least 100 ns
     -
     -

The RF chip changes its samples at most 12 ns after the rising edge of
``fe_clk`` at its own pins. With the board's share, the constraints take the
samples as changing between 2.0 ns and 15.9 ns after the rising edge at the
chip's pin, which leaves 7.78 ns for the input pad and capture. The gain code
is driven into 10 pF through 30 mA pads and is valid at the pin 15.9 ns before
the next rising edge of ``fe_clk``, that is at most 8.5 ns after the edge
that launches it.

The SPI host works in mode 0 at up to 20 MHz. It changes ``spi_cs_n`` and
``spi_mosi`` after the falling edge of ``spi_sclk``, at most 10 ns after it,
and the chip samples them at the rising edge. ``spi_miso`` changes after the
falling edge and is valid 10 ns before the next rising edge, where the host
samples it. The frame rules (``spi_cs_n`` low 25 ns before the first rising
edge, high for at least 100 ns between frames) are in :doc:`interface`.

``host_irq`` and ``host_pps`` are registered on ``fe_clk`` at their pads and
are valid 12.2 ns before the next rising edge of ``fe_clk``. ``test_done`` and
``test_fail`` change once per chip reset and are timed over four ``core_clk``
cycles.

Bring-up
========

1. Hold ``core_rst_n`` low for at least 100 ns with both clocks running, and
   release it.
2. Read ``ID`` (0x49424331) to check the SPI link.
3. Set ``CAP_RST`` of both bands and wait 13 us, so that capture stops at the
   block end. Write the code, gain and AGC registers of each band, then clear
   ``CAP_RST``.
4. For each channel, write its five context words and its two filter state
   words while it is disabled, then set its ``ENABLE`` bit. The channel takes
   part from the next block start, which ``EN_EFF`` shows.
5. Enable the interrupts needed in ``IRQ_EN``, and ``PPS_EN`` if the pulse per
   second is used.

The reference model in ``model/`` builds consistent code-state words
(``model.codes.make_w2``) and computes every result record from the samples,
which the host software can use to check a port of its own.

Result records
==============

Each enabled channel writes a record of six words when its code epoch ends.
Reading word R0 of a record takes a snapshot of all six, which are from one
epoch. The epoch count in R4 tells whether the record is new. ``VALID`` shows
which channels have written a record since the last tracking reset, and
``LOCK`` which are in phase lock.

Power
=====

``make power`` measures the power of the two workloads of the plan
(:doc:`plan`, Workloads) at the typical corner, from a simulation of the final
netlist over a steady-state window of 12 blocks (150.0 us) of each workload,
with the activity of every pin and the extracted parasitics of the final
database. The power virus toggles every bit of the broadcast word in every
cycle and runs all 32 channels at the highest rates and the shortest code.
The tracking run tracks 32 channels on noise-like samples. The standard-cell
power of the virus is to be at least 1.3 times that of the tracking run.

``make ir`` solves the static drop of VDD and VSS at 1.25 times the virus power
of the cells and macros, and at the tracking power, with each rail fed only
from its six core pads at the pads' core-side rail pins and every layer at the
technology LEF's resistance. The limit is 24 mV (2% of 1.2 V), which is
19.2 mV at the virus power itself. The pads' own current is left out, and the
I/O rails are not analysed. Sign-off's power and IR checks run as well, on the
activity of the bench's ``test=virus`` run. The figures are in Results.

Test
====

The test pins set the mode. Scan alternates shift with capture cycles.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``test_se``
     - ``test_bist``
     - ``core_clk``
   * - func
     - 0
     - 0
     - 0
     - 133 MHz
   * - shift
     - 1
     - 1
     - 0
     - 20 MHz at most
   * - capture (scan)
     - 1
     - 0
     - 0
     - 20 MHz at most
   * - bist
     - 0
     - 0
     - 1
     - 133 MHz

``test_bist`` is ignored while ``test_mode`` is 1. Outside shift mode
``test_so[3:0]`` are held low. The shift-mode constraints (``shift.sdc``)
time shift and capture alike on the 50 ns ``core_clk``, with ``test_se``
left free, so capture between the former clock domains is timed too, setup
and hold. Capture runs at the shift period, not at speed.

Scan
----

Scan uses four chains from ``test_si[3:0]`` to ``test_so[3:0]``, stitched
by placement and balanced to within one flip-flop. They hold all 8,959 scan
flip-flops and three lockup latches, one at each change of former clock domain
or clock edge along a chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flip-flops
     - Lockup latches
     - Shift cycles, ``test_si`` to ``test_so``
     - First flip-flop
     - Last flip-flop
   * - 0
     - 2,240
     - 2
     - 2,239
     - ``spi_miso_core``
     - ``u_core.u_band_l1.g_lane[1].u_lane.acc[52]``
   * - 1
     - 2,240
     - 0
     - 2,240
     - ``u_core.u_band_l1.g_lane[1].u_lane.acc[55]``
     - ``u_core.block_count[54]``
   * - 2
     - 2,240
     - 0
     - 2,240
     - ``u_core.block_count[55]``
     - ``u_core.u_band_l5.g_lane[0].u_lane.rate_fc[18]``
   * - 3
     - 2,239
     - 1
     - 2,239
     - ``u_core.u_band_l5.g_lane[0].u_lane.held_fc[17]``
     - ``u_core.u_band_l5.buf_din[11]``

The first flip-flop of chain 0 takes the falling edge of ``core_clk``, so a
bit reaches ``test_so[0]`` one cycle sooner than the flip-flop count gives.
The order of the flip-flops along each chain is that of the scan inputs in
the final netlist (``6_final.v``). The tester runs scan as follows:

1. With ``core_clk`` stopped low, set ``test_mode`` 1, ``test_se`` 1 and
   ``test_bist`` 0, and hold ``fe_clk`` and ``spi_sclk`` low.
2. Pulse ``core_rst_n`` low for at least 100 ns to bring every register to its
   reset value, and release it while ``core_clk`` is still stopped, since its
   removal is not timed in scan. It stays high from then on, because in test
   mode it clears every register directly.
3. Shift at up to 20 MHz. ``test_si[3:0]`` and ``test_se`` change within 10 ns
   after the rising edge of ``core_clk``, and ``test_so[3:0]`` are strobed in
   the last 10 ns of the cycle, before the next rising edge.
4. For capture, set ``test_se`` 0 for one cycle at the same period, then
   set it back to 1 and shift the response out while the next pattern goes
   in.

A pattern load takes as many cycles as the longest chain, 2,240 cycles or
112.0 us at 20 MHz (50 ns a cycle), and the unload of one pattern overlaps the
load of the next.

Memory BIST
-----------

``mbist_ctrl`` runs March C- on all eight macros at once, each through its
own collar, and the macros' contents are lost.

1. Set ``test_mode`` 0, ``test_se`` 0 and ``test_bist`` 1, with ``core_clk``
   at up to 133 MHz and ``fe_clk`` running.
2. Hold ``core_rst_n`` low for at least 100 ns and release it.
3. The BIST starts on its own in the first ``core_clk`` cycle after the
   synchronized release in which ``test_bist`` is seen high. It runs once per
   chip reset, so raising ``test_bist`` after the release also starts it, and
   a second run needs a chip reset.
4. ``test_done`` rises when every collar has finished, and ``test_fail`` is
   then high if any read missed. Both hold until the next chip reset, whatever
   ``test_bist`` does.
5. To find the failing macro, read ``BIST_STATUS`` (0x0006) over SPI, which works
   in bist mode. Bits 7:0 are the fail bits of the macros (0 L1 sample buffer,
   1 and 2 L1 context macros, 3 L1 filter RAM, 4 to 7 the same for L5) and bit
   8 is done. ``BIST_DONE`` in ``STATUS`` can raise ``host_irq``. Context and
   filter accesses are refused while ``test_bist`` is 1.
6. Set ``test_bist`` 0 and reset the chip before functional use.

March C- makes ten accesses to every word, and the largest macros (the sample
buffers and filter RAMs) have 256 words, so a run takes 2,560 cycles of
accesses. ``test_done`` rises 2,568 ``core_clk`` cycles after the release of
``core_rst_n``, 19.3 us at 133 MHz. This count is from the log of the bench's
``test=bist`` run on the final netlist in sign-off (gate level), and the RTL
bench gives the same.

Results
=======

The figures below are those of release 1.3, run AX: the layout and sign-off
of commit f817c97, with antenna diodes at the macro pins
(``runs/26-macro-diodes.rst``, ``runs/27-repair-diodes.rst``). The test
procedures above were checked on run K5 (``runs/16-test-handoff.rst``), whose
chains, BIST and reset behaviour run AX repeats.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Made by
   * - Power of the virus workload
     - 39.42 mW: cells 34.82 mW, macros 4.46 mW, pads 0.14 mW
     - ``make power``, gate-level activity, typical corner
   * - Power of the tracking workload
     - 35.29 mW: cells 31.63 mW, macros 3.46 mW, pads 0.21 mW
     - ``make power``
   * - Virus against tracking, standard cells
     - 1.101 (at least 1.3, not met)
     - ``make power``
   * - Static IR drop at 1.25 times the virus power
     - 2.39 mV VDD, 2.35 mV VSS (at most 24 mV)
     - ``make ir``
   * - Static IR drop at the tracking power
     - 1.77 mV VDD, 1.77 mV VSS
     - ``make ir``
   * - Static IR drop at 1.625 times the tracking power (1.25 times the
       virus power that the specification assumes)
     - 2.88 mV VDD, 2.88 mV VSS, an estimate
     - ``make ir``
   * - Sign-off's power and IR checks
     - 17.46 mW, 2.70 mV VDD and 2.51 mV VSS, both pass
     - sign-off, bench run ``test=virus``, typical corner
   * - Setup, every mode, slow corner
     - met, worst register endpoint 0.094 ns, gain outputs 0.193 ns, code
       loop 0.843 ns (``report_checks`` on the extracted routes)
     - sign-off
   * - Hold, every mode and corner
     - met, worst 0.050 ns
     - sign-off
   * - Clock slew and port skew
     - met; slew 127.7 ps, ``core_clk`` port skew 0.181 ns (at most 0.5)
     - sign-off
   * - Memory BIST on the final netlist
     - every macro passes, ``test_done`` after 2,568 cycles
     - sign-off's netlist run of the bench
   * - Scan shift on the final netlist
     - all four chains, 0 mismatches and 0 unknown bits
     - ``make scan-sim``
   * - Outputs after reset
     - 651 samples from 100 ns, none unknown
     - ``make x-sim``
   * - DRC and LVS
     - both clean
     - sign-off
   * - Antenna ratios with the macros' own layout, TopMetal2 wide-line space
     - none over 1.1 times the limit, four gates at 200.1 and 200.3 against
       200; no TM2.bR space
     - ``make check-antennas-gds``, ``make check-wide-space``

Open items
----------

``signoff/pending`` holds these rows, and the chip is not signed off.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Standing
   * - Power ratio (``power_ratio``)
     - 1.101, run AX
     - Clock power is most of both workloads, since both clock all 32
       channels for the same cycles. Ideal clock gating would give at most
       1.135 (``make power-gating``).
   * - Routing check, wires above Metal5 (``ibague_corr:routing:top_layer``)
     - 36 port nets counted above Metal5
     - The check counts the ports' terminals on the bond pads' TopMetal2,
       where the bond wires land, as signal wiring. ``make
       check-routing-layers`` finds no signal or clock wire or via above
       Metal5.
   * - Lane register pairs (``lane_pair_skew``)
     - On the final layout with extracted parasitics, ``dump_fk`` up to
       0.379 ns from ``fk_next`` (L1 lane 0) and ``pk`` up to 0.228 ns from
       ``code_4`` (L5 lane 1), against 50 ps, with two pairs of eight within
       it at both corners
     - Setup and hold of these bits are met at sign-off.
   * - Mutants (``mutant_gain_copy``, ``mutant_bist_element``)
     - 28 of 30 mutants caught in run AX, as in run AR
     - One survivor takes ``GAINS`` one cycle later into the copy that only
       the loop filter reads. The other changes the element register of the
       L5 filter RAM's BIST collar after the collar is done. No port can show
       either.

The test hand-off leaves these open as well:

* The flow stitches and checks the scan chains but makes no test patterns
  and no fault coverage. ``make scan-sim`` checks shifting only, not capture.
  The pattern set is to be generated from ``6_final.v`` with the chains and
  modes of Test.
* The IR analysis leaves out the pads' own current and the I/O rails, and the
  3.3 V power of the pad drivers into the board loads is not estimated.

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

In run AX the views come to the following sizes.

.. list-table::
   :header-rows: 1

   * - View
     - Size
     - Read back
   * - Abstract
     - 300 kB
     - 40 pins, 36 ports of ``ibague_corr.v`` and 40 of ``ibague_corr_pg.v``
   * - Netlists
     - 9.6 MB, 16.6 MB
     - linked in OpenROAD and OpenSTA
   * - Timing model, each corner
     - 26 kB
     - 48 pins (buses and their bits), 54 arc sets
   * - SPEF, each corner
     - 77 MB
     - 64,961 nets, none unannotated
   * - SDC, each mode
     - 11 kB
     - 3 clocks in func and bist, 1 in shift
