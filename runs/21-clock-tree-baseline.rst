===========================================
Clock tree of release 1.1: power and delay
===========================================

The clock tree of release 1.1 is measured here so that a reworked tree can be
judged against it with the same scripts. All figures are from run Z
(``make signoff`` of commit 28d6ea6). No flow stage was run again. The power
figures come from the instance reports that ``make power`` wrote for the final
database, and the delay figures from the clock tree databases ``4_1_cts.odb``
(the tree as built) and ``4_cts.odb`` (after repair).

Two scripts were added. ``flow/power_classes.py`` (``make power-classes``)
splits each workload's standard-cell power by cell class and writes
``build/flow/power/classes.txt``. ``flow/clock_report.tcl`` (``make
clock-report``) reports insertion delay by clock and branch, the stages of the
latest lane leaf and of every SRAM clock branch, the clock cells of the tree,
the enable slack of every clock gate and the arrival differences of two
register pairs in every lane. It writes ``build/flow/reports/clock_report.txt``
for ``CLOCK_ODB`` (``build/flow/4_cts.odb`` by default). Both ran on copies of
run Z's files in ``build/flow``, with ``make -o`` so that the stages behind
them were not run again::

  make -o build/flow/power/summary.txt -o build/flow/power/netlist.v power-classes
  make -o build/flow/4_cts.odb clock-report
  make -o build/flow/4_1_cts.odb clock-report CLOCK_ODB=build/flow/4_1_cts.odb \
    CLOCK_REPORT=build/flow/reports/clock_report_4_1_cts.txt

Power by cell class
===================

Each cell of the netlist that ``make power`` simulated is classed by its
master and name. Flip-flops, latches and clock gates are known from the
typical Liberty. The clock network is traced from the clock ports of the func
constraints through the pads, combinational cells and the clock input of the
clock gates. The clock cells are told apart by the names that the flow gives
them.

.. list-table::
   :header-rows: 1

   * - Class
     - Names
     - Made by
   * - root and tree buffers
     - ``clkbuf_*``, ``clksplit_*``
     - tree builder, fanout split in ``flow/clock_balance.tcl``
   * - leaf buffers
     - ``clkbuf_leaf_*``
     - tree builder (sink clustering)
   * - clock delay cells
     - ``clkdly_*``
     - ``balance_tree`` and ``balance_leaves``, with the group drivers
   * - dummy loads
     - ``clkload*``
     - tree builder
   * - ECO clock buffers
     - ``clock_repeater_*``, ``clock_slew_*``, ``*_pad_buffer*``, ``*_a_clk_delay_*``
     - ``flow/eco.tcl``
   * - clock muxes and inverters
     - any ``mux2`` or ``inv`` that drives a clock net
     - synthesis

A cell that drives or takes a clock net and fits no rule stops the script, and
so does a report line that it cannot read. The classes must also add up to
the report's own Sequential, Combinational, Clock, Macro and Pad groups, and
they do within 0.3 uW. Internal and switching power are given apart, and the
switching power of the clock classes, which is that of the clock wires, is
also summed on a row of its own.

Run Z, typical corner, gate-level activity, extracted parasitics (mW)::

  tracking                         cells   internal  switching    leakage      total
  flip-flops and latches            8962     14.410      0.983      0.016     15.409
  clock gates                         79      0.117      0.046      0.000      0.163
  root and tree buffers             1804      3.789      3.351      0.002      7.143
  leaf buffers                       545      1.718      2.451      0.000      4.169
  clock delay cells                 1313      1.639      0.751      0.001      2.391
  dummy loads                        619      0.902      0.000      0.000      0.902
  ECO clock buffers                   60      0.346      0.439      0.000      0.785
  clock muxes and inverters            5      0.004      0.010      0.000      0.014
  logic                            51009      1.752      3.211      0.011      4.974
  diodes and fill                  89796     -0.000      0.000      0.000      0.000
  standard cells                  154192     24.677     11.242      0.030     35.949
  clock wires                       3806                 7.048                 7.048

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Virus (mW)
     - Tracking (mW)
     - Ratio
   * - flip-flops and latches
     - 8,962
     - 17.481
     - 15.409
     - 1.134
   * - clock gates
     - 79
     - 0.179
     - 0.163
     - 1.103
   * - root and tree buffers
     - 1,804
     - 7.767
     - 7.143
     - 1.087
   * - leaf buffers
     - 545
     - 4.527
     - 4.169
     - 1.086
   * - clock delay cells
     - 1,313
     - 2.568
     - 2.391
     - 1.074
   * - dummy loads
     - 619
     - 0.967
     - 0.902
     - 1.072
   * - ECO clock buffers
     - 60
     - 0.797
     - 0.785
     - 1.015
   * - clock muxes and inverters
     - 5
     - 0.014
     - 0.014
     - 0.994
   * - logic
     - 51,009
     - 5.355
     - 4.974
     - 1.077
   * - standard cells
     - 
     - 39.655
     - 35.949
     - 1.103
   * - clock wires (switching of the clock classes)
     - 3,806 nets
     - 7.628
     - 7.048
     - 1.082

