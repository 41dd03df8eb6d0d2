==========================================
Last setup misses, and tree buffer spacing
==========================================

Run U had put the ECO of 3b465ad through run S's routed database and left the
gain outputs at -0.098 ns, worse than release 1.0. The runs below start from
the same database (``5_route.odb`` and ``1_synth.v`` of run S, copied into a
folder of their own), run the ECO of the commit named, and end with sign-off's
timing checks alone (``--only parasitics,slack,clocks,electrical``). Since the
stages before the ECO repeat exactly, each run gives what a clean
``make signoff`` of its commit gives at sign-off's timing checks.

A repeater on the fe_clk trunk
==============================

Run U's gain output paths had one cell more in the clock path than run S's, a
slew repeater between the ``fe_clk`` pad buffer and the clock mux::

  run S:  fe_clk_pad_buffer21348/X (sg13g2_buf_16)   0.1460   0.5805
          u_core.u_fe_clk_mux.u_cell/X (sg13g2_mux2_2) 0.3985   0.9790
  run U:  fe_clk_pad_buffer21348/X (sg13g2_buf_16)   0.1474   0.5818
          clock_repeater_022153/X (sg13g2_buf_16)    0.2782   0.8600
          u_core.u_fe_clk_mux.u_cell/X (sg13g2_mux2_2) 0.2576   1.1176

The ECO's clock slew step judges every routed clock net at the typical corner
against 0.14 ns. In run U's second round the mux input came out just over
that, since the first round's routes differed from run S's, and took a
repeater halfway back to the pad buffer. Every ``fe_clk`` register then
lies 0.14 ns later, and the gain outputs lose that much. The same step put two
repeaters there in run T2. Behind a clock pad's buffer, which is already the
largest buffer, a repeater can only add a stage to the whole domain, so that
net is no longer judged (ad6fce8).

.. list-table::
   :header-rows: 1

   * - Run
     - ECO
     - Setup inside the chip (ns)
     - Gain outputs (ns)
     - Hold (ns)
   * - S, release 1.0
     - 2143bd0
     - -0.056
     - -0.049
     - 0.051
   * - U
     - 3b465ad
     - -0.029
     - -0.098
     - 0.056
   * - V
     - ad6fce8, no repeater behind a clock pad buffer
     - -0.00075 (one lane endpoint)
     - 0.029
     - 0.056
   * - W
     - V, and tree buffers sized up where their own edge makes most of a
       slow one
     - -0.120
     - 0.022
     - 0.053

Run W sized up eight tree buffers in the first round against four in run V,
and three lane endpoints ended at -0.120 ns. It was dropped.

The last 0.75 ps
================

Run V's miss is in the code NCO loop of an L1 lane
(``code_4[3]`` to ``advance[1]``). The hold pass had sized that path to 0 ns
on estimates of the nets that it routed again::

  == extracted routes of the last round
  worst slack max -0.08
  ...
  == setup
  worst slack max 0.00

and sign-off read -0.00075 ns. A second hold pass on the extracted routes of
the first found the endpoint and mended it once more by sizing, and each time
the routes of the nets that it changed lost more than it had gained:

.. list-table::
   :header-rows: 1

   * - Run
     - Second hold pass
     - Setup inside the chip (ns)
   * - V2
     - setup margin 0, one pin swap
     - -0.0086
   * - V3
     - setup margin 0.02 ns, one cell sized up, two pin swaps
     - -0.0182
   * - V4
     - setup margin 0.03 ns, two cells sized up, two pin swaps
     - -0.0182

