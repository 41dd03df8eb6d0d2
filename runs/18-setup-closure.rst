==================================
Setup closure after the ECO rounds
==================================

Run M ended with two setup misses at sign-off: -0.056 ns on a lane endpoint
(``u_core.u_band_l1.g_lane[1].u_lane.index[1]`` to ``s1[0]``) and -0.049 ns
on the output budget of ``fe_l1_gain[2]``. A third miss, -0.045 ns into
``u_core.u_band_l1.u_buffer.a_dout[14]/SCD`` in bist, lay behind the lane
endpoint in the same check and showed once that endpoint was met. Each fix
below was tried on a copy of run M's second ECO round: the third round, its
antenna step and extraction, the hold pass and the final stage, with the
scripts of the commit named, then sign-off's timing checks alone
(``--only parasitics,slack,clocks,electrical``).

Lane endpoint
-------------

The launching register's clock passed three ``sg13g2_buf_2`` balance cells
that the tree stage had put ahead of the lane's code branch, 0.35 ns after
the registers that it feeds::

  clkdly_503/X (sg13g2_buf_2)   0.1307   3.4024
  clkdly_504/X (sg13g2_buf_2)   0.1029   3.5053
  clkdly_1151/X (sg13g2_buf_2)  0.1172   3.6224
  ...index[1]$_DFF_PN0_/CLK              3.7590     capture clock at 3.378

The ECO already made such cells faster, but ``buf_2`` is the fastest step, so
nothing was left to try, and the setup repair that followed sized cells on the
estimates of the nets that it routes again. The third round of run M met
setup on its estimates and came out at -0.139 ns once extracted.

A setup margin of 0.07 ns in the hold pass (run N) made it worse: -0.086 ns
against -0.056 ns, since every cell that the pass sizes is routed again and
timed on estimates too. The pass keeps no margin.

The fix (9cadc63) takes a ``buf_2`` balance cell out where setup improves and
hold keeps its 0.05 ns margin: its loads move to its input net, within the
fanout limit of eight, and that net is routed again. In run O the third round
took five out, its extracted setup went from -0.139 to -0.04 ns, and sign-off
met setup inside the chip in every mode.

Scan input into a sample buffer register in bist
------------------------------------------------

In bist the port A registers are clocked behind a delay at the root of their
own tree, which the ECO sizes to their recovery check. A lockup latch feeds
the scan input of ``a_dout[14]``, and that path missed by 0.045 ns. The same
loop now adds a ``buf_2`` while the setup of the registers' data and scan
inputs is under 0.05 ns (9cadc63); run P met it (0.155 ns on the ECO's
estimate).

Gain outputs
------------

The ECO's scenes had timed every output without its board load. Each mode's
constraints set the loads, but defining the scenes with their parasitics left
them at zero, so ``fe_l1_gain[2]`` read 1.25 ns of slack in the ECO against
-0.05 ns at sign-off, and no round ever repaired it::

  ECO, before:   0.000  1.219  3.057  6.534 v u_pad_fe_l1_gain_2.g_30ma.u_cell/pad
  ECO, after:   10.000  2.439  4.359  7.831 ^ u_pad_fe_l1_gain_2.g_30ma.u_cell/pad
  sign-off:     10000   2.4391 4.3589 7.8302 ^ u_pad_fe_l1_gain_2.g_30ma.u_cell/pad

A load goes to the mode of the command scene, so the output loads moved to
``constraints/loads.sdc``, which ``system.sdc`` sources and the ECO sources
again in func and bist (675f1dc). The ECO then saw the gain outputs fail and
took out the balance cell on the ``fe_l1_gain[2]`` branch too.

The clock tree stage had also balanced the gain registers' branches like any
other, because the test for an output port register followed buffers only and
the gain outputs leave their registers through an inverter. Counting inverters
too (cc54699) took the worst of the six gain outputs from 0.079 to 0.130 ns at
the clock tree stage on run L's placement, but it was taken back after run T2
(below).

