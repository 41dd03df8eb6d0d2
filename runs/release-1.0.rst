===========
Release 1.0
===========

Release 1.0 is commit 2143bd0, built by run S: ``make signoff`` in a fresh
clone of that commit, with ``build/`` a link to an empty folder, on this
machine's 15 cores (four threads a stage, eight for detailed routing and the
ECO). It started at 05:36 and ended at 08:45, 3 h 9 min. Nothing was reused
from an earlier build. Run S gave exactly the sign-off figures of run M, which
had been pieced together from earlier builds: its ``--record`` rewrote
``runs/signoff.csv`` unchanged (setup -0.056112 ns, hold 0.050956 ns).

The chip is **not signed off**. Sign-off ends SIGNOFF OPEN with two open
rows, and ``make signoff`` fails on the power ratio, one of its own checks.

Verdict
=======

Whole sign-off of run S (``make signoff``, with ``--record``)::

  OPEN  slack        56 of 60 items passed, 134 s
        fail setup/func/slow_1p08V_125C: -0.056112 ns (at least 0), u_core.u_band_l1.g_lane[1].u_lane.index[1]$_DFF_PN0_/Q to u_core.u_band_l1.g_lane[1].u_lane.s1[0]$_DFF_PN0_/D; 1 of 19166 endpoints miss
        fail output_setup/func/slow_1p08V_125C: -0.049194 ns (at least 0), u_pad_fe_l1_gain_2.c2p$_DFFE_PN1P_/Q to fe_l1_gain[2]; 1 of 11 endpoints miss
        (and the same two paths in bist)
  OPEN  routing      5 of 6 items passed, 401 s
        fail top_layer: 36 nets above Metal5: core_clk on TopMetal2 at 80.000 1495.000 um, ...
  SIGNOFF OPEN ibague_corr (not signed off): 26 passed; open: routing, slack; not applicable: lock, frozen, rebuilt, levels, faults, record

Lock is not applicable in a clone outside the project's folder, and the
release sign-off below compares it. DRC (863 rules with density) and LVS are
clean, hold is met at 0.051 ns, the clock trees meet their slew and port skew
in every mode and corner, and the bench passes on RTL, on the synthesized
netlist and on the final netlist, BIST included.

Open rows
=========

.. list-table::
   :header-rows: 1

   * - Row
     - Figure
     - Cause and status
   * - ``ibague_corr:slack``
     - -0.056 ns on one lane endpoint, -0.049 ns on the ``fe_l1_gain[2]``
       output budget, slow corner, func and bist
     - An ECO with the output loads in view and balance cells taken out met
       every item from run M's second ECO round (run R), but signed off at
       -0.098 ns from run S's routed database (run U) and at -0.248 ns in a
       clean run with clock tree changes (runs T and T2, below), so the flow
       stays that of this release (``runs/18-setup-closure.rst``).
   * - ``ibague_corr:routing``
     - 36 port terminals on the bond pads' TopMetal2
     - A fault of the check (``tool:`` row). ``make check-routing-layers``
       finds no signal or clock wire or via above Metal5 in the 64,061
       routed nets.
   * - ``power_ratio``
     - 1.103 (39.70 against 35.99 mW of standard cells), against at least
       1.3
     - Clock power is most of both workloads, and three virus patterns within
       its definition did not reach 1.3 (``runs/13-gate-level-power.rst``).
   * - ``mutant_gain_copy``
     - 29 of 30 mutants caught
     - The survivor changes no port.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Run S
     - Source
   * - Setup, slow corner
     - -0.056 ns (lane), -0.049 ns (``fe_l1_gain[2]``)
     - sign-off
   * - Hold
     - 0.051 ns
     - sign-off
   * - Clock slew at typical, port skew
     - met in every mode and corner; ``fe_clk`` port skew 0.454 of 0.732 ns
     - sign-off
   * - Power of ``test=virus``, sign-off's window
     - 20.62 mW, of which 9.57 mW clock
     - sign-off
   * - Standard-cell power, gate-level activity
     - virus 39.70 mW, tracking 35.99 mW, ratio 1.103
     - ``make power``
   * - Static IR drop, virus at 1.25 times
     - VDD 2.54 mV, VSS 2.47 mV (24 mV allowed)
     - ``make ir``
   * - Static IR drop, tracking
     - VDD 1.90 mV, VSS 1.84 mV
     - ``make ir``
   * - Static IR drop, sign-off's own analysis
     - VDD 2.93 mV, VSS 2.75 mV (1.6% allowed)
     - sign-off
   * - Cells
     - 49,113 synthesized, 64,544 placed
     - sign-off
   * - Utilization
     - 68.95% (cells and macros over the core)
     - sign-off
   * - Wire
     - 3.95 m, 496,037 vias, no router violation
     - sign-off
   * - Block throughput
     - 1,234 cycles of 1,662
     - bench, ``FIGURE block_cycles``

