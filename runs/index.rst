====
Runs
====

Each row is one run of the flow, with the commit of the RTL and scripts that
made it. Setup is at the slow corner in func mode and hold at the fast corner,
with 5% OCV and the specification's uncertainty. Placed rows use placement
parasitics and ideal clocks, and the routed row is sign-off's own figure from
extracted parasitics with propagated clocks (hold there at the slow corner,
where it is worst).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - Lane count (:doc:`01-first-synthesis`)
     - 7f5c4dc
     - synthesis
     -
     -
     -
     -
     -
     - 61,297 at 3 lanes, 48,524 at 2
     -
   * - Lanes in one cycle (:doc:`02-placement-lanes`)
     - defb51f
     - detailed placement
     - -1.759
     - -302.0
     - -0.288
     -
     -
     - 58,154
     - 63.0%
   * - Settings wires (:doc:`02-placement-lanes`)
     - 97325d7
     - detailed placement
     - -1.218
     - -107.3
     - -0.289
     -
     -
     - not kept
     - not kept
   * - Ripple adders (:doc:`02-placement-lanes`)
     - beb9b30
     - detailed placement
     - -0.562
     - -62.7
     - -0.288
     -
     -
     - 55,060
     - 64.3%
   * - Prefix adders (:doc:`03-prefix-adders`)
     - beb9b30 RTL, 6c8db2f flow
     - detailed placement
     - -0.410
     - -38.6
     - -0.286
     -
     -
     - not kept
     - not kept
   * - Loop filter stage c (:doc:`03-prefix-adders`)
     - 6c8db2f
     - detailed placement
     - -0.501
     - -20.0
     - -0.283
     -
     -
     - not kept
     - not kept
   * - Three-term sums (:doc:`03-prefix-adders`)
     - 0d1a402
     - detailed placement
     - -0.891
     - -26.5
     - -0.281
     -
     -
     - 55,491
     - 62.0%
   * - Settings in each lane (:doc:`03-prefix-adders`)
     - f41968f
     - detailed placement
     - -0.734
     - -44.1
     - -0.286
     -
     -
     - 55,290
     - 62.0%
   * - ABC without wire loads (:doc:`03-prefix-adders`)
     - c47f75c
     - detailed placement
     - -0.601
     - -41.0
     - -0.285
     -
     -
     - 55,181
     - 61.9%

   * - Lane code sums ahead (:doc:`06-first-full-pass`)
     - 0168f53 RTL, 6a4b585 flow
     - detailed placement
     - -1.445
     - -13.2
     - -0.287
     -
     -
     - 56,319
     - 62.1%
   * - First full pass (:doc:`06-first-full-pass`)
     - 6a4b585 clock tree, a006cc7 routing
     - GDS, whole sign-off
     - -7.392
     - -1,443
     - -1.373
     - 58 (same settings, earlier database)
     - 0 router violations; DRC deck not finished
     - 65,476
     - 70.8%

   * - Run A, repair at global route (:doc:`07-repair-at-global-route`)
     - f3ff512
     - detailed routing, stopped
     - -0.686 placed, -1.97 at global route
     - -21.5 at global route
     - -0.32 at global route
     - 251
     - 208 router violations after 44 rounds
     - not kept
     - not kept
   * - Run B, loop filter negation (:doc:`07-repair-at-global-route`)
     - 679acd1 RTL, d64be81 flow
     - detailed routing, stopped
     - -0.433 placed, -1.28 at global route
     - -4.2 placed
     - -0.10 at global route
     - 294
     - 260 router violations after 17 rounds
     - 56,427 placed
     - 62.3% placed
   * - Run C, middle strip of 181 um (:doc:`07-repair-at-global-route`)
     - 679acd1 RTL
     - global route, stopped
     - -2.448 placed, -8.54 at global route
     - -7.7 placed
     -
     - 61
     -
     - not kept
     - not kept
   * - Run D, no middle strip (:doc:`07-repair-at-global-route`)
     - 9d9618a RTL, eb3f9f4 flow
     - first detailed route, GDS, sign-off without DRC
     - -0.129 placed, -0.87 at global route, -3.733 signed off
     - -0.7 placed, -354 signed off
     - -0.058 signed off, slow corner
     - 13
     - 0 router violations; DRC deck not finished; LVS clean
     - 67,078 routed
     - 72.4% routed

   * - Run D2, antenna round (:doc:`08-eco-on-extracted-routes`)
     - 9d9618a RTL, eb3f9f4 routes, 3b3f001 final stage
     - GDS, whole sign-off recorded
     - -3.486 signed off
     - -246 signed off
     - -0.056 slow, -0.27 in bist, signed off
     - 13
     - 0 router violations; 6 DRC markers (density); LVS clean
     - 67,760 routed
     - 72.6% routed
   * - Run E, ECO on the extracted routes (:doc:`08-eco-on-extracted-routes`)
     - 71566b4
     - ECO detailed route, stopped
     - -1.54 on estimates after repair
     - -4.0 on estimates
     - 0.05 on estimates
     - passages at the outer context macros' west ends (see run F)
     - 4,401 router violations after 5 rounds
     - not kept
     - not kept
   * - Run F, second ECO (:doc:`09-eco-and-clock-power`)
     - 2615bf4 ECO on run D2
     - ECO detailed route, stopped
     - -0.30 on estimates after repair
     - -1.2 on estimates
     - 0.05 on estimates
     - passages at the outer context macros' west ends
     - 4,167 router violations after 9 rounds
     - not kept
     - not kept
   * - Run G, clock tree of half the power (:doc:`09-eco-and-clock-power`)
     - 1154fd8 tree on the placed database of run D
     - first detailed route, final stage and GDS; timing checks only
     - -0.84 at global route, -3.12 signed off
     - -14.3 at global route, -293 signed off
     - -0.072 signed off, fast corner
     - 17 congested edges reported
     - 0 router violations
     - not kept
     - not kept
   * - Run H, outer macro shadows blocked (:doc:`10-outer-shadows`)
     - 7f99c8e, c903e7a
     - detailed placement
     - -0.889
     - -8.36
     - -0.282
     -
     -
     - 56,435
     - 62.5%
   * - Run H (:doc:`10-outer-shadows`)
     - 7f99c8e, c903e7a
     - antenna-repaired detailed route, timing checks signed off
     - -0.50 at global route, -2.49 signed off
     - -90.2 signed off
     - -0.021 signed off, fast corner
     - 0
     - 0 router violations
     - not kept
     - not kept
   * - Run H, first ECO (:doc:`10-outer-shadows`)
     - d8da0dd ECO on run H
     - ECO detailed route, timing checks signed off
     - 0.00 on estimates, -0.093 signed off
     - -0.28 signed off
     - 0.05 on estimates, met signed off
     -
     - 0 router violations
     - not kept
     - not kept
   * - Run H, ECO with pad buffers (:doc:`10-outer-shadows`)
     - 2702143 ECO on run H
     - whole sign-off
     - -0.070 signed off (gain outputs -0.668)
     - -0.33 signed off
     - met signed off
     -
     - 0 router violations, DRC clean
     - 62,199
     - 66.8%
   * - Run H2, ECO corrected (:doc:`11-gated-settings`)
     - first corrected ECO (capacitance margin, antenna rounds) on the routes of run H, not kept
     - ECO, timing checks signed off
     - -0.113 signed off (gain outputs -0.542)
     - -0.36 signed off
     - met signed off
     -
     - 0 router violations, no antenna violation
     - not kept
     - not kept
   * - Run I, setup repair at placement (:doc:`11-gated-settings`)
     - 9d9618a RTL, 37f5b40 flow
     - detailed placement
     - -0.032
     - -0.032
     - -0.282
     -
     -
     - 56,436
     - 62.5%
   * - Run J, gated settings (:doc:`11-gated-settings`)
     - 5b9d3ea
     - detailed placement
     - -0.354
     - -4.16
     - -0.284
     -
     -
     - 56,603
     - 63.1%
   * - Run J (:doc:`11-gated-settings`)
     - 5b9d3ea, ECO 217acba before the routed-net rule
     - whole sign-off
     - -0.33 at global route, -0.665 signed off (gain outputs -0.139)
     - -2.77 at global route, -8.53 signed off
     - met signed off
     - 0
     - 0 router violations, DRC clean
     - 63,329
     - 67.9%
   * - Run J2, ECO on routed clock nets (:doc:`11-gated-settings`)
     - 5b9d3ea, ECO 217acba
     - whole sign-off
     - -0.662 signed off (gain outputs met)
     - -7.56 signed off
     - met signed off
     -
     - 0 router violations, DRC clean
     - 63,323
     - 67.9%
   * - Run K, leaves near their registers (:doc:`12-leaf-reassignment`)
     - 5b9d3ea RTL, clock tree and first ECO of 2806a17 without its later fixes
     - whole sign-off
     - -0.53 at global route, -0.178 signed off
     - -6.16 at global route, -0.83 signed off
     - met signed off
     - 0
     - 0 router violations, DRC clean
     - 63,037
     - 67.9%
   * - Run K3, ECO in two rounds (:doc:`12-leaf-reassignment`)
     - as run K4, before the sizing rule for wire-bound clock nets
     - whole sign-off
     - met signed off
     - 0 signed off
     - 0.004 signed off
     -
     - 0 router violations, DRC clean
     - 62,953
     - 67.9%
   * - Run K4 (:doc:`12-leaf-reassignment`)
     - 2806a17 on RTL 5b9d3ea
     - whole sign-off
     - met signed off
     - 0 signed off
     - -0.005 signed off (one scan input, fast corner)
     -
     - 0 router violations, DRC clean
     - 62,954
     - 67.9%
   * - Run K5, hold margin in the second ECO round (:doc:`12-leaf-reassignment`)
     - e14d18b on RTL 5b9d3ea
     - whole sign-off
     - met signed off
     - 0 signed off
     - 0.004 signed off
     -
     - 0 router violations, DRC clean
     - 63,514
     - 68.3%
   * - Run K6, hold pass on extracted routes (:doc:`14-hold-trim`)
     - ebe7ab5 on run K5's first ECO round
     - timing checks of sign-off
     - met signed off
     - 0 signed off
     - 0.048 signed off (fast corner)
     -
     - not run
     -
     -
   * - Run L, grid at 37.8 um and hold pass (:doc:`15-grid-feed`, :doc:`17-runs-l-m`)
     - 7837ce4 on RTL 5b9d3ea
     - whole sign-off
     - -0.41 at global route, -0.101 signed off (gain outputs -0.045)
     - -4.53 at global route, -0.10 signed off
     - 0.049 signed off
     - 0
     - 0 router violations, one TM1.b marker
     - 64,424
     - 68.9%
   * - Run M, third ECO round (:doc:`17-runs-l-m`)
     - 5abe91c on run L's second ECO round
     - whole sign-off
     - -0.056 signed off (gain outputs -0.049)
     - -0.06 signed off
     - 0.051 signed off
     -
     - 0 router violations, DRC clean
     -
     -
   * - Run N, setup margin in the hold pass (:doc:`18-setup-closure`)
     - 5abe91c with a 0.07 ns margin, on run M's second ECO round
     - timing checks of sign-off
     - -0.086 signed off (gain outputs -0.049)
     - -0.12 signed off
     - 0.051 signed off
     -
     - not run
     -
     -
   * - Run O, balance cells taken out (:doc:`18-setup-closure`)
     - 9cadc63 without the bist loop, on run M's second ECO round
     - timing checks of sign-off
     - met in func, -0.045 in bist (gain outputs -0.050)
     - -0.05 signed off
     - 0.051 signed off
     -
     - not run
     -
     -
   * - Run P, port A scan input in bist (:doc:`18-setup-closure`)
     - 9cadc63, on run M's second ECO round
     - timing checks of sign-off
     - met (gain outputs -0.050)
     - -0.05 signed off
     - 0.051 signed off
     -
     - not run
     -
     -
   * - Run Q, tree buffers sized up (:doc:`18-setup-closure`)
     - 675f1dc, on run M's second ECO round
     - timing checks of sign-off
     - -0.084 signed off (gain outputs -0.048)
     - -0.08 signed off
     - 0.051 signed off
     -
     - not run
     -
     -
   * - Run R, board loads in the ECO (:doc:`18-setup-closure`)
     - d965de4, on run M's second ECO round
     - timing checks of sign-off
     - met signed off (gain outputs 0.011)
     - 0 signed off
     - 0.051 signed off
     -
     - not run
     -
     -
   * - Run S, release 1.0, ``make signoff`` from a fresh clone (:doc:`release-1.0`)
     - 2143bd0 on RTL 5b9d3ea
     - whole sign-off
     - -0.41 at global route, -0.056 signed off (gain outputs -0.049)
     - -4.53 at global route, -0.06 signed off
     - 0.051 signed off
     - 0
     - 0 router violations, DRC clean
     - 64,544
     - 68.95%
   * - Run T, ``make signoff`` from a fresh clone (:doc:`release-1.0`)
     - d965de4 on RTL 5b9d3ea
     - second ECO round, stopped at its placement check
     - -0.56 at global route
     - -6.33 at global route
     -
     - 0
     -
     -
     -
   * - Run T2, run T taken on from its first ECO round (:doc:`release-1.0`)
     - 3b465ad on run T's first ECO round
     - timing checks of sign-off
     - -0.242 signed off (gain outputs -0.248)
     - -0.36 signed off, gain outputs -0.99
     - 0.051 signed off
     -
     - not run
     -
     -
   * - Run U, the ECO of 3b465ad on run S's routed database (:doc:`18-setup-closure`)
     - 3b465ad on run S's detailed routes
     - timing checks of sign-off
     - -0.029 signed off (gain outputs -0.098)
     - -0.05 signed off, gain outputs -0.18
     - 0.056 signed off
     -
     - not run
     -
     -
   * - Run V, no repeater behind a clock pad buffer (:doc:`19-last-setup-misses`)
     - ad6fce8 on run S's detailed routes
     - timing checks of sign-off
     - -0.00075 signed off (gain outputs 0.029)
     - -0.00075 signed off
     - 0.056 signed off
     - 
     - not run
     -
     -
   * - Run W, tree buffers sized up by their own edge (:doc:`19-last-setup-misses`)
     - run V's ECO with that rule, on run S's detailed routes
     - timing checks of sign-off
     - -0.120 signed off (gain outputs 0.022)
     - -0.20 signed off
     - 0.053 signed off
     - 
     - not run
     -
     -
   * - Run X, tree buffers apart (:doc:`19-last-setup-misses`)
     - 0e80554's clock tree stage on run S's placement
     - global routing
     - -0.56 at global route
     - -6.22 at global route
     - 0.04 at global route
     - 0
     - not run
     -
     -
   * - Run V2, second hold pass (:doc:`19-last-setup-misses`)
     - run V's first hold pass
     - timing checks of sign-off
     - -0.0086 signed off
     - -0.009 signed off
     - 0.056 signed off
     - 
     - not run
     -
     -
   * - Run V3, second hold pass with 0.02 ns margin (:doc:`19-last-setup-misses`)
     - run V's first hold pass
     - timing checks of sign-off
     - -0.0182 signed off
     - -0.018 signed off
     - 0.056 signed off
     - 
     - not run
     -
     -
   * - Run V4, second hold pass with 0.03 ns margin (:doc:`19-last-setup-misses`)
     - run V's first hold pass
     - timing checks of sign-off
     - -0.0182 signed off
     - -0.018 signed off
     - 0.056 signed off
     - 
     - not run
     -
     -
   * - Run V5, balance cell taken out in the second hold pass (:doc:`19-last-setup-misses`)
     - 28d6ea6 on run V's first hold pass
     - timing checks of sign-off
     - met signed off (gain outputs 0.029)
     - 0 signed off
     - 0.055 signed off
     - 
     - not run
     -
     -
   * - Run Z, release 1.1, ``make signoff`` from a fresh clone (:doc:`release-1.1`)
     - 28d6ea6 on RTL 5b9d3ea
     - whole sign-off
     - -0.41 at global route, met signed off (gain outputs 0.029)
     - -4.53 at global route, 0 signed off
     - 0.055 signed off
     - 0
     - 0 router violations, DRC clean
     - 64,664
     - 69.04%
   * - Run AD, one level of gates, gates reached early (:doc:`22-clock-tree-rework`)
     - bd08918 on RTL 70c4c45
     - global route
     - -0.77
     - -19.38
     - 0.05
     - 0
     -
     -
     -
   * - Run AF, ``make signoff`` from a fresh clone (:doc:`22-clock-tree-rework`)
     - dc47e5e, power models of 29c9b5e
     - whole sign-off
     - -0.77 at global route, -0.510 signed off
     - -19.38 at global route, -3.67 signed off
     - 0.052 signed off
     - 0
     - 0 router violations, DRC clean
     - cell area 1.102 mm2 (run Z 1.131)
     - 67.8%
   * - Run AG, ECO with repeated launch edits on run AF's routes (:doc:`22-clock-tree-rework`)
     - ECO of a9e027c on run AF's routes
     - ECO, sign-off slack and clocks only
     - -0.390 signed off
     - -1.55 signed off
     - 0.050 signed off
     - 0
     - not run
     -
     -
   * - Run AI, code sums mapped on their own (:doc:`23-loop-adders`)
     - f2a4bb8 without its reach change, all code sums cut out, rate sums not
     - global route
     - -1.05, -1.22 on ``5_1_grt``
     - -17.53
     - -0.01
     - 0
     -
     -
     -
   * - Run AJ, code and rate sums mapped on their own (:doc:`23-loop-adders`)
     - as run AI, with the rate sums cut out too
     - global route
     - -0.52, -0.53 on ``5_1_grt``
     - -2.37
     - 0.05
     - 0
     -
     -
     -
   * - Run AK, loop adders and rate sums mapped on their own (:doc:`23-loop-adders`)
     - f2a4bb8 without its reach change
     - global route
     - -0.15, -0.60 on ``5_1_grt``
     - -0.30
     - 0.05
     - 0
     -
     - cell area at synthesis 829,176 um2
     -
   * - Run AH, ``make signoff`` of main from a fresh clone (:doc:`23-loop-adders`)
     - 547c47f
     - whole sign-off
     - -0.390 signed off
     - -1.55 signed off
     - 0.050 signed off
     - 0
     - 0 router violations, DRC clean
     - as run AF
     - as run AF
   * - Run AM, ``make signoff`` from a fresh clone (:doc:`23-loop-adders`)
     - f2a4bb8
     - whole sign-off
     - -0.20 at global route, met signed off (worst register endpoint 0.078, gain outputs 0.032)
     - -0.36 at global route, 0 signed off
     - 0.050 signed off
     - 0
     - 0 router violations, DRC clean
     - cell area 1.112 mm2, 51,110 synthesized
     - 68.2%
   * - Trial AN, clock mux inputs and the ``spi_miso`` inverter on earlier nets (:doc:`23-loop-adders`)
     - f2a4bb8 with a step in ``cts.tcl``, not on main
     - global route, stopped in detailed routing
     - -0.28
     - -0.51
     - 0.05
     - 0
     -
     -
     -
   * - Run AO, release 1.2, ``make signoff`` from a fresh clone (:doc:`release-1.2`)
     - f0b099a
     - whole sign-off
     - -0.28 at global route, met signed off (worst register endpoint 0.109, code loop 1.423, gain outputs 0.090)
     - -0.51 at global route, 0 signed off
     - 0.050 signed off
     - 0
     - 0 router violations, DRC clean
     - 51,110 synthesized, 64,002 placed
     - 68.39%
   * - Run AP, ``make signoff`` of the release 1.2 sign-off configuration from a fresh clone (:doc:`release-1.2`)
     - 319b8c9
     - whole sign-off, SIGNOFF OPEN on the routing row alone
     - as run AO (same final DEF and netlist)
     - as run AO
     - as run AO
     - 0
     - 0 router violations, DRC clean
     - as run AO
     - as run AO
   * - Run AQ, release 1.3, ``make signoff`` from a fresh clone (:doc:`release-1.3`)
     - ad1373a
     - whole sign-off, SIGNOFF OPEN on the routing check's ``top_layer`` alone
     - -0.30 at global route, met signed off (worst register endpoint 0.075, code loop 1.400)
     - -3.12 at global route, 0 signed off
     - 0.050 signed off
     - 0
     - 0 router violations, DRC clean
     - 52,098 synthesized, 65,356 placed
     - 69.37%
   * - Run AR, release 1.3 with the snapshot gates, ``make signoff`` from a fresh clone (:doc:`release-1.3`)
     - 839624c
     - whole sign-off, SIGNOFF FAIL on the ``core_clk`` port skew of one scan chain head, routing ``top_layer`` open
     - -0.26 at global route, met signed off (worst register endpoint 0.161, code loop 1.101)
     - -0.31 at global route, 0 signed off
     - 0.050 signed off
     - 0
     - 0 router violations, DRC clean
     - 51,297 synthesized, 64,710 placed
     - 69.33%
   * - Trial AS, the lane gates on taps of their own (:doc:`24-lane-gate-taps`)
     - 839624c with steps in ``cts.tcl``, not on main
     - clock tree stage, both versions not taken
     -
     -
     -
     -
     -
     -
     -
   * - Run AT, the gate stage on run AR's build, ``make signoff`` (:doc:`25-gate-stage`, :doc:`release-1.3`)
     - 6420c8a (layout of 7847a8f)
     - whole sign-off, SIGNOFF OPEN on the routing ``top_layer`` item alone
     - met signed off (worst register endpoint 0.062, code loop 0.998)
     - 0 signed off
     - 0.050 signed off
     - 0
     - 0 router violations, DRC clean
     - 51,269 synthesized, 64,806 placed
     - 69.40%
   * - Run AU, diodes at the macros and the feeds' TopMetal2 space, ``make signoff`` stopped at the GDS, sign-off by groups (:doc:`26-macro-diodes`)
     - fb7ff18
     - GDS; sign-off fails ``electrical`` (246 slew, 34 capacitance misses at macro pins)
     - met (sign-off's ``slack``)
     - 0
     - 0.052
     - no congestion report at global route
     - LVS clean
     - 6,207 diodes, 5,942 at the macros
     -
   * - Run AV, one diode per macro pin in the repair rounds, ``make signoff`` in run AU's build from the repair rounds on (:doc:`27-repair-diodes`)
     - d19a1e4
     - whole sign-off, SIGNOFF FAIL on ``electrical`` (6 slew pins, 1 ps over)
     - met signed off (worst register endpoint 0.094)
     - 0 signed off
     - 0.050 signed off
     - no congestion report at global route
     - 0 router violations, DRC clean
     - 1,738 diodes, 1,505 at the macros
     -
   * - Run AW, buffers before macro inputs sized, gate stage on run AV (:doc:`27-repair-diodes`)
     - 2dc2314
     - whole sign-off, electrical met; ``make views`` fails on two buffers that drive nothing
     - met signed off (worst register endpoint 0.094, code loop 0.843)
     - 0 signed off
     - 0.050 signed off
     - no congestion report at global route
     - 0 router violations
     - 51,269 synthesized, 66,374 placed
     - 69.68%
   * - Run AX, the tidy stage on run AW, the release layout (:doc:`27-repair-diodes`)
     - f817c97
     - whole sign-off, SIGNOFF OPEN on the routing ``top_layer`` item alone; both GDS checks pass
     - met signed off (worst register endpoint 0.094, code loop 0.843)
     - 0 signed off
     - 0.050 signed off
     - no congestion report at global route
     - 0 router violations, DRC clean
     - 51,269 synthesized, 66,372 placed
     - 69.68%

The cell counts of placed runs include the scan flops, the repair buffers and
the pads. Utilization counts placed cells and macros over the core.
