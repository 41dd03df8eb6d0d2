=======================
Test hand-off on run K5
=======================

The test floor takes the final netlist of run K5 (flow e14d18b on the RTL of
5b9d3ea) with its four scan chains and its memory BIST. This record gathers
the runs on that netlist that the hand-off rests on. How the tester drives
each mode is in the integration notes (Test), and the figures are collected
there under Results of run K5.

Memory BIST on the final netlist
--------------------------------

Sign-off's netlist run of the bench ran ``test=bist`` on the final netlist at
7.518 ns from four starts (register states from three seeds and all ones). Each
of the four logs reads::

  19408.954 ns: BIST done after 2568 core_clk cycles
  bench: 182 checks, 0 failed
  BENCH PASS
  SIGNOFF netlist

The cycle count runs from the release of ``core_rst_n`` with ``test_bist`` high
to the rise of ``test_done``, and the RTL bench gives the same 2,568. The log
has no line per macro. Each macro's result is shown by the bench's checks that
``test_fail`` is low and that ``BIST_STATUS`` reads 0x100 (done, all eight fail
bits clear) after the run and again 500 ``fe_clk`` cycles later, which print
only when they fail and so count among the 182 that passed::

  check(test_fail === 1'b0, "test_fail high after BIST");
  reg_expect(REG_BIST_STATUS, 32'h100, "BIST_STATUS after BIST");

Scan shift and outputs after reset
----------------------------------

``make scan-sim x-sim`` ran with ``SIM_DB`` on the final database of run K5.
``flow/netlist_sim.py`` traces each chain through the written netlist from its
``test_si`` pad to its ``test_so`` pad, checks the count against the stitch
report, and gives each chain's delay in shift cycles::

  chain 0: 2240 flops, 2 lockup latches, 2239 shift cycles
  chain 1: 2240 flops, 0 lockup latches, 2240 shift cycles
  chain 2: 2240 flops, 0 lockup latches, 2240 shift cycles
  chain 3: 2239 flops, 1 lockup latches, 2239 shift cycles

Icarus then shifts for 2,752 cycles of 50 ns with ``test_mode`` and
``test_se`` high and ``core_rst_n`` high. A new pseudo-random word
(``$random``, seed 1) goes onto ``test_si[3:0]`` 10 ns after each rising edge
of ``core_clk``, and each ``test_so`` is sampled 1 ns before the next rising
edge and compared with the bit that went in its chain's delay earlier::

  chain 0: 2239 shift cycles, 513 bits checked, 0 mismatches, 0 unknown
  chain 1: 2240 shift cycles, 512 bits checked, 0 mismatches, 0 unknown
  chain 2: 2240 shift cycles, 512 bits checked, 0 mismatches, 0 unknown
  chain 3: 2239 shift cycles, 513 bits checked, 0 mismatches, 0 unknown
  SCAN PASS

The reset run holds ``core_rst_n`` low for 200 ns with all three clocks running
in func mode, and checks every control output at each falling edge of
``core_clk`` from 100 ns to 5 us::

  after 5000 ns: host_irq 0 host_pps 0 spi_miso 0 test_done 0 test_fail 0 fe_l1_gain 110 fe_l5_gain 110 test_so 0000
  651 samples from 100 ns, 0 failed
  XSIM PASS

The floorplan check on the placed database of run K5 confirms the chains::

  pass  4 chains of 2240 2240 2240 2239 flops
  pass  8959 of 8959 scan flops on a chain
  pass  3 of 3 lockup latches on a chain

Capture between the former clock domains
----------------------------------------

In shift mode the test clock muxes put every register on the 50 ns
``core_clk``, and ``test_se`` is left free, so that sign-off's shift-mode
timing also covers capture from registers of one former domain into another.
Sign-off's timing table of each corner lists every endpoint with its worst
startpoint. The endpoints below are those whose register and startpoint
register are clocked by different clocks in sign-off's func-mode table, with
the scan data and scan enable pins left out. The worst lines, setup at the
slow corner and hold at the fast corner::

  slack  max  setup  40.948109  u_core.u_pps.count[0]/D                       u_core.pps_period[30]/Q
  slack  max  setup  46.338197  u_core.u_spi.u_ack_sync.meta/D                u_core.ack_toggle/Q
  slack  max  setup  43.089294  u_core.u_band_l1.u_buffer.bist_fail/D         u_core.u_band_l1.u_buffer.a_dout[7]/Q
  slack  max  setup  47.064528  u_core.u_regs.u_req_sync.meta/D               u_core.req_toggle/Q
  slack  min  hold    0.223148  u_core.u_band_l5.u_agc.gain_code[0]/D         u_core.agc_high[31]/Q
  slack  min  hold    0.437303  u_core.u_spi.u_ack_sync.meta/D                u_core.ack_toggle/Q
  slack  min  hold    0.307682  u_core.u_band_l5.u_block_sync.meta[1]/D       u_core.u_band_l5.block_gray[1]/Q
  slack  min  hold    0.207728  u_core.hb_wdata[11]/D                         u_core.req_wdata[11]/Q

The lines are shortened. The cell suffixes (``$_DFF_PN0_`` and the like) and
the fourth column, 0 on every line, are cut.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Setup endpoints
     - Worst setup slack, slow
     - Hold endpoints
     - Worst hold slack, fast
   * - ``core_clk``
     - ``fe_clk``
     - 22
     - 40.948 ns
     - 15
     - 0.223 ns
   * - ``core_clk``
     - ``spi_sclk``
     - 1
     - 46.338 ns
     - 2
     - 0.437 ns
   * - ``fe_clk``
     - ``core_clk``
     - 14
     - 43.089 ns
     - 12
     - 0.308 ns
   * - ``spi_sclk``
     - ``core_clk``
     - 1
     - 47.065 ns
     - 49
     - 0.208 ns

Every such path meets setup and hold at every corner.

Not checked
-----------

* The table holds one startpoint for each endpoint, so a crossing path whose
  endpoint has a worse path from its own domain is not listed. This is why
  ``spi_sclk`` to ``core_clk`` shows 1 setup endpoint against 49 for hold.
  Sign-off times every path, and its worst shift-mode setup slack is 0 ns, on
  the lockup latch behind ``spi_miso_core``.
* ``make scan-sim`` checks shifting only. No capture cycle is simulated, and
  the flow makes no test patterns and no fault coverage.
* The floorplan check fails on run K5 at its rail feed rule, added with the
  grid of 62f4e83 after the run::

    FAIL  rails fed every 50.0 um and within 40.0 um of open ends, 5784 longer VDD rail at y 1685.88 um, 94.8 um from x 354.7 um
