=================================
Workload power and static IR drop
=================================

The power of the two workloads and the static drop on VDD and VSS were
estimated on the placed database of f41968f (55,290 placed cells), whose RTL
is that of 13f3529. The runs were made in a checkout of 13f3529 with the
scripts of the commit that adds this record::

  make power ir POWER_ODB=<placed database of f41968f>

Both figures rest on placement, with wire loads estimated from placement,
ideal clocks and no clock tree yet. Sign-off judges the virus power and the drop again on
the routed layout.

Activity
========

The bench runs under a wrapper (``tb/power/power_top.sv``) that leaves the
bench unchanged and has Verilator write SAIF for the dut over a window of L1
capture blocks 8 to 12 (50.0 us, about 6,650 ``core_clk`` cycles, 904.9 to
954.9 us). By block 8 both runs are in steady traffic: the virus has read back
to back since block 2 and stops capture at block 15, and the tracking run has
had all 32 channels enabled since block 0 and reads L1 snapshots until block
44. The same window is used for both runs, so that they are compared over
equal time. No bench check failed before the end of the window, where the
wrapper stops the run.

RTL bit activity is put on the driver of the netlist net of the same name.
Registers whose output net was renamed are matched by their cell name, and
unpacked arrays by their flattened index. Every other pin takes the activity
that OpenSTA propagates through the cell functions.

.. list-table::
   :header-rows: 1

   * - Run
     - Register outputs annotated
     - Driver pins annotated
   * - virus
     - 8,825 of 8,837
     - 10,478 of 55,710
   * - tracking
     - 8,825 of 8,837
     - 10,478 of 55,710

The twelve registers that stay unannotated are state registers whose encoding
synthesis changed (``u_regs.state``, ``u_regs.target``, ``u_seq.phase``,
``u_spi.phase``). The script fails below 95% of the register outputs.

Power
=====

Power was taken at the typical corner (1.20 V, 25 C), which is also the corner
of the drop limit, with the func SDC and placement parasitics.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - virus
     - tracking
   * - Sequential
     - 22.645
     - 20.503
   * - Combinational
     - 20.436
     - 11.735
   * - Clock
     - 0.866
     - 0.701
   * - Standard cells
     - 43.944
     - 32.935
   * - Macros
     - 5.809
     - 4.970
   * - Pads
     - 1.382
     - 1.460
   * - Total
     - 51.135
     - 39.364

The standard-cell power of the virus is 1.334 times that of the tracking run,
against the target of 1.3. Most of the difference is combinational (20.4
against 11.7 mW), while the sequential power, mostly the flip-flops' clock
pins behind their gates, differs by only 2.1 mW.

The margin is thin. Power that both runs share lowers the ratio, and a common
3.8 mW would bring it to 1.3. The clock tree is such power: the ``core_clk``
input pad now drives the whole clock root (1.26 mW of the pad group), and once
the tree is built that power moves into the standard cells. With it alone the
ratio is 1.322. The ratio must therefore be measured again after clock tree
synthesis.

A second window of blocks 3 to 15 (150 us, ``POWER_WINDOW="+window_from=3
+window_blocks=12"``) gave 43.874 against 33.032 mW, a ratio of 1.328, so the
figure does not depend on the choice of window.

IR drop
=======

Each instance draws its own power of the run (the virus's times 1.25, the
tracking run's as it is), pads left out, and PDNSim solves VDD and VSS with
the layer resistances of the technology LEF. The sources are the six core VDD
and six core VSS pads, one at each pad's rail pin on the core side, which the
solver joins to the nearest node of the top grid layer.

.. list-table::
   :header-rows: 1

   * - Run
     - Net
     - Worst drop (mV)
     - Average drop (mV)
     - Worst instance (x, y in um)
   * - virus x 1.25
     - VDD
     - 14.14
     - 3.45
     - ``_49143_`` (385.7, 779.1)
   * - virus x 1.25
     - VSS
     - 12.08
     - 1.89
     - ``place13212`` (693.6, 1659.2)
   * - tracking
     - VDD
     - 5.65
     - 2.11
     - ``_49143_`` (385.7, 779.1)
   * - tracking
     - VSS
     - 5.87
     - 1.16
     - ``place13212`` (693.6, 1659.2)

The worst drop at 1.25 times the virus power is 14.1 mV, against the limit of
24 mV. The drop is linear in the load currents, so at the virus power itself
it is 11.3 mV on VDD and 9.7 mV on VSS, against 19.2 mV.

.. figure:: 04-ir-virus-vdd.png

   VDD drop at 1.25 times the virus power, worst drop in each 10 um square,
   colour scale 0 (dark blue) to 16 mV (red).

.. figure:: 04-ir-virus-vss.png

   VSS drop at 1.25 times the virus power, same scale.

The tracking maps (``04-ir-tracking-vdd.png``, ``04-ir-tracking-vss.png``)
show the same spots at about 6 mV. The VDD hot spot is the west end of the L1
lanes, where the two lanes' main clock gates sit among small XOR and AND-OR
cells of 15 to 35 uW each. Those cells draw 0.80 mW in an 80 um square, about
5.6 times the core average, and the spot lies in the south-west quarter, which
has no VDD pad nearer than ``vdd_1`` (450 um up the west ring). The VSS hot
spot is at the west end of the L5 outer context macro, with 0.30 mW in an 80
um square (2.1 times the average), so the grid around the macro counts more
there than the load.

Grid against the plan
=====================

The plan ties the core ring to every core supply pad. In the database, pdngen
joined the ring to the pad ring's rails with 23 TopMetal2 straps on VDD, on
the west and east sides only, at signal and I/O supply pads. No strap lands on
a core VDD or VSS pad, and none runs on the north or south side, so the north
and south supply pads reach the core only through the pad ring's own rails.
The pad model above joins each pad to the nearest grid node, as the plan
intends. As a check, the sources were also placed at the pad ends of the
existing straps, with the pad rails taken as ideal (``IR_SOURCES=straps``,
virus x 1.25): the worst drop was 11.8 mV on VDD and 12.1 mV on VSS. The
resistance of the pad rails lies outside both models.

The fix belongs in ``flow/pdn.tcl``: a strap of its own from the ring to each
core supply pad, on the top layer that points at the pad (TopMetal2 on the
west and east sides, TopMetal1 on the north and south sides), for example
through ``-connect_to_pad_layers`` of ``add_pdn_ring`` or explicit shapes, and
a check after pdngen that a strap lands on each of the twelve pads. It has not
been made or tried.

Open
====

* The ratio and the drop were not measured on a clock tree or with routed
  parasitics. The ratio must be measured again after clock tree synthesis.
* The windows cover 4 and 12 blocks of one seed of each run. Each run is cut
  at the end of its window, and other seeds were not simulated for power.
* The unfed-instance check of ``flow/ir.tcl`` (an instance with power and no
  pin on the grid) has not been seen to fail. The other checks were seen to
  fail on a missing activity file, an activity file whose names match nothing
  (11 of 8,837 register outputs), a power report without its Clock line, a
  bench log with a failure, a damaged SAIF line, missing instance powers and
  a voltage file of another format.
