================================================
Placement: the lane accumulate and the settings
================================================

Three placed runs of the flow (synthesis, floorplan, power grid, global
placement, scan stitching, detailed placement) were timed at the slow corner
with the func SDC, 5% OCV and placement parasitics, and hold at the fast
corner with ideal clocks.

.. list-table::
   :header-rows: 1

   * - RTL and flow
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Cells
     - Utilization
   * - defb51f
     - -1.759
     - -302.0
     - -0.288
     - 58,154
     - 63.0%
   * - 97325d7
     - -1.218
     - -107.3
     - -0.289
     - not kept
     - not kept
   * - beb9b30
     - -0.562
     - -62.7
     - -0.288
     - 55,060
     - 64.3%

At defb51f every one of the ten worst paths sat in one lane, from the carrier
sector register through the wipe-off, the replica products, the four-sample sum
and the 20-bit accumulate, about 45 levels::

  -1.759  u_band_l5.g_lane[1].u_lane -> u_lane.acc[19]
  -1.649  u_band_l5.g_lane[1].u_lane -> u_band_l5.dump_ql[39]

The four-sample partial sums are now registered, so that the accumulate has a
cycle of its own (5b52cb1). The dump then comes three cycles after the closing
run cycle, the most the plan allows.

At 97325d7 the worst paths ran from the register file's code length through
the code generator of the L5 lanes into the chip window, and from the gain
register through the loop filter's shifts and four-input sums into the rate
registers::

  -1.218  code_len[16] -> u_band_l5.g_lane[0].u_lane.window[4]
  -0.753  u_band_l5.u_loop -> u_band_l5.g_lane[0].u_lane.rate_fc[31]

Each band now registers its static settings beside its lanes, and the loop
filter adds its filter terms one stage after shifting them (beb9b30). The rates
still reach the lane within 16 cycles of the dump, which the RTL assertion on
the rate path checks in every bench run.

At beb9b30 the remaining misses are all adders: the loop filter's carrier
accumulate and DLL difference, the filter sums and the block counter. The path
reports show ripple carries kept by ABC::

  -0.562  u_band_l1.u_loop.c_lane[0] -> u_band_l1.u_loop.d_acc_c[31]
  -0.434  u_band_l1.u_loop.e_fk_terms[2] -> u_band_l1.g_lane[0].u_lane.rate_fk[31]

The next run maps adders as prefix trees in synthesis.

Hold is reported with ideal clocks. Its worst paths end at the SRAM input
pins, which the planned clock advance of the macros is to cover at clock tree
synthesis. Global routing, the clock tree and parasitics from extraction were
not run.
