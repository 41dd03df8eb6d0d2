source flow/open.tcl
set power_db [expr {[info exists ::env(POWER_ODB)] ? $::env(POWER_ODB) : "$out/3_place.odb"}]
read_db $power_db
read_sdc constraints/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set run $::env(POWER_RUN)
set folder $out/power
set activity_file $folder/$run.activity
if {![file readable $activity_file]} {
  error "no activity for $run: $activity_file"
}

# rtl activity onto the drivers of nets of the same name
set nets [dict create]
foreach net [get_nets *] {
  dict set nets [get_full_name $net] $net
}
set stream [open $activity_file]
set bits 0
set found 0
set values [dict create]
set annotated [dict create]
while {[gets $stream line] >= 0} {
  if {[string index $line 0] eq "#"} {
    continue
  }
  lassign $line name density duty
  incr bits
  dict set values $name [list $density $duty]
  if {![dict exists $nets $name]} {
    continue
  }
  incr found
  foreach pin [sta::net_driver_pins [dict get $nets $name]] {
    sta::set_power_pin_activity $pin $density $duty
    dict set annotated [get_full_name $pin] 1
  }
}
close $stream

# a register whose output net took another name keeps its own name up to the cell suffix
foreach pin [all_registers -output_pins] {
  set name [get_full_name $pin]
  if {[dict exists $annotated $name]} {
    continue
  }
  set rtl_name [lindex [split [get_full_name [get_cells -of_objects $pin]] $] 0]
  if {[dict exists $values $rtl_name]} {
    sta::set_power_pin_activity $pin {*}[dict get $values $rtl_name]
    dict set annotated $name 1
  }
}

# annotation counts
set registers 0
set registers_annotated 0
set missing [open $folder/$run.unannotated.txt w]
foreach pin [all_registers -output_pins] {
  incr registers
  if {[dict exists $annotated [get_full_name $pin]]} {
    incr registers_annotated
  } else {
    puts $missing [get_full_name $pin]
  }
}
close $missing
set drivers 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] eq "output"} {
    incr drivers
  }
}
set report [open $folder/$run.annotation.rpt w]
puts $report "rtl bits $bits matched nets $found"
puts $report "registers $registers annotated $registers_annotated"
puts $report "driver pins $drivers annotated [dict size $annotated]"
close $report
puts "annotated $registers_annotated of $registers register outputs, [dict size $annotated] of $drivers driver pins"

set minimum_fraction 0.95
if {$registers == 0 || $registers_annotated < $minimum_fraction * $registers} {
  error "only $registers_annotated of $registers register outputs annotated for $run"
}
report_activity_annotation > $folder/$run.activity_origin.rpt

report_power -scene typ -digits 6 > $folder/$run.power.rpt
report_power -scene typ -instances [get_cells *] -digits 9 > $folder/$run.instances.rpt
