===========
Clock trees
===========

The first tree was built with the tree builder's settings alone (leaves of
eight, 120 um between buffers) on the placed database of c47f75c. Its
``core_clk`` insertion delay reached 4.19 ns, with 2.64 ns of skew::

  core_clk  1.54  network latency u_core.u_band_l5.u_ctx.g_ram[1].u_ram/A_CLK
            4.19  network latency u_core.u_band_l1.dump_ql[31]$_DFF_PN0_/CLK

The free registers sat at about 3.0 ns and the registers behind the lane and
loop-filter clock gates at 3.5 to 4.2 ns. Each gate costs about 0.65 ns (the
gate cell, ``sg13g2_slgcp_1``, drives its whole subtree's root wire) and the
lanes have two levels of gates. The tree builder's own latency balancing ran
and inserted nothing (``CTS-0036 inserted 0 delay buffers``), with and without
propagated clocks set before it.

Three changes followed, each judged on the clock arrivals of every register:

.. list-table::
   :header-rows: 1

   * - Change
     - core_clk leaves (ns)
     - fe_clk leaves (ns)
     - Delay cells
   * - tree builder alone, 120 um
     - 1.8 to 4.2
     - 2.2 to 3.1
     - 0
   * - 200 um between buffers
     - 1.8 to 3.9
     - 2.2 to 2.8
     - 0
   * - delay cells ahead of early leaves, three passes
     - 3.5 to 4.0
     - 2.5 to 2.8
     - 3,644
   * - roots next to the pads, output leaves left early
     - 3.3 to 3.6
     - 2.0 to 2.4
     - 4,133

The balancing script (``flow/clock_balance.tcl``) measures each leaf after the
tree is built and puts delay cells (``sg13g2_dlygate4sd3_1``, then
``sd1_1``, then ``buf_2``) ahead of it until it meets the latest leaf of its
clock. The SRAM clock pins come out of the tree builder on a branch of their
own (a run-time copy of their Liberty gives each a 0.8 ns
``max_clock_tree_path``) and are brought to the latest leaf less 0.8 ns.
Leaves behind an inverter (the falling-edge ``spi_miso`` register) are a group
of their own: counted with the rest, their 28 ns arrival once pulled every
``spi_sclk`` leaf there.

The ``fe_clk`` pad paths were the reason for the last change. The gain outputs
have 24.414 - 15.9 - 0.733 = 7.78 ns for the clock insertion, the register
and a 30 mA pad into 10 pF, which alone takes 4.7 ns. With the registers far
from their pads and the full tree ahead of them they missed by 0.2 to 1.3 ns.
The gain code now leaves from a register copy that drives only its pad
(``gain_pad``), detailed placement puts every port register next to its pad,
and the clock roots stand next to their pads and muxes.

Open points: the delay cells add about 4,100 cells, and a lower latency would
need fewer clock-gate levels in the lanes. A leaf driven by a clock gate
without a tree buffer was not balanced at commit 6a4b585; the script now
balances it ahead of the gate.
