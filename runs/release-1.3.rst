===========
Release 1.3
===========

Release 1.3 is built by run AQ: ``make signoff`` in a fresh clone of commit
ad1373a, with ``build/`` a link to an empty folder, on this machine's 15
cores (four threads a stage, eight for detailed routing and the ECO). It
started at 21:46 and ended at 03:39, 5 h 53 min. Nothing was reused from an
earlier build, and no ECO script or patch of an earlier release was applied:
the new RTL was laid out from synthesis on, with the flow of release 1.2.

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

Setup and hold are met in every mode at both corners, and so are the port
skew, clock slew, IR drop, DRC and LVS. The chip is still **not signed
off**: the whole sign-off ends SIGNOFF OPEN on the routing check's
``top_layer`` item alone, now keyed ``ibague_corr:routing:top_layer``, and
``make signoff`` fails on the power ratio and on the floorplan check's
synthesized utilization, two of its own checks.

Verdict
=======

Whole sign-off of run AQ (``make signoff`` of ad1373a, with ``--record``)::

  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 16 s
  PASS  placement    3 of 3 items passed, 42 s
  PASS  bench        15 of 15 items passed, 57 s
  PASS  structure    7 of 7 items passed, 71 s
  PASS  antenna      1 of 1 items passed, 110 s
  PASS  grid         11 of 11 items passed, 138 s
  PASS  parasitics   3 of 3 items passed, 175 s
  PASS  electrical   28 of 28 items passed, 178 s
  PASS  corners      15 of 15 items passed, 193 s
  PASS  slack        60 of 60 items passed, 199 s
  PASS  crossings    27 of 27 items passed, 208 s
  PASS  equiv        6 of 6 items passed, 220 s
  PASS  macros       15 of 15 items passed, 235 s
  PASS  coverage     3 of 3 items passed, 250 s
  PASS  exceptions   3 of 3 items passed, 313 s
  PASS  clocks       27 of 27 items passed, 314 s
  PASS  constrained  26 of 26 items passed, 316 s
  PASS  sdc          31 of 31 items passed, 316 s
  PASS  mutants      2 of 2 items passed, 368 s
  PASS  gatesim      20 of 20 items passed, 454 s
  PASS  power        5 of 5 items passed, 680 s
  PASS  ir           2 of 2 items passed, 796 s
  OPEN  routing      5 of 6 items passed, 816 s
          fail top_layer: 36 nets above Metal5: core_clk on TopMetal2 at 80.000 1495.000 um, ...
  PASS  rtl          6 of 6 items passed, 999 s
  PASS  lvs          27 of 27 items passed, 1651 s
  PASS  drc          3 of 3 items passed, 5371 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN ibague_corr (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The routing check passes five of its six items, and its one failing item
is the ``tool:`` row's, tried again with signoff 1.6d: the ports' terminals
on the bond pads' TopMetal2. ``make check-routing-layers`` finds no signal
or clock wire or via above Metal5 in the routed DEF.

Open rows
=========

.. list-table::
   :header-rows: 1

   * - Row
     - Figure
     - Cause and status
   * - ``ibague_corr:routing:top_layer``
     - 36 port terminals on the bond pads' TopMetal2
     - A fault of the check (``tool:`` row), tried again on run AQ with
       signoff 1.6d. The row now covers the one item, so an open, a short, a
       rule marker or a wire above Metal5 would fail the check.
   * - ``power_ratio``
     - 1.098 (37.42 against 34.09 mW of standard cells), against at least
       1.3
     - Clock power is most of both workloads, which clock all channels for
       the same share of each block (``make power-gating``).
   * - ``synthesized_utilization``
     - 56.2% of the core (842,307 um2 of cells), against 54% within 2 points
     - The outline is fixed at RTL freeze. Release 1.2 synthesized to 55.6%,
       and the held snapshot of a fetched R0 adds 164 flip-flops. ``make
       check-floorplan`` fails on this line alone, in ``.ci/run`` and in
       ``make signoff``.
   * - ``lane_pair_skew``
     - at the clock tree stage, ``pk`` up to 0.279 ns after ``code_4`` and
       ``dump_fk`` up to 0.458 ns after ``fk_next``, against 50 ps; no pair
       within it at the slow corner
     - See Clock tree. Setup and hold of these bits are met at sign-off.
   * - ``mutant_gain_copy``, ``mutant_bist_element``
     - 28 of 30 mutants caught, 20 of 20 in control logic
     - Neither survivor changes a port. The second follows from the new
       sample: it changes the element register of the L5 filter RAM collar
       only after the collar is done.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Run AQ, release 1.3
     - Run AO, release 1.2
     - Source
   * - Setup, slow corner
     - met in every mode; worst register endpoint 0.075 ns (``fk_next[7]``
       of L5 lane 0, from ``index[1]``), code loop 1.400 ns, gain outputs
       0.522 ns
     - met; 0.109 ns, 1.423 ns, 0.090 ns
     - sign-off
   * - Hold
     - 0.050 ns
     - 0.050 ns
     - sign-off
   * - Clock slew at typical, port skew
     - met in every mode and corner; slew 134.5 of 150 ps, ``fe_clk`` port
       skew 0.133 of 0.732 ns, scan-shift port skew 0.592 of 1.5 ns
     - met; 133.1 ps, 0.123 ns, 0.866 ns
     - sign-off
   * - Power of ``test=virus``, sign-off's window
     - 20.10 mW, of which 8.19 mW clock
     - 18.39 mW, of which 7.32 mW clock
     - sign-off
   * - Standard-cell power, gate-level activity
     - virus 37.42 mW, tracking 34.09 mW, ratio 1.098
     - virus 35.67 mW, tracking 32.34 mW, ratio 1.103
     - ``make power``
   * - Static IR drop, virus at 1.25 times
     - VDD 2.61 mV, VSS 2.69 mV (24 mV allowed)
     - VDD 2.30 mV, VSS 2.35 mV
     - ``make ir``
   * - Static IR drop, tracking at 1.625 times
     - VDD 3.22 mV, VSS 3.24 mV
     - VDD 2.74 mV, VSS 2.87 mV
     - ``make ir``
   * - Static IR drop, tracking
     - VDD 1.98 mV, VSS 1.99 mV
     - VDD 1.69 mV, VSS 1.77 mV
     - ``make ir``
   * - Static IR drop, sign-off's own analysis
     - VDD 3.06 mV, VSS 2.78 mV (1.6% allowed)
     - 2.66, 2.62 mV
     - sign-off
   * - Cells
     - 52,098 synthesized (52,070 in sign-off's count), 65,356 placed
     - 51,110, 64,002
     - flow, sign-off
   * - Synthesized cell area
     - 842,307 um2, 56.2% of the core with the macros
     - 829,176 um2, 55.6%
     - ``synth_stat.txt``
   * - Utilization
     - 69.37% (cells and macros over the core)
     - 68.39%
     - sign-off
   * - Wire
     - 3.91 m, 507,211 vias, no router violation
     - 3.94 m, 496,147 vias
     - sign-off
   * - Block throughput
     - 1,234 cycles of 1,662
     - 1,234
     - bench, ``FIGURE block_cycles``

The worst setup item of sign-off reads 0 ns at a lockup latch that borrows
(``spi_miso_core`` to ``scan_lockup_0_0``), as in release 1.2. Global routing
ended at -0.30 ns and -3.12 ns TNS after its repair (release 1.2: -0.28 and
-0.51 ns), with no congestion report, and the ECO closed setup in its first
round. The ECO's edits over its three rounds and two hold passes: 16 late
launch registers moved to earlier tree nets, 1 leaf buffer sized up, 15
clock slew buffers, 5 tree buffers sized up, 13 cells sized for setup and
312 hold buffers (release 1.2: 11, 2, 10, 9, 15 and 239). The early nets
that reach gates (60 to 72 in each round) were left at their strongest
driver, with no stage added.

Clock tree
==========

``make clock-report`` on the clock tree stage's database of run AQ, slow
corner, placement parasitics::

  clock      branch              count     min    mean     max   early
  core_clk   free                 1279   2.291   2.538   2.717   2.021
  core_clk   one gate             7491   2.305   2.707   3.010   2.034
  core_clk   SRAM clock pins         8   1.910   2.007   2.056   1.677
  fe_clk     free                  206   2.060   2.154   2.379   1.805
  fe_clk     port registers         14   2.061   2.158   2.334   1.806
  fe_clk     SRAM clock pins         2   2.200   2.218   2.236   1.932
  spi_sclk   free                  140   1.660   1.687   1.803   1.438
  spi_sclk   falling edge            2   2.358   2.358   2.358   2.066

The tree has 79 gates in one level with no clone, one delay cell and no dummy
load, as in release 1.2. The ``core_clk`` insertion is 3.010 ns (release
1.2: 2.966 ns, at most 3.1 ns), and the SRAM clock pins arrive 0.65 to
0.80 ns ahead of the mean register (2.707 ns). The worst enable slack of a
gate is 0.150 ns for setup at the slow corner, at the gate of the register
file's global settings (release 1.2: 1.125 ns, at another gate).

The lane pairs, largest difference by bit (ns)::

  lane                 pk - code_4      dump_fk - fk_next
                       slow    fast     slow    fast
  L1 lane 0            0.272   0.112    0.300   0.177
  L1 lane 1            0.053   0.051    0.218   0.046
  L5 lane 0            0.279   0.177    0.361   0.160
  L5 lane 1            0.273   0.105    0.458   0.180

None of the eight pairs stays within 50 ps at the slow corner (release 1.2:
two). The placement of the new netlist differs, and the tree step moved the
``pk`` gate of L1 lane 1 and found no tree net with room within 600 um at the
wanted time for the other seven gates (``cts.log``)::

  u_core.u_band_l1.g_lane\[0\].u_lane: pk +0.237 ns from code_4, gate left
  u_core.u_band_l1.g_lane\[0\].u_lane: dump_fk +0.280 ns from fk_next, gate left
  u_core.u_band_l1.g_lane\[1\].u_lane: pk -0.093 ns from code_4, gate moved to a net -0.019 ns from the wanted time

Sign-off meets setup and hold on these bits, and the code loop keeps 1.400 ns
of setup slack. The row stays in ``signoff/pending`` with these figures.

Test
====

``make scan-sim`` on the final netlist shifted 512 checked bits through each
chain with no mismatch and no unknown::

  chain 0: 2283 flops, 2 lockup latches, 2282 shift cycles
  chain 1: 2282 flops, 0 lockup latches, 2282 shift cycles
  chain 2: 2282 flops, 0 lockup latches, 2282 shift cycles
  chain 3: 2282 flops, 1 lockup latches, 2282 shift cycles

The chains hold 9,129 flip-flops (release 1.2: 8,959), since the mends add
170. ``make x-sim`` found no control output unknown after reset (651 samples
from 100 ns). Sign-off's netlist runs passed 20 of 20, ``test=bist`` among
them from all four starts, with ``test_done`` after 2,568 cycles.

The bench on RTL took 34.6 s of simulation for its ten runs together
(sign-off's ``rtl_simulation_s``), near the 40 s that the runs share.

Power by cell class
===================

``make power-classes`` on the final layout of run AQ, tracking run, typical
corner, gate-level activity and extracted parasitics (mW):

.. list-table::
   :header-rows: 1

   * - Class
     - Run AQ cells
     - Run AQ
     - Run AO
   * - Flip-flops and latches
     - 9,132
     - 16.17
     - 15.40
   * - Root, tree and leaf buffers
     - 2,336
     - 12.05
     - 11.20
   * - ECO clock buffers
     - 17
     - 0.27
     - 0.20
   * - Clock gates
     - 79
     - 0.23
     - 0.23
   * - Clock delay cells, muxes and inverters
     - 6
     - 0.02
     - 0.02
   * - Logic
     - 53,601
     - 5.35
     - 5.30
   * - Standard cells
     -
     - 34.09
     - 32.34

The tracking run's standard cells draw 1.75 mW more than in release 1.2, and
the virus run's as much (37.42 against 35.67 mW), so the ratio falls from
1.103 to 1.098. Both workloads and the power window are those of release
1.2. The 170 flip-flops that the mends add, 160 of them the held snapshot in
the register file, sit on the free ``core_clk`` and clock on every edge,
while most of the chip's flip-flops sit behind gates. They and the leaf
buffers that they need account for the rise, which takes the tracking power
over the 33.07 mW that the clock tree rework set (row ``tracking_power``).
Putting the held snapshot and the snapshot on a gate that opens only for a
snapshot burst or a commit is the next step.

IR drop
=======

``make ir`` on the final layout of run AQ, fed from the six core pads of
each rail::

  run              net   worst_mv     x_um     y_um  instance
  virus_x1.25      VDD       2.61    599.5    635.0  FILLER_68_467
  virus_x1.25      VSS       2.69   1181.3   1349.5  FILLER_258_1679
  tracking         VDD       1.98    599.5    635.0  FILLER_68_467
  tracking         VSS       1.99   1181.3   1349.5  FILLER_258_1679
  tracking_x1.625  VDD       3.22    599.5    635.0  FILLER_68_467
  tracking_x1.625  VSS       3.24   1181.3   1349.5  FILLER_258_1679
  worst drop 3.24 mV against 24.0 mV met

The figures rest on the technology LEF's abstracts of the SRAM macros and on
their typical-corner power, so they are estimates. The maps of release 1.2
(``release-1.2-ir-*.png``) were not made again.

Stage times
===========

The run was made on another machine than run AO, and each stage took longer.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run AQ
     - Run AO
   * - Synthesis, floorplan, grid
     - 2 min
     - 43 s
   * - Placement, scan, detailed placement
     - 8 min
     - 4 min
   * - Clock trees and their repair in three modes
     - 14 min
     - 6 min
   * - Global routing with repair
     - 12 min
     - 4 min
   * - Detailed routing
     - 73 min
     - 35 min
   * - ECO: three rounds, two hold passes, their antenna steps and extractions
     - 116 min
     - 60 min
   * - Final database and GDS
     - 6 min
     - 3 min
   * - Whole sign-off
     - 90 min
     - 50 min
   * - Scan and reset simulations, power, IR, checks and views
     - 29 min
     - 15 min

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

Release 1.3 therefore fails the release bars on the routing check's
``top_layer`` item alone, as releases 1.1 and 1.2 did. The IR maps of
release 1.2 were not made again. ``runs/routed.png`` is the picture of run AQ.
