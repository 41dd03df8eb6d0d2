=======================================
Run L: rail feeds and the IR resistances
=======================================

Run K5 read 22.44 mV of static drop on VDD but 9.46 mV on VSS at 1.25 times
the virus power, although the two grids mirror each other. The worst VDD
instance sat on a Metal1 rail at the west edge of the north half, whose
voltage stepped from 18.3 to 2.2 mV drop across the TopMetal1 strap at
x = 450 um.

Cause
=====

The grid at that crossing is complete. Along the VDD strap at x = 449.4 um
and the VSS strap at x = 411.6 um the database holds 790 and 785 cuts on each
of Via1 to Via4, 508 and 510 on TopVia1 and 48 and 50 on TopVia2, and the
stack on the stepping rail has the same five cuts on each layer as every
other. The strap runs unbroken from ring to ring, and each of the twelve
sources sits on its own pad's feed.

The solver's network, written with ``write_pg_spice``, showed two faults of
the analysis, not of the layout:

* ``ir.tcl`` let the solver take the layer resistances from the database.
  The placement stage sources the platform's ``setRC.tcl``, whose
  ``set_layer_rc`` stores the platform's timing correlation in the technology
  of every later database::

    resistance Metal1     ROUTING   0.1350 ohm, stored   1.3673
    resistance Via1       CUT      20.0000 ohm, stored   2.0000
    resistance Metal2     ROUTING   0.1030 ohm, stored   0.5070
    resistance TopVia1    CUT       4.0000 ohm, stored   0.4000

  With Metal1 ten times too resistive the rails' own spans set the drop. The
  VDD rails of the west edge ran 95 um from their ring segment to the first
  VDD strap, since the outer ring is VDD and the strap pattern started with
  VSS, where the VSS rails ran 48 um. That asymmetry gave most of the
  difference between the nets.

* Where two cells on either side of a rail have supply pins that cross it
  5 nm apart (``sg13g2_nand2b_1`` above and ``sg13g2_o21ai_1`` below, at
  x = 449.56 um), the solver cuts the rail into a 5 nm sliver and models it
  as a resistor along the sliver's length. At x = 449.6 um this put 90 and
  123 ohm in series with the rail, just west of the stack, which is the step
  of the map. On the LEF's resistances such a sliver is about 9 and 12 ohm.
  The slivers are an error of the solver on the pessimistic side and are left
  in.

Fix
===

* ``ir.tcl`` sets every metal and cut layer to the technology LEF's
  resistance before it solves, and prints both values.
* ``pdn.tcl`` puts TopMetal1 at half the TopMetal2 pitch (37.8 um), with a
  stack to every rail that it crosses, and starts it with VDD, so that every
  rail is fed at least every 48 um. A stack (five cuts on each of Via1 to
  Via4, two on TopVia1) is about 18 ohm on the LEF's values, more than the
  rail between two stacks, so halving their spacing halves the largest share
  of a cell's drop. The Metal5 straps stay for the SRAM pins and for
  lateral spread.
* The floorplan check holds every rail to a stack at least every 50 um, and
  within 40 um of an end that stops at a macro. On run K5's placed database
  it fails::

    FAIL  rails fed every 50.0 um and within 40.0 um of open ends, 5784 longer VDD rail at y 1685.88 um, 94.8 um from x 354.7 um

  and on run L it passes.

Figures
=======

Worst and mean drop in mV, with the instance powers of ``make power`` on run
K5 (activity propagated from the RTL's registers, 50.8 mW of cells in the
virus run), so that the rows compare the grid and the analysis alone.

.. list-table::
   :header-rows: 1

   * - Grid and analysis
     - Virus x1.25 VDD
     - Virus x1.25 VSS
     - Tracking VDD
     - Tracking VSS
   * - Run K5, database resistances
     - 22.44 / 2.40
     - 9.46 / 2.14
     - 9.73 / 1.48
     - 4.46 / 1.33
   * - Run K5, LEF resistances
     - 6.73 / 2.36
     - 6.67 / 2.27
     - 3.25 / 1.47
     - 3.11 / 1.42
   * - New grid on run K5's cells, LEF resistances
     - 4.43 / 1.82
     - 4.75 / 1.86
     - 2.19 / 1.14
     - 2.29 / 1.16

