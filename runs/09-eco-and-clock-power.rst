=============================================
Second ECO on run D2 and a cheaper clock tree
=============================================

Run F repeats the ECO of run E on the antenna-repaired routes of run D2 with
three new edits and a fix to its search of the report. Its repair reached a
setup slack of -0.30 ns on estimates, but its detailed route again did not
converge and was stopped. Run G builds the clock tree again from the placed
database of run D with smaller buffers and fewer delay cells, and was taken to
global routing, where it halves the clock network power at the same timing.
Run D2 stays the signed-off database.

Run F: the ECO stage of 2615bf4
-------------------------------

The stage now restores the global routes from the detailed router's guides
instead of routing the whole chip again. The router's first rounds of run F
still counted 32,256, 12,190 and 10,835 violations, against 34,982, 11,859
and 10,382 in run E, so the fresh global route was not what made run E route
the whole chip again. The incremental global route drops the detailed routes
of the nets that it routes again, and 61,229 of the 66,909 routed nets kept
theirs.

The search for nets over their slew or capacitance limit missed every pin
with a bus index, because the index was escaped together with the instance
name (``get_pins`` then finds no macro pin). With the fix it takes 157 nets,
among them the L5 filter RAM's ``A_DOUT[15]`` (228 fF against 64 fF) and
``A_ADDR[5]`` (1.06 ns against 0.6 ns), which run E had left.

Two edits are new, both aimed at the worst paths of run D2:

* Hold repair had put chains of ``sg13g2_dlygate4sd3_1`` (0.7 ns each at the
  slow corner) on lane and loop filter paths that now miss setup; one lane
  path carried four of them. Each such cell becomes the fastest of
  ``sg13g2_buf_2``, ``dlygate4sd1_1`` and ``dlygate4sd2_1`` that keeps 50 ps
  of hold slack through it. The cells are resized in place, because
  ``remove_buffers`` joins two nets and the incremental global route then
  stopped with ``GRT-0703 No segment was found in the routing that connects
  to the pin position``.
* Gates that exist only in the smallest size (``xnor2_1``, ``o21ai_1``) drove
  80 to 300 fF round the context macros with edges of 1 to 3.6 ns. Every
  driver on a failing path whose output edge is over 0.5 ns gets an
  ``sg13g2_buf_8`` beside it, and a second one halfway to its loads when the
  edge is still slow.

The edits gave, in seven scenes on the extracted routes with estimates for
the changed nets::

  clock pins over 0.14 ns at the typical corner: 202, 60, 34, 19, 8, 7 (221 buffers)
  u_core.u_band_l1 port A registers: recovery slack -0.736, -0.061, 0.490 ns
  nets over their slew or capacitance limit: 157, then 0
  == slew and capacitance      worst slack max -3.25   tns max -168.32
  hold delay cells on failing setup paths: 62, made faster: 48
  weak drivers on failing paths: 171, then 11 (182 buffers)
  == weak drivers              worst slack max -3.90   tns max -21.00
  Resized 121 instances: 114 up, 7 up match; Swapped pins on 30 instances
  == setup                     worst slack max -0.30   tns max -1.16
  Inserted 9 hold buffers
  == hold                      worst slack max -0.30   min 0.05

.. list-table::
   :header-rows: 1

   * - Figure, all modes and corners
     - Run D2, signed off
     - Run E, after repair
     - Run F, after repair
   * - Setup WNS
     - -3.49 ns
     - -1.54 ns
     - -0.30 ns
   * - Setup TNS
     - -246 ns
     - -4.0 ns
     - -1.2 ns
   * - Hold WNS
     - -0.27 ns (bist)
     - 0.05 ns
     - 0.05 ns
   * - Slew and capacitance
     - 189 and 99 pins
     - filter RAM pins left
     - one output pad at 1.22 ns against 1.2 ns (board load)
   * - New, resized or moved cells
     -
     - 3,669
     - 3,845

The last figures are estimates and no sign-off ran on them. The detailed
route of the 5,680 nets without routes then ran for nine rounds and was
stopped as not converging::

  Number of violations = 32256, 12190, 10835, 5675, 5243, 5101, 4921, 4634, 4167
  round times of 6 to 10 minutes, the ninth over 30 minutes
  Short  Metal2 1205, Metal3 1114, Metal4 748, Metal5 533

Two thirds of the violations of the eighth round lie in three 100 um squares
at the west ends of the outer context macros, and most in a 20 by 80 um
passage south-west of the L1 one (x 715 to 735 um, y 540 to 630 um) where the
nets between the lanes and the south row turn round the macro. In the ECO's
global routes 509 nets pass there against 447 in run D2, and of the 64 new
ones 27 are driven by the slew buffers and 15 by the clock-slew buffers, so
the buffers added on the long nets round the macro filled a passage that was
already full. Run F left no database, and the final stage still takes the
routes of run D2.

