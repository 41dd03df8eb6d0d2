=========================================
Trial AS: lane gates on taps of their own
=========================================

The clock tree step moves the clock pin of each lane's ``pk`` gate and dump
gate to a tree net that brings the mean arrival of ``pk`` to that of
``code_4``, and of ``dump_fk`` to that of ``fk_next``. On run AQ it found a net
for one of the eight gates, and no pair ended within 50 ps at the slow corner
(row ``lane_pair_skew``). Trial AS ran the clock tree stage alone on the placed
database of run AR (839624c) to find the cause and try a remedy. No later
stage was run, and the trial's scripts are not on main.

Cause
=====

The nets that would give these gates their arrival are full. The second-level
nets of the gate tree (``clkbuf_2_*_0_core_clk_core``, 1.62 to 1.68 ns at
the slow corner) already drive eight loads, the kit's fanout limit, and the
step only takes a net that has room for one more. Two further effects limit
any move of the gate alone:

* One ``code_4`` bit of L5 lane 1 hangs on a branch buffer instead of a leaf
  and arrives 0.2 ns early.
* The gate's path and the lane gate's path differ in cell count and wire
  length, so a pair lined up at the slow corner is 60 to 120 ps apart at the
  fast one.

Attempts
========

Two versions were run through the whole clock tree stage and the clock
report at both corners:

* Taps. Each ``pk`` and dump gate more than 15 ps off gets a buffer of its
  own (``clkbuf_tap_*``, ``sg13g2_buf_8``), placed next to the driver of a
  free tree net with room, with the source and cell chosen to line up both
  corners. A stray pair register moves onto a leaf of its own gate's subtree.
* Measured choice. The old move, a tap from a free net and a tap from a full
  net on the lane gate's path (after one of its loads moves to a net of the
  same arrival) are all candidates. The best ones are placed and measured,
  each gate takes its best by the larger of its slow and fast difference, and
  no pair may end worse than with the old move.

Largest difference by bit (ns, slow/fast), 50 ps wanted:

.. list-table::
   :header-rows: 1

   * - Pair
     - Flow of 839624c
     - Taps
     - Measured choice
   * - L1 lane 0, ``pk`` against ``code_4``
     - 0.278/0.151
     - 0.038/0.116
     - 0.033/0.113
   * - L1 lane 0, ``dump_fk`` against ``fk_next``
     - 0.486/0.263
     - 0.039/0.022
     - 0.046/0.095
   * - L1 lane 1, ``pk``
     - 0.029/0.043
     - 0.080/0.041
     - 0.029/0.043
   * - L1 lane 1, ``dump_fk``
     - 0.053/0.026
     - 0.102/0.049
     - 0.053/0.026
   * - L5 lane 0, ``pk``
     - 0.042/0.067
     - 0.049/0.034
     - 0.042/0.067
   * - L5 lane 0, ``dump_fk``
     - 0.046/0.101
     - 0.041/0.099
     - 0.046/0.101
   * - L5 lane 1, ``pk``
     - 0.225/0.214
     - 0.082/0.072
     - 0.180/0.130
   * - L5 lane 1, ``dump_fk``
     - 0.069/0.044
     - 0.096/0.059
     - 0.069/0.044
   * - Pairs within 50 ps at both corners
     - 1
     - 2
     - 1
   * - Gated insertion, slow/fast
     - 2.968/1.615
     - 2.990/1.609
     - 2.965/1.615
   * - Worst gate enable slack, setup slow/hold fast
     - 1.327/0.183
     - 1.340/0.188
     - 1.323/0.190

Taps bring the worst pair from 0.486 to 0.102 ns at the slow corner but make
four pairs worse. The measured choice keeps every pair at or below the old
move, but the gates that share a net move each other's arrival by 15 to
30 ps, so most good candidates measured alone were given up. It also took the
stage from about 7 to 18 minutes at two threads. No full net on the lane
gate's path could be freed, because the loads that would move are more than
100 um from any net of the same arrival.

Decision
========

Neither version is taken into the flow: neither brings the pairs within
50 ps at both corners. A remedy has to choose the eight gates together and
split a second-level net of the gate tree behind a buffer of its own, so that
a gate's path shares most of the lane gate's path. Setup and hold on these
bits are met at sign-off, and the row stays open.