The last row was made by ripping up run K5's grid and building the new one on
its routed database, which is good for the analysis only. On the LEF's values
VDD and VSS differ by under 0.35 mV, which the different positions of their
rings and pads explain. The hottest squares lie at the west ends of the lanes,
beside the loop filter, where propagated activity through adders is largest.
Clock cells draw 4 to 7% of the power there (0.18 of 2.45 mW in the
120 um square round the worst VDD instance), so the clock tree stage was not
changed.

Run L at global route (flow of 62f4e83): no congestion report, worst setup
-0.41 ns and TNS -4.53 ns in func mode, against -0.53 and -6.16 ns for run K,
so the added stacks cost no routability that the global router sees.
Detailed routing ended with no violation in 43 minutes on 8 threads.

Run L, routed
=============

Run L is the flow of 7837ce4 on the frozen RTL (the grid above and the ECO hold
pass of ``runs/14-hold-trim.rst``), started from run K5's synthesis and
floorplan, which that flow leaves unchanged. ``make power ir`` on its final
database takes the instance powers from gate-level activity
(``runs/13-gate-level-power.rst``: virus 39.55 mW, tracking 35.86 mW of cells,
44.15 and 39.52 mW in all), the virus's at 1.25 times (55.19 mW).

.. list-table::
   :header-rows: 1

   * - Run
     - Worst / mean / 99th percentile drop (mV)
     - Worst instance
   * - Virus x1.25, VDD
     - 2.49 / 1.48 / 2.11
     - ``clkbuf_4_0__f_u_core.u_band_l1.g_lane[0].u_lane.clk_sums_low`` at
       (685.9, 635.5) um
   * - Virus x1.25, VSS
     - 2.46 / 1.50 / 2.20
     - ``FILLER_70_523`` at (626.2, 638.8) um
   * - Tracking, VDD
     - 1.90 / 1.07 / 1.54
     - as the virus
   * - Tracking, VSS
     - 1.83 / 1.08 / 1.60
     - as the virus

Against the limit of 24 mV the worst drop is 2.49 mV. The maps below share
the colour scale of 0 to 16 mV. Those headed before are run K5 as its flow
analysed it (propagated activity, database resistances, 75.6 um TopMetal1
pitch), those headed after are run L.

.. list-table::
   :header-rows: 1

   * - Map
     - Before (run K5)
     - After (run L)
   * - Virus x1.25, VDD
     - .. image:: 15-ir-before-virus-vdd.png
     - .. image:: 15-ir-after-virus-vdd.png
   * - Virus x1.25, VSS
     - .. image:: 15-ir-before-virus-vss.png
     - .. image:: 15-ir-after-virus-vss.png
   * - Tracking, VDD
     - .. image:: 15-ir-before-tracking-vdd.png
     - .. image:: 15-ir-after-tracking-vdd.png
   * - Tracking, VSS
     - .. image:: 15-ir-before-tracking-vss.png
     - .. image:: 15-ir-after-tracking-vss.png

With gate-level activity the drop follows the lanes, where both the clock
and the data toggle most, and the worst VDD instance is a clock buffer: the
23 cells within 20 um of it draw 0.171 mW, of which 0.119 mW is in clock
cells (the ``core_clk`` register tree's leaves 219 and 220 and the L1 lane 0
gated trees). That spot lies 0.4 mV above the 99th percentile. Spreading
those buffers apart in the clock tree stage is not in run L, so the clock
buffers stand where the tree builder put them.

The drop figures rest on the technology LEF's abstracts of the SRAM macros
(supply pins on Metal4, no internal grid) and on their typical-corner power,
so the drop inside and next to the macros is an estimate.

Not checked
===========

* The solver's rail slivers (above) are left in and make the figures
  pessimistic.
* The pads' own current and the I/O rails are not analysed.
* ``IR_SOURCES=straps`` was not run on run L.
