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
-26 ns. That cell is now left alone (dc47e5e). The new edit moves a late launch
to an earlier net below the same gate, or sizes up its leaf buffer, judged by
the setup total and the 0.05 ns hold margin in every mode. A net that reaches
a gate or macro early is only sized in the clock slew step, never given a
repeater (31 such nets were left at the strongest driver in run AF's first
round, beside 11 slew buffers and 5 sized tree buffers elsewhere).

Run AF: the first release build
===============================

Run AF is ``make signoff`` of dc47e5e in a fresh clone with an empty
``build/`` (184 min to the views). Before its power stage, the clone took the
clock gate model of 29c9b5e: Verilator 5.046 stopped with an internal error
(V3Localize) on the ``always_latch`` model of ``sg13g2_slgcp_1`` in the power
simulation of the one-level netlist, and it builds with the latch written with
its sensitivity list. No stage before the power stage reads that file. Its
ECO still took launches to earlier leaves only: it moved one and sized ten leaf
buffers over its five passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run Z)
     - Run AF
     - Target
   * - gate levels in lanes and loop filters
     - 2
     - 1
     - 1
   * - ``core_clk`` insertion delay, slow corner, clock tree stage
     - 3.89 ns
     - 2.98 ns, SRAMs 1.89 to 2.04 ns
     - at most 3.1 ns
   * - delay cells in the clock tree
     - 1,326
     - 1
     - at most 200
   * - dummy loads
     - 619
     - 0
     - 0
   * - tracking-run standard-cell power, typical corner
     - 35.95 mW
     - 32.86 mW (-8.6%)
     - at most 33.07 mW
   * - setup, slow corner
     - met (0.0095 ns, gain outputs 0.029 ns)
     - -0.510 ns, 14 endpoints, TNS -3.67 ns
     - met, code loop and gain outputs at least at release 1.1's slack
   * - hold
     - 0.055 ns
     - 0.052 ns
     - met
   * - scan-shift port skew
     - met
     - ``spi_miso`` 1.685 ns against 1.5 ns
     - met
   * - DRC, LVS, IR, BIST, scan, equivalence, crossings
     - met
     - met
     - met
   * - virus against tracking power
     - 1.103
     - 1.104 (36.28 against 32.86 mW)
     - 1.3 (listed since release 1.0)
   * - static IR drop, virus x 1.25
     - 2.55 and 2.47 mV
     - 2.28 and 2.33 mV; 2.82 and 2.85 mV at 1.625 times the tracking power
     - 24 mV

The whole sign-off ends SIGNOFF FAIL with 25 checks passed::

  FAIL  slack        58 of 60 items passed
        fail setup/func/slow_1p08V_125C: -0.50988 ns (at least 0), u_core.u_band_l1.g_lane[0].u_lane.pk[3]$_DFF_PN0_/Q to u_core.u_band_l1.g_lane[0].u_lane.advance[1]$_DFF_PN0_/D; 14 of 19157 endpoints miss, by 3.669 ns in all
  FAIL  clocks       26 of 27 items passed
        fail port_skew/shift/slow_1p08V_125C/core_clk: 1.6854 ns (at most 1.5), spi_miso_core$_DFF_NN0_/CLK at 4.151, mean 2.465; 1 of 8959 port registers over

By cell class, the tracking run loses the delay cells (2.39 mW) and dummy
loads (0.90 mW), and the ECO's clock buffers fall from 0.79 to 0.34 mW. The
clock gates rise from 0.16 to 0.23 mW and the tree and leaf buffers from
11.31 to 11.85 mW, since the gates' clock pins and the nets that reach them
early now switch on every edge.

Every setup miss is a lane's code loop: ``run`` or ``pk[3]`` through the pk
multiplexer and the 34-bit adder into ``advance`` and ``code_4[31:30]`` of L1
lanes 0 and 1 and L5 lane 0. In L1 lane 1, ``run`` and ``advance[1]`` hang on
one leaf of the lane gate, so the path has no skew, and its data path takes
7.48 ns against 6.87 ns in run Z, where the same ripple of ``nand3`` cells met
it. The port skew miss is the falling-edge ``spi_miso`` branch: in scan shift
every register takes ``core_clk``, the ``core_clk`` registers came 1.1 ns
earlier than in release 1.1, and the inverter of the branch still hangs below
a leaf of the ``spi_sclk`` tree. The nearest earlier net of that tree is its
root buffer next to the pad, 1.2 mm away, and moving the inverter there
was judged too long a wire for the clock slew limit; it was not tried.

Run AG: the launch edit on every net of the gate
================================================

Run AG took run AF's routed database (``5_route.odb``) through the ECO of
a9e027c, with the launch edit extended: a launch may move to a leaf within
120 um or to any net above the leaves within 300 um, and the edit is repeated
three times a round on the paths left failing, since a launch that is met
exposes the next bit. It moved 24 launches (``run`` and ``pk[3]`` of the
lanes, gain settings) and sized 6 leaf buffers. ``signoff run --only
slack,clocks`` on its final database::

  fail setup/func/slow_1p08V_125C: -0.3897 ns (at least 0), u_core.u_band_l1.g_lane[1].u_lane.pk[3]$_DFF_PN0_/Q to u_core.u_band_l1.g_lane[1].u_lane.advance[1]$_DFF_PN0_/D; 8 of 19157 endpoints miss, by 1.552 ns in all
  fail port_skew/shift/slow_1p08V_125C/core_clk: 1.6932 ns (at most 1.5), spi_miso_core$_DFF_NN0_/CLK at 4.16, mean 2.466

Hold stays at 0.050 ns. The edit of run AG is the ECO on main.

Not run or not checked
======================

``make signoff`` of the commit on main has not been run from a fresh clone:
run AF took the power model of a later commit, and run AG is an ECO-only run
on run AF's routes. Run AG's database went through neither DRC, LVS nor the
power stage. The clock group's power at the clock tree stage was measured on
run AD and on run Z's own clock tree stage with placement parasitics (31.65
against 34.33 mW of standard cells in the tracking run), not on run AF.

Next
====

The code loop needs about 0.4 ns more. Its data path in run AF is 0.6 ns
longer than run Z's, with the same cells, and not by placement: the 72 points
of L1 lane 1's ``run`` to ``advance[1]`` span 224 by 72 um and 595 um of
Manhattan length in run AG against 232 by 102 um and 553 um in run Z. In run Z
``run`` drove three loads, the path's through a ``buf_8``, and in run AG seven
loads, the path's directly, since the ECO sizes and swaps but does not buffer. The repair of that fanout
at global route comes first, ahead of any further skew. The ``spi_miso`` branch needs an earlier ``spi_sclk`` net near
it, or its inverter driven from a net that the tree builder leaves earlier.
