===============
First full pass
===============

The RTL of 0168f53 (lane code sums a cycle ahead) and ddec382 (gain pad
register) went through the whole flow: synthesis, floorplan of the new outline
(2,217 um), power grid with the pad feeds, placement with port registers next
to their pads, scan with lockup latches, clock trees with balancing, repair in
func and then shift, global and detailed routing, and the GDS with seal ring
and fill. The clock-tree and repair stages are those of 6a4b585, routing that of
a006cc7. Sign-off then ran every check in three parallel runs (DRC, LVS and the
rest), each with its own output folder.

Routing
-------

The first global routes never ended. With the tree builder's double-spacing
rule on its root nets, the router dropped the rule one net at a time and
rerouted (``GRT-0273 Disabled NDR (to reduce congestion)``) for over an hour.
Without the rule it ended in 2 minutes, and softer layer adjustments took the
overflow from 464 to 58, all around the middle strip between the bands::

  Metal2   471274  170598  36.20%  0 / 1 / 9
  Metal3   610731  259223  42.44%  2 / 0 / 17
  Metal5   733487  144745  19.73%  2 / 0 / 32

Antenna repair at global route then reroutes every touched net through that
overflow: five rounds had not ended after 50 minutes, one round not after 15.
Global routing now runs without it, and the 303 nets over the antenna ratio
stay open. Detailed routing ended in 24 minutes on 8 threads with no
violation (``Number of violations = 0``), 5.03 m of wire and 507,310 vias.
The placement of the main run kept only the log's timing lines, so its own
overflow figure was not printed.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, size, structure, equiv, rtl, placement, macros, grid, corners, coverage
     - pass (lines 100%, branches 99.8%)
   * - mutants
     - pass (28 of 30, 20 of 20)
   * - gatesim
     - every run passes on the synthesized and the final netlist, from four starts, so BIST passes on every macro in the final netlist
   * - power
     - 46.6 mW for ``test=virus`` at the typical corner, of which the clock network takes 29.8 mW
   * - ir
     - 8.76 mV (0.73%) at the virus power against 1.6%, so 10.9 mV at 1.25 times it against 24 mV
   * - slack
     - setup -7.39 ns, hold -1.37 ns (slow corner), see below
   * - clocks, electrical, antenna, routing, crossings
     - open, see ``signoff/pending``
   * - drc, lvs
     - still running at the close of the session

The setup misses come from routing, not logic. The worst path runs from the
host bridge to the L5 context address, and its gates drive long detours::

  3  430.8964  3.9935  2.9644  10.3090 v _58164_/Y (sg13g2_nand2_1)
  2  298.7888  2.6352  3.8188  14.1278 ^ _58352_/Y (sg13g2_inv_1)
  1  260.6025  3.3212  2.6492  17.1746 ^ _65090_/Y (sg13g2_a22oi_1)

Nets cannot cross the rows of 784 um context macros upright, since the macros
block Metal2 to Metal4 and Metal5 runs across. Placement estimates from the
pin boxes did not see the detours, so repair sized nothing for them. The next
run repairs at global route (parasitics from the global routes) before
detailed routing, which also treats most of the 960 slew and 322 capacitance
misses. The scan hold misses (-1.37 ns at SCD pins) and the pulse-width misses
sit on one delay chain that drives 16 registers; the balancing script moved
every register of a mixed net onto one chain. The core_clk port skew comes
from leaving the test_done and test_fail leaves early, which only fe_clk
needed.

Not run: the antenna deck of the kit, the ECO stage (an incremental global
route on the routed database stopped with ``GRT-0703 No segment was found in
the routing that connects to the pin position``), and the power ratio on the
routed netlist.
