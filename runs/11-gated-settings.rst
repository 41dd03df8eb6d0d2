=======================================================
Settings on gated clocks, and setup repair at placement
=======================================================

Run J takes the whole flow again with three changes: setup repair at the end
of placement, clock gates for the registers that hold the host settings and
their copies, and an ECO stage that no longer strings clock buffers in front
of the ``fe_clk`` domain. Run I is the same flow on the frozen RTL (9d9618a),
run H2 is the first corrected ECO on the routes of run H, and run J2 is the
final ECO stage (217acba) on the routes of run J, whose sign-off is recorded.

Setup repair at placement
-------------------------

Since the outer macro shadows were blocked, the placed slack of run H was
-0.889 ns, on a loop filter path whose first register drove 161 fF. Placement
now ends with ``repair_timing -setup`` on placement parasitics with ideal
clocks, and the rebuffer chains that it leaves are removed
(``make report``, run I)::

  slow (max)   -0.032   -0.032      (run H: -0.889, -8.359)
  standard cells 56436, area 984267 um2, utilization 62.5%

Run J, with the gated RTL, places at -0.354 ns (TNS -4.16 ns) on the L5 loop
filter's ``b_dp`` registers, within the -0.38 ns of the target.

Idle registers in both workloads
--------------------------------

The power report of run H with its ECO gave a virus to tracking ratio of
1.259, against 1.3. Its instance report shows where the two workloads are
alike: 2,214 flip-flops draw the same power within 5% in both runs, 12.6 mW of
the tracking run's 46.5 mW of cells. Among them are registers that never
change but are clocked every cycle, at about 5.8 uW each::

  register group                             virus mW  tracking mW  flops
  context macro ports (din, addr, we, mask)     1.698        1.692    284
  register file code settings                   1.145        1.146    196
  register file AGC, PPS and gain settings      1.166        1.167    200
  band gain copies                              0.233        0.233     40
  lanes' copies of the code settings            1.151        1.151    196
  block counter and its copy                    0.718        0.718    128
  channel enables and effective enables         0.378        0.378     64
  total                                         6.490        6.485  1,108

Each group now has a clock gate of its own. The register file gates its global
registers and each band's registers with the write strobe of the group, the
band's gain copy and each lane's settings copy are clocked in the cycle after
a band write (a lane also once after its own reset), the sequencer's block
counter in the two cycles after a block ends, the effective enables at Start,
and the address, data and mask registers of each context macro only for an
access. The register file and band gates are open during reset, since the
bench starts in reset and a Verilator model then never sees a reset edge on a
gated clock (the first frame after reset read ``PPS_PERIOD`` as 0 until then).

Synthesis no longer merges the two lanes' copies of the code settings of a
band, which had shared one set of registers, so the scan chains grew from
2,190 to 2,240 flops. The placed power, from the same bench activity
(``make power`` on ``3_place.odb``)::

             virus mW   tracking mW   ratio
  run I        45.324        34.245   1.324
  run J        39.169        28.032   1.397

The bench passes, and a new check writes single halves of context words on
both macros of both bands and reads the other halves back. It catches the
mutant that holds the upper byte mask of a context macro high (survivor 92 of
the new draw), which the ascending bursts of the bench had hidden. Two mutants
of the new gates survive: an inverted enable of the band's gain copy, which
only delays the copy by one cycle after a write, and an inverted clock at the
register file's global gate, which moves those registers to the falling edge.
Neither changes what the ports show.

ECO corrections on run H (run H2)
---------------------------------

Three faults of the ECO of run H were corrected and the ECO was run again on
the routes of run H. The capacitance check now takes the standard cells'
limits with a margin of 5%, the antenna repair is repeated on the new routes
(two rounds, no violation left), and setup repair keeps 0.15 ns of margin.
A timing-only sign-off (``--only parasitics,slack,clocks,electrical,antenna``)
then passed antenna and electrical, and left setup at -0.113 ns on six lane
endpoints and the gain outputs at -0.542 ns::

  0.5872 ^ fe_clk_pad_buffer20799/X (sg13g2_buf_16)
  0.7852 ^ clock_repeater_3420835/X (sg13g2_buf_8)
  1.0238 ^ clock_repeater_5820859/X (sg13g2_buf_8)
  1.1306 ^ clock_repeater_5920860/X (sg13g2_buf_8)
  1.2288 ^ clock_slew_120802/X (sg13g2_buf_8)
  1.4818 ^ u_core.u_fe_clk_mux.u_cell/X (sg13g2_mux2_2)
  ...
  3.1347 ^ u_pad_fe_l5_gain_1.c2p$_DFFE_PN1P_/CLK (sg13g2_sdfrbpq_2)
  3.7742 v u_pad_fe_l5_gain_1.c2p$_DFFE_PN1P_/Q (sg13g2_sdfrbpq_2), 122 fF
  8.3233 ^ fe_l5_gain[1] (out), required 7.781

