======================================================
Runs AV and AW: one diode per macro pin in the repairs
======================================================

Run AU put a diode beside every macro pin and failed the ``electrical`` check
on 246 slew and 34 capacitance misses at the macro pins
(:doc:`26-macro-diodes`). Each repair round added a diode at every macro pin
without one within reach, legalized it 40 to 130 um away among locked cells,
and the next round added another, so the final layout held 5,942 macro
diodes.

Run AV: diodes moved, not added
===============================

``flow/eco_diodes.tcl`` (commit d19a1e4) takes over from
``place_macro_diodes`` in the repair rounds and the gate stage. A diode that a
split leaves on the driver's side is moved to the pin's net in place, a pin
counts as served while its net holds a diode for each macro pin that needs
one, a diode is added only where that is not so, and diodes on nets with no
macro pin left are removed. The route stage is unchanged, so run AV is ``make
signoff`` of d19a1e4 in the ``build/`` of run AU, which restarted at the
repair rounds.

.. list-table::
   :header-rows: 1

   * - Step
     - Run AU: diodes added
     - Run AV: moved, added, removed
   * - ECO round 1
     - 627
     - 12, 172, 11
   * - ECO round 2
     - 588
     - 7, 70, 2
   * - ECO round 3
     - 580
     - 0, 20, 0
   * - ECO hold pass
     - 580
     - 0, 9, 0
   * - ECO last pass and the three gate stage rounds
     - 487 at macro inputs in each
     - none

Of the 1,572 macro pins that need a diode, 872 have one within reach on the
final layout and 700 one farther along the net. The final layout holds 1,738
diodes, 1,505 of them at the macros (run AU: 6,207 and 5,942). The repair
rounds and the gate stage took 2 h 27 min (run AU: 4 h 38 min), mostly
because the antenna repair after each round found nothing to do.

Sign-off of run AV met every ``electrical`` item but slew at the slow corner,
where six BIST data pins of the L1 outer context macro stood 1 ps over:

::

   fail slew/func/slow_1p08V_125C: 6 pins over; worst
     u_core.u_band_l1.u_ctx.g_ram[0].u_ram/A_BIST_DIN[7] 0.5962 ns (at most 0.5952)

The six pins share one net, driven by a ``sg13g2_buf_1`` with 50 fF of wire,
and fourteen buffers before macro inputs stood above 90% of the macro's limit.

Run AW: buffers before macro inputs sized
=========================================

The timing pass of the gate stage (commit 2dc2314) swaps a ``buf_1`` or
``buf_2`` that drives a macro input above 90% of the macro's tightest slew
limit for a ``buf_4``, before its hold repair. It sized the fourteen and left
one flip-flop driver at 0.560 ns (``A_MEN`` of the L5 inner context macro),
under the limit. Run AW is the gate stage, the final stage, the GDS and the
whole sign-off of 2dc2314 on run AV's repair rounds.

Results
=======

Sign-off of run AV ran whole (``make signoff`` of d19a1e4) and ended SIGNOFF
FAIL on ``electrical`` alone, besides the routing check's ``top_layer`` item.
Run AW's whole sign-off ran as ``signoff run --record`` with its own
``--out``, and the project's checks one by one after it, since run AV's
sign-off still held the folder of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Check
     - Run AU (fb7ff18)
     - Run AV (d19a1e4)
     - Run AW (2dc2314)
   * - ``electrical``
     - fail: 246 slew pins (worst 1.527 ns), 34 capacitance pins (worst
       154.3 fF), slow corner
     - fail: 6 slew pins at the slow corner, worst 0.5962 ns against 0.5952
     - pass (the two pending rows for run AU's misses then failed as
       stale, and were removed)
   * - Other checks of sign-off
     - ``drc`` not finished, function and logic groups not run
     - pass, ``drc`` in 5,362 s
     - pass
   * - ``routing``
     - open on ``top_layer`` alone
     - open on ``top_layer`` alone
     - open on ``top_layer`` alone
   * - Setup, worst register endpoint (sign-off)
     - met
     - 0.094 ns
     - 0.094 ns (``s1[0]`` of L5 lane 1)
   * - Hold (sign-off)
     - 0.052 ns
     - 0.050 ns
     - 0.050 ns
   * - Antenna ratios of the GDS (``make check-antennas-gds``)
     - none over 220; 203.7 and 200.1 stand
     - none over 220; 200.3 and 200.1 stand
     - see below
   * - TM2.bR spaces (``make check-wide-space``)
     - 0
     - 0
     - 0
   * - Static IR drop at 1.25 times the virus power, VDD and VSS
     - 2.51 and 2.38 mV
     - 2.39 and 2.35 mV
     - 2.39 and 2.35 mV
   * - Virus against tracking standard-cell power
     - 1.101
     - 1.101
     - 1.101 (34.82 against 31.63 mW)
   * - ``make scan-sim x-sim``
     - pass
     - pass
     - pass
   * - Diodes in the final layout
     - 6,207, 5,942 at the macros
     - 1,738, 1,505 at the macros
     - 1,738, 1,505 at the macros

