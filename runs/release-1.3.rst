===========
Release 1.3
===========

Release 1.3 has two builds, each a ``make signoff`` in a fresh clone with
``build/`` a link to an empty folder, on this machine's 15 cores, and a
layout step on the second:

* Run AQ, of commit ad1373a, started at 21:46 and ended at 03:39 (5 h 53 min),
  with four threads a stage and eight for detailed routing and the ECO.
* Run AR, of commit 839624c, started at 05:10 and reached the GDS at 08:58
  and the end of its sign-off at 10:31 (5 h 21 min), with twelve threads for detailed
  routing and the ECO. 839624c adds the snapshot gates below to ad1373a.

* Run AT, ``make signoff`` of 6420c8a in a clone whose ``build/`` held a copy
  of run AR's, so that only the gate stage of 7847a8f
  (:doc:`25-gate-stage`), the final stage, the GDS, the sign-off and the
  checks after it ran. The gate stage took 45 min and the whole sign-off 88 min.

Runs AQ and AR reused nothing from an earlier build, and no ECO script or
patch of an earlier release was applied: each RTL was laid out from synthesis
on, with the flow of release 1.2. Run AT takes run AR's stages up to the
repair rounds, which a clean ``make signoff`` of 6420c8a repeats exactly at
the pinned thread counts, and adds the gate stage.

Release 1.3 differs from release 1.2 (f0b099a) in three RTL mends, each with
a test in its bench run that fails on the release 1.2 RTL:

.. list-table::
   :header-rows: 1

   * - Mend
     - Cause
     - Test, and its result on the release 1.2 RTL
   * - A BOC channel's DLL takes late minus early (c12c758)
     - With BOC on, the early and late replicas sit on the negative side
       peaks of the BOC(1,1) correlation, where early minus late grows with
       the code error, so every BOC channel's DLL drove the code away from
       the signal, to about a third of a chip
     - ``test=tracking``, case ``boc``: one BOC channel of each band,
       started 0.025 to 0.05 chip off, 45 blocks. 65 of 509 checks fail
       (``LOCK`` clear, context words off the model)
   * - The AGC holds its gain code while capture is stopped (ba2ecc4)
     - ``gain_code`` and its pad copy loaded code 4 in one cycle at a stop,
       so the gain pins changed two or three bits at once and an
       ``AGC_GAIN`` read could return any gain
     - ``test=agc``, stops at gains 0, 7, 1 and 6 on both bands. 54 of 274
       checks fail (``gain pins step from 000 to 110``)
   * - A fetched read word takes effect only when the host clocks its first
       bit (dc5f2ff)
     - The SPI slave fetches the word after a read frame's last one, and the
       register file treated that fetch as a host read, taking a snapshot
       on R0 and setting ``REFUSED`` on a refused address
     - ``test=host``, the two inputs of the fault and frames cut before and
       inside R0. 6 of 364 checks fail

Function, bench cases, pad ring, outline, floorplan, grid, macros, scan
chains, clock tree scripts, constraints and limits are those of release 1.2.
Only the bench and the model follow the mends, and the sample of mutants,
which follows the netlist, differs.

Snapshot gates
==============

Run AQ met every sign-off limit but two of the project's own targets. Its
tracking run drew 34.09 mW of standard cells, over the 33.07 mW that the
clock tree rework set and release 1.2 met with 32.34 mW, and its synthesized
cells filled 56.2% of the core, over the 56% of ``make check-floorplan``.
``make power-classes`` put 1.45 mW of the rise on the 320 flip-flops of the
register file's snapshot (``snap``) and held snapshot of a fetched R0
(``held_snap``)::

  u_core.u_regs.held_snap                   160   0.7274 mW
  u_core.u_regs.snap                        160   0.7269 mW

