source flow/open.tcl
read_db $out/5_1_grt.odb
set_thread_count 12
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# the violations are also written every fourth round, so that a run that does not converge can be
# read before it ends
detailed_route -output_drc $out/reports/route_drc.rpt -drc_report_iter_step 4 \
  -droute_end_iter 64 -save_guide_updates -verbose 1
write_db $out/5_2_droute.odb

# Antennas are repaired on the detailed routes, since each round at global route rerouted every
# touched net through the overflow for over half an hour. The fillers make room for the diodes
# and come back after them, and the router then joins the diodes.
remove_fillers
if {[repair_antennas sg13g2_antennanp]} {
  detailed_placement
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  detailed_route -output_drc $out/reports/route_drc.rpt \
    -droute_end_iter 64 -save_guide_updates -verbose 1
} else {
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
}
check_antennas
write_db $out/5_route.odb