The macros draw 4.461 and 3.457 mW and the pads 0.140 and 0.207 mW. The
clock gates, tree and leaf buffers, delay cells and dummy loads rise by 1.07
to 1.10 from the tracking run to the virus, the flip-flops by 1.13 and the
logic by 1.08.

An earlier count of the same tracking report by instance name gave 2,335 tree
and leaf buffers at 11.31 mW, 54 ECO clock buffers at 0.76 mW and 5.00 mW of
logic. The classes above differ from it in three places, and the totals agree.

.. list-table::
   :header-rows: 1

   * - Class
     - Earlier count
     - This script
     - Difference
   * - root, tree and leaf buffers
     - 2,335 cells, 11.31 mW
     - 2,349 cells, 11.312 mW
     - the 14 fanout split buffers (``clksplit_*``, 0.044 mW) were in the
       power but not in the count; the 2,335 ``clkbuf_*`` cells draw 11.268 mW
   * - ECO clock buffers
     - 54 cells, 0.76 mW
     - 60 cells, 0.785 mW
     - the two clock pad buffers (0.020 mW) and the four port A clock delay
       buffers of the sample buffers (0.006 mW) drive clock nets and are
       placed by the ECO
   * - logic
     - 5.00 mW
     - 4.974 mW
     - the same six cells, 0.025 mW; 4.974 mW is the report's Combinational
       group
   * - clock muxes and inverters
     - no row
     - 5 cells, 0.014 mW
     - the fe_clk and spi_sclk test muxes, the two sample buffer clock muxes
       and the inverter of the falling edge spi_sclk branch

The flip-flops and latches (8,962, 15.41 mW), delay cells (1,313, 2.39 mW),
dummy loads (619, 0.90 mW), clock gates (79, 0.16 mW) and the 35.95 mW of
standard cells agree.

Insertion delay
===============

``make clock-report`` opens the database with one corner a session, reads the
func constraints with propagated clocks and estimates placement parasitics
with the platform's layer values, as the clock tree stage does. Insertion
delay is the latest arrival of the rise at each clock pin, less the source
edge that makes it, and carries the late derate of 1.05. The early column is
the earliest arrival of the group with the early derate of 0.95. Registers are
grouped by the number of clock gates on their clock path. Port registers are
the fe_clk registers that an ``fe_`` input reaches or that reach an ``fe_``
output through buffers and inverters alone. The falling edge group is the
spi_sclk branch behind the inverter (``spi_miso_core`` and the scan lockup
latch ``scan_lockup_0_0``).

Run Z, slow corner (ns, late minimum, mean and maximum, then early minimum):

