==================================
Prefix adders and the last stages
==================================

The paths left at beb9b30 were all adders, and the path reports showed them as
ripple carries, chains of about 30 NAND gates that ABC had kept from Yosys's
default lowering::

  -0.562  u_band_l1.u_loop.c_lane[0] -> u_band_l1.u_loop.d_acc_c[31]

Synthesis now lowers adders to Han-Carlson prefix trees (``-extra-map``). The
cell area grew from 730,447 to 777,222 um2, so the outline was derived again:
394 rows and a die of 2,210 um.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Worst path
   * - beb9b30 RTL, 6c8db2f flow
     - prefix adders
     - -0.410
     - -38.6
     - loop filter carrier accumulate
   * - 6c8db2f
     - DP shift a stage earlier, DLL saturation a stage later
     - -0.501
     - -20.0
     - block counter enable
   * - 0d1a402
     - block count from a register, three-term filter sums
     - -0.891
     - -26.5
     - L1 code generator, lane 0 to lane 1

Each change removed the paths it aimed at, and the total negative slack fell
from -38.6 to -20.0 ns, but the worst path moves between runs by several
hundred picoseconds with the placement. At 0d1a402 it runs from the code rate
through the code-phase adder whose carry selects the generator step, in the
one-cycle loop of the lane::

  -0.553  u_band_l5.g_lane[1].u_lane.fk[1] -> u_band_l5.g_lane[1].u_lane.s1[10]
  -0.891  u_band_l1.g_lane[0].u_lane.code_len[1] -> u_band_l1.g_lane[1].u_lane.window[4]

The first is again a ripple carry of about 28 NAND3 gates, although the adder
was lowered as a prefix tree, so ABC's area recovery rebuilt it. The second
starts at the band's registered copy of the code length, placed by lane 0 and
read by lane 1.

Each lane now keeps its own registered copy of the code settings, since the
band's single copy sat by lane 0 (f41968f). That removed the path between
the lanes, and WNS came to -0.734 ns (TNS -44.1 ns), with the worst path again
the code-phase adder of one lane, from ``fk[0]`` through about 30 NAND3 gates
to the generator select::

  -0.734  u_band_l1.g_lane[0].u_lane.fk[0] -> u_band_l1.g_lane[0].u_lane.window[2]

ABC's own timing report shows why its area recovery keeps such chains: under
the library's 100k wire-load model it sees a critical path of 170,145 ps,
through unbuffered high-fanout nets, so every shorter path is relaxed towards
it. A delay target in the ABC script (4,500 ps on ``map``, ``upsize`` and
``dnsize``) gave the same netlist, since that target cannot be met either.

ABC now maps with a run-time copy of the library without its wire-load
selection (c47f75c). Its own critical path fell to 14,128 ps, and the placed run
gave WNS -0.601 ns and TNS -41.0 ns, with the worst path still the lane's
code-phase adder into the generator select::

  -0.601  u_band_l1.g_lane[0].u_lane -> u_band_l1.g_lane[0].u_lane.window[4]

Not met: the placed target of -0.38 ns (5% of the period). Next: buffer the
high-fanout nets ahead of ABC, so that its critical path is a real one, and
compute the chip advance from the registered phase a cycle ahead, which takes
the 34-bit adder out of the one-cycle code loop.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Cells
   * - 0d1a402
     - one copy of the code settings per band
     - -0.891
     - -26.5
     - 55,491
   * - f41968f
     - one copy per lane
     - -0.734
     - -44.1
     - 55,290
   * - c47f75c
     - ABC without wire loads
     - -0.601
     - -41.0
     - 55,181

