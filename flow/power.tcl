source flow/open.tcl
read_db $::env(POWER_ODB)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef -corner typ $::env(POWER_SPEF)

set run $::env(POWER_RUN)
set folder $out/power
set activity_file $folder/$run.saif
if {![file readable $activity_file]} {
  error "no activity for $run: $activity_file"
}
read_saif -scope power_top/bench/dut $activity_file

# annotation counts
report_activity_annotation -report_unannotated > $folder/$run.activity_origin.rpt
set pins 0
set annotated 0
set stream [open $folder/$run.activity_origin.rpt]
while {[gets $stream line] >= 0} {
  if {[regexp {^saif\s+(\d+)$} $line -> count]} {
    set annotated $count
  }
  if {[regexp {^(saif|unannotated|constant|input|propagated|clock|user|vcd|default)\s+(\d+)$} $line -> origin count]} {
    incr pins $count
  }
}
close $stream
set report [open $folder/$run.annotation.rpt w]
puts $report "pins $pins annotated $annotated"
close $report
puts "$annotated of $pins pins annotated from the simulation"

# The unannotated pins are those of the pads' pad side and of unconnected outputs. More than a few
# hundred means that the names of the simulation no longer match the database.
set most_unannotated 200
if {$pins == 0 || $pins - $annotated > $most_unannotated} {
  error "only $annotated of $pins pins annotated for $run"
}

report_power -scene typ -digits 6 > $folder/$run.power.rpt
report_power -scene typ -instances [get_cells *] -digits 9 > $folder/$run.instances.rpt