The first repeater now stood in the blocked space as intended, but the clock
slew repair still added one buffer at the mux and two more repeaters behind
it, since it judged the new nets slow on estimates. Every buffer on that trunk
delays the whole ``fe_clk`` domain, and the port skew limit keeps the gain
registers near its mean. The ECO now puts a lone slow pin's buffer halfway to
its driver from the start, adds nothing to a net that a repeater drives, and
takes the nearest row where halfway falls into a macro halo. The gain
registers' other loads (the scan chain and the gain read-back) go behind a
small buffer, so that each register drives only its pad path. Holes cut into
the blockage for later repeaters also had pieces of blockage put back over the
pad buffers' holes, which the placement check caught, and are now kept inside
the old blockage.

Run J
-----

Run J is the whole flow of 5b9d3ea with the ECO stage of 217acba as it stood
before the routed-net rule of run J2. The clock tree stage ended at -0.33 ns on placement parasitics, global routing at
-0.33 ns (TNS -2.77 ns) with no overflow, and detailed routing took five
rounds (32,305, 13,453, 12,628, 364 and 0 violations), then five more after
209 antenna diodes, for 3,887,512 um of wire.

The ECO added 59 clock slew buffers, 6 buffers behind the gain registers and 9
hold buffers, and changed 556 cells. Its antenna round first stopped the router
with ``DRT-0352 Input route guides are congested``, because the ECO session had
closed its last incremental global route with overflow, which marks every guide
that it writes again. The antenna rounds now run in a session of their own from
the saved routes (``flow/eco_antenna.tcl``), as after the first detailed route:
26 violations took 54 diodes, then 1 took one, and none was left.

