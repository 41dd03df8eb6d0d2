===========
Release 1.1
===========

Release 1.1 is built by run Z: ``make signoff`` in a fresh clone of commit
28d6ea6, with ``build/`` a link to an empty folder, on this machine's 15
cores (four threads a stage, eight for detailed routing and the ECO). It
started at 13:11 and ended at 16:26, 3 h 15 min. Nothing was reused
from an earlier build. Its ``--record`` rewrote ``runs/signoff.csv``, which
a1b3fdd commits; that commit changes no input of the flow, and the release
sign-off below was run on it.

Release 1.1 differs from release 1.0 (2143bd0) in the ECO alone: the output
loads set again after the scenes, balance cells taken out ahead of late
launches, the port A clock loop for the bist scan input, no slew repeater
behind a clock pad buffer (ad6fce8), and a second hold pass (28d6ea6)
(``runs/18-setup-closure.rst``, ``runs/19-last-setup-misses.rst``). The
stages up to detailed routing repeat release 1.0 exactly: run Z's
``5_route.odb`` is byte for byte that of run S, and its ECO gave exactly the
figures of run V5.

Setup and hold are met in every mode at both corners. The chip is still
**not signed off**: sign-off ends SIGNOFF OPEN on the routing check's
``tool:`` row, and ``make signoff`` fails on the power ratio, one of its own
checks.

Verdict
=======