.. list-table::
   :header-rows: 1

   * - Clock
     - Branch
     - Count
     - ``4_1_cts.odb``
     - ``4_cts.odb``
   * - core_clk
     - free
     - 1,115
     - 3.606 / 3.677 / 3.836, 3.211
     - 3.606 / 3.678 / 3.836, 3.211
   * - core_clk
     - one gate
     - 3,509
     - 3.498 / 3.659 / 3.889, 3.113
     - 3.498 / 3.663 / 3.904, 3.113
   * - core_clk
     - two gates
     - 3,977
     - 3.561 / 3.657 / 3.735, 3.170
     - 3.561 / 3.659 / 3.737, 3.170
   * - core_clk
     - SRAM clock pins
     - 8
     - 2.811 / 2.873 / 2.927, 2.492
     - 2.842 / 2.903 / 2.952, 2.519
   * - fe_clk
     - free
     - 206
     - 2.167 / 2.295 / 2.387, 1.905
     - 2.169 / 2.297 / 2.387, 1.907
   * - fe_clk
     - port registers
     - 14
     - 2.167 / 2.300 / 2.545, 1.905
     - 2.169 / 2.303 / 2.552, 1.907
   * - fe_clk
     - SRAM clock pins (port A)
     - 2
     - 2.215 / 2.231 / 2.246, 1.939
     - 2.207 / 2.226 / 2.246, 1.939
   * - spi_sclk
     - free
     - 139
     - 2.417 / 2.472 / 2.517, 2.125
     - 2.416 / 2.470 / 2.516, 2.124
   * - spi_sclk
     - falling edge
     - 2
     - 3.321 / 3.333 / 3.345, 2.939
     - 3.320 / 3.332 / 3.344, 2.939

The figures quoted for the clock tree stage of release 1.1 are 3.9 ns for
core_clk, 2.5 ns for the SRAM branch, 1.9 to 2.5 ns for fe_clk and 2.1 to
2.5 ns for spi_sclk (release 1.1's specification, Clock trees, gave about 4 ns
and 2.4 ns). They are those of ``report_clock_latency`` at the end of
``flow/cts.tcl`` in run Z's ``cts.log``, on ``4_1_cts.odb``, and the figures
above agree with them once the two ends are read alike. The upper ends are late arrivals of the
latest pin (3.889, 2.545 and 2.517 ns). The lower ends are early arrivals of
the earliest pin (2.492 ns at the L5 filter RAM, 1.905 ns at a capture
register, 2.125 ns at an SPI register). With the late derate throughout, the
SRAM pins are at 2.81 to 2.93 ns, fe_clk at 2.17 to 2.55 ns and spi_sclk at
2.42 to 2.52 ns. Repair moved the figures of the groups by 0.03 ns at most and
single SRAM pins by up to 0.07 ns.

The latest core_clk register in a lane is
``u_core.u_band_l5.g_lane[0].u_lane.part_old_b[29]`` at 3.830 ns, behind the
lane's own gate (``4_cts.odb``, slow corner, ns)::

  cell                                                       master                  wire  input  delay output
  u_pad_core_clk.u_cell                                      sg13g2_IOPadIn         0.297  0.297  0.152  0.449
  clkbuf_0_core_clk_core                                     sg13g2_buf_16          0.007  0.456  0.165  0.621
  clkbuf_1_0_0_core_clk_core                                 sg13g2_buf_8           0.278  0.899  0.424  1.323
  clkbuf_leaf_3_core_clk_core                                sg13g2_buf_16          0.043  1.366  0.241  1.607
  u_core.u_band_l5.g_lane[0].u_lane.u_clock_gate.u_cell      sg13g2_slgcp_1         0.032  1.639  0.332  1.971
  clkdly_58                                                  sg13g2_dlygate4sd3_1   0.000  1.971  0.783  2.754
  clkbuf_regs_6_core_clk                                     sg13g2_buf_16          0.001  2.755  0.161  2.916
  clkbuf_0_u_core.u_band_l5.g_lane[0].u_lane.gclk_regs       sg13g2_buf_16          0.001  2.917  0.115  3.032
  clkbuf_1_1_0_u_core.u_band_l5.g_lane[0].u_lane.gclk_regs   sg13g2_buf_8           0.011  3.043  0.146  3.189
  clkbuf_3_6_0_u_core.u_band_l5.g_lane[0].u_lane.gclk_regs   sg13g2_buf_8           0.012  3.201  0.160  3.362
  clkdly_672                                                 sg13g2_dlygate4sd1_1   0.016  3.377  0.245  3.623
  clkdly_673                                                 sg13g2_buf_4           0.000  3.623  0.194  3.817
  u_core.u_band_l5.g_lane[0].u_lane.part_old_b[29]/CLK       sg13g2_sdfrbpq_1       0.013  3.830