The launching register's clock passes five balance cells ahead of its leaf
buffer (``clkdly_175``, ``clkdly_176``, ``clkdly_488``, ``clkdly_489``,
``clkdly_1187``), and the rounds had not looked at them because the path met
on their estimates. The second hold pass of 28d6ea6 therefore takes out a
balance cell ahead of such a launch, with the hold checks of the rounds,
before it sizes. In run V5 it took out ``clkdly_1187`` and sized nothing, and
every slack item passed::

  PASS  parasitics   3 of 3 items passed, 71 s
  PASS  electrical   28 of 28 items passed, 71 s
  FAIL  slack        60 of 61 items passed, 71 s
          fail pending/*: nothing fails under the pending row ibague_corr:slack: remove the row
  PASS  clocks       27 of 27 items passed, 129 s
  figures: period_ns=7.518 setup_slack_ns=0 hold_slack_ns=0.055473

The 0 ns is a lockup latch that borrows. The worst register endpoint is the
same lane's ``advance[1]`` at 0.0095 ns, the gain outputs keep 0.029 ns, and
the ``fe_clk`` port registers lie within 0.383 ns of each other against
0.732 ns. 28d6ea6 removes the slack row from ``signoff/pending``.

Tree buffers apart
==================

Run T had kept eight free sites on each side of every tree buffer at the
clock tree stage (0e80554), against the cluster of a lane's leaf buffers that
held the worst tracking VDD instance of run S. That change alone was put
through the clock tree stage, its repair and global routing on run S's
placement (run X)::

  run S:  worst slack max -0.41   tns max -4.53
  run X:  worst slack max -0.56   tns max -6.22

so the spacing, not the inverter rule that run T also carried, cost run T its
0.15 ns at global routing.

``make ir`` on run T2's final layout shows what the spacing did to the drop.
The worst drops in two boxes, the lane cluster of run S's worst tracking
instance (x 600 to 780 um, y 560 to 720 um) and the middle strip that holds
the ``core_clk`` trunk (x 1200 to 1360 um, y 960 to 1080 um), in mV:

.. list-table::
   :header-rows: 1

   * - Box
     - Workload and net
     - Run S, tree as built
     - Run T2, buffers apart
   * - Lane cluster
     - virus x1.25 VDD / VSS
     - 2.50 / 2.47
     - 2.28 / 2.31
   * - Lane cluster
     - tracking VDD / VSS
     - 1.90 / 1.84
     - 1.70 / 1.71
   * - Middle strip
     - virus x1.25 VDD / VSS
     - 2.54 / 2.39
     - 2.61 / 2.64
   * - Middle strip
     - tracking VDD / VSS
     - 1.89 / 1.77
     - 1.95 / 1.97

The spacing cleared the lane cluster by 0.2 mV, but the worst instance of the
chip is in the middle strip in both runs, where the ECO's clock repeaters
stand, and the mean and 99th percentile did not move (virus VDD 1.49 and
2.12 mV in both). The densest clock cells are not where the drop is worst:
the 20 um square with the most power (0.121 mW, 0.111 mW of it in clock
cells, next to the ``core_clk`` root on the west side) has a worst drop of
1.44 mV at 1.25 times the virus power, below the 99th percentile, because it
lies close to a core pad. The drop follows the rails and their distance from
the pads, as the maps show at a scale of 0 to 3 mV
(``python3 flow/power_ir.py ir ... --scale 3.0`` on each run's ``make ir``
results):

.. list-table::
   :header-rows: 1

   * - Workload and net
     - Run S, tree as built
     - Run T2, buffers apart
   * - virus x1.25 VDD
     - ``19-ir-tree-as-built-virus-vdd.png``
     - ``19-ir-tree-spaced-virus-vdd.png``
   * - virus x1.25 VSS
     - ``19-ir-tree-as-built-virus-vss.png``
     - ``19-ir-tree-spaced-virus-vss.png``
   * - tracking VDD
     - ``19-ir-tree-as-built-tracking-vdd.png``
     - ``19-ir-tree-spaced-tracking-vdd.png``
   * - tracking VSS
     - ``19-ir-tree-as-built-tracking-vss.png``
     - ``19-ir-tree-spaced-tracking-vss.png``

Since the spacing takes 0.15 ns from setup at global routing and lowers no
figure of the chip, the tree stays as built. Every drop is at about a tenth
of the 24 mV limit.

Not run
=======

Runs V to V5 and X stop at sign-off's timing checks or at global routing, so
their DRC, LVS, power and IR were not run. Run T2's IR figures come from a
layout whose setup missed by 0.242 ns, and they rest on the SRAM abstracts, so
they are estimates.
