=============================================
Repair at global route and the middle strip
=============================================

The first full pass lost 7.4 ns of setup between placement and sign-off,
because placement parasitics did not see the detours of nets that cross a
context macro. This round adds repair on the global routes, and then removes
the floorplan's middle strip, which turned out to be the main source of those
detours. Runs B to D share the clock-tree changes of d64be81 (clock nets
over the fanout limit split before balancing, one buffer for each eight
registers taken off a tree net, both clock edges balanced to one target).

Repair at global route
----------------------

``flow/route.tcl`` now repairs slew, capacitance, setup and hold in func mode
on the global routes, and ``flow/route_shift.tcl`` repairs hold under the
shift constraints, each round followed by an incremental global route of the
moved cells. On the RTL of 679acd1 with the old floorplan (run B) the figures
at global route were::

  worst slack max -4.73          first global route
  worst slack max -3.16          after repair_design
      final | ... |   -0.667 |  -8.2 |  -6.4 |  47 | u_core.u_band_l5.ctx_din\[122\]...
  worst slack max -1.28          after the moved cells were routed again

The incremental route of the repaired cells gives back about 0.6 ns, and a
fresh global route of the same database read -2.90 ns on the earlier run A.
Detailed routing of both runs did not converge: run A still had 208 to 215
violations after 44 rounds (193 of them shorts on Metal5), and run B stopped
in its 18th round at 260. Both were stopped.

The overflow sat around the inner context macros and the strip between them::

  run B, global route:  271 congested edges, overflow 294
                        by die y: 1000: 116, 1100: 70, 1200: 60 (of 271)

Cause
-----

The worst paths at global route ran through nets of 200 to 270 fF in the
sequencer and loop filter, with drivers on both sides of a context macro.
One net of the L5 lane went from y 1,573 um to y 1,739 um and was routed
down to 1,526, west to x 360 and back over the top, more than 2 mm for a
166 um step. Cells in the middle strip and in the outer channels are drawn
there by their wire length, since the placer does not see that a macro
blocks Metal2 to Metal4, and their nets then go round the macro's ends.

Two placement fixes were tried and dropped. Moving the lane and dump
registers that had landed beyond a context macro (536 and 524 of 1,745 per
band) into the lane rows and placing again from there piled cells into those
rows: after the tree and repair, legalization moved cells up to 176 um and
setup read -7.13 ns (registers set onto the edge rows) and -4.74 ns
(registers mirrored to their depth), against -0.09 ns without the move. A
region would have kept every other cell out of the lane rows (GPL-0301 at
122% utilization). A wider middle strip (181 um, run C) lowered the overflow
to 61 but pulled more logic into the strip: setup at the first global route
read -8.54 ns, with a sequencer path through six nets of 180 to 220 fF
between y 1,175 and y 1,370.

Fix
---

The inner context macros now stand back to back, two halos apart, with no
rows between them (eb3f9f4, design review row 18), and the block counter is
read through a copy, so that its carry stays in the sequencer (9d9618a).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run B, middle strip of 121 um
     - Run D, no middle strip
   * - Setup after placement, slow corner
     - -0.433 ns, TNS -4.2 ns
     - -0.129 ns, TNS -0.7 ns
   * - Setup after the tree and repair
     - -0.09 ns
     - 0.00 ns
   * - Global route overflow
     - 294
     - 13
   * - Setup at the first global route
     - -4.73 ns
     - -3.43 ns
   * - Setup after repair at global route
     - -0.667 ns, -1.28 ns routed again
     - -0.558 ns, -0.90 ns routed again

Routing and sign-off of run D
-----------------------------

The first detailed route of run D ended clean after five rounds::

  Number of violations = 33575, 11595, 10647, 337, 7, 0

Antenna repair on those routes then inserted 682 diodes (``GRT-0015``), and
the second detailed route stood at 94 violations after 9 rounds when the
sign-off had to start (it reached 0 later), so the database of the first route (``5_2_droute.odb``) was
taken through the final views and the GDS and signed off. Sign-off ran in
three parallel runs (DRC, LVS and the rest), and the DRC deck had not finished
at the close.

.. list-table::
   :header-rows: 1

   * - Check
     - First full pass (a006cc7)
     - Run D
   * - Setup, func and bist, slow corner
     - -7.39 ns, 1,287 endpoints
     - -3.73 ns, 504 endpoints, TNS -354 ns
   * - Hold, func and shift
     - -1.37 ns slow, -0.45 ns fast
     - -0.058 ns slow, -0.029 ns fast
   * - Hold and recovery in bist
     - -1.37 ns, -1.19 ns
     - -0.60 ns, -0.95 ns
   * - Port skew
     - core_clk 1.25 ns, spi_sclk 1.51 ns, shift 1.89 ns, over
     - within the limits in every mode and corner
   * - Clock-pin slew, typical corner
     - 1,417 ps on 74 pins
     - 652 ps on 93 pins
   * - Slew and capacitance, slow corner
     - 960 and 322 pins
     - 377 and 156 pins
   * - Antenna
     - 303 nets
     - 276 nets, first route without the diodes
   * - Crossings
     - open, gain sync
     - pass (entry set back to ``gain_code``)
   * - LVS
     - clean
     - clean
   * - Static IR drop at the virus power
     - 8.76 mV
     - 8.27 mV VDD, 7.31 mV VSS
   * - Virus against tracking power
     - 1.334 placed
     - 1.199 routed, not met

The worst setup path still runs through nets that cross a context macro, now
at the outer macros (a dump register drives 573 fF, and the L5 loop filter's
record control reaches ``fr_din`` 3.7 ns late). The routed power ratio falls
below 1.3 because the clock tree, which both workloads share, is counted in
the standard-cell power. Not run: an ECO on the extracted routes, the kit's
stricter antenna deck, and a whole sign-off run with ``--record``.

Next
----

Repair on the extracted routes as a scripted ECO stage; antenna repair whose
second route converges (fewer diodes, or diodes only on the worst nets); the
outer channels of the context macros, which trap lane and loop-filter cells the
way the middle strip did; and the clock-tree power in the virus workload.
