=================================
Hold pass on the extracted routes
=================================

Run K5 met hold at sign-off by repairing hold with 0.1 ns of margin in the
second ECO round, where run K4 had used 0.05 ns. The margin covered the nets
that the round routes again, which it times on estimates. It cost 561 hold
buffers where 0.05 ns had taken 9, and the worst endpoint,
``u_core.u_band_l5.set_gains[14]/SCD``, still signed off at only 0.004 ns.

Cause
-----

The second round now writes the estimated hold slack of every endpoint below
0.5 ns, with the count of nets on its worst path that the round routes again,
in the data path and in the launch and capture clock paths
(``reports/5_3_eco_second_hold_estimate.txt``). Its estimate was compared with
the same endpoints on the extracted routes of that round. The loss is not in
the data paths that the hold repair buffers but behind the clock nets that the
round's clock edits had changed (12 slow-edge buffers and one tree buffer
sized up), which reach 11,780 of the 16,957 endpoints listed::

  endpoints with estimated nets in the data path: 51
    +0.0054 ns  u_core.u_band_l5.g_lane[1].u_lane.s1[13]$_DFF_PN0_/D  estimated 0.2426, extracted 0.2371
  endpoints with estimated nets in the clock path: 11780
    +0.1490 ns  u_core.trk_rst[0]$_DFFE_PN0P_/SCD  estimated 0.2859, extracted 0.1369
    +0.1212 ns  u_core.block_count[63]$_DFF_PN0_/SCD  estimated 0.2645, extracted 0.1433

The failing endpoint of run K4 has three such clock nets on its paths. A
margin large enough for 0.15 ns of clock error would buffer most of the scan
inputs of the chip.

Fix
---

The second round repairs hold with 0.05 ns, as the first does. Its routes are
then extracted, and a hold pass (``ECO_PASS=hold`` in ``flow/eco.tcl``) reads
them, leaves the clock, electrical and setup edits out, sizes only for setup
misses, repairs hold with 0.05 ns and routes the changed nets. Its antenna
step follows. Since the pass changes no clock net, its own estimates touch
only data paths.

The margin comes from the pass itself, run first with 0.03 ns. On the paths
that it buffered, and on the other loads of a buffered net, the signed-off
hold slack came out up to 27 ps below its estimate (22 endpoints), and the
worst endpoint, ``u_core.u_band_l1.g_lane[0].u_lane.word[3]/D``, signed off
at 0.029 ns where the pass had estimated 0.045 ns. On the other 16,901
endpoints that it listed, the pass agreed with sign-off within 3 ps (1.6 ps
at the 99th percentile). With 0.05 ns the loss was up to 30 ps (38
endpoints), so the margin keeps 0.02 ns above it::

  PASS  slack        60 of 60 items passed
  figures: period_ns=7.518 setup_slack_ns=0 hold_slack_ns=0.048256

The antenna step ran three detailed routes every time, since the repair's
result never ended its loop. A round now starts only while
``check_antennas`` finds a violation, which took the second round's step from
1,503 s to 627 s and the hold pass's step to 19 s.

Results
-------

Run K6 is the ECO of ebe7ab5 on a copy of run K5's first ECO round, which
that commit leaves as it was. Its final views and GDS were made with
``make final gds`` on that copy, and the timing groups of sign-off
(``--only parasitics,slack,clocks,electrical,antenna``) were run on them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run K5
     - Run K6 with 0.03 ns
     - Run K6
   * - Hold buffers, second round
     - 561 (0.1 ns)
     - 9 (0.05 ns)
     - 9 (0.05 ns)
   * - Hold buffers, hold pass
     -
     - 8
     - 17
   * - Hold cells in the final DEF, all stages
     - 1,939
     - 1,387
     - 1,396
   * - Hold in func, slow / typical / fast (ns)
     - 0.1643 / 0.0950 / 0.0040
     - 0.0914 / 0.0502 / 0.0293
     - 0.1247 / 0.0803 / 0.0483
   * - Hold in shift, slow / typical / fast (ns)
     - 0.1643 / 0.0949 / 0.0040
     - 0.0914 / 0.0501 / 0.0293
     - 0.1247 / 0.0803 / 0.0483
   * - Hold in bist, slow / typical / fast (ns)
     - 0.1643 / 0.0950 / 0.0040
     - 0.0914 / 0.0502 / 0.0293
     - 0.1247 / 0.0803 / 0.0483
   * - Setup, every mode and corner
     - 0
     - 0
     - 0
   * - Worst hold endpoint (fast corner)
     - ``u_band_l5.set_gains[14]/SCD``
     - ``u_band_l1.g_lane[0].u_lane.word[3]/D``
     - ``u_band_l1.g_lane[1].u_lane.word[8]/SCD``

Setup is 0 in every mode and corner in both runs, set by the scan lockup
latch ``scan_lockup_0_0``, which borrows time. The worst register endpoint
apart from it, ``u_core.u_band_l1.u_seq.blocks[31]/D`` at the slow corner,
went from 0.0220 to 0.0324 ns, and the gain outputs' output setup from
0.0492 to 0.0490 ns. Clock pin slew, port skew, electrical limits and
antennas pass in both.

Step times of run K6, with 8 threads on 4 cores of a shared machine::

  step                                   run K6
  second round (eco_second)              789 s
  its antenna step                       627 s (1,503 s with three routes)
  extraction of the second round          19 s
  hold pass (eco_hold)                   675 s (671 s with 0.03 ns)
  its antenna step                        19 s (no violation)
  make final gds                         167 s
  sign-off, timing groups                131 s

Run K5's step times were not kept. The first round and its antenna step were
not run again, so the stage as a whole was not timed.

Not checked
-----------

Only the timing groups of sign-off were run on run K6. DRC, LVS, the netlist
simulations, power and IR drop were not, and the scan chains are those of
run K5. The margin of 0.05 ns rests on two passes over the same routes (22 and
38 endpoints with estimated nets). The hold pass does not judge clock slew on the second round's
clock buffers, which only sign-off checks (124.8 ps at most in run K6).
