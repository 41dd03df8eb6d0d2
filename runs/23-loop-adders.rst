===================================
Loop adders and the reach passes
===================================

Runs AF and AG missed setup only on the lanes' code loop, ``pk`` or ``code_4``
through the 34-bit sum into ``advance`` and ``code_4`` (-0.510 and -0.390 ns).
Its data path came out 0.75 ns longer than in run Z, 7.37 against 6.62 ns in
L1 lane 1, and both runs show the sum as a chain of about 26 ``nand3`` cells,
one for each bit. These runs take the ripple out of the one-cycle loops and
mend two faults of the clock tree stage that the trials showed. Figures are at
the slow corner.

Ripple carries from ABC
=======================

Synthesis lowers every adder as a Han-Carlson prefix tree, but the netlist
has none left. Two passes undo them. The generic ABC pass at the end of
Yosys's fine step maps each adder back to a ripple carry: the code sums
alone, synthesized without that pass, take 1.67 ns and 7,570 um2, and with it
3.88 ns and 5,550 um2 (about 0.15 ns a bit). Then the liberty mapping of the
flat design sees the clock gate enables as its critical path at about 18 ns,
through nets of hundreds of loads that it does not buffer, and recovers area
on every shorter path. The delay target of 4,500 ps tried in
:doc:`03-prefix-adders` cannot change that, since the target cannot be met.

``flow/synth.tcl`` now cuts the cells of the loops' adders out of the flat
design by their source lines, into a module each for the lanes' ``phase_4``
and ``next_4`` sums and for the loop filter's stage e sums (the bodies of
``sum3`` and ``sum4``, which feed ``rate_fc``). The generic ABC pass runs on
the top alone, so the cut adders keep their trees, and the liberty mapping
maps each module against its own critical path. The modules are flattened
before the netlist is written. The RTL is unchanged. Slack at synthesis, with
ideal clocks and no wires:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cell area (um2)
     - ``pk`` to ``code_4`` (ns)
     - ``fc`` to ``pc`` (ns)
     - Rate sums (ns)
   * - 547c47f, as runs AF and AG
     - 810,827
     - 1.84
     - 1.74
     - 0.77
   * - code sums cut out
     - 822,923
     - 4.55
     - 1.88
     - 0.78
   * - code and rate sums cut out
     - 831,844
     - 4.64
     - 2.03
     - 3.53
   * - ``phase_4``, ``next_4`` and rate sums cut out (f2a4bb8)
     - 829,176
     - 5.03
     - 5.05
     - 3.53

With ``phase_4`` and ``next_4`` cut out, the worst lane paths are ``run`` into
``code_4`` (3.72 ns, a net that placement buffers) and ``pc`` into a sample
sector register (3.69 ns), through sums that stay in the flat mapping.
Cutting out all four sums of each loop took 843,972 um2 and left the worst
lane path at 2.94 ns.

Trials to global route
======================

Each trial ran the flow of its commit to ``5_1_grt.odb`` in a build folder of
its own. The route step's own report comes after hold repair and before the
buffer chains are removed; the worst path was then measured again on the
saved database with global-route parasitics.

.. list-table::
   :header-rows: 1

   * - Trial
     - Route step WNS / TNS (ns)
     - Worst path on ``5_1_grt.odb`` (ns)
     - ``core_clk`` insertion (ns)
   * - run Z, release 1.1
     - -0.41 / -4.53
     -
     - 3.89
   * - run AF
     - -0.77 / -19.38
     - -1.03, code loop
     - 2.98
   * - AI, code sums cut out
     - -1.05 / -17.53
     - -1.22, carrier loop (``fc`` to ``pc[31]``)
     - 2.97
   * - AJ, code and rate sums
     - -0.52 / -2.37
     - -0.53, carrier loop
     - 2.91
   * - AK, as f2a4bb8 without the reach change
     - -0.15 / -0.30
     - -0.60, ``index[0]`` to ``s1[0]``
     - 3.45

