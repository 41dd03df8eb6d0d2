==============================================
Run AT: lane gates moved on the routed database
==============================================

Run AR (``make signoff`` of 839624c) failed sign-off's ``clocks`` check on
the ``core_clk`` port skew in func and bist, 0.571 ns against 0.5 ns, at
``u_core.u_band_l1.dump_fc[44]``, the head of scan chain 1. Run AT adds a gate
stage (``flow/eco_gates.tcl``, commit 7847a8f) after the repair rounds and
takes run AR's build up to it: ``make signoff`` of 6420c8a ran in a clone
whose ``build/`` held a copy of run AR's stages, so only the gate stage, the
final stage, the GDS, the sign-off and the checks after it ran. The stages
before it are those of run AR, and a clean ``make signoff`` repeats them
exactly at the pinned thread counts.

Cause
=====

The register is clocked behind the dump gate of L1 lane 1, not of lane 0 as
the clock tree stage's report suggested. From the clock tree step on, that
gate's clock pin hangs on ``clknet_leaf_7_core_clk_core``, whose driver stands
550 um from the gate. The step judges its moves on placement parasitics, and
its report gave ``dump_fk`` of this lane 0.053 ns after ``fk_next``. On the
extracted routes of run AR the wire takes 0.18 ns and slows the gate's edge,
so the lane's dump registers came 0.564 ns after ``fk_next`` on average, and
``dump_fc[44]`` 0.599 ns after the mean ``core_clk`` register (sign-off:
0.571 ns). The other gates of the lane pairs were off by 0.05 to 0.35 ns on
the extracted routes.

Lines from the stage's first round on run AR's routes::

    u_core.u_band_l1.g_lane\[1\].u_lane: dump_fk +0.564 ns from fk_next (spread 0.026 and 0.050 ns)
    port registers, arrival less the mean of their clock's registers (ns)
      +0.599  u_pad_core_clk.u_cell        u_core.u_band_l1.dump_fc\[44\]$_DFF_PN0_  (u_core.u_band_l1.g_lane\[1\].u_lane.u_gate_dump.u_cell)

Fix
===

The gate stage measures each lane pair on the extracted routes and moves the
clock pin of the ``pk`` gate and of the dump gate to the tree net, or to a
``sg13g2_buf_8`` of its own next to the gate fed from a tree net up to 400 um
away, whose arrival brings the gate's registers to the mean of ``code_4`` or
``fk_next``. The estimate counts 0.3 ns a millimetre of wire and 0.17 ns for
the buffer, corrected by what the gate's present net gives. Nets that drive
only buffers, gates and clock muxes, and the leaves of the gate tree, are
taken, so no free register's arrival changes. Two rounds run, each on the
extracted routes of the round before:

* First round: both L1 dump gates on buffers of their own from the first-level
  net ``clknet_1_0_0_core_clk_core``, the ``pk`` gate of L1 lane 0 on a nearer
  leaf, and the four L5 gates on other leaves (three on buffers of their own).
* Second round: the buffer of the L1 lane 1 dump gate, now 0.314 ns early,
  moves to ``clknet_leaf_21_core_clk_core``, and one L5 buffer to another leaf.

The registers below the moved gates then capture 0.3 to 0.5 ns earlier, and
on the extracted routes of the second round setup fell 0.05 ns short at one
endpoint and hold at 0.07 ns. The timing round made 21 hold cells on the
failing setup paths faster, one step at a time while hold kept 0.05 ns, and
added 91 hold buffers. Each round's detailed route ended with no violation
and no antenna violation.

Results
=======

Port registers of ``core_clk`` (func, slow corner) and lane pairs on the final
layout, largest difference by bit from ``make clock-report`` with the
extracted parasitics (ns, slow/fast):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run AR
     - Run AT
   * - ``core_clk`` port skew, func and bist (sign-off, at most 0.5)
     - 0.571, fails
     - 0.195, met
   * - L1 lane 0, ``pk`` against ``code_4``
     - 0.208/0.091
     - 0.194/0.085
   * - L1 lane 0, ``dump_fk`` against ``fk_next``
     - 0.383/0.178
     - 0.066/0.051
   * - L1 lane 1, ``pk``
     - 0.068/0.017
     - 0.069/0.018
   * - L1 lane 1, ``dump_fk``
     - 0.551/0.436
     - 0.196/0.097
   * - L5 lane 0, ``pk``
     - 0.106/0.013
     - 0.071/0.021
   * - L5 lane 0, ``dump_fk``
     - 0.119/0.033
     - 0.097/0.045
   * - L5 lane 1, ``pk``
     - 0.146/0.121
     - 0.211/0.178
   * - L5 lane 1, ``dump_fk``
     - 0.093/0.072
     - 0.058/0.086

