=====================================
Sign-off of run D and the ECO stage
=====================================

Run D was signed off on its first detailed route in the last record. This
record covers the database after its antenna round (run D2), the new ECO stage
that repairs the routed database against its own extraction (run E), and the
causes of the DRC deck's markers with the fix of those on TopMetal1.

Run D2, after the antenna round
-------------------------------

The antenna round of ``flow/detail_route.tcl`` (682 diodes and a second
detailed route) was taken through the final views and the GDS and signed off,
first before the pad-feed bars described below and then, with them, in one
whole run recorded in ``runs/signoff.csv`` (verdict: 23 checks pass; routing,
antenna, DRC, slack, clocks and electrical open; the record check failed only
on its own stale row in the open-items list, since removed).

.. list-table::
   :header-rows: 1

   * - Check
     - Run D, first route
     - Run D2, after the antenna round
   * - Setup, func and bist, slow corner
     - -3.73 ns, 504 endpoints
     - -3.49 ns, 389 endpoints, TNS -246 ns
   * - Hold, func and shift, slow corner
     - -0.058 ns
     - -0.056 ns, 12 endpoints
   * - Hold and recovery in bist
     - -0.60 ns, -0.95 ns
     - -0.27 ns, -0.89 ns
   * - Clock-pin slew, typical corner
     - 652 ps on 93 pins
     - 564 ps on 90 pins
   * - Slew and capacitance, slow corner
     - 377 and 156 pins
     - 189 and 99 pins
   * - Antenna
     - 276 nets, worst 265.9
     - 26 nets, worst 254.1
   * - LVS
     - clean
     - clean
   * - DRC
     - not finished
     - 11 markers: M2Fil.h 5, M3Fil.h 1, TM1.a 2, TM1.b 3; with the bars 6,
       M2Fil.h 5 and M3Fil.h 1
   * - Static IR drop at the virus power
     - 8.27 mV VDD, 7.31 mV VSS
     - 8.24 mV VDD, 7.29 mV VSS
   * - Bench, coverage, mutants, netlist benches
     - pass
     - pass (29 of 30 mutants, 100% lines, 99.8% branches, 20 of 20 netlist runs)

The DRC deck ran for 65 minutes on four cores::

  fail rule/M2Fil.h: 5 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage
       ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (800.00, 1200.00) ...
  fail rule/TM1.a: 2 of '5.22. TM1.a: Min. TopMetal1 width: 1.64 um.' at (1255.88, 342.58),
       (522.58, 1902.74)
  fail rule/TM1.b: 3 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 um.' at
       (377.23, 1902.74), (399.27, 1902.74), (501.38, 1902.74)

The density windows lie over the inner context macros and the lanes beside
them. In the worst window, from (400, 800) to (1200, 1600) um, Metal2 covers
35.4% of the macros' area but only 17.8% of the rest, fill included: the
routed rows use Metal2 on 0.48 um tracks and leave few gaps of the 2.5 um that
a 1.5 um tile needs. A trial with 1 um tiles at the fill spacing of 0.42 um
in the remaining gaps raised the window only from 19.29% to 19.46% (the kit's
density deck on the run D2 layout), so it was dropped. The windows need Metal2
of the design's own there, which is left for the next floorplan change.

The TopMetal1 markers sit where the strips of a pad feed on the pad side meet
the strips on the ring side: the two sets are cut around different
neighbours, so their slots are offset by 0.06 to 3.2 um and leave notches and
necks. ``flow/final.tcl`` now lays a solid 5 um bar of TopMetal1 across each
such joint, on the side that keeps 1.64 um from the other net (four joints).
It runs in the final stage, so the power grid of the placed database is
unchanged. The whole run's DRC deck found none of the five TopMetal1 markers
on the layout with the bars.

The routing check fails on the 36 port nets, whose terminals lie on the bond
pads' TopMetal2 (``core_clk on TopMetal2 at 80.000 1495.000 um``). A copy of
the database with the same terminals declared on the bond pads' Metal5 passed
the check, so no routed wire lies above Metal5. The terminal is where the bond
wire lands, so it stays on TopMetal2, the item is listed as a fault of the
check, and ``make check-routing-layers`` stands in: it reads the routed DEF and
finds no signal or clock wire or via above Metal5 (66,909 routed nets). It
fails on ``tests/cases/routing_layers/above_top.def``, a clock net with a via
to TopMetal1, in CI.

