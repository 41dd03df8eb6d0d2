=================================================================
Run AU: diodes at the macros and TopMetal2 space at the pad feeds
=================================================================

The final GDS of commit dbc4532 breaks two of the kit's rules that neither
the flow nor sign-off reports:

* The antenna ratio of two sample buffer address nets, 244 (L5,
  ``A_ADDR[7]``) and 232 (L1, ``B_ADDR[7]``) on Metal3 against 200, counted
  with the metal and gates inside the macro.
* TM2.bR, two spaces of 3.76 um at (1924.26, 1242.20) and (322.44, 1386.20)
  beside TopMetal2 lines wider than 5 um over a run of 95 um, against 5 um.

Run AU is ``make signoff`` of fb7ff18 in a checkout whose ``build/`` was
empty, with the thread counts of the scripts (four a stage, twelve for global
and detailed routing and the ECO).

Antennas at the macros
======================

Cause
-----

The SRAM abstracts give each pin its gate area and the metal of its own
stub, but not the wiring inside the macro that joins the stub to the gate.
``check_antennas`` therefore judged these nets on the route alone and passed
them. In the GDS the gate also carries the macro's own wire, and the kit's
rule counts a driver's drain only from the metal layers that join it to the
gate. Both nets reached their pin on a long Metal3 run whose driver joined it
only through Metal4, so at Metal3 nothing protected the gate.

Fix
---

``flow/macro_diodes.tcl`` (commit fb7ff18) puts an ``sg13g2_antennanp``
beside every macro input, outside the halo on the pin's side, and beside
every gate that a macro output drives, before global routing. A pin tied by a
tie cell of its own gets none, since the tie cell stands within 50 um of its
pin, 584 of them within 30 um (592 pins, on the scan-stitched placement). The ECO rounds and
the gate stage add a diode where a repair has split the net of a macro pin
from its diode.

A copy of the kit's antenna deck with a diode or a driver counted only from
the metal that joins it (``make check-antennas-gds``, commit 16a2d81) judges
the final GDS with the macros' layout in place.

.. list-table::
   :header-rows: 1

   * - Step
     - Diodes added at macro inputs
     - Diodes added at gates driven by macro outputs
   * - Global routing (``route.tcl``)
     - 863 at 1,188 inputs
     - 384 at 384 gates
   * - ECO round 1
     - 527
     - 100
   * - ECO round 2
     - 493
     - 95
   * - ECO round 3
     - 487
     - 93
   * - ECO hold pass
     - 487
     - 93

Legalized among the registers at the pin edges, 1,120 of the 1,188 input
diodes stood within 40 um of their pin at global routing, and every load's
diode within 25 um of it. The ECO rounds add a new diode to every pin whose
net a hold buffer has split from its first diode, and legalize it with every
other cell locked, so most of these stand 40 to 120 um from their pin. The
next round then finds no diode within reach and adds another, so about 580
are added in every round, while the diode that the split left behind stays on
the driver's side.

TopMetal2 space at the pad feeds
================================

Cause
-----

pdngen joins the core ring to the pad ring with its own connections, and at
``vss_1`` and ``vss_5`` one of them (13.33 um wide) lies inside the area of
the pad's own feed. The feed is cut into strips 5 um apart, but it treated
that connection as part of itself, so the next strip stood 3.76 um from the
connection's edge. The kit's deck does not flag it, because it measures the
space between wide and other lines as a separation between two layers, which
skips a gap inside one merged shape (here the feed, the connection and the
pad's metal).

Fix
---

``flow/pdn.tcl`` (commit c2405e4) takes every own-net shape that reaches into
the feed from the pad side as a block, so the strips keep 5 um from it. Both
feeds now reach the ring with 28.34 um of strips (46.67 um before), as ``vss_2`` already did, beside pdngen's
own connection. ``make check-wide-space`` applies TM2.bR with gaps inside one
shape included.

.. list-table::
   :header-rows: 1

   * - Layout
     - TM2.bR spaces (``flow/check_wide_space.py``)
   * - Power grid stage of dbc4532
     - 2, 3.76 um at (1924.26, 1242.20) and (322.44, 1386.20)
   * - Power grid stage of c2405e4
     - 0

Results
=======

Run AU started at 14:35 and reached the GDS at 20:43 (detailed routing 50
min, the five repair rounds 2 h 57 min, the gate stage 1 h 41 min). Sign-off
then ran in groups side by side, each with ``--only``, and the project's
checks after it, so the run is no sign-off and recorded no figures in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Run AT (7847a8f)
     - Run AU (fb7ff18)
   * - TM2.bR spaces (``make check-wide-space``)
     - 2, 3.76 um
     - 0
   * - Antenna ratios of the GDS (``make check-antennas-gds``)
     - 244 and 232 on Metal3 at two sample buffer address pins, against 200
     - none over 1.1 times the limit; two gates of one cell at (999.98,
       772.0 to 774.3) with 203.7 and two at (512.35, 1342.5 to 1344.0) with
       200.1, from Metal4 up, stand within it
   * - ``placement``, ``macros``, ``grid``, ``antenna``, ``parasitics``, ``corners``
     - pass
     - pass
   * - ``slack``: worst setup and hold, every mode and corner
     - met, hold 0.050 ns
     - met, hold 0.052 ns
   * - ``clocks`` (port skew)
     - pass
     - pass
   * - ``electrical``
     - pass
     - fail: 246 pins over the slew limit at the slow corner (worst
       ``A_BIST_WEN`` of the L1 outer context macro, 1.527 ns against
       0.595 ns) and 34 over the capacitance limit (worst ``A_DOUT[12]`` of
       the same macro, 154.3 fF against 64 fF)
   * - ``routing``
     - open on ``top_layer`` alone
     - open on ``top_layer`` alone
   * - ``lvs``
     - pass
     - pass
   * - Static IR drop at 1.25 times the virus power, VDD and VSS
     - 2.27 and 2.33 mV
     - 2.51 and 2.38 mV
   * - Virus against tracking standard-cell power
     - 1.101
     - 1.101 (34.99 against 31.79 mW)
   * - ``make scan-sim x-sim`` on the final netlist
     - pass
     - pass
   * - Diodes in the final layout
     -
     - 6,207, of which 5,942 placed by ``flow/macro_diodes.tcl``

The ``electrical`` misses come from the diodes of the repair rounds. Each
round that adds one at a split macro net legalizes it with every other cell
locked, and it lands 40 to 130 um from its pin. The next round finds no diode
within 40 um and adds another, so 487 pins took a new diode in each of the
last five rounds, and nets into and out of the macros carry several diodes
with long branches. On the final layout 577 of the 1,188 macro inputs have a
diode within 30 um and 404 only beyond 40 um.

Sign-off's ``drc`` check of run AU's GDS started at 20:44 and had not ended
when this record was written, 75 minutes later, so the kit's DRC deck has no
result on this layout. Not run on run AU: the function, logic, ``sdc``, ``constrained``,
``exceptions`` and project groups of sign-off, whose inputs the two mends do
not change apart from the diode cells in the netlists, the clock report and
the views.

Next
====

The repair rounds should keep one diode at each macro pin: move the diode that
a split leaves on the driver's side to the pin, or judge the reach by the
wire that joins them, and add a diode only to a net that has none. Then the
layout is run again through sign-off, with the GDS checks.