The worst pair falls from 0.551 to 0.211 ns at the slow corner, within the
0.354 ns of release 1.2, but no pair is within 50 ps at both corners, against
at least two that release 1.2 gave at the clock tree stage. Run AQ's final
layout, measured the same way, has a worst pair of 0.531 ns (``pk`` of L5
lane 0) and no pair within 50 ps at either corner. On placement
parasitics the same final layout has three pairs within 50 ps at both corners
and a worst pair of 0.364 ns (``pk`` of L5 lane 1), so the two kinds of
parasitics disagree by up to 0.15 ns on these branches. The stage lines up the
mean of each pair, to 0.02 to 0.17 ns at the slow corner, and leaves the
spread of a pair's bits over the leaves of the two subtrees (up to 0.10 ns),
and the one ``code_4`` bit of L5 lane 1 on a branch buffer. The row
``lane_pair_skew`` stays open.

Whole sign-off of run AT, with ``--record``::

  PASS  bench        15 of 15 items passed, 100 s
  PASS  antenna      1 of 1 items passed, 113 s
  PASS  electrical   28 of 28 items passed, 192 s
  PASS  slack        60 of 60 items passed, 215 s
  PASS  clocks       27 of 27 items passed, 316 s
  PASS  gatesim      20 of 20 items passed, 432 s
  OPEN  routing      5 of 6 items passed, 761 s
  PASS  lvs          27 of 27 items passed, 1626 s
  PASS  drc          3 of 3 items passed, 5270 s
  SIGNOFF OPEN ibague_corr (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The only open item is the routing check's ``top_layer``, the ``tool:`` row.
The ``core_clk`` port skew is 0.195 ns in func and bist at the slow corner,
at ``dump_fc[44]`` (run AQ: 0.222 ns), and 0.130 to 0.152 ns at the other
corners. Setup is met in every mode, the worst register endpoint being
``dump_il[29]`` of L1 at 0.062 ns, below a moved gate, the code loop 0.998 ns
and the gain outputs 0.241 ns; hold is met with 0.050 ns. The 22 tap and ECO
clock buffers draw 0.30 mW in both workloads, and the tracking run's
standard cells 31.58 mW (at most 33.07 mW).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run AR
     - Run AT
   * - Setup, worst register endpoint, code loop, gain outputs (ns)
     - 0.161, 1.101, 0.268
     - 0.062, 0.998, 0.241
   * - Hold (ns)
     - 0.050
     - 0.050
   * - Clock slew at typical (ps)
     - 133.6
     - 133.9
   * - Placed cells, utilization
     - 64,710, 69.33%
     - 64,806, 69.40%
   * - Standard cells, virus and tracking (mW), ratio
     - 34.74, 31.54, 1.102
     - 34.79, 31.58, 1.101
   * - Static IR drop, virus at 1.25 times (mV)
     - 2.25, 2.33
     - 2.27, 2.33

Not run or not checked
======================

* The clock tree stage and everything before the gate stage were not run
  again, here or in a clean clone. Run AR's clock report at the tree stage
  (placement parasitics) is unchanged by the gate stage.
* The first try of the timing round stopped with an assertion of the timer,
  because it read paths found before a cell swap. The round was fixed to
  collect the cells first, and run by hand with the command of the
  ``Makefile`` on the second round's output; the stage key was then written
  for the committed script, whose clock rounds differ from the ones that ran
  by one unused variable.
* ``make signoff`` of 6420c8a failed two of its own steps: the power ratio
  check (1.101, row ``power_ratio``) and ``make power-classes``, which knew no
  class for the tap buffers. 78a792d counts them as ECO clock buffers, and
  the classes of run AT were made with it on a copy of the build. The scan
  and reset simulations, power, IR, clock report, floorplan and routing-layer
  checks and the views passed.
* A finer move for the three means still 0.15 to 0.2 ns apart, and a per-bit
  move of the pair registers between leaves, were not tried.
