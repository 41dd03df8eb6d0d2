source flow/open.tcl
read_db $out/3_place.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
set reports $out/reports

# the ten worst setup paths at the slow corner, and hold at the fast one
set worst {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1] {
  lappend worst [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
set worst [lrange [lsort -real -index 0 $worst] 0 9]
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -slack_max [lindex $worst end 0] -fields {slew cap fanout} -digits 3 > $reports/setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $reports/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow > $reports/electrical_slow.rpt

# worst endpoints and the units they sit in
proc unit_of {name} {
  set parts [split [string map {\\ {}} $name] ./]
  if {[lindex $parts 0] ne "u_core"} {
    return [lindex $parts 0]
  }
  set unit [lindex $parts 1]
  if {[string match u_band_* $unit]} {
    set inner [lindex $parts 2]
    if {[string match g_lane* $inner]} {
      return "$unit.$inner.[lindex $parts 3]"
    }
    return $unit.$inner
  }
  return $unit
}
set summary [open $reports/summary.txt w]
puts $summary [format "%-28s %10s %10s" corner wns_ns tns_ns]
foreach {corner side} {slow max fast min} {
  puts $summary [format "%-28s %10.3f %10.3f" "$corner ($side)" \
    [sta::worst_slack -corner $corner -$side] \
    [sta::total_negative_slack -corner $corner -$side]]
}
puts $summary ""
puts $summary [format "%8s  %-40s %-40s %s" slack_ns from to endpoint]
foreach item $worst {
  lassign $item slack start end
  puts $summary [format "%8.3f  %-40s %-40s %s" $slack [unit_of $start] [unit_of $end] $end]
}

# cells and areas
set block [ord::get_db_block]
set cells 0
set placed_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    incr cells
    set placed_area [expr {$placed_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set die [$block getDieArea]
puts $summary ""
puts $summary [format "die %.2f x %.2f um, core %.2f x %.2f um" \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts $summary [format "standard cells %d, area %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $cells $placed_area $macro_area [expr {100 * ($placed_area + $macro_area) / $core_area}]]
close $summary
