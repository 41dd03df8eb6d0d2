source flow/open.tcl
set_thread_count 12
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "5_3_eco"}]
read_db $out/${eco_out}_droute.odb
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# antennas of the new routes
# The repair runs in a session of its own, from the saved routes as after the first detailed
# route, because the ECO's session keeps the overflow of its incremental global routes and the
# router then refused the diode nets (DRT-0352). One round left three nets over the ratio, so it is
# repeated, with a margin from the second round on.
# A round starts only while the detailed routes break a rule. The repair's own result did not stop
# the loop, and two more detailed routes ran after it had found no violation.
for {set round 0} {$round < 3} {incr round} {
  if {[check_antennas] == 0} {
    break
  }
  repair_antennas sg13g2_antennanp -ratio_margin [expr {$round == 0 ? 0 : 20}]
  detailed_placement
  check_placement -verbose
  detailed_route -output_drc $out/reports/${eco_out}_drc.rpt -droute_end_iter 64 -save_guide_updates -verbose 1
}
check_antennas
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $out/$eco_out.odb