Both sat on the free ``core_clk``, although their words change only in a
read burst and at a commit. 839624c puts each group behind a clock gate of
its own. ``u_gate_held`` opens in ``WAIT_BAND`` after the burst's first word,
and ``u_gate_snap`` at a commit in ``DECODE``. Both enables come from
registers alone, and the committed snapshot no longer needs its load
multiplexers, which took 3,823 um2 off the synthesized area. The function is
unchanged. The bench, coverage and mutants on 839624c gave the results of
ad1373a, with the same two survivors.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run AQ, ad1373a
     - Run AR, 839624c
   * - Tracking run, standard cells
     - 34.09 mW
     - 31.54 mW (at most 33.07 mW)
   * - Flip-flops, tracking run
     - 16.17 mW
     - 14.70 mW
   * - Root, tree and leaf buffers, tracking run
     - 12.05 mW
     - 10.84 mW
   * - Synthesized cell area
     - 842,307 um2, 56.2% of the core
     - 838,484 um2, 55.99% (at most 56%)
   * - Clock gates, worst enable setup slack
     - 79, 0.150 ns
     - 81, 1.312 ns (``u_gate_held``)

Verdict
=======

Whole sign-off of run AT (``make signoff`` of 6420c8a, with ``--record``),
whose record is ``runs/signoff.csv``::

  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 14 s
  PASS  placement    3 of 3 items passed, 31 s
  PASS  structure    7 of 7 items passed, 61 s
  PASS  bench        15 of 15 items passed, 100 s
  PASS  antenna      1 of 1 items passed, 113 s
  PASS  grid         11 of 11 items passed, 113 s
  PASS  parasitics   3 of 3 items passed, 185 s
  PASS  electrical   28 of 28 items passed, 192 s
  PASS  corners      15 of 15 items passed, 207 s
  PASS  slack        60 of 60 items passed, 215 s
  PASS  crossings    27 of 27 items passed, 223 s
  PASS  equiv        6 of 6 items passed, 231 s
  PASS  macros       15 of 15 items passed, 251 s
  PASS  coverage     3 of 3 items passed, 265 s
  PASS  constrained  26 of 26 items passed, 314 s
  PASS  exceptions   3 of 3 items passed, 316 s
  PASS  clocks       27 of 27 items passed, 316 s
  PASS  sdc          31 of 31 items passed, 320 s
  PASS  mutants      2 of 2 items passed, 369 s
  PASS  gatesim      20 of 20 items passed, 432 s
  PASS  power        5 of 5 items passed, 645 s
  OPEN  routing      5 of 6 items passed, 761 s
  PASS  ir           2 of 2 items passed, 800 s
  PASS  rtl          6 of 6 items passed, 1029 s
  PASS  lvs          27 of 27 items passed, 1626 s
  PASS  drc          3 of 3 items passed, 5270 s
  SIGNOFF OPEN ibague_corr (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

Run AT ends SIGNOFF OPEN on the routing check's ``top_layer`` item alone, as
run AQ did. ``signoff run --release`` from a checkout of 301146b beside the
project, on run AT's build, passes 29 checks, the lock and the record of
``runs/signoff.csv`` among them, and fails on that item alone, since a release
takes no open row. The ``core_clk`` port skew is 0.195 ns in func and bist at the
slow corner (at most 0.5 ns), at the head of scan chain 1. In run AT the
sign-off set mutant 4 aside by its own rule and drew another, which the bench
caught, so 29 of 30 mutants were caught.

Whole sign-off of run AR (``make signoff`` of 839624c, with ``--record``)::

  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 17 s
  PASS  placement    3 of 3 items passed, 38 s
  PASS  structure    7 of 7 items passed, 65 s
  PASS  bench        15 of 15 items passed, 66 s
  PASS  antenna      1 of 1 items passed, 110 s
  PASS  grid         11 of 11 items passed, 115 s
  PASS  parasitics   3 of 3 items passed, 175 s
  PASS  electrical   28 of 28 items passed, 182 s
  PASS  corners      15 of 15 items passed, 199 s
  PASS  slack        60 of 60 items passed, 215 s
  PASS  crossings    27 of 27 items passed, 232 s
  PASS  equiv        6 of 6 items passed, 243 s
  PASS  macros       15 of 15 items passed, 269 s
  PASS  coverage     3 of 3 items passed, 288 s
  PASS  exceptions   3 of 3 items passed, 357 s
  FAIL  clocks       25 of 27 items passed, 364 s
          fail port_skew/func/slow_1p08V_125C/core_clk: 0.57072 ns (at most 0.5), u_core.u_band_l1.dump_fc[44]$_DFF_PN0_ ...
          fail port_skew/bist/slow_1p08V_125C/core_clk: 0.57103 ns (at most 0.5), u_core.u_band_l1.dump_fc[44]$_DFF_PN0_ ...
  PASS  constrained  26 of 26 items passed, 364 s
  PASS  sdc          31 of 31 items passed, 366 s
  PASS  mutants      2 of 2 items passed, 434 s
  PASS  gatesim      20 of 20 items passed, 526 s
  PASS  power        5 of 5 items passed, 639 s
  PASS  ir           2 of 2 items passed, 884 s
  OPEN  routing      5 of 6 items passed, 886 s
          fail top_layer: 36 nets above Metal5: core_clk on TopMetal2 at 80.000 1495.000 um, core_rst_n on TopMetal2 at  ...
  PASS  rtl          6 of 6 items passed, 1208 s
  PASS  lvs          27 of 27 items passed, 1825 s
  PASS  drc          3 of 3 items passed, 5564 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL ibague_corr (not signed off): 26 passed; failed: clocks; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The run ended SIGNOFF FAIL because the clocks check fails on one port
register, which no row listed then. The scan stitch, which orders
the chains by location before the clock tree exists, made
``u_core.u_band_l1.dump_fc[44]`` the head of chain 1, so its scan input is
the port ``test_si[1]`` and it counts as a ``core_clk`` port register in the
func and bist modes. It sits behind the dump gate of L1 lane 1, whose clock hung on a
tree leaf 550 um away, on time by the placement parasitics of the clock tree
step and 0.56 ns late on the extracted routes. In run AQ the chain heads lay
elsewhere, and the worst ``core_clk`` port register was 0.222 ns from the
mean. Run AT moves that gate and the other lane pair gates on the extracted
routes (:doc:`25-gate-stage`).

The routing check passes five of its six items, and its one failing item is
the ``tool:`` row's, tried again with signoff 1.6d: the ports' terminals on
the bond pads' TopMetal2. ``make check-routing-layers`` finds no signal or
clock wire or via above Metal5 in the 64,888 routed nets of the DEF.

Run AQ's whole sign-off ended SIGNOFF OPEN with 27 checks passing and only
the routing check's ``top_layer`` item open.

Open rows
=========

.. list-table::
   :header-rows: 1

   * - Row
     - Figure
     - Cause and status
   * - ``ibague_corr:routing:top_layer``
     - 36 port terminals on the bond pads' TopMetal2
     - A fault of the check (``tool:`` row), tried again on runs AQ, AR and AT
       with signoff 1.6d.
   * - ``power_ratio``
     - 1.101 (34.79 against 31.58 mW of standard cells, run AT), against at
       least 1.3
     - Clock power is most of both workloads, which clock all channels for
       the same share of each block (``make power-gating``).
   * - ``lane_pair_skew``
     - on the final layout of run AT with extracted parasitics, ``pk`` up to
       0.211 ns from ``code_4`` and ``dump_fk`` up to 0.196 ns from
       ``fk_next``, against 50 ps; no pair of eight within it at both corners
     - See Clock tree, :doc:`24-lane-gate-taps` and :doc:`25-gate-stage`.
       Setup and hold of these bits are met at sign-off.
   * - ``mutant_gain_copy``, ``mutant_bist_element``
     - 29 of 30 mutants caught in run AT, 28 of 30 in run AR, 20 of 20 in
       control logic
     - Neither survivor changes a port.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Run AT, layout of 7847a8f
     - Run AR, 839624c
     - Run AQ, ad1373a
     - Run AO, release 1.2
     - Source
   * - Setup, slow corner
     - met in every mode; worst register endpoint 0.062 ns (``dump_il[29]``
       of L1), code loop 0.998 ns, gain outputs 0.241 ns
     - met in every mode; worst register endpoint 0.161 ns (``b_dp[0]`` of
       the L5 loop filter), code loop 1.101 ns, gain outputs 0.268 ns
     - met; 0.075 ns, 1.400 ns, 0.522 ns
     - met; 0.109 ns, 1.423 ns, 0.090 ns
     - sign-off
   * - Hold
     - 0.050 ns
     - 0.050 ns
     - 0.050 ns
     - 0.050 ns
     - sign-off
   * - Clock slew at typical, port skew
     - met; 133.9 ps, 0.157 ns, 0.991 ns, ``core_clk`` 0.195 ns
     - slew 133.6 of 150 ps, ``fe_clk`` port skew 0.153 of 0.732 ns,
       scan-shift port skew 0.924 of 1.5 ns, ``core_clk`` port skew in func
       and bist 0.571 of 0.5 ns (not met)
     - met; 134.5 ps, 0.133 ns, 0.592 ns, 0.222 ns
     - met; 133.1 ps, 0.123 ns, 0.866 ns
     - sign-off
   * - Power of ``test=virus``, sign-off's window
     - 17.42 mW, of which 7.12 mW clock
     - 17.37 mW, of which 7.08 mW clock
     - 20.10 mW, of which 8.19 mW clock
     - 18.39 mW, of which 7.32 mW clock
     - sign-off
   * - Standard-cell power, gate-level activity
     - virus 34.79 mW, tracking 31.58 mW, ratio 1.101
     - virus 34.74 mW, tracking 31.54 mW, ratio 1.102
     - virus 37.42 mW, tracking 34.09 mW, ratio 1.098
     - virus 35.67 mW, tracking 32.34 mW, ratio 1.103
     - ``make power``
   * - Static IR drop, virus at 1.25 times
     - VDD 2.27 mV, VSS 2.33 mV
     - VDD 2.25 mV, VSS 2.33 mV (24 mV allowed)
     - VDD 2.61 mV, VSS 2.69 mV
     - VDD 2.30 mV, VSS 2.35 mV
     - ``make ir``
   * - Static IR drop, tracking at 1.625 times
     - VDD 2.73 mV, VSS 2.85 mV
     - VDD 2.70 mV, VSS 2.85 mV
     - VDD 3.22 mV, VSS 3.24 mV
     - VDD 2.74 mV, VSS 2.87 mV
     - ``make ir``
   * - Static IR drop, tracking
     - VDD 1.68 mV, VSS 1.76 mV
     - VDD 1.67 mV, VSS 1.76 mV
     - VDD 1.98 mV, VSS 1.99 mV
     - VDD 1.69 mV, VSS 1.77 mV
     - ``make ir``
   * - Static IR drop, sign-off's own analysis
     - VDD 2.62 mV, VSS 2.48 mV
     - VDD 2.60 mV, VSS 2.47 mV (1.6% allowed)
     - 3.06, 2.78 mV
     - 2.66, 2.62 mV
     - sign-off
   * - Cells
     - 51,269 in sign-off's count, 64,806 placed
     - 51,297 synthesized (51,269 in sign-off's count), 64,710 placed
     - 52,098 synthesized (52,070 in sign-off's count), 65,356 placed
     - 51,110, 64,002
     - flow, sign-off
   * - Synthesized cell area
     - as run AR
     - 838,484 um2, 55.99% of the core with the macros
     - 842,307 um2, 56.2%
     - 829,176 um2, 55.6%
     - ``synth_stat.txt``
   * - Utilization
     - 69.40%
     - 69.33% (cells and macros over the core)
     - 69.37%
     - 68.39%
     - sign-off
   * - Wire
     - 3.95 m, 504,833 vias, no router violation
     - 3.95 m, 504,053 vias, no router violation
     - 3.91 m, 507,211 vias
     - 3.94 m, 496,147 vias
     - sign-off
   * - Block throughput
     - 1,234
     - 1,234 cycles of 1,662
     - 1,234
     - 1,234
     - bench, ``FIGURE block_cycles``

Global routing ended at -0.26 ns and -0.31 ns TNS after its repair (run AQ:
-0.30 and -3.12 ns), with no congestion report, and the ECO closed setup in
its first round. The worst setup item of sign-off reads 0 ns at a lockup
latch that borrows (``spi_miso_core`` to ``scan_lockup_0_0``), as in release
1.2.

Clock tree
==========

``make clock-report`` on the clock tree stage's database of run AR, slow
corner, placement parasitics::

  clock      branch              count     min    mean     max   early
  core_clk   free                  958   2.286   2.534   2.643   2.017
  core_clk   one gate             7812   2.288   2.729   2.968   2.018
  core_clk   SRAM clock pins         8   1.928   2.067   2.158   1.693
  fe_clk     free                  206   2.112   2.206   2.385   1.857
  fe_clk     port registers         14   2.183   2.234   2.436   1.921
  fe_clk     SRAM clock pins         2   2.191   2.200   2.209   1.928
  spi_sclk   free                  140   1.775   1.800   1.871   1.544
  spi_sclk   falling edge            2   2.332   2.332   2.332   2.044

The tree has 81 gates in one level with no clone, one delay cell and no dummy
load. The ``core_clk`` insertion is 2.968 ns (run AQ: 3.010 ns,
at most 3.1 ns), and the 320 snapshot registers leave the free branch for the
gated one. The worst enable slack of a gate is 1.312 ns for setup at the
slow corner (``u_gate_held``) and 0.176 ns for hold at the fast corner.

The lane pairs, largest difference by bit (ns)::

  lane                 pk - code_4      dump_fk - fk_next
                       slow    fast     slow    fast
  L1 lane 0            0.273   0.149    0.483   0.261
  L1 lane 1            0.029   0.043    0.053   0.026
  L5 lane 0            0.040   0.065    0.046   0.101
  L5 lane 1            0.225   0.214    0.069   0.044

Three pairs are within 50 ps at the slow corner and one at both corners (run
AQ: none at the slow corner). The tree step moved five gates and found no
tree net with room within 600 um at the wanted time for the two gates of L1
lane 0 (``cts.log``)::

  u_core.u_band_l1.g_lane\[0\].u_lane: pk +0.258 ns from code_4, gate left
  u_core.u_band_l1.g_lane\[0\].u_lane: dump_fk +0.441 ns from fk_next, gate left

In L5 lane 1 one ``code_4`` bit hangs on a branch buffer and arrives 0.2 ns
early, which sets that pair's largest difference. Sign-off meets setup and
hold on these bits, and the code loop keeps 1.101 ns of setup slack.

The tree step judged these pairs on placement parasitics. On run AR's final
layout with its extracted parasitics (``make clock-report`` with
``CLOCK_SPEF``, as ``make signoff`` now runs it) the worst pair was 0.551 ns,
``dump_fk`` of L1 lane 1, and no pair was within 50 ps at the slow corner. The
gate stage of run AT brought the worst pair to 0.211 ns (``pk`` of L5 lane 1)
and the L1 dump pairs to 0.066 and 0.196 ns, with no pair within 50 ps at both
corners (:doc:`25-gate-stage`). Sign-off meets setup and hold on these bits,
and the code loop keeps 0.998 ns.

Test
====

``make scan-sim`` on the final netlist shifted 512 checked bits through each
chain with no mismatch and no unknown::

  chain 0: 2283 flops, 2 lockup latches, 2282 shift cycles
  chain 1: 2282 flops, 0 lockup latches, 2282 shift cycles
  chain 2: 2282 flops, 0 lockup latches, 2282 shift cycles
  chain 3: 2282 flops, 1 lockup latches, 2282 shift cycles

``make x-sim`` found no control output unknown after reset (651 samples from
100 ns). Sign-off's netlist runs passed 20 of 20, ``test=bist`` among them from all four starts. The bench on RTL took 30.8 s of simulation for its ten runs together in run AR and 29.5 s in run AT (sign-off's ``rtl_simulation_s``, 40 s allowed). Run AT's scan and reset simulations give the same lines.

Power by cell class
===================

``make power-classes`` on the final layout, tracking run, typical corner,
gate-level activity and extracted parasitics (mW):

.. list-table::
   :header-rows: 1

   * - Class
     - Run AR cells
     - Run AR
     - Run AQ
     - Run AO
   * - Flip-flops and latches
     - 9,132
     - 14.70
     - 16.17
     - 15.40
   * - Root, tree and leaf buffers
     - 2,335
     - 10.84
     - 12.05
     - 11.20
   * - ECO clock buffers
     - 18
     - 0.25
     - 0.27
     - 0.20
   * - Clock gates
     - 81
     - 0.23
     - 0.23
     - 0.23
   * - Clock delay cells, muxes and inverters
     - 6
     - 0.02
     - 0.02
     - 0.02
   * - Logic
     - 52,911
     - 5.50
     - 5.35
     - 5.30
   * - Standard cells
     -
     - 31.54
     - 34.09
     - 32.34

Run AT adds four tap buffers to the ECO clock buffers (22 cells, 0.30 mW in
both workloads), and its standard cells draw 31.58 mW.

The snapshot gates take 1.47 mW off the flip-flops and 1.21 mW off the tree
and leaf buffers, which now drive 519 leaves against 557. The virus run falls
by as much (34.74 against 37.42 mW), so the ratio moves only from 1.098 to
1.102. Both workloads and the power window are those of release 1.2.

IR drop
=======

``make ir`` on the final layout of run AR, fed from the six core pads of each
rail::

  run              net   worst_mv     x_um     y_um  instance
  virus_x1.25      VDD       2.25    897.1   1005.5  FILLER_167_1087
  virus_x1.25      VSS       2.33    647.9    639.2  clkbuf_leaf_174_core_clk_core_regs
  tracking         VDD       1.67    897.1   1005.5  FILLER_167_1087
  tracking         VSS       1.76    647.9    639.2  clkbuf_leaf_174_core_clk_core_regs
  tracking_x1.625  VDD       2.70    897.1   1005.5  FILLER_167_1087
  tracking_x1.625  VSS       2.85    650.4    638.8  FILLER_70_573
  worst drop 2.85 mV against 24.0 mV met

Run AT gives 2.27 and 2.33 mV at 1.25 times the virus power, 1.68 and
1.76 mV at the tracking power, and 2.73 and 2.85 mV at 1.625 times it.

The figures rest on the technology LEF's abstracts of the SRAM macros and on
their typical-corner power, so they are estimates. The maps of release 1.2
(``release-1.2-ir-*.png``) were not made again.

Stage times
===========

.. list-table::
   :header-rows: 1

   * - Stage
     - Run AR
     - Run AQ
     - Run AO
   * - Synthesis, floorplan, grid
     - 2 min
     - 2 min
     - 43 s
   * - Placement, scan, detailed placement
     - 11 min
     - 8 min
     - 4 min
   * - Clock trees and their repair in three modes
     - 15 min
     - 14 min
     - 6 min
   * - Global routing with repair
     - 10 min
     - 12 min
     - 4 min
   * - Detailed routing
     - 61 min
     - 73 min
     - 35 min
   * - ECO: three rounds, two hold passes, their antenna steps and extractions
     - 123 min
     - 116 min
     - 60 min
   * - Final database and GDS
     - 5 min
     - 6 min
     - 3 min
   * - Whole sign-off
     - 93 min
     - 90 min
     - 50 min

Run AT spent 45 min in the gate stage (three rounds of 10 to 12 min, their
detailed routes and antenna steps), 6 min on the final database and GDS and
88 min in the whole sign-off, with twelve threads for the stage.

Runs AQ and AO were made with eight threads for detailed routing and the ECO,
run AR with twelve. Run AR shared the machine with a CI run and with the
clock tree trials of :doc:`24-lane-gate-taps`. Its power, IR, scan and reset
simulations, clock report, floorplan and routing-layer checks, picture and
views were run on a copy of its build folder while its sign-off ran, with the
same commands that ``make signoff`` gives them.

Release sign-off
================

``signoff run signoff/ibague_corr.toml --release`` was run on run AQ's build
from a checkout of 157d4d1 beside the project, where the lock can be
compared. Under the release bars an open row counts as failed::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        60 of 60 items passed, 340 s
  PASS  clocks       27 of 27 items passed, 610 s
  FAIL  routing      5 of 6 items passed, 903 s
        fail top_layer: 36 nets above Metal5: core_clk on TopMetal2 at 80.000 1495.000 um, ...
  PASS  ir           2 of 2 items passed, 965 s
  PASS  lvs          27 of 27 items passed, 1590 s
  PASS  drc          3 of 3 items passed, 1751 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL ibague_corr (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

Run AQ therefore fails the release bars on the routing check's ``top_layer``
item alone, as releases 1.1 and 1.2 did. The release sign-off was not run on
run AR's build, whose clocks check fails. ``runs/routed.png`` is the picture
of run AR.