The carrier loop's place among the worst paths changed with each placement
(-0.38 ns in one trial, -1.22 in the next), so both loops' adders are cut
out. In trial AK nothing else of the lanes or loop filters is left under
-0.3 ns.

The tree builder's stage of trial AK gave power for the tracking run from
gate-level activity of its own netlist (typical corner, placement
parasitics): 31.33 mW of standard cells against 31.64 mW for run AF's
netlist. The logic drew 5.10 against 4.76 mW, and the clock group 10.85
against 11.52 mW. The prefix adders cost about 0.35 mW, switching in every
cycle of a run.

Reach passes
============

Trial AK's ``core_clk`` insertion delay was 3.45 ns, over the 3.1 ns target.
The latest registers were the L5 loop filter's (``valid``, and ``lock`` in
``u_core``), behind its gate on a leaf net. The reach step had moved no gate
at all: its first pass left a total error of 10.70 ns against 10.68 ns
before, and the rule that undid a pass that made things worse also undid the
one before it::

  u_pad_core_clk.u_cell: 33 gates and macro groups moved to another tree net, from a total error of 10.68 ns
  u_pad_core_clk.u_cell: 33 gates and macro groups moved to another tree net, from a total error of 10.70 ns
  pass 2 undone with the one before it

``flow/cts.tcl`` now makes all four passes, measures the error after the
last, and undoes only the passes after the best. On trial AK's placement
(trial AL) that gave::

  total error before each pass and after the last: 10.68 10.70 8.61 9.30 8.49, passes 1 to 4 kept

and an insertion delay of 2.96 ns.

The ``spi_miso`` branch
=======================

In scan shift the falling-edge ``spi_miso`` register came 1.685 ns after the
mean of the registers (run AF, at most 1.5). Its inverter sat with the
``spi_sclk`` registers, about 600 um from the register at the north edge,
and its output net had two repeaters and two tree buffers on the way back.
``flow/detail.tcl`` now places the inverter and the lockup latch that it
clocks next to the register. At the clock tree stage the falling-edge branch
came at 2.90 to 3.07 ns in the trials against 3.32 ns in run AF, and the
shift-mode estimate with placement parasitics fell from 2.16 to 1.77 ns
after the mean. Sign-off of run AM did not show the gain (below).

Run AM
======

Run AM is ``make signoff`` of f2a4bb8 in a fresh clone with an empty
``build/``, started at 04:03 and through sign-off and power by 07:14. Run AH,
the same for 547c47f, repeated runs AF and AG exactly (-0.3897 ns on 8
endpoints, port skew 1.6932 ns, 32.857 mW), so the ECO of runs AG and AH is
the one that run AM was measured against.

