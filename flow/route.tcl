source flow/open.tcl
read_db $out/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl

# A port has a pin on its bond pad and one on the pad cell's own stub, and the detailed router takes
# one pin a port. The bond pad's stays. Each port net is joined by abutment of the bond pad and the
# pad cell, so it is special and left to neither router.
foreach bterm [[ord::get_db_block] getBTerms] {
  set keep ""
  set keep_area -1
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set area [expr {double([$box dx]) * [$box dy]}]
    if {$area > $keep_area} {
      set keep $pin
      set keep_area $area
    }
  }
  foreach pin [$bterm getBPins] {
    if {$pin ne $keep} {
      odb::dbBPin_destroy $pin
    }
  }
  [$bterm getNet] setSpecial
}

# Metal2 takes the pin access, so it and Metal3 keep more room than the upper layers. Harder
# adjustments (0.65 and 0.5) left 464 overflows around the middle strip.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $out/reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# No antenna repair here. With the overflow left around the middle strip, each round rerouted every
# touched net for over half an hour, so the antennas stay open until the overflow is gone.
check_antennas

# fillers before detailed routing, without decap, which leaves Metal1 clean
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $out/5_1_grt.odb
