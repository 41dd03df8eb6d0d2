===========
Release 1.2
===========

Release 1.2 is built by run AO: ``make signoff`` in a fresh clone of commit
f0b099a, with ``build/`` a link to an empty folder, on this machine's 15
cores (four threads a stage, eight for detailed routing and the ECO). It
started at 08:08 and ended at 11:08, 3 h 00 min. Nothing was reused from an
earlier build. Its ``--record`` rewrote ``runs/signoff.csv``, which 609c7c2
commits. Neither 319b8c9, which removes the pending row of the scan-shift
port skew, nor 609c7c2 changes an input of the flow, and the release
sign-off below was run on 609c7c2.

Release 1.2 differs from release 1.1 (28d6ea6) in its clock tree:

* One level of clock gates in the lanes and loop filters, each group's gate
  taking its unit's condition in its enable (70c4c45).
* No balance cells. The clock tree stage reaches each gate and each SRAM
  clock pin early instead of delaying the other leaves, aligns ``pk`` with
  ``code_4`` and the dump registers with ``fk_next`` in each lane, and builds
  no dummy loads (bd08918). In scan shift the clock muxes' ``core_clk``
  inputs and the falling-edge ``spi_miso`` inverter go to the earliest tree
  net in reach (f0b099a).
* An ECO skew edit that exists in this tree: a late launch register moves to
  an earlier tree net, or its leaf driver is sized up, and a leaf that a move
  leaves without loads is removed (a9e027c, 5dfc8c8).
* The lanes' one-cycle loop adders and the loop filter's rate sums are mapped
  as prefix trees in modules of their own (f2a4bb8).

Function, bench, cases, pad ring, outline, floorplan, grid, macros, scan
chains, constraints and limits are those of release 1.1.

Setup and hold are met in every mode at both corners, and so is the port
skew of every mode. The chip is still **not signed off**: the release
sign-off of 609c7c2 on run AO's build fails on the routing check's ``tool:``
row alone, and ``make signoff`` fails on the power ratio, one of its own
checks.

Verdict
=======