Setup and hold are met in every mode at both corners. Sign-off ends::

  FAIL  slack        60 of 61 items passed, 104 s
        fail pending/setup/*: nothing fails under the pending row ibague_corr:slack:setup/*: remove the row
  OPEN  clocks       26 of 27 items passed, 165 s
        fail port_skew/shift/slow_1p08V_125C/core_clk: 1.7942 ns (at most 1.5), spi_miso_core$_DFF_NN0_/CLK at 4.228, mean 2.434; 12 of 8959 port registers over
  PASS  lvs          27 of 27 items passed, 1041 s
  PASS  drc          3 of 3 items passed, 3498 s
  SIGNOFF FAIL ibague_corr (not signed off): 25 passed; failed: slack; open: routing, clocks

The slack check fails only on the pending row of the setup miss, which has
no miss left to cover, and the row is removed. The port skew of scan shift
is now over on 12 registers:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run AF (dc47e5e)
     - Run AM (f2a4bb8)
   * - Setup, worst register endpoint
     - -0.510 ns (code loop)
     - 0.078 ns (``s1[0]`` of L5 lane 1)
   * - Code loop (``advance``, ``code_4``)
     - -0.510 ns
     - 1.313 ns
   * - Gain outputs
     - 0.073 ns
     - 0.032 ns (``fe_l1_gain[2]``; release 1.1 0.029)
   * - Hold, fast corner
     - 0.052 ns
     - 0.050 ns
   * - Port skew, scan shift
     - 1.685 ns, 1 register over
     - 1.794 ns, 12 registers over
   * - ``core_clk`` insertion, clock tree stage
     - 2.98 ns
     - 2.96 ns, SRAMs 1.96 to 2.12 ns
   * - ``pk`` against ``code_4``, clock tree stage
     - up to 0.086 ns slow, 0.139 ns fast
     - up to 0.351 ns slow, 0.212 ns fast (L1 lane 0)
   * - Tracking standard cells, typical corner
     - 32.86 mW (logic 5.01, clock 12.45)
     - 32.36 mW (logic 5.27, clock 11.69)
   * - Virus against tracking
     - 1.104
     - 1.103 (35.70 against 32.36 mW)
   * - DRC, LVS
     - clean
     - clean

The scan and reset simulations of the final netlist, the floorplan check and
the routing-layer check pass. ``make ir`` gives 2.28 and 2.33 mV at 1.25
times the virus power, 1.67 and 1.77 mV for tracking and 2.72 and 2.87 mV at
1.625 times tracking (VDD, VSS, against 24 mV; estimates on the SRAM
abstracts). By class the tracking run draws 15.41 mW in the flip-flops,
6.96 mW in root and tree buffers, 4.23 mW in leaf buffers, 0.25 mW in 14 ECO
clock buffers, 0.23 mW in the gates, 0.007 mW in the one delay cell and
5.27 mW in logic.

``make signoff`` then stopped at the views check::

  FAIL net of clkbuf_5_3__f_u_core.fe_clk_root_regs/X has no parasitics
  parasitics: 63999 nets, 1 unannotated, 0 partially annotated, 0 driver pins without a net

The ECO's launch edit had moved ``u_pad_fe_l1_gain_0.c2p``, the only load of
that fe_clk leaf, to an earlier net, and left the leaf buffer driving a net
with no load and no wire. The ECO now removes a leaf that a move leaves
without loads, with any buffer above it left idle, and routes the net above
again (5dfc8c8). Its first round on run AM's routes removed that one buffer,
routed to no violation and left no clock cell without a load.

In L1 lane 0 no tree net with room within 600 um lets the gate of ``pk``
meet ``code_4``, and ``pk`` arrives 0.35 ns after it at the clock tree
stage. The hold repair takes the difference on the ``code_4`` to ``pk``
bits, and the code loop, now 1.3 ns inside the period, no longer needs the
alignment for setup.

In scan shift the fe_clk and spi_sclk trees hang from the core_clk inputs of
their clock muxes. In run AM both inputs sit on core_clk leaves, a long wire
from each mux at its pad (0.48 and 0.37 ns for wire and mux), and the trees
add 2.0 to 2.4 ns behind the muxes. That puts the falling-edge ``spi_miso``
register at 4.23 ns and the latest fe_clk port registers (``u_capture.sample``,
``buf_din``, ``buf_waddr``, ``u_pps.count``) at 3.96 to 4.07 ns, while the
core_clk registers, without balance cells, average 2.43 ns. The inverter
placed at its register took 0.25 ns off at the clock tree stage, but the leaf
that feeds the spi_sclk mux came 0.45 ns later than in run AF.

Next
====

The muxes' core_clk inputs and the falling-edge inverter are moved to
earlier tree nets at the clock tree stage (about 1.4 ns for the muxes from
2.0, and the spi_sclk root for the inverter). Trial AN made that step on run
AM's placement: the latest shift-mode register came 0.63 ns after the mean
at the clock tree stage against 1.97 ns in run AM (placement parasitics), and
global route gave WNS -0.28 ns and TNS -0.51 ns (run AM -0.20 and -0.36). It
was stopped in detailed routing, so the step is not on main. It needs a
routed run with the ECO and sign-off's clocks check, bist mode's timing
across the moved fe_clk branch among it, before it is taken. Then a clean
``make signoff`` makes release 1.2.

f0b099a puts the step in ``cts.tcl``. In run AO, its clean ``make signoff``,
the scan-shift port skew is 0.866 ns and bist timing is met
(``release-1.2.rst``).