The IR figures of ``make ir`` rest on the technology LEF's abstracts of the
SRAM macros and on their typical-corner power, so they are estimates.

IR drop
=======

``make ir`` on the final layout of run S, fed from the six core pads of each
rail. The mean and the 99th percentile were taken from its voltage files over
every instance::

  run              net   worst_mv     x_um     y_um  instance
  virus_x1.25      VDD       2.54   1277.8   1020.6  FILLER_170_1880
  virus_x1.25      VSS       2.47    626.2    638.8  FILLER_70_523
  tracking         VDD       1.90    685.9    635.5  clkbuf_4_0__f_u_core.u_band_l1.g_lane\[0\].u_lane.clk_sums_low
  tracking         VSS       1.84    626.2    638.8  FILLER_70_523
  worst drop 2.54 mV against 24.0 mV met

.. list-table::
   :header-rows: 1

   * - Workload
     - Net
     - Worst / mean / 99th percentile (mV)
     - Map
   * - Virus at 1.25 times
     - VDD
     - 2.54 / 1.49 / 2.12
     - ``release-1.0-ir-virus-vdd.png``
   * - Virus at 1.25 times
     - VSS
     - 2.47 / 1.51 / 2.21
     - ``release-1.0-ir-virus-vss.png``
   * - Tracking
     - VDD
     - 1.90 / 1.07 / 1.55
     - ``release-1.0-ir-tracking-vdd.png``
   * - Tracking
     - VSS
     - 1.84 / 1.09 / 1.61
     - ``release-1.0-ir-tracking-vss.png``

The maps share the colour scale of ``runs/15-grid-feed.rst`` (0 to 16 mV in
squares of 10 um), whose maps show the grid before and after its fix. The
worst tracking VDD instance is still a clock buffer among the lane's leaf
buffers, 0.35 mV above the 99th percentile. Spacing the tree buffers apart
was tried in run T and taken back with the other clock tree changes (below),
so the clock buffers stand where the tree builder put them.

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
from all four starts, each log reading as that of seed 1::

  19408.954 ns: BIST done after 2568 core_clk cycles
  bench: 182 checks, 0 failed
  BENCH PASS

Each macro's result is in the bench's checks that ``test_fail`` stays low and
that ``BIST_STATUS`` reads 0x100, all eight fail bits clear
(``runs/16-test-handoff.rst`` gives the procedure). A full BIST run takes
2,568 ``core_clk`` cycles, 19.3 us at 133 MHz.

Views
=====

``make views`` built, from the final database, the LEF abstract (288 kB),
the Liberty model and the SPEF at the slow, typical and fast corners, the SDC
of func, shift and bist, and the netlist with and without supply pins, beside
the GDS with seal ring and fill. Each was read back::

  abstract: 2247.0 by 2247.0 um, 40 pins, netlist: 36 ports
  abstract: 2247.0 by 2247.0 um, 40 pins, netlist: 40 ports
  timing model: 48 pins, 54 arc sets, 36 ports
  parasitics: 64107 nets, 0 unannotated, 0 partially annotated, 619 driver pins without a net
  constraints ibague_corr_func: 3 clocks
  constraints ibague_corr_shift: 1 clocks
  constraints ibague_corr_bist: 3 clocks

Stage times
===========

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis, floorplan, grid
     - 41 s
   * - Placement, scan, detailed placement
     - 4 min
   * - Clock trees and their repair in three modes
     - 5 min
   * - Global routing with repair
     - 6 min
   * - Detailed routing
     - 34 min
   * - ECO: three rounds, their antenna steps and extractions, hold pass
     - 82 min
   * - Final database and GDS
     - 3 min
   * - Whole sign-off
     - 44 min
   * - Scan and reset simulations, power, IR
     - 8 min
   * - Ratio check, floorplan check, routing-layer check, views
     - 3 min

