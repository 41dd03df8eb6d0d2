source flow/open.tcl
read_db $out/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use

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

# diodes at the macros, legalized among the placed cells
source flow/macro_diodes.tcl
place_macro_diodes
detailed_placement
check_placement -verbose

source flow/global_route.tcl
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $out/reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair at global route
# Placement parasitics do not see the detours around the context macros, so single-drive gates were
# left on 260 to 430 fF of wire. Slew, capacitance, setup and then hold are repaired here on the
# global routes, and each round of moved cells is routed again.
proc route_moved_cells {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}

unset_case_analysis [get_ports {test_mode test_se test_bist}]
repair_design
set_case_analysis 0 [get_ports {test_mode test_se test_bist}]
route_moved_cells
report_worst_slack -max

repair_timing -setup -setup_margin 0.05 -repair_tns 100
route_moved_cells
report_worst_slack -max

repair_timing -hold -hold_margin 0.05
route_moved_cells

report_worst_slack -max
report_worst_slack -min
report_tns
check_placement -verbose
global_connect
write_db $out/5_0_grt.odb