Run G: a clock tree with half the power
---------------------------------------

The sign-off power of run D2 (virus workload, typical corner, 45.7 mW) put
27 mW into the clock tree: 17.75 mW in 2,352 clock buffers, every one an
``sg13g2_buf_16``, and 9.35 mW in 4,060 delay cells ahead of early leaves.
The tree builder sizes the last buffer of each branch as ``sg13g2_buf_16``
whatever ``-tree_buf`` says, and the balancing put a chain ahead of each of
about 400 early leaves of the free ``core_clk`` tree.

``flow/cts.tcl`` of 1154fd8 builds the tree with ``-tree_buf sg13g2_buf_8`` and
``-sink_clustering_buffer sg13g2_buf_4``, resizes the last buffer of each
branch to ``sg13g2_buf_8``, and keeps ``sg13g2_buf_16`` only on leaves that
reach a macro, clock gate or clock mux (15) and on the drivers of port
registers (5). ``balance_tree`` in ``flow/clock_balance.tcl`` puts each chain
of delay cells ahead of the highest tree buffer whose sinks are all early, so
that the free ``core_clk`` registers now get one cell at their root. The
target of each clock is taken once, before the first cell, since a target
measured again after each pass climbed by 0.5 ns. ``balance_leaves`` then
trims what is left at the leaves.

Run G took the placed database of run D through the new tree, repair and
global routing (both trees measured on their global-routed databases with
placement parasitics, clock nets at their clocks' own activity)::

                          run D        run G
  clock network power     46.8 mW      22.2 mW (typical corner)
  clock buffers           2,352 buf_16 108 buf_16, 1,532 buf_8, 712 buf_4
  clock delay cells       4,060        1,198
  clock pins over 150 ps  71           48 (typical corner)
  core_clk latency spread 0.452 ns     0.348 ns (slow corner)
  SRAM advance, core_clk  0.19 ns min  0.69 ns min, 0.74 to 0.87 mean
  congestion report       16 edges     17 edges
  setup after repair      -0.90 ns     -0.84 ns at global route

``make power`` (workload activity from the RTL, on each global-routed
database) gives the standard-cell power of both workloads:

.. list-table::
   :header-rows: 1

   * - Tree
     - Virus
     - Tracking
     - Ratio
   * - Run D, global route
     - 81.2 mW
     - 67.7 mW
     - 1.199
   * - Run G, global route
     - 60.3 mW
     - 48.0 mW
     - 1.254

Run D gave the same ratio on its routed database, so the tree alone moves the
ratio from 1.199 to 1.254, still short of 1.3.

Run G was then routed. Its first detailed route ended clean in eleven
rounds (20,772, 11,528, 10,124, 225, then 1 and 0 violations), and its
database was taken through the final stage and the GDS without the antenna
round, and judged by ``signoff run --only parasitics,slack,clocks,electrical
-D flow=...`` (not recorded in ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Check
     - Run D, first route
     - Run G, first route
   * - Setup, func and bist, slow corner
     - -3.73 ns, 504 endpoints
     - -3.12 ns, 385 endpoints, TNS -293 ns
   * - Hold, func and shift
     - -0.058 ns slow
     - -0.058 ns slow, -0.072 ns fast (16 endpoints, context macro pins)
   * - Hold and recovery in bist
     - -0.60 ns, -0.95 ns
     - -0.55 ns, -1.13 ns
   * - Clock-pin slew, typical corner
     - 652 ps on 93 pins
     - 661 ps on 133 pins
   * - Port skew, shift, ``core_clk``
     - within 1.5 ns
     - 2.22 ns slow, 1.54 ns typical (``spi_miso_core``, 5.63 ns against
       a mean of 3.41 ns)
   * - Slew and capacitance, slow corner
     - 377 and 156 pins
     - 378 and 150 pins

The smaller leaf buffers leave more clock pins over 150 ps once the leaf
wires are extracted, and the falling-edge ``spi_miso`` register, which the
tree measures by its falling output, now misses the port skew in shift mode.
Both must be mended in the tree before the next full run. Not run on run G:
the antenna round, the ECO, IR drop, DRC, LVS and the other checks.

Next
----

The tree of run G keeps ``sg13g2_buf_16`` on the leaves that span more than
a cluster and balances the ``spi_miso`` branch on its own target, and the next
full run then takes it through the antenna round and the ECO. The ECO keeps its buffers of the long nets out of the passages at the
context macros' west ends, by placing them at the driver or past the macro,
and is judged at its incremental global route before the detailed route
starts.