Two other ideas were tried and dropped. Moving the gain registers' leaves two
tree levels up gave 0.06 ns on ``fe_l1_gain[2]`` and lost 0.18 ns on
``fe_l5_gain[1]``, since the leaf buffer then drove the long wire from the
upper buffer. Sizing tree buffers up on the clock of each late launch (run Q)
took a lane's gated leaf to ``buf_16`` ahead of the balance cells on the same
launches, fewer of those were taken out (two against five), and the lane
endpoint came back at -0.084 ns (d965de4 removes it).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Scripts
     - Setup inside the chip (ns)
     - Gain outputs (ns)
     - Hold (ns)
   * - M
     - 5abe91c
     - -0.056
     - -0.049
     - 0.051
   * - N, hold pass margin 0.07 ns
     - 5abe91c with the margin
     - -0.086
     - -0.049
     - 0.051
   * - O, balance cells taken out
     - 9cadc63 without the bist loop
     - met in func; -0.045 in bist
     - -0.050
     - 0.051
   * - P, and the bist loop
     - 9cadc63
     - met
     - -0.050
     - 0.051
   * - Q, and tree buffers sized up
     - 675f1dc
     - -0.084
     - -0.048
     - 0.051
   * - R, loads set again, no sizing
     - d965de4
     - met
     - 0.011
     - 0.051

Run R passes every item of sign-off's slack, clocks, electrical and
parasitics checks::

  PASS  parasitics   3 of 3 items passed, 96 s
  PASS  electrical   28 of 28 items passed, 96 s
  FAIL  slack        60 of 61 items passed, 97 s
          fail pending/*: nothing fails under the pending row ibague_corr:slack: remove the row
  PASS  clocks       27 of 27 items passed, 163 s
  figures: period_ns=7.518 setup_slack_ns=0 hold_slack_ns=0.050615

The port skew of the ``fe_clk`` port registers stays at 0.447 ns of the
0.732 ns allowed.

Clean run
---------

Runs N to R start from run M's second round, whose clock trees are those of
release 1.0. Run T, the clean run of d965de4, also carried two clock tree
changes: the inverter rule above, and tree buffers kept eight sites apart
(0e80554, against the clock buffer cluster in the IR map). It stopped in its
second ECO round on a clock repeater fixed in the blocked space (3b465ad
leaves such buffers to legalization), and taken on from its first round (run
T2) it signed off at -0.242 ns on the lane endpoint and -0.248 ns on the gain
outputs. Its global route read -0.56 ns against -0.41 ns, and its ECO put two
slew repeaters ahead of the ``fe_clk`` clock mux, 0.34 ns more insertion to
every ``fe_clk`` register (``runs/release-1.0.rst``). 95dc7a3 takes both
clock tree changes back.

Run U then took run S's routed database, whose clock trees are those of
release 1.0, through every round of the ECO of 3b465ad, the hold pass and the
final stage. The balance cells came out in every round (seven in the first),
and the lane endpoint was met, but the gain outputs ended worse than in run S::

  fail setup/func/slow_1p08V_125C: -0.029241 ns (at least 0), u_core.u_band_l5.block_done$_DFF_PN0_/Q to u_core.u_band_l5.u_seq.blocks[31]$_DFFE_PN0P_/D; 2 of 19166 endpoints miss
  fail output_setup/func/slow_1p08V_125C: -0.097709 ns (at least 0), u_pad_fe_l1_gain_0.c2p$_DFFE_PN0P_/Q to fe_l1_gain[0]; 3 of 11 endpoints miss
  figures: period_ns=7.518 setup_slack_ns=-0.097709 hold_slack_ns=0.056079

.. list-table::
   :header-rows: 1

   * - Run
     - Start
     - Setup inside the chip (ns)
     - Gain outputs (ns)
   * - S, release 1.0
     - clean run of 2143bd0
     - -0.056
     - -0.049
   * - R
     - run M's second ECO round
     - met
     - 0.011
   * - T2
     - run T's first ECO round, clock tree changes included
     - -0.242
     - -0.248
   * - U
     - run S's routed database
     - -0.029
     - -0.098

Only run R, which began with two rounds of the old ECO behind it, met every
item. With the output loads in view from the first round, the ECO reworks the
gain output paths in every round and leaves them slower than the old ECO did,
which never saw them fail; why was not traced. b1208b7 therefore returns the
ECO and the constraints to those of release 1.0, which ``make signoff``
reproduces. The fixes stay in the history (9cadc63, 675f1dc, 3b465ad) with
these runs. The next step is to take them in one at a time, the balance cell
removal first, since it met the lane endpoint in runs O, R and U, and to judge
each on run S's routed database before a clean run.
