====================================================
Clock leaves near their registers, ECO in two rounds
====================================================

Run J2 missed sign-off on the ``fe_clk`` tree: in scan shift the capture reset
synchronizers of the L5 band were clocked 2.3 ns after the mean of the port
registers, and the hold delay cells that the ECO then put on the scan capture
path from ``PPS_PERIOD`` broke that crossing's bound in func by 0.662 ns. Runs
K to K4 take the flow of run J again from the clock tree, with the changes
below. The RTL is that of 5b9d3ea throughout.

Leaves of unclustered trees
---------------------------

The clock path of run J2 to the L5 synchronizer crossed the two inner context
macros three times. Its leaf, ``clkbuf_5_19__f_u_core.fe_clk_root_regs``,
drove six registers spread over 1.2 mm, three on the west edge and three at
the pulse-per-second counter on the east side::

  clkbuf_5_19__f_u_core.fe_clk_root_regs @(1121,1224)
     u_core.u_band_l5.u_capture.u_cap_rst_sync.meta   @(375,1273)
     u_core.u_irq.u_irq_sync.meta                     @(1543,1160)
     u_core.u_pps.count[0]                            @(1595,1149)

The tree builder clusters the sinks of a net only above 200 of them
(``Leaf buffers 0`` for ``fe_clk``, the register file's settings and the
``spi_sclk`` tree), and below that its last level takes an equal share of the
registers, six each for ``fe_clk``, wherever they lie. Of 3,652 clock nets,
183 spanned more than 300 um, and the routes round the macros made such nets
slow, so the ECO strung repeaters into them. The clock tree stage now moves
each register of an unclustered tree to the nearest leaf of the same tree
with room under the fanout limit, nearest pairs first, and removes leaves
left without loads: 2,314 registers moved and 57 leaves went. Over the
``fe_clk`` and settings trees the leaf nets' half perimeter fell from 34.1 to
25.6 mm, and the longest from 1,344 to 994 um.

ECO changes
-----------

Run K kept the ECO of run J2 but sized a slow net's tree buffer up to
``sg13g2_buf_16`` before adding a buffer. The ECO then found 48 slow clock
pins where run J had 71, and added 43 clock buffers. Its sign-off (timing
checks, then the whole run)::

  FAIL  electrical   capacitance 320.2 fF (at most 300) at u_core.u_band_l1.g_lane[1].u_lane.acc[52]/Q
  OPEN  slack        setup -0.178 ns, u_core.u_band_l5.set_gains[9] to u_loop.g_slot[1].fc[31], 8 endpoints
  OPEN  clocks       port_skew/func/fe_clk: 0.806 ns (at most 0.732), u_band_l5.u_capture.sample[2] at 3.462, mean 2.656

Port skew in shift and the ``PPS_PERIOD`` crossing now met. Three faults of
the ECO were left:

* A net that had taken a buffer was judged again on parasitics that no longer
  matched its loads, and each round put a repeater halfway to the last one.
  Four stood in a row ahead of ``sample[2]``. A net is now judged once after a
  buffer goes in.
* The gain copy ``set_gains`` was clocked 3.76 ns after the edge, through three
  delay cells of the tree balance, against about 2.4 ns at the loop filter
  registers that it feeds. The ECO now makes such a delay cell ahead of a
  failing path's launching register faster, where the setup total improves
  and the registers below it keep their hold margin.
* Rerouted nets came out up to 7% over their estimate, so the capacitance
  margin is now 10%.

Run K2 with these changes met setup and port skew, and left hold at -0.014 ns
on two scan inputs, one clock pin at 164 ps, and one output at 312 fF. The ECO
times the nets that it routes again on estimates only, so the ECO stage now
runs twice, the second time on the extracted routes of the first (run K3). The second round found 17 slow clock pins, added 11 buffers and 4
for capacitance, changed 64 cells, and met setup, hold and every electrical
limit::

  PASS  electrical   28 of 28 items passed
  PASS  slack        setup 0, hold 0.0036 ns
  OPEN  clocks       slew/typ: 163.45 ps (at most 150), u_core.trk_rst[0]/CLK; 1 of 8962 pins over

That pin is 650 um from its leaf buffer. The second round sized the leaf up to
``sg13g2_buf_16``, whose own edge fell from 0.09 to 0.03 ns, but the wire makes
the rest, and the resizer's estimate of the changed net then read the pin as
mended. A tree buffer is now sized up only where the wire adds less than
0.05 ns to its edge, and gets a repeater otherwise (run K4).

