source flow/settings.tcl
set_thread_count 2

set power_db [expr {[info exists ::env(POWER_ODB)] ? $::env(POWER_ODB) : "$out/3_place.odb"}]
read_db $power_db
set block [ord::get_db_block]

# layer and cut resistances of the technology LEF
# The placement stage's set_layer_rc stores the platform's timing correlation in the database (Metal1
# at 1.37 ohm a square against 0.135, cuts at a tenth of their value), and the solver reads the
# database, so every layer gets its LEF value back in this session. The database is not written.
set lef_resistance [dict create]
set stream [open $tech_lef]
set layer_name ""
while {[gets $stream line] >= 0} {
  set line [string trim [lindex [split $line #] 0]]
  if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
    set layer_name $name
  } elseif {$layer_name ne "" && $line eq "END $layer_name"} {
    set layer_name ""
  } elseif {$layer_name ne "" && [regexp {^RESISTANCE\s+(RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> unit value]} {
    dict set lef_resistance $layer_name $value
  }
}
close $stream
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  if {![regexp {^(Metal|TopMetal|Via|TopVia)[0-9]$} $name]} {
    continue
  }
  if {![dict exists $lef_resistance $name]} {
    error "no resistance for $name in $tech_lef"
  }
  set stored [$layer getResistance]
  $layer setResistance [dict get $lef_resistance $name]
  puts [format "resistance %-10s %-7s %8.4f ohm, stored %8.4f" $name [$layer getType] [$layer getResistance] $stored]
}

set run $::env(IR_RUN)
set scale $::env(IR_SCALE)
set folder $out/power
set supply 1.2

# instance powers of the run, pads left out
set report_file $folder/$run.instances.rpt
if {![file readable $report_file]} {
  error "no instance powers for $run: $report_file"
}
set stream [open $report_file]
set loaded 0
set skipped 0
set powered {}
set total 0.0
while {[gets $stream line] >= 0} {
  if {![regexp {^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+(\S+)$} $line -> \
      internal switching leakage power name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name of $report_file not in $power_db"
  }
  if {[[$inst getMaster] isPad]} {
    incr skipped
    continue
  }
  set_pdnsim_inst_power -inst $name -power [expr {$power * $scale}]
  if {$power > 0} {
    lappend powered $name
  }
  set total [expr {$total + $power * $scale}]
  incr loaded
}
close $stream
if {$loaded < 0.9 * [llength [$block getInsts]] - $skipped} {
  error "only $loaded instance powers read from $report_file"
}
puts [format "run %s scale %.2f: %d instances, %.3f mW, %d pads left out" $run $scale $loaded [expr {$total * 1e3}] $skipped]

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

set source_mode [expr {[info exists ::env(IR_SOURCES)] ? $::env(IR_SOURCES) : "pads"}]
if {$source_mode ni {pads straps}} {
  error "IR_SOURCES is pads or straps, not $source_mode"
}
set label [expr {$scale == 1.0 ? $run : "${run}_x$scale"}]
if {$source_mode eq "straps"} {
  set label ${label}_straps
}

# sources at the core supply pads, on the top layer of each pad's own rail pin on the core side
set die [ord::dbu_to_microns [[$block getDieArea] dx]]
if {$source_mode eq "pads"} {
  foreach {net master pin} {VDD sg13g2_IOPadVdd vdd VSS sg13g2_IOPadVss vss} {
    set pad_master [[ord::get_db] findMaster $master]
    set half_depth [expr {[$pad_master getHeight] / 2}]
    set rail_level 0
    foreach mpin [[$pad_master findMTerm $pin] getMPins] {
      foreach box [$mpin getGeometry] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {[$box yMin] < $half_depth || $level <= $rail_level} {
          continue
        }
        set rail_level $level
        set rail_depth [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set rail_length [ord::dbu_to_microns [$box getDX]]
      }
    }
    if {$rail_level == 0} {
      error "no rail pin $pin on the core side of $master"
    }
    set sources [open $folder/$label.$net.vsrc w]
    set pads 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      set box [$inst getBBox]
      set x0 [ord::dbu_to_microns [$box xMin]]
      set y0 [ord::dbu_to_microns [$box yMin]]
      set x1 [ord::dbu_to_microns [$box xMax]]
      set y1 [ord::dbu_to_microns [$box yMax]]
      if {$y0 < $die / 4 && $y1 - $y0 > $x1 - $x0} {
        set point [list [expr {($x0 + $x1) / 2}] [expr {$y0 + $rail_depth}]]
      } elseif {$y1 > 3 * $die / 4 && $y1 - $y0 > $x1 - $x0} {
        set point [list [expr {($x0 + $x1) / 2}] [expr {$y1 - $rail_depth}]]
      } elseif {$x0 < $die / 4} {
        set point [list [expr {$x0 + $rail_depth}] [expr {($y0 + $y1) / 2}]]
      } else {
        set point [list [expr {$x1 - $rail_depth}] [expr {($y0 + $y1) / 2}]]
      }
      puts $sources [format "%.3f,%.3f,%.3f,%.3f" {*}$point $rail_length [expr {$net eq "VDD" ? $supply : 0.0}]]
      puts "$net source [$inst getName] at $point"
      incr pads
    }
    close $sources
    if {$pads != 6} {
      error "$pads $master pads found, expected 6"
    }
  }
}

# as a check on the pad model, the sources can instead sit at the pad ends of the straps that join the
# ring to the pad ring's rails, with the rails taken as ideal
if {$source_mode eq "straps"} {
  set core [$block getCoreArea]
  set margin [ord::microns_to_dbu [expr {$ring_offset + 2 * $ring_width + $ring_spacing}]]
  foreach net {VDD VSS} {
    set sources [open $folder/$label.$net.vsrc w]
    set straps 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        if {[$box xMin] < [$core xMin] - $margin} {
          set point [list [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}]]
        } elseif {[$box xMax] > [$core xMax] + $margin} {
          set point [list [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
        } elseif {[$box yMin] < [$core yMin] - $margin} {
          set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
        } elseif {[$box yMax] > [$core yMax] + $margin} {
          set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax]]
        } else {
          continue
        }
        set width [expr {min([$box getDX], [$box getDY])}]
        puts $sources [format "%.3f,%.3f,%.3f,%.3f" [ord::dbu_to_microns [lindex $point 0]] \
          [ord::dbu_to_microns [lindex $point 1]] [ord::dbu_to_microns $width] [expr {$net eq "VDD" ? $supply : 0.0}]]
        incr straps
      }
    }
    close $sources
    puts "$net: $straps straps to the pad rails"
    if {$straps == 0} {
      error "no straps from the ring to the pads on $net"
    }
  }
}

set results [open $folder/$label.ir.txt w]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $folder/$label.$net.vsrc -voltage_file $folder/$label.$net.voltage.csv \
    -error_file $folder/$label.$net.errors.rpt
  puts $results "$label $net [expr {$net eq "VDD" ? $supply : 0.0}] $folder/$label.$net.voltage.csv $die"

  # an instance that draws power but has no pin on the grid would drop out of the result unseen
  set seen [dict create]
  set stream [open $folder/$label.$net.voltage.csv]
  while {[gets $stream line] >= 0} {
    dict set seen [lindex [split $line ,] 0] 1
  }
  close $stream
  set unfed 0
  foreach name $powered {
    if {![dict exists $seen $name]} {
      incr unfed
    }
  }
  if {$unfed > 0} {
    error "$unfed powered instances have no $net pin on the grid"
  }
}
close $results