The views' steps of commit 2143bd0 wrote seconds since 1970 to
``logs/times.txt``, so their times above come from the logs' times (fixed in
02e6386).

Release sign-off
================

``signoff run signoff/ibague_corr.toml --release`` was run on run S's build
from a checkout of 2143bd0 beside the project, where the lock can be compared.
Under the release bars an open row counts as failed::

  PASS  lock         2 of 2 items passed, 0 s
  FAIL  slack        56 of 60 items passed, 97 s
        fail setup/func/slow_1p08V_125C: -0.056112 ns (at least 0), ...index[1]$_DFF_PN0_/Q to ...s1[0]$_DFF_PN0_/D
        fail output_setup/func/slow_1p08V_125C: -0.049194 ns (at least 0), u_pad_fe_l1_gain_2.c2p$_DFFE_PN1P_/Q to fe_l1_gain[2]
  FAIL  routing      5 of 6 items passed, 375 s
  PASS  drc          3 of 3 items passed, 882 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL ibague_corr (not signed off): 28 passed; failed: routing, slack; not applicable: frozen, rebuilt, levels, faults

Release 1.0 therefore fails the release bars on the same two rows that the
whole sign-off leaves open, and on nothing else. The record check found the
run's figures within 2% of ``runs/signoff.csv``.

Runs T and T2
=============

Run T is ``make signoff`` from a fresh clone of d965de4, the flow with the
ECO fixes of ``runs/18-setup-closure.rst`` and two clock tree changes: tree
buffers kept eight sites apart, and output port registers found through
inverters as well as buffers. At
global route it read -0.56 ns (TNS -6.33 ns) against run S's -0.41 ns. Its
second ECO round stopped at the placement check::

  [WARNING DPL-0004] Placed in rows check failed (1).
   clock_repeater_122277
  [ERROR DPL-0033] detailed placement checks failed.

The repeater was a clock slew buffer that the round had fixed in a hole of
the blocked space under an outer context macro, as it fixes the pad drivers.
Such buffers are now left to legalization (3b465ad).

Run T2 took run T's first ECO round on with 3b465ad: the second and third
rounds, the hold pass and the final stage, then sign-off's timing checks. It
passed the placement check, but signed off worse than run S::

  OPEN  slack        56 of 60 items passed, 69 s
        fail setup/func/slow_1p08V_125C: -0.24183 ns (at least 0), ...index[1]$_DFF_PN0_/Q to ...s1[0]$_DFF_PN0_/D; 9 of 19157 endpoints miss
        fail output_setup/func/slow_1p08V_125C: -0.24841 ns (at least 0), u_pad_fe_l1_gain_0.c2p$_DFFE_PN0P_/Q to fe_l1_gain[0]; 6 of 11 endpoints miss
  PASS  clocks       27 of 27 items passed, 126 s
  figures: period_ns=7.518 setup_slack_ns=-0.24841 hold_slack_ns=0.050574

Two things set it apart from run S. Its global route started 0.15 ns worse,
and its ECO put two slew repeaters between the ``fe_clk`` pad buffer and the
clock mux, which moved every ``fe_clk`` register 0.34 ns later::

  fe_clk_pad_buffer21715/X (sg13g2_buf_16)   0.1469   0.5813
  clock_repeater_022517/X (sg13g2_buf_16)    0.3564   0.9378
  clock_repeater_122277/X (sg13g2_buf_16)    0.1162   1.0540
  u_core.u_fe_clk_mux.u_cell/X (sg13g2_mux2_2) 0.2622 1.3162     (run S: 0.9790)

The clock mux stood within 4 um of its place in run S after the clock tree
stage, and the pad buffer drove 210 fF against 147 fF; why the ECO's first
round found that edge slow in run T and not in run S was not traced here. The
cause, the ECO's clock slew step judging the mux input just over its limit,
is in ``runs/19-last-setup-misses.rst``, and release 1.1 leaves that net out. Run T
differed from run S at the clock tree stage by the spacing of the tree
buffers and the inverter rule for port registers, and 95dc7a3 takes both
back. Run U (``runs/18-setup-closure.rst``) then showed the ECO of 3b465ad
alone leaving the gain outputs at -0.098 ns on run S's own routes, so b1208b7
takes the ECO changes back too, and the flow is that of this release.