Run K4 is the flow of 2806a17. Its second round added 12 clock buffers and
sized one tree buffer up, and ``trk_rst[0]`` got a repeater. Sign-off's timing
checks::

  PASS  electrical   28 of 28 items passed
  PASS  clocks       every clock pin within 150 ps, port skew met in every mode
  OPEN  slack        setup met; hold -0.005424 ns (fast), u_core.u_band_l5.ctx_dout[120] to
                     u_core.u_band_l5.set_gains[14]/SCD; 1 of 19077 endpoints miss

Its whole sign-off passed 26 checks, DRC and LVS among them, and missed only
that hold endpoint and the routing check's count of the bond pads' terminals.
The ECO's hold repair had left every endpoint at 0.05 ns or more on its own
view, in which the nets that it routes again are estimated. The second round
now repairs hold with 0.1 ns of margin, and the first round keeps 0.05 ns, so
that it stays as it was (run K5, e14d18b). The second round put in the same
12 clock buffers, and 561 hold buffers where that of run K4 had put 9, for
0.8% more cell area (63,514 placed cells). Sign-off's timing checks pass::

  PASS  electrical   28 of 28 items passed
  PASS  clocks       27 of 27 items passed
  PASS  slack        setup 0, hold 0.004013 ns (the slack check failed only on its
                     pending row, since removed)

The whole sign-off of run K5 (``signoff run signoff/ibague_corr.toml --record``,
figures in ``runs/signoff.csv``) passes 28 checks and leaves one open::

  OPEN  routing      5 of 6 items passed
    fail top_layer: 36 nets above Metal5: core_clk on TopMetal2 at 80.000 1495.000 um, ...
  PASS  drc          3 of 3 items passed
  SIGNOFF OPEN ibague_corr (not signed off): 28 passed; open: routing

The 36 nets are the ports, whose terminals lie on the bond pads' TopMetal2
where the bond wires land. ``make check-routing-layers`` finds no signal or
clock wire or via above Metal5 in the 63,113 routed nets. The scan shift of
every chain (``make scan-sim``) and the outputs after reset (``make x-sim``)
pass on the final database of run K5, the bench and BIST pass on its netlist
(sign-off's gatesim), and ``make power ir`` gives a ratio of 1.312 (virus 50.812 mW,
tracking 38.741 mW of cells) and 22.44 mV VDD, 9.46 mV VSS at 1.25 times the
virus power.

The scan shift of every chain (``make scan-sim``: 2,239 or 2,240 shift cycles
a chain, no mismatch), the outputs after reset (``make x-sim``) and the
routing layers (``make check-routing-layers``, 62,553 nets, none above Metal5)
pass on the final database of run K4. Its power and static IR drop (``make
power ir``)::

             virus mW   tracking mW   ratio
  run J2       51.043        38.917   1.312
  run K4       50.759        38.708   1.311

  virus_x1.25   VDD  22.44 mV at (423.6, 1594.8) um, _48150_
  virus_x1.25   VSS   9.45 mV

The worst VDD drop lies on one Metal1 rail at the west edge of the north half,
at the same cells as in runs J and J2, since the tree and the ECO leave them
in place. In the map of run J2 its neighbouring rails read 3 to 5 mV, and its voltage steps by
15 mV at the TopMetal1 strap at x = 450 um, whose via stack reaches that rail
as it reaches the others. The cause was not found.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run J2
     - Run K
     - Run K2
     - Run K3
     - Run K4
     - Run K5
   * - Setup WNS, func and bist
     - -0.662 ns, 27 endpoints
     - -0.178 ns, 8 endpoints
     - met
     - met
     - met
     - met
   * - Hold WNS
     - met
     - met
     - -0.014 ns, 2 endpoints
     - met, 0.004 ns
     - -0.005 ns, 1 endpoint (scan input, fast corner)
     - met, 0.004 ns
   * - Port skew
     - 2.30 ns in shift
     - 0.806 ns in func (``fe_clk``)
     - met
     - met
     - met
     - met
   * - Clock pin slew, typical
     - met
     - met
     - 164 ps, 1 pin
     - 163 ps, 1 pin
     - met
     - met
   * - Capacitance
     - met
     - 320 fF, 2 pins
     - 312 fF, 1 pin
     - met
     - met
     - met
   * - Clock buffers put in by the ECO
     - 57
     - 43 and 4 sized up
     - 25 and 4 sized up
     - 25, then 11 and 3 sized up
     - 25, then 12 and 1 sized up
     - as run K4