``make views`` of run AW failed on two nets without parasitics:

::

   FAIL net of fanout20976/X has no parasitics
   FAIL net of fanout21002/X has no parasitics

Both buffers drive nothing. Each had a moved or removed diode as its only
load, and a net with a driver alone has no wire. The tidy stage
(``flow/eco_tidy.tcl``, commit f817c97) removes such buffers after the gate
stage, with any buffer above that they leave idle, routes the nets that fed
them again and repairs antennas. Run AX is that stage, the final stage, the
GDS and sign-off of f817c97 on run AW's gate stage.

Run AX: the tidy stage
======================

The tidy stage of run AX removed the two buffers, routed the two nets that
fed them again with no router violation, and found no antenna violation
(9 min 57 s). The final stage, the GDS, the whole sign-off (``signoff run
--record`` with its own ``--out``) and the project's checks then ran on it.

.. list-table::
   :header-rows: 1

   * - Check
     - Run AX (f817c97)
   * - Sign-off
     - SIGNOFF OPEN, 28 checks passing and the routing check's ``top_layer``
       item open; ``drc`` clean in 5,185 s, LVS clean, mutants 28 of 30
       caught (survivors 4 and 7, both listed)
   * - ``make views``
     - pass, 64,961 nets with parasitics, none unannotated
   * - Setup, worst register endpoint (sign-off)
     - 0.094 ns (``s1[0]`` of L5 lane 1), gain outputs 0.193 ns; code loop
       0.843 ns (``advance[1]`` of L5 lane 1, ``report_checks`` on the
       extracted routes of ``make power``)
   * - Hold (sign-off)
     - 0.050 ns
   * - Antenna ratios of the GDS (``make check-antennas-gds``)
     - none over 220; two gates at 200.3 and two at 200.1 stand, at
       (637.155, 1592.1 to 1594.6) and (512.35, 1342.5 to 1345.1)
   * - TM2.bR spaces (``make check-wide-space``)
     - 0
   * - Static IR drop at 1.25 times the virus power, VDD and VSS
     - 2.39 and 2.35 mV
   * - Virus against tracking standard-cell power
     - 1.101 (34.82 against 31.63 mW), at most 1.135 with ideal clock gating
   * - ``make scan-sim x-sim``, ``check-floorplan``, ``check-routing-layers``
     - pass
   * - Cells, routed utilization
     - 66,372 placed, 1,738 diodes (1,505 at the macros), 69.68%

``make check-power-ratio`` fails as before, on the ratio that
``power_ratio`` lists. ``make clock-report`` gives the same lane pairs as
run AW: ``dump_fk`` up to 0.379 ns from ``fk_next`` in L1 lane 0 and ``pk``
up to 0.228 ns from ``code_4`` in L5 lane 1, with two pairs of eight within
50 ps at both corners (run AT: 0.196 and 0.211 ns, none within). The gate
stage of run AW was run on run AV's repair rounds and left the dump
registers of L1 lane 0 later than before. This stays listed as
``lane_pair_skew``.