Whole sign-off of run J (``signoff run signoff/ibague_corr.toml --record``,
whose figures run J2 has since replaced)::

  FAIL  antenna      1 of 2 items passed
    fail pending/*: nothing fails under the pending row ibague_corr:antenna: remove the row
  OPEN  electrical   27 of 28 items passed
    fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst fanout18664/X 629.9 fF (at most 600)
  OPEN  slack        56 of 60 items passed
    fail setup/func/slow_1p08V_125C: -0.66505 ns, u_core.pps_period[21]$_DFFE_PN1P_/Q to
         u_core.u_pps.count[0]$_DFF_PN0_/D; 23 of 19157 endpoints miss, by 8.534 ns in all
    fail output_setup/func/slow_1p08V_125C: -0.13918 ns, u_pad_fe_l1_gain_2.c2p$_DFFE_PN1P_/Q
         to fe_l1_gain[2]; 3 of 11 endpoints miss
  FAIL  clocks       26 of 27 items passed
    fail port_skew/shift/slow_1p08V_125C/core_clk: 2.234 ns (at most 1.5),
         u_core.u_band_l5.u_capture.u_cap_rst_sync.meta$_DFF_PN0_/CLK at 5.606, mean 3.372
  OPEN  routing      5 of 6 items passed
  PASS  drc, lvs, ir, power, gatesim, crossings, equiv, rtl, bench, coverage, mutants
  SIGNOFF FAIL ibague_corr (not signed off): 24 passed; failed: antenna, clocks;
    open: routing, slack, electrical

The antenna check fails only on its pending row, which is now removed. The
gain outputs improved from -0.668 ns to -0.139 ns: the ``fe_clk`` trunk holds
the pad buffer and one repeater, and each gain register drives only its
inverter and pad (31 fF where it drove 122 fF). The two new misses come from
the clock slew repair as well. In scan shift the ``fe_clk`` tree hangs off a
``core_clk`` leaf, and the repair had put up to ten buffers into the branches
that reach the L5 capture logic::

  1.898 ^ clock_repeater_920421/X        (core_clk leaf to the fe_clk mux)
  2.207 ^ u_core.u_fe_clk_mux.u_cell/X
  2.573 ^ clock_repeater_820420/X
  3.705 ^ clock_repeater_5720469/X
  3.995 ^ clock_slew_5220464/X
  ... five more ...
  5.915 ^ u_core.u_band_l5.u_capture.u_cap_rst_sync.meta$_DFF_PN0_/CLK

Those registers are port registers in shift mode (their reset comes from the
``core_rst_n`` pin), hence the port skew miss. The same lateness made the
scan capture path from ``PPS_PERIOD`` into the ``fe_clk`` pulse counter miss
hold, and the hold delay cells that the ECO put on it then broke that path's
7.518 ns bound in func. The L5 capture logic lies in the north half, 1 mm and
more from the ``fe_clk`` pad, and the first round of the repair found 71 clock
pins over 0.14 ns on the extracted routes, most of them in these long
branches. Each group got a buffer and each lone pin a repeater, 0.15 to
0.35 ns apiece with their wires, and later rounds judged the nets that the ECO
had made on estimates, which read up to twice the slew that sign-off then
measured (0.33 ns at ``clkbuf_0_u_core.fe_clk_root_regs/A``, where sign-off
found every clock pin within 150 ps). Run J2 judges the routed clock nets
alone, but its repair still put in 57 buffers against 59, so the branches need
their delay balanced after the repair, or buffers sized to the wire in place of
more of them.

The bench on the final netlist, BIST on every macro, the scan shift of every
chain (``make scan-sim``: 2,239 or 2,240 shift cycles a chain, no mismatch) and
the outputs after reset (``make x-sim``) pass, and ``make
check-routing-layers`` finds no wire above Metal5 in 62,579 nets. Power and
static IR drop on the final database (``make power ir``)::

             virus mW   tracking mW   ratio      (run H: 58.516, 46.463, 1.259)
  run J        51.048        38.922   1.312

  virus_x1.25   VDD  22.44 mV at (423.6, 1594.8) um, _48150_    (run H: 12.85 mV)
  virus_x1.25   VSS   9.47 mV

The ratio now meets 1.3. The worst VDD drop rose to 22.44 mV, within 24 mV,
at a few cells along the west edge of the core in both halves, where the map
shows short red rows. The cause was not found in this run.

Run J2
------

Run J2 is the ECO stage 217acba on the routes of run J, with two
changes to the clock slew repair: only the routed clock nets are judged, and
the net behind each clock pad buffer is left out, since its parasitics still
name the pad as its driver. The ``fe_clk`` trunk is then the pad buffer
alone, and the gain registers are clocked 0.13 ns earlier (2.84 ns). The
repair judged 69, 19, 2 and then 0 slow pins and put in 57 buffers, the ECO
added 9 hold buffers and changed 543 cells, and the antenna rounds inserted 61
diodes and then one, leaving none.

Whole sign-off of run J2 (``signoff run signoff/ibague_corr.toml --record``,
figures in ``runs/signoff.csv``)::

  OPEN  slack        58 of 60 items passed
    fail setup/func/slow_1p08V_125C: -0.66218 ns, u_core.pps_period[21]$_DFFE_PN1P_/Q to
         u_core.u_pps.count[0]$_DFF_PN0_/D; 27 of 19157 endpoints miss, by 7.556 ns in all
  FAIL  clocks       25 of 27 items passed
    fail port_skew/shift/slow_1p08V_125C/core_clk: 2.2977 ns (at most 1.5),
         u_core.u_band_l5.u_capture.u_cap_rst_sync.meta$_DFF_PN0_/CLK at 5.674, mean 3.376
    fail port_skew/shift/typ_1p20V_25C/core_clk: 1.5088 ns (at most 1.5)
  OPEN  routing      5 of 6 items passed

The gain outputs now meet (worst 0.003 ns at ``fe_l1_gain[2]``), and so does
the capacitance of every pin. The power, the static IR drop (22.44 mV VDD and
9.47 mV VSS at 1.25 times the virus power), the scan shift of every chain, the
outputs after reset and the routing layers come out as in run J. The crossing from ``PPS_PERIOD`` still carries
seven hold delay cells and the port skew in shift is unchanged, because the
buffers in the long ``fe_clk`` branches are the same. The antenna and
electrical checks fail only on pending rows that the run read before they
were removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run H with its ECO
     - Run J
     - Run J2
   * - Setup WNS, func and bist
     - -0.070 ns, 7 endpoints
     - -0.665 ns, 23 endpoints
     - -0.662 ns, 27 endpoints
   * - Output setup at the gain outputs
     - -0.668 ns
     - -0.139 ns
     - met, 0.003 ns
   * - Port skew in shift
     - met
     - 2.23 ns, slow corner
     - 2.30 ns slow, 1.51 ns typical
   * - Capacitance
     - 301.1 fF on one pin
     - 629.9 fF on one pin (shift)
     - met
   * - Antenna nets
     - 3
     - 0
     - 0
   * - Virus against tracking power
     - 1.259
     - 1.312
     - 1.312 (virus 51.043, tracking 38.917 mW)
   * - Setup at placement
     - -0.889 ns
     - -0.354 ns
     - (run J)

Next, the ``fe_clk`` branches that the slew repair lengthens must be balanced
again after it, or the repair must size the existing tree buffers to their
wires instead of adding new ones. With the capture registers back near the
mean in shift, the hold delay cells on the ``PPS_PERIOD`` crossing are no
longer needed.