Every core_clk SRAM branch carries two to five delay cells, because the
balancing sets each macro 0.8 ns ahead of the latest register. The port A
branches on fe_clk carry none.

.. list-table::
   :header-rows: 1

   * - SRAM clock pin
     - Clock
     - Insertion (ns)
     - Delay cells
     - Their delay (ns)
   * - L1 sample buffer A_CLK
     - fe_clk
     - 2.207
     - 0
     - 0
   * - L1 sample buffer B_CLK
     - core_clk
     - 2.914
     - 3
     - 1.303
   * - L1 context RAM 0
     - core_clk
     - 2.913
     - 5
     - 1.363
   * - L1 context RAM 1
     - core_clk
     - 2.912
     - 5
     - 1.307
   * - L1 filter RAM
     - core_clk
     - 2.927
     - 5
     - 1.363
   * - L5 sample buffer A_CLK
     - fe_clk
     - 2.246
     - 0
     - 0
   * - L5 sample buffer B_CLK
     - core_clk
     - 2.886
     - 3
     - 1.119
   * - L5 context RAM 0
     - core_clk
     - 2.877
     - 4
     - 1.074
   * - L5 context RAM 1
     - core_clk
     - 2.952
     - 4
     - 1.140
   * - L5 filter RAM
     - core_clk
     - 2.842
     - 2
     - 0.920

Both databases hold 1,326 clock delay cells, 619 dummy loads, 79 clock gates
on 77 enable nets, 1,804 root and tree buffers and 545 leaf buffers. No clock
gate is a copy made by the flow. The two lane settings gates of each band
share one enable net, which synthesis merged. The final database holds 1,313
delay cells, since the ECO took 13 out.

Clock gates and lane registers
==============================

These figures are for judging a tree with fewer gates. Level 1 is a gate fed
by the tree alone, and level 2 a gate behind another gate (``4_cts.odb``, ns).

.. list-table::
   :header-rows: 1

   * - Gates
     - Count
     - Worst enable setup slack, slow
     - Worst enable hold slack, fast
   * - level 1
     - 23
     - 0.697 (``u_core.u_regs.g_band[0].u_gate_band``)
     - 0.359 (``u_core.u_band_l5.u_seq.u_gate_enable``)
   * - level 2
     - 56
     - 1.599 (``u_core.u_band_l5.g_lane[0].u_lane.u_gate_rate``)
     - 0.442 (``u_core.u_band_l5.u_loop.g_slot[0].u_gate_state``)

``pk`` takes ``code_4`` bit for bit, and the band's ``dump_fk`` takes the
lane's ``fk_next``. The table gives the largest difference of insertion delay
between the two registers of a bit, over the 31 bits of ``pk`` that have a
register and the 32 of ``fk_next`` (``4_cts.odb``, ns).

.. list-table::
   :header-rows: 1

   * - Lane
     - pk - code_4, slow
     - pk - code_4, fast
     - fk_next - dump_fk, slow
     - fk_next - dump_fk, fast
   * - L1 lane 0
     - 0.113
     - 0.050
     - 0.071
     - 0.037
   * - L1 lane 1
     - 0.063
     - 0.029
     - 0.082
     - 0.037
   * - L5 lane 0
     - 0.109
     - 0.050
     - 0.039
     - 0.029
   * - L5 lane 1
     - 0.121
     - 0.047
     - 0.096
     - 0.042

Not measured
============

* Insertion delay was measured with placement parasitics at the clock tree
  stage only, and not on the routed or final database. The SRAM figures end at
  the macro pin, since the kit's views give no clock tree path inside the
  macros.
* The power classes are of the typical corner and zero-delay simulation, so
  no glitch power is counted.
* ``make power-test`` sees the class script fail on a clock net load that no
  rule names and on a line that it cannot read. The clock report's failure
  on a missing lane register was seen once on a copy of the script with a
  lane pattern that matches nothing, and has no test target.
* A clock gate counts as a copy only by its name. A copy that kept the name
  pattern of the RTL's gates would not be counted.
