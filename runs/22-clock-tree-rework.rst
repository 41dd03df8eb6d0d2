=====================================
Clock tree with one level of gates
=====================================

Release 1.1 balanced its clock tree with 1,326 delay cells and 619 dummy
loads, because the registers behind the lanes' and loop filters' second level
of gates came out up to 1.4 ns later than the free registers
(``runs/21-clock-tree-baseline.rst``). These runs rebuild the tree on the RTL
of 70c4c45, in which every register group of a lane or loop filter has one
gate clocked by the free clock. All figures are at the slow corner with
placement parasitics at the clock tree stage, unless a line says otherwise.

The tree builder alone
======================

Run AA put release 1.1's balancing on the new RTL. The target of the
``core_clk`` leaves fell from 3.73 to 3.44 ns, but the balancing still added
951 delay cells (83 ``dlygate4sd3``, 216 ``dlygate4sd1``, 648 ``buf_2``)::

  tree target of u_pad_core_clk.u_cell at 3.438 ns
  83 sg13g2_dlygate4sd3_1 added in 83 chains
  179 sg13g2_dlygate4sd1_1 added in 139 chains
  372 sg13g2_buf_2 added in 304 chains

Run AB left out the balancing and the dummy loads
(``-dont_use_dummy_load``). The free registers came out at 2.03 to 2.34 ns
and the SRAM clock pins at 1.85 to 1.99 ns, but the gates all sit on the
tree builder's macro tree at 1.8 to 2.0 ns, so the registers behind them
came out at 2.27 to 3.38 ns, late by as much as each gate's subtree adds:

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Subtree (ns)
   * - ``u_seq.u_gate_enable``, ``u_gate_gains``
     - 16, 20
     - 0.50 to 0.54
   * - lane group gates (``u_gate_phase``, ``u_gate_code``, ...)
     - 37 to 98
     - 0.61 to 0.84
   * - lane dump gates, band settings gates
     - 182 to 189
     - 0.92 to 0.99
   * - lane gates (``u_clock_gate``)
     - 211
     - 1.03 to 1.12
   * - loop filter gates (``u_gate``, ``wake``)
     - 674
     - 1.39 to 1.40

Placing each gate at the centre of its registers (``flow/detail.tcl``) moved
these subtrees by 0.05 ns at most, since a lane's registers span the core's
width.

Gates reached early
===================

Each gate's clock pin was then moved to a tree net that reaches it as far
ahead of the latest free register as its subtree adds (``reach_early`` in
``flow/clock_balance.tcl``). The first trials took any free tree net within
300 to 400 um, and the free registers came out up to 0.27 ns later, since a
gate's branch loads the nets above them. Taking only nets with no free
register below, and nets above free registers only when they drive tree cells
alone within 120 um, left the free registers where they were. A pass is undone
when it leaves the gates further from their targets, since each move also
loads the net that it goes to: the first pass brought the total error of the
87 gates and SRAM groups from 10.39 to 9.36 ns and the second back to 10.47.

The lane gates need about 1.1 ns, more than the nets near them give. One
``dlygate4sd1`` ahead of the free registers' own tree (0.30 ns) lets them reach
it. A ``dlygate4sd3`` there (0.70 ns) left most gates too early, with no later
net near them.

In each lane, ``pk`` takes ``code_4`` bit for bit and closes the code loop, and
the band's dump register takes ``fk_next``. ``code_4`` and ``fk_next`` sit
behind the lane gate, ``pk`` and the dump registers behind gates of their own.
``align_lane_pairs`` moves those two gates once more so that the mean arrivals
meet. Before it, ``pk`` came 0.05 to 0.25 ns from ``code_4``::

  u_core.u_band_l1.g_lane\[0\].u_lane: pk -0.245 ns from code_4, gate moved to a net -0.030 ns from the wanted time
  ...
  u_core.u_band_l1.g_lane\[0\].u_lane: pk +0.033 ns from code_4, gate left

Result at the clock tree stage
==============================

Run AD is ``flow/cts.tcl`` of bd08918 on the placed database of 70c4c45
(``make clock-report`` on ``4_cts.odb``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run Z)
     - Run AD
   * - gate levels in lanes and loop filters
     - 2
     - 1
   * - ``core_clk`` free registers (ns)
     - 3.61 to 3.84
     - 2.33 to 2.65
   * - ``core_clk`` gated registers (ns)
     - 3.50 to 3.89
     - 2.36 to 2.98
   * - SRAM clock pins, ``core_clk`` (ns)
     - 2.81 to 2.93
     - 1.89 to 2.04
   * - ``fe_clk`` registers (ns)
     - 2.17 to 2.55
     - 2.13 to 2.42
   * - delay cells in the tree
     - 1,326
     - 1
   * - dummy loads
     - 619
     - 0
   * - clones of gates
     - 0
     - 0
   * - ``pk`` - ``code_4``, by bit, slow and fast (ns)
     - up to 0.121 and 0.050
     - up to 0.086 and 0.139
   * - dump - ``fk_next``, by bit, slow and fast (ns)
     - up to 0.096 and 0.042
     - up to 0.101 and 0.060
   * - setup after the tree stage's repair, func (ns)
     - -0.13, TNS -0.40
     - -0.32, TNS -1.51
   * - setup at global route (ns)
     - -0.41, TNS -4.53
     - -0.77, TNS -19.38

The latest lane leaf is ``g_lane[1].u_lane.valid_b`` of L1 at 2.98 ns, four
buffer stages behind its lane gate, which the tree reaches at 1.95 ns. The
gate enable slack and the lane pairs of each corner are in the clock report.
Run AE (the same tree without the delay cell at the top of the free tree) gave
-0.81 ns and TNS -16.32 ns at global route, no better.

At global route the worst paths are the code loops of the L1 lanes (``run``
and ``pk`` to ``code_4`` and ``advance``, -0.42 to -1.00 ns) and the band's
gain settings into the loop filter's result registers (-0.42 ns, the gains
gate reached 0.3 ns later than the result gate).

ECO
===

The ECO's old skew edit made a balance delay cell faster ahead of a late
launch. In run AD's first ECO round it found the one cell ahead of the free
registers' tree and made it a buffer, which moved every free register 0.2 ns
earlier against the gates: the total slack of all modes fell from -6.8 to
-26 ns. That cell is now left alone. The new edit moves a late launch to an
earlier leaf below the same gate, or sizes up its leaf buffer; tried on run
AD's global routes it took TNS from -19.3 to -15.8 ns with one move and 19
sized leaves.
