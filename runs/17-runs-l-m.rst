=====================================
Runs L and M: the closure flow routed
=====================================

Run L is the flow of 7837ce4 on the frozen RTL: the grid with TopMetal1 at
37.8 um (``runs/15-grid-feed.rst``), the ECO with its hold pass on extracted
routes (``runs/14-hold-trim.rst``), and power and IR from gate-level activity
(``runs/13-gate-level-power.rst``). It started from run K5's synthesis and
floorplan, which that flow leaves as they were, and ran by ``make`` from the
power grid to the GDS, then ``make signoff`` in the same build folder.

Run L
=====

Whole sign-off (recorded by d4be466)::

  FAIL  slack   fail setup/func/slow_1p08V_125C: -0.10111 ns, u_core.u_band_l1.g_lane[0].u_lane.fc[1] to pc[31]; 2 of 19166 endpoints miss
                fail output_setup/func/slow_1p08V_125C: -0.04529 ns, u_pad_fe_l1_gain_2.c2p to fe_l1_gain[2]
  FAIL  clocks  fail slew/func/typ_1p20V_25C: 180.82 ps (at most 150), u_core.gains[39]/CLK; 8 of 8962 pins over
  FAIL  drc     fail rule/TM1.b: 1 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 um.' at (1037.99, 345.90)
  SIGNOFF FAIL ibague_corr (not signed off): 25 passed; failed: drc, slack, clocks; open: routing

Every other check passed: hold 0.049 ns at worst, LVS, antennas, electrical,
the bench on RTL and netlists with BIST on every macro, coverage, mutants (29
of 30), power and IR. ``make signoff``'s own steps passed but the power ratio
(1.103): scan shift through all four chains with no mismatch, the reset
simulation, IR at 2.49 mV, the floorplan and routing-layer checks, and the
views with their read-back.

The three misses have two causes.

* The second ECO round sized and buffered clock nets on estimated routes. Its
  estimates of the ``gains`` register clock net came out 0.117 ns slow in
  hold once extracted, and the same net carried the 181 ps of slew at the
  typical corner. The hold pass makes no clock edits, so nothing repaired it.
  The setup misses are of the same kind: the hold pass saw -0.139 ns on the
  extracted routes, swapped pins to reach -0.040 ns on its estimate, and
  sign-off found -0.101 ns.
* ``final.tcl`` places a 5 um bar across each pad-feed joint on the side that
  keeps 1.64 um from other nets. At pad ``vdd_0`` the new grid put a VDD
  TopMetal1 strap (1035.28 to 1037.48 um) 1.02 um beside the bar, which the
  script did not count, since it was of the same net.

Fixes (5abe91c): the ECO runs a third round on the extracted routes of the
second before the hold pass, and the bar also keeps 1.64 um from every shape
of its own net that it does not touch, so at ``vdd_0`` it takes the other
side (1038.5 to 1103.5 um by 337.58 to 342.58 um).

Run M
=====

Run M is run L's second ECO round taken on by the flow of 5abe91c: the third
round, its antenna step and extraction, the hold pass, the final stage and the
GDS, run step by step with the commands of the Makefile in a copy of run L's
build folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run K5
     - Run L
     - Run M
   * - Setup WNS, slow corner (ns)
     - 0
     - -0.101
     - -0.056
   * - ``fe_l1_gain[2]`` output budget (ns)
     - 0.049
     - -0.045
     - -0.049
   * - Hold WNS (ns)
     - 0.004
     - 0.049
     - 0.051
   * - Clock slew, worst (ps)
     - under 150
     - 181 (8 pins)
     - under 150
   * - Hold buffers, second round / third round / hold pass
     - 561 / - / -
     - 254 / - / 10
     - 254 / 50 / 2
   * - Placed cells, utilization
     - 63,514, 68.3%
     - 64,424, 68.9%
     -

Whole sign-off of run M (recorded in ``runs/signoff.csv``)::

  FAIL  slack   fail setup/func/slow_1p08V_125C: -0.056112 ns, u_core.u_band_l1.g_lane[1].u_lane.index[1] to s1[0]; 1 of 19166 endpoints miss
                fail output_setup/func/slow_1p08V_125C: -0.049194 ns, u_pad_fe_l1_gain_2.c2p to fe_l1_gain[2]
  PASS  drc     3 of 3 items passed, 2848 s
  SIGNOFF FAIL ibague_corr (not signed off): 27 passed; failed: slack; open: routing

The sign-off read ``signoff/pending`` before its setup row was added, so the
verdict is FAIL rather than OPEN.

The third round cleared the clock slew (seven clock slew buffers) and met
setup on its estimates, but its own pin swaps and sizings came out 0.056 ns
short on one lane endpoint once routed, and the ``fe_l1_gain[2]`` output
budget stayed 0.049 ns short. Both stand in ``signoff/pending``. A round
whose setup repair is timed on estimates will leave misses of this size
behind it, so the next step is a setup pass on the extracted routes like the
hold pass, with a margin measured as the hold pass's was, and a look at the
``fe_clk`` insertion to the gain output registers, which met by 0.049 ns in
run K5.

Stage times
===========

Run L, 8 threads for detailed routing and the ECO, 4 elsewhere, on a machine
shared with other jobs (``logs/times.txt`` and the logs' times):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Grid, placement, scan, detailed placement
     - 6 min
   * - Clock trees and repair in three modes
     - 5 min
   * - Global routing with repair, func and shift
     - 6 min
   * - Detailed routing
     - 44 min
   * - ECO: extraction, first round and antennas
     - 18 min
   * - ECO: second round, antennas, extraction
     - 15 min
   * - ECO: hold pass and antennas
     - 7 min
   * - Final stage and GDS
     - 3 min
   * - Whole sign-off
     - 47 min, nearly all of it DRC
   * - Power, IR, netlist simulations, views
     - 15 min

Run M's third round took 9 min and its antenna step 6 min. Synthesis and the
floorplan were not rerun for run L; with them a run from a clean checkout
comes to about 3 h.

Not run
=======

* Run L did not start from a clean checkout, since its synthesis and
  floorplan were copied from run K5 (the same RTL and scripts).
* Run M was not built by ``make`` as a whole, and its power, IR, netlist
  simulations and views were not made again (run L's stand).