Whole sign-off of run AO (``make signoff`` of f0b099a, with ``--record``)::

  PASS  slack        60 of 60 items passed, 101 s
  FAIL  clocks       27 of 28 items passed, 161 s
        fail pending/port_skew/shift/*: nothing fails under the pending row ibague_corr:clocks:port_skew/shift/*: remove the row
  OPEN  routing      5 of 6 items passed, 405 s
        fail top_layer: 36 nets above Metal5: core_clk on TopMetal2 at 80.000 1495.000 um, ...
  PASS  ir           2 of 2 items passed, 439 s
  PASS  lvs          27 of 27 items passed, 886 s
  PASS  drc          3 of 3 items passed, 2990 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL ibague_corr (not signed off): 26 passed; failed: clocks; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The clocks check failed only because the pending row of the scan-shift port
skew had nothing left to cover: the shift-mode port skew is 0.866 ns against
at most 1.5 ns. 319b8c9 removes the row. DRC (with the kit's extra rules and
density) and LVS are clean, and the bench passes on RTL, on the synthesized
netlist and on the final netlist, BIST included.

Run AP, ``make signoff`` of 319b8c9 in another fresh clone, started at 10:21
while run AO was in sign-off. Its final DEF and netlist are byte for byte
those of run AO, its recorded figures equal run AO's, and its whole sign-off
ends::

  PASS  slack        60 of 60 items passed, 119 s
  PASS  clocks       27 of 27 items passed, 183 s
  OPEN  routing      5 of 6 items passed, 526 s
  PASS  ir           2 of 2 items passed, 622 s
  PASS  lvs          27 of 27 items passed, 1085 s
  PASS  drc          3 of 3 items passed, 3147 s
  SIGNOFF OPEN ibague_corr (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

Open rows
=========

.. list-table::
   :header-rows: 1

   * - Row
     - Figure
     - Cause and status
   * - ``ibague_corr:routing``
     - 36 port terminals on the bond pads' TopMetal2
     - A fault of the check (``tool:`` row), tried again on run AO with
       signoff 1.6d. ``make check-routing-layers`` finds no signal or clock
       wire or via above Metal5.
   * - ``power_ratio``
     - 1.103 (35.67 against 32.34 mW of standard cells), against at least
       1.3
     - Clock power is most of both workloads, which clock all channels for
       the same share of each block. Ideal clock gating would give at most
       1.144 on this activity (``make power-gating``).
   * - ``lane_pair_skew``
     - at the clock tree stage, ``pk`` up to 0.354 ns after ``code_4`` (L1
       lane 0, slow corner) and ``fk_next`` up to 0.068 ns after
       ``dump_fk`` (L1 lane 1), against 50 ps; 2 of 8 pairs within it
     - No tree net with room within 600 um lets the gate of ``pk`` meet
       ``code_4`` in L1 lane 0. The code loop has 1.42 ns of setup slack, and
       sign-off meets hold on every bit.
   * - ``mutant_gain_copy``
     - 29 of 30 mutants caught
     - The survivor changes no port.

Targets of the rework
=====================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, run Z
     - Release 1.2, run AO
     - Target
   * - Gate levels in lanes and loop filters
     - 2
     - 1 (79 gates, no clone)
     - 1
   * - ``core_clk`` insertion, slow corner, clock tree stage
     - 3.9 ns, SRAMs 2.5 ns
     - 2.966 ns, SRAMs 1.973 to 2.124 ns
     - at most 3.1 ns, SRAM advance kept
   * - Delay cells in the clock tree
     - 1,326
     - 1
     - at most 200
   * - Dummy loads
     - 619
     - 0
     - 0
   * - Tracking standard-cell power, typical corner, gate-level activity
     - 35.95 mW
     - 32.34 mW (10.0% lower)
     - at most 33.07 mW
   * - Code loop (``advance``, ``code_4``), setup
     - 0.0095 ns
     - 1.423 ns
     - at least release 1.1's
   * - Gain outputs, setup
     - 0.029 ns
     - 0.090 ns (``fe_l1_gain[2]``)
     - at least release 1.1's
   * - Other sign-off results
     - met
     - met
     - met

The SRAM clock pins arrive 0.58 to 0.73 ns ahead of the mean ``core_clk``
register (2.700 ns) at the clock tree stage, where the plan asks for about
0.8 ns. Sign-off meets their input hold. The hold buffers on the SRAM inputs
were not counted apart from the others.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Run AO
     - Run Z, release 1.1
     - Source
   * - Setup, slow corner
     - met in every mode; worst register endpoint 0.109 ns (``b_dp[2]`` of
       the L5 loop filter)
     - met; 0.0095 ns (lane)
     - sign-off
   * - Hold
     - 0.050 ns
     - 0.055 ns
     - sign-off
   * - Clock slew at typical, port skew
     - met in every mode and corner; slew 133.1 of 150 ps, ``fe_clk`` port
       skew 0.123 of 0.732 ns, scan-shift port skew 0.866 of 1.5 ns
     - met; slew 139.9 ps, ``fe_clk`` 0.383 ns
     - sign-off
   * - Power of ``test=virus``, sign-off's window
     - 18.39 mW, of which 7.32 mW clock
     - 20.61 mW, of which 9.56 mW clock
     - sign-off
   * - Standard-cell power, gate-level activity
     - virus 35.67 mW, tracking 32.34 mW, ratio 1.103
     - 39.66, 35.95 mW, 1.103
     - ``make power``
   * - Static IR drop, virus at 1.25 times
     - VDD 2.30 mV, VSS 2.35 mV (24 mV allowed)
     - 2.55, 2.47 mV
     - ``make ir``
   * - Static IR drop, tracking at 1.625 times (1.25 times the assumed
       virus power of 1.3 times tracking)
     - VDD 2.74 mV, VSS 2.87 mV
     - not run
     - ``make ir``
   * - Static IR drop, tracking
     - VDD 1.69 mV, VSS 1.77 mV
     - 1.90, 1.84 mV
     - ``make ir``
   * - Static IR drop, sign-off's own analysis
     - VDD 2.66 mV, VSS 2.62 mV (1.6% allowed)
     - 2.93, 2.74 mV
     - sign-off
   * - Cells
     - 51,110 synthesized, 64,002 placed
     - 49,113, 64,664
     - sign-off
   * - Utilization
     - 68.39% (cells and macros over the core)
     - 69.04%
     - sign-off
   * - Wire
     - 3.94 m, 496,147 vias, no router violation
     - 3.95 m, 496,998 vias
     - sign-off
   * - Block throughput
     - 1,234 cycles of 1,662
     - 1,234
     - bench, ``FIGURE block_cycles``

The worst setup item of sign-off reads 0 ns at a lockup latch that borrows
(``spi_miso_core`` to ``scan_lockup_0_0``). The IR figures of ``make ir`` rest
on the technology LEF's abstracts of the SRAM macros and on their
typical-corner power, so they are estimates.

Clock tree
==========

``make clock-report`` on the clock tree stage's database of run AO, slow
corner, placement parasitics::

  clock      branch              count     min    mean     max   early
  core_clk   free                 1115   2.334   2.565   2.642   2.060
  core_clk   one gate             7486   2.332   2.720   2.966   2.058
  core_clk   SRAM clock pins         8   1.973   2.043   2.124   1.734
  fe_clk     free                  206   2.118   2.201   2.388   1.863
  fe_clk     port registers         14   2.172   2.213   2.357   1.913
  fe_clk     SRAM clock pins         2   2.191   2.219   2.248   1.929
  spi_sclk   free                  139   1.770   1.800   1.901   1.539
  spi_sclk   falling edge            2   2.327   2.328   2.329   2.040

The farthest lane leaf (``part_old_b[5]`` of L5 lane 1, 2.927 ns) passes the
pad, five buffers, the lane's gate and five buffers behind it. The worst
enable slack of a gate is 1.125 ns for setup at the slow corner and
0.127 ns for hold at the fast corner. The lane pairs, largest difference by
bit (ns)::

  lane                 pk - code_4      fk_next - dump_fk
                       slow    fast     slow    fast
  L1 lane 0            0.354   0.213    0.059   0.027
  L1 lane 1            0.045   0.053    0.068   0.026
  L5 lane 0            0.190   0.063    0.038   0.046
  L5 lane 1            0.045   0.086    0.040   0.024

Two of the eight pairs stay within 50 ps at both corners, against the 50 ps
that the review asks for in every lane. The largest miss is ``pk`` in L1
lane 0, where no tree net with room within 600 um lets its gate meet
``code_4``.

The ECO's edits over its three rounds: 11 late launch registers moved to
earlier tree nets, 2 leaf buffers sized up, 1 idle leaf removed, 10 clock
slew buffers, 9 tree buffers sized up, 15 cells sized for setup and 239 hold
buffers. The early nets that reach gates (52 to 64 in each round) were left
at their strongest driver, with no stage added. The two hold passes changed
nothing.

Power by cell class
===================

``make power-classes`` on the final layout of run AO, tracking run, typical
corner, gate-level activity and extracted parasitics, against run Z's table
in the plan (mW):

.. list-table::
   :header-rows: 1

   * - Class
     - Run AO cells
     - Run AO
     - Run Z
   * - Flip-flops and latches
     - 8,962
     - 15.40
     - 15.41
   * - Root, tree and leaf buffers
     - 2,266
     - 11.20
     - 11.31
   * - Clock delay cells
     - 1
     - 0.007
     - 2.39
   * - Dummy loads
     - 0
     - 0
     - 0.90
   * - ECO clock buffers
     - 12
     - 0.20
     - 0.76
   * - Clock gates
     - 79
     - 0.23
     - 0.16
   * - Clock muxes and inverters
     - 5
     - 0.014
     -
   * - Logic
     - 52,448
     - 5.30
     - 5.00
   * - Standard cells
     -
     - 32.34
     - 35.95

The clock wires, counted in the switching of the clock classes above, draw
6.14 mW.

IR drop
=======

``make ir`` on the final layout of run AO, fed from the six core pads of
each rail. The mean and the 99th percentile were taken from its voltage files
over every instance::

  run              net   worst_mv     x_um     y_um  instance
  virus_x1.25      VDD       2.30    871.9    982.8  FILLER_160_1035
  virus_x1.25      VSS       2.35    879.4    979.0  FILLER_159_1050
  tracking         VDD       1.69    871.9    982.8  FILLER_160_1035
  tracking         VSS       1.77    632.2    638.8  FILLER_70_535
  tracking_x1.625  VDD       2.74    871.9    982.8  FILLER_160_1035
  tracking_x1.625  VSS       2.87    632.2    638.8  FILLER_70_535
  worst drop 2.87 mV against 24.0 mV met

.. list-table::
   :header-rows: 1

   * - Workload
     - Net
     - Worst / mean / 99th percentile (mV)
     - Map
   * - Virus at 1.25 times
     - VDD
     - 2.30 / 1.34 / 1.95
     - ``release-1.2-ir-virus-vdd.png``
   * - Virus at 1.25 times
     - VSS
     - 2.35 / 1.37 / 2.04
     - ``release-1.2-ir-virus-vss.png``
   * - Tracking
     - VDD
     - 1.69 / 0.96 / 1.42
     - ``release-1.2-ir-tracking-vdd.png``
   * - Tracking
     - VSS
     - 1.77 / 0.98 / 1.48
     - ``release-1.2-ir-tracking-vss.png``
   * - Tracking at 1.625 times
     - VDD
     - 2.74 / 1.57 / 2.31
     -
   * - Tracking at 1.625 times
     - VSS
     - 2.87 / 1.60 / 2.41
     -

The maps share the colour scale of ``runs/15-grid-feed.rst`` (0 to 16 mV in
squares of 10 um).

Test
====

``make scan-sim`` on the final netlist shifted 513 or 512 checked bits
through each chain with no mismatch and no unknown::

  chain 0: 2240 flops, 2 lockup latches, 2239 shift cycles
  chain 1: 2240 flops, 0 lockup latches, 2240 shift cycles
  chain 2: 2240 flops, 0 lockup latches, 2240 shift cycles
  chain 3: 2239 flops, 1 lockup latches, 2239 shift cycles

``make x-sim`` found no control output unknown after reset (651 samples from
100 ns). Sign-off's netlist runs passed 20 of 20, ``test=bist`` among them
from all four starts.

Views
=====

``make views`` built, from the final database, the LEF abstract, the Liberty
model and the SPEF at the slow, typical and fast corners, the SDC of func,
shift and bist, and the netlist with and without supply pins, beside the GDS
with seal ring and fill. Each was read back::

  abstract: 2247.0 by 2247.0 um, 40 pins, netlist: 36 ports
  abstract: 2247.0 by 2247.0 um, 40 pins, netlist: 40 ports
  timing model: 48 pins, 54 arc sets, 36 ports
  parasitics: 64224 nets, 0 unannotated, 0 partially annotated, 0 driver pins without a net
  constraints ibague_corr_func: 3 clocks
  constraints ibague_corr_shift: 1 clocks
  constraints ibague_corr_bist: 3 clocks

With no dummy loads, no driver pin is left without a net (619 in release
1.1).

Stage times
===========

.. list-table::
   :header-rows: 1

   * - Stage
     - Run AO
     - Run Z
   * - Synthesis, floorplan, grid
     - 43 s
     - 39 s
   * - Placement, scan, detailed placement
     - 4 min
     - 4 min
   * - Clock trees and their repair in three modes
     - 6 min
     - 6 min
   * - Global routing with repair
     - 4 min
     - 6 min
   * - Detailed routing
     - 35 min
     - 37 min
   * - ECO: three rounds, two hold passes, their antenna steps and extractions
     - 60 min
     - 74 min
   * - Final database and GDS
     - 3 min
     - 3 min
   * - Whole sign-off
     - 50 min
     - 53 min
   * - Scan and reset simulations, power, IR
     - 12 min
     - 9 min
   * - Ratio check, floorplan check, routing-layer check, views
     - 3 min
     - 3 min

Release sign-off
================

``signoff run signoff/ibague_corr.toml --release`` was run on run AO's build
from a checkout of 609c7c2 beside the project, where the lock can be
compared. Under the release bars an open row counts as failed::

  PASS  lock         3 of 3 items passed, 2 s
  PASS  slack        60 of 60 items passed, 263 s
  PASS  clocks       27 of 27 items passed, 415 s
  FAIL  routing      5 of 6 items passed, 690 s
        fail top_layer: 36 nets above Metal5: core_clk on TopMetal2 at 80.000 1495.000 um, ...
  PASS  ir           2 of 2 items passed, 774 s
  PASS  lvs          27 of 27 items passed, 1482 s
  PASS  drc          3 of 3 items passed, 1571 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL ibague_corr (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

Release 1.2 therefore fails the release bars on the routing check's
``tool:`` row alone, as release 1.1 did. With the pending row of the port
skew removed, the clocks check passes.