Whole sign-off of run Z (``make signoff``, with ``--record``)::

  PASS  slack        60 of 60 items passed, 165 s
  PASS  clocks       27 of 27 items passed, 347 s
  OPEN  routing      5 of 6 items passed, 594 s
        fail top_layer: 36 nets above Metal5: core_clk on TopMetal2 at 80.000 1495.000 um, ...
  PASS  lvs          27 of 27 items passed, 1181 s
  PASS  drc          3 of 3 items passed, 3147 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN ibague_corr (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

Lock is not applicable in a clone outside the project's folder, and the
release sign-off below compares it. DRC (with the kit's extra rules and
density) and LVS are clean, and the bench passes on RTL, on the synthesized
netlist and on the final netlist, BIST included.

Open rows
=========

.. list-table::
   :header-rows: 1

   * - Row
     - Figure
     - Cause and status
   * - ``ibague_corr:routing``
     - 36 port terminals on the bond pads' TopMetal2
     - A fault of the check (``tool:`` row), tried again on run Z with
       signoff 1.6d. ``make check-routing-layers`` finds no signal or clock
       wire or via above Metal5.
   * - ``power_ratio``
     - 1.103 (39.66 against 35.95 mW of standard cells), against at least
       1.3
     - Clock power is most of both workloads, and three virus patterns within
       its definition did not reach 1.3 (``runs/13-gate-level-power.rst``).
       Ideal clock gating would give at most 1.161 on this activity
       (``runs/20-power-ratio-bound.rst``).
   * - ``mutant_gain_copy``
     - 29 of 30 mutants caught
     - The survivor changes no port.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Run Z
     - Run S, release 1.0
     - Source
   * - Setup, slow corner
     - met in every mode; worst register endpoint 0.0095 ns (lane),
       gain outputs 0.029 ns
     - -0.056 ns (lane), -0.049 ns (``fe_l1_gain[2]``)
     - sign-off
   * - Hold
     - 0.055 ns
     - 0.051 ns
     - sign-off
   * - Clock slew at typical, port skew
     - met in every mode and corner; slew 139.9 of 150 ps, ``fe_clk`` port
       skew 0.383 of 0.732 ns
     - met; ``fe_clk`` port skew 0.454 ns
     - sign-off
   * - Power of ``test=virus``, sign-off's window
     - 20.61 mW, of which 9.56 mW clock
     - 20.62 mW
     - sign-off
   * - Standard-cell power, gate-level activity
     - virus 39.66 mW, tracking 35.95 mW, ratio 1.103
     - 39.70, 35.99 mW, 1.103
     - ``make power``
   * - Static IR drop, virus at 1.25 times
     - VDD 2.55 mV, VSS 2.47 mV (24 mV allowed)
     - 2.54, 2.47 mV
     - ``make ir``
   * - Static IR drop, tracking
     - VDD 1.90 mV, VSS 1.84 mV
     - 1.90, 1.84 mV
     - ``make ir``
   * - Static IR drop, sign-off's own analysis
     - VDD 2.93 mV, VSS 2.74 mV (1.6% allowed)
     - 2.93, 2.75 mV
     - sign-off
   * - Cells
     - 49,113 synthesized, 64,664 placed
     - 49,113, 64,544
     - sign-off
   * - Utilization
     - 69.04% (cells and macros over the core)
     - 68.95%
     - sign-off
   * - Wire
     - 3.95 m, 496,998 vias, no router violation
     - 3.95 m, 496,037 vias
     - sign-off
   * - Block throughput
     - 1,234 cycles of 1,662
     - 1,234
     - bench, ``FIGURE block_cycles``

The worst setup item of sign-off reads 0 ns at a lockup latch that borrows
(``spi_miso_core`` to ``scan_lockup_0_0``); the worst register endpoint is
the lane's ``advance[1]`` at 0.0095 ns. The IR figures of ``make ir`` rest on
the technology LEF's abstracts of the SRAM macros and on their typical-corner
power, so they are estimates.

IR drop
=======

``make ir`` on the final layout of run Z, fed from the six core pads of each
rail. The mean and the 99th percentile were taken from its voltage files over
every instance::

  run              net   worst_mv     x_um     y_um  instance
  virus_x1.25      VDD       2.55   1277.8   1020.6  FILLER_170_1880
  virus_x1.25      VSS       2.47    626.2    638.8  FILLER_70_523
  tracking         VDD       1.90    685.9    635.5  clkbuf_4_0__f_u_core.u_band_l1.g_lane\[0\].u_lane.clk_sums_low
  tracking         VSS       1.84    626.2    638.8  FILLER_70_523
  worst drop 2.55 mV against 24.0 mV met

.. list-table::
   :header-rows: 1

   * - Workload
     - Net
     - Worst / mean / 99th percentile (mV)
     - Map
   * - Virus at 1.25 times
     - VDD
     - 2.55 / 1.49 / 2.12
     - ``release-1.1-ir-virus-vdd.png``
   * - Virus at 1.25 times
     - VSS
     - 2.47 / 1.51 / 2.20
     - ``release-1.1-ir-virus-vss.png``
   * - Tracking
     - VDD
     - 1.90 / 1.07 / 1.54
     - ``release-1.1-ir-tracking-vdd.png``
   * - Tracking
     - VSS
     - 1.84 / 1.08 / 1.60
     - ``release-1.1-ir-tracking-vss.png``

The maps share the colour scale of ``runs/15-grid-feed.rst`` (0 to 16 mV in
squares of 10 um), whose maps show the grid before and after its fix. The
worst tracking VDD instance is still a clock buffer among a lane's leaf
buffers. Keeping the tree buffers apart cleared that cluster by 0.2 mV but not
the chip's worst drop, and cost 0.15 ns at global routing, so the tree stays
as built; ``runs/19-last-setup-misses.rst`` has the maps before and after at
a scale of 0 to 3 mV.

Test
====

``make scan-sim`` on the final netlist shifted 513 or 512 checked bits
through each chain with no mismatch and no unknown::

  chain 0: 2240 flops, 2 lockup latches, 2239 shift cycles
  chain 1: 2240 flops, 0 lockup latches, 2240 shift cycles
  chain 2: 2240 flops, 0 lockup latches, 2240 shift cycles
  chain 3: 2239 flops, 1 lockup latches, 2239 shift cycles

``make x-sim`` found no control output unknown after reset (651 samples from
100 ns). Sign-off's netlist run of ``test=bist`` on the final netlist passed
from all four starts, each log reading::

  19408.954 ns: BIST done after 2568 core_clk cycles
  bench: 182 checks, 0 failed
  BENCH PASS

A full BIST run takes 2,568 ``core_clk`` cycles, 19.3 us at 133 MHz, as in
release 1.0 (``runs/16-test-handoff.rst`` gives the procedure).

Views
=====

``make views`` built, from the final database, the LEF abstract (293 kB),
the Liberty model and the SPEF at the slow, typical and fast corners, the SDC
of func, shift and bist, and the netlist with and without supply pins, beside
the GDS with seal ring and fill. Each was read back::

  abstract: 2247.0 by 2247.0 um, 40 pins, netlist: 36 ports
  abstract: 2247.0 by 2247.0 um, 40 pins, netlist: 40 ports
  timing model: 48 pins, 54 arc sets, 36 ports
  parasitics: 64228 nets, 0 unannotated, 0 partially annotated, 619 driver pins without a net
  constraints ibague_corr_func: 3 clocks
  constraints ibague_corr_shift: 1 clocks
  constraints ibague_corr_bist: 3 clocks

The 619 driver pins without a net are the outputs of the clock tree's dummy
loads (``doc/design_review.rst``, row 31).

Stage times
===========

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis, floorplan, grid
     - 39 s
   * - Placement, scan, detailed placement
     - 4 min
   * - Clock trees and their repair in three modes
     - 6 min
   * - Global routing with repair
     - 6 min
   * - Detailed routing
     - 37 min
   * - ECO: three rounds, two hold passes, their antenna steps and extractions
     - 74 min
   * - Final database and GDS
     - 3 min
   * - Whole sign-off
     - 53 min
   * - Scan and reset simulations, power, IR
     - 9 min
   * - Ratio check, floorplan check, routing-layer check, views
     - 3 min

A release sign-off of 28d6ea6 ran beside run Z's own sign-off (below), which
took 53 min against run S's 44 min. The second hold pass added 8 min to the
ECO.

Release sign-off
================

``signoff run signoff/ibague_corr.toml --release`` was run on run Z's build
from a checkout of a1b3fdd beside the project, where the lock can be
compared. Under the release bars an open row counts as failed::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        60 of 60 items passed, 95 s
  FAIL  routing      5 of 6 items passed, 404 s
        fail top_layer: 36 nets above Metal5: core_clk on TopMetal2 at 80.000 1495.000 um, ...
  PASS  lvs          27 of 27 items passed, 837 s
  PASS  drc          3 of 3 items passed, 944 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL ibague_corr (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

Release 1.1 therefore fails the release bars on the routing check's ``tool:``
row alone. A first release sign-off, from a checkout of 28d6ea6 during run
Z's own sign-off, failed the record check as well, since the committed
``runs/signoff.csv`` was still that of release 1.0
(``excepted_endpoints: 19786, recorded as 19788``); a1b3fdd commits run Z's
record, and every other check gave the same result in both.