ECO stage
---------

``flow/extract.tcl`` extracts the routed database in a session of its own,
and ``flow/eco.tcl`` reads that SPEF with its capacitance scaled by 1.12 for
the slow corner and 0.88 for the fast one (the maximum and minimum RC of the
timing plan), in seven scenes: func, shift and bist at the slow and fast
corners, and func at the typical corner. Its first report equals sign-off's
figures on the same database (setup -3.49 ns, bist hold -0.27 ns, bist
recovery -0.888 ns). The stage then makes these edits, each followed by
legalization of the changed cells around the fixed ones and an incremental
global route:

* clock pins over 140 ps at the typical corner get a buffer beside each group
  of them, and a repeater halfway back when the new buffer's input is slow;
* the L1 sample buffer's port A read registers, which in bist take core_clk
  through the buffer's clock mux about 1.8 ns before the collar, get two
  delay cells at the root of their tree, until their recovery slack is above
  0.1 ns;
* nets over their slew or capacitance limit get a buffer beside their driver;
* setup is repaired by sizing and pin swaps, and hold by buffers, in every
  scene at once.

Only the nets of new, resized or moved cells are routed again.

Tool faults met on the way, and what was done:

* ``insert_buffer`` on a routed design stopped with a floating-point exception
  in ``dpl::Opendp::pointOffMacro`` until ``check_placement`` had built the
  placer's grid.
* ``set_scene`` is not usable (``invalid command name "set_scene_cmd"``), and
  scenes defined after ``setRC.tcl`` stopped the next repair on an assertion,
  so every scene is defined first, and the typical slews are read with
  ``report_slews -scenes func_typ``.
* ``repair_design`` stopped with ``RSZ-0074 Failed to build tree from global
  routes for pin '_73553_/Y' and net '_34775_' ... found route to 1 pins,
  expected 2``, also after a fresh global route; the stage therefore buffers
  the electrical nets itself and repairs setup by sizing and pin swaps only.
* Extraction in the same session rewrote the routed wires, and the detailed
  router then stopped on them (``DRT-1010 Unsupported non-orthogonal wire``);
  extraction now runs in its own session.

Run E: the ECO on run D2
------------------------

The edits gave, on the extracted routes with estimates for the changed
nets::

  == routed, with the clock edits    worst slack max -3.49   min -0.94
  clock pins over 0.14 ns at the typical corner: 202, 60, 34, 17, 8, 7 (219 buffers)
  u_core.u_band_l1 port A registers: recovery slack -0.736, -0.061, 0.490 ns
  nets over their slew or capacitance limit: 153, then 0
  == slew and capacitance            worst slack max -3.25   tns max -168.32
  Resized 255 instances: 248 up, 7 up match; Swapped pins on 90 instances
  == setup                           worst slack max -1.54   tns max -4.02
  Inserted 24 hold buffers
  == hold                            worst slack max -1.54   min 0.05

The clock buffers on the trunks moved the SRAM branches against their
registers, so hold fell to -0.94 ns before the hold repair restored it. The
detailed route of the 3,669 new, resized and moved cells then did not
converge, and it was stopped in its sixth round::

  Number of violations = 34982, 11859, 10382, 4884, 4401
  round times 8.4, 5.1, 4.8, 11.5 and 15.8 minutes
  Short  Metal2 1371, Metal3 1096, Metal4 862, Metal5 493

The first round's count is that of a route of the whole chip (33,575 in run
D), so the router worked from the fresh global routes over the whole chip
rather than on the changed nets alone. Run E left no database, so the final stage still takes the antenna-repaired routes
(``FINAL_FROM`` defaults to ``5_route``), and ``make eco`` stands apart.

Not run: the kit's stricter antenna deck. The own checks of ``make signoff``
(``scan-sim``, ``x-sim``, ``power``, ``ir``, ``check-floorplan`` and
``check-routing-layers``) were run one by one on run D2 and pass, the power
ratio aside (1.199).

Next
----

The ECO keeps the detailed router's own guides instead of a fresh global
route, so that the router starts from the kept wires, and writes its
database after the first route so that the antenna round can be judged
alone. Clock slew is better built into the tree itself (``flow/cts.tcl``),
since buffers added on the trunks after it cost the SRAM branches their lead.
The Metal2 density of the central windows and the power ratio both need the
next full run: Metal2 of the design's own in the lane rows, and fewer clock
delay cells, which both workloads pay for.
