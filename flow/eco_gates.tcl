source flow/settings.tcl
set_thread_count 12
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "5_3_eco"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "5_4_gates"}]
set gate_pass [expr {[info exists ::env(GATE_PASS)] ? $::env(GATE_PASS) : "clock"}]

set scene_corners {slow fast typ}
foreach corner $scene_corners {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
}
read_db $out/$eco_in.odb
set ::clock_tree_built 1
foreach mode {func shift bist} {
  read_sdc -mode $mode constraints/$mode.sdc
}
set_dont_use $dont_use

# parasitics of the detailed routes, scaled for each corner as in flow/eco.tcl
proc read_corner_parasitics {spef} {
  set file [open $spef]
  set text [read $file]
  close $file
  foreach {name scale} {max_rc 1.12 min_rc 0.88 typical_rc 1.0} {
    set scaled [file rootname $spef]_$name.spef
    set file [open $scaled w]
    puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $file
    read_spef -name $name $scaled
  }
}
read_corner_parasitics $out/$eco_in.spef
foreach mode {func shift bist} {
  define_scene ${mode}_slow -mode $mode -liberty [dict get $corner_libs slow] -spef max_rc
  define_scene ${mode}_fast -mode $mode -liberty [dict get $corner_libs fast] -spef min_rc
}
define_scene func_typ -mode func -liberty [dict get $corner_libs typ] -spef typical_rc
set command_scene [sta::cmd_scene]
foreach mode {func bist} {
  sta::set_cmd_scene [sta::find_scene ${mode}_slow]
  source constraints/loads.sdc
}
sta::set_cmd_scene $command_scene
source $platform/setRC.tcl
est::set_parasitics_src detailed_routing

source flow/clock_balance.tcl

proc report_state {title} {
  puts "== $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout
}

set block [ord::get_db_block]
remove_fillers
source flow/global_route.tcl
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc changed_cells {} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $::before $name] || [dict get $::before $name] ne $now} {
      lappend changed $inst
    }
  }
  return $changed
}
# Only new and resized cells are placed, around the others held in place. The hold repair
# legalizes on its own and moves untouched cells, which go back first.
proc legalize_changes {} {
  foreach inst [changed_cells] {
    set name [$inst getName]
    if {[dict exists $::before $name] && [lindex [dict get $::before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      lassign [dict get $::before $name] master location orient
      $inst setOrient $orient
      $inst setLocation {*}$location
    }
  }
  set changed [dict create]
  foreach inst [changed_cells] {
    dict set changed [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -allow_congestion
  global_route -start_incremental
}

# registers of each lane pair, with the gate that clocks them
# In each lane pk takes code_4 and the band's dump_fk takes fk_next, one register per bit. code_4
# and fk_next hang below the lane gate, pk and dump_fk below gates of their own.
proc lane_groups {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set lane ""
    if {[regexp {^(.*\.g_lane\\?\[\d+\\?\]\.u_lane)\.(pk|code_4|fk_next)\\?\[\d+\\?\]} $name -> lane bus]} {
    } elseif {[regexp {^(.*\.u_band_l\d)\.dump_fk\\?\[(\d+)\\?\]} $name -> band bit]} {
      set lane "$band.g_lane\\\[[expr {$bit / 32}]\\\].u_lane"
      set bus dump_fk
    }
    if {$lane ne "" && [$inst findITerm CLK] ne "NULL"} {
      dict lappend groups [list $lane $bus] [$inst findITerm CLK]
    }
  }
  return $groups
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}
proc spread {pins} {
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set arrival [pin_arrival $pin]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [expr {$high - $low}]
}

# the gates to move, each with the arrival that its registers should have
proc gate_targets {} {
  set targets {}
  set groups [lane_groups]
  foreach lane [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]] {
    foreach {moving fixed} {pk code_4 dump_fk fk_next} {
      set moving_pins [dict get $groups [list $lane $moving]]
      set fixed_pins [dict get $groups [list $lane $fixed]]
      set gate [clock_gate_of [lindex $moving_pins 0]]
      set offset [expr {[mean_arrival $moving_pins] - [mean_arrival $fixed_pins]}]
      puts [format "%s: %s %+.3f ns from %s (spread %.3f and %.3f ns)" $lane $moving $offset $fixed \
        [spread $moving_pins] [spread $fixed_pins]]
      lappend targets [list $gate $offset]
    }
  }
  return $targets
}

# registers on port paths, with the clock tree that they hang on
proc port_registers {} {
  set registers [dict create]
  set pins {}
  foreach path_end [find_timing_paths -scenes func_slow -from [all_inputs -no_clocks] -group_path_count 5000 -endpoint_path_count 1] {
    lappend pins [get_property $path_end endpoint]
  }
  foreach path_end [find_timing_paths -scenes func_slow -to [all_outputs] -group_path_count 5000 -endpoint_path_count 1] {
    lappend pins [get_property $path_end startpoint]
  }
  foreach pin $pins {
    if {[string first / [get_full_name $pin]] < 0} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set clock [$inst findITerm CLK]
    if {[[$inst getMaster] isBlock] || $clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    dict set registers [$inst getName] $clock
  }
  return $registers
}
proc root_of {clock} {
  set driver [[$clock getNet] getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    return ""
  }
  return [tree_root [$driver getInst]]
}
proc clock_means {} {
  set sums [dict create]
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^sg13g2_s?df} [$master getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set root [root_of $clock]
    set arrival [pin_arrival $clock]
    dict set sums $root [expr {[dict exists $sums $root] ? [dict get $sums $root] + $arrival : $arrival}]
    dict incr counts $root
  }
  set means [dict create]
  dict for {root sum} $sums {
    dict set means $root [expr {$sum / [dict get $counts $root]}]
  }
  return $means
}
proc report_port_registers {} {
  set means [clock_means]
  set rows {}
  dict for {name clock} [port_registers] {
    set root [root_of $clock]
    if {![dict exists $means $root]} {
      continue
    }
    set gate [clock_gate_of $clock]
    set gate_name [expr {$gate eq "" ? "free" : [$gate getName]}]
    lappend rows [list [expr {[pin_arrival $clock] - [dict get $means $root]}] $root $name $gate_name]
  }
  puts "port registers, arrival less the mean of their clock's registers (ns)"
  foreach row [lsort -real -decreasing -index 0 $rows] {
    puts [format "  %+.3f  %-28s %s  (%s)" {*}$row]
  }
}

# A gate moves to the tree net that brings its registers to the wanted time, or is fed by a buffer
# of its own next to it, from a tree net further off, so that a long wire to the gate is driven by
# a tree buffer and not by the tree net's far end. The estimate counts 0.3 ns for each millimetre
# of wire and 0.17 ns for the buffer at the slow corner.
set tap_buffer sg13g2_buf_8
set direct_reach 150
set buffered_reach 400
set wire_delay_routed 0.0003
set tap_buffer_delay 0.17
set tap_index 0
proc own_buffer {gate} {
  set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && $driver ne "" && [string match clkgate_tap_* [[$driver getInst] getName]]} {
    return [$driver getInst]
  }
  return ""
}
proc tap_distance {pin tap_x tap_y} {
  lassign [pin_point $pin] x y
  return [expr {double(abs($x - $tap_x) + abs($y - $tap_y)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc retap {gate offset root_pad room_name allow_buffer} {
  upvar $room_name room
  set block [ord::get_db_block]
  set buffer [own_buffer $gate]
  set pin [expr {$buffer eq "" ? [$gate findITerm CLK] : [$buffer findITerm A]}]
  set present [$pin getNet]
  set wanted [expr {[pin_arrival $pin] - $offset}]
  # the present net's estimate against its measured arrival, as a correction for the others
  set taps [gate_taps $root_pad]
  set bias 0.0
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    if {$net eq $present} {
      set bias [expr {[pin_arrival $pin] - $arrival - $::wire_delay_routed * [tap_distance $pin $tap_x $tap_y]}]
    }
  }
  set best ""
  set best_error [expr {abs($offset) - 0.015}]
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y loads
    if {$net eq $present || [dict get $room $net] < 1} {
      continue
    }
    set distance [tap_distance $pin $tap_x $tap_y]
    set estimate [expr {$arrival + $::wire_delay_routed * $distance + $bias}]
    if {$distance <= ($buffer ne "" ? $::buffered_reach : $::direct_reach)} {
      if {abs($estimate - $wanted) < $best_error} {
        set best [list direct $net]
        set best_error [expr {abs($estimate - $wanted)}]
      }
    }
    if {$buffer eq "" && $allow_buffer && $distance <= $::buffered_reach && abs($estimate + $::tap_buffer_delay - $wanted) < $best_error} {
      set best [list buffered $net]
      set best_error [expr {abs($estimate + $::tap_buffer_delay - $wanted)}]
    }
  }
  if {$best eq ""} {
    puts [format "  %s: %+.3f ns, left on %s" [$gate getName] $offset [$present getName]]
    return
  }
  lassign $best kind net
  dict set ::touched_nets [$present getName] 1
  dict set ::touched_nets [$net getName] 1
  dict incr room $net -1
  if {[dict exists $room $present]} {
    dict incr room $present 1
  }
  if {$kind eq "direct"} {
    $pin disconnect
    $pin connect $net
  } else {
    set name clkgate_tap_$::tap_index
    incr ::tap_index
    set added [odb::dbInst_create $block [[ord::get_db] findMaster $::tap_buffer] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$added findITerm A] connect $net
    [$added findITerm X] connect $output
    $pin disconnect
    $pin connect $output
    $added setLocation {*}[$gate getLocation]
    $added setPlacementStatus PLACED
  }
  puts [format "  %s: %+.3f ns, %s from %s to %s, %.3f ns from the wanted arrival (estimated)" \
    [$gate getName] $offset $kind [$present getName] [$net getName] $best_error]
}

# tree nets that a gate may move to, as free_taps gives them, with the repeaters that the repair
# rounds put into the tree
proc gate_taps {root_pad} {
  set block [ord::get_db_block]
  set root_net [[[$block findInst $root_pad] findITerm p2c] getNet]
  set taps {}
  set stack [list $root_net]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set internal 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dly)} $master]} {
        lappend stack [[$inst getFirstOutput] getNet]
      } elseif {![regexp {^sg13g2_(slgcp|mux2)} $master]} {
        set internal 0
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq "" || ![regexp {^(clkbuf|clksplit|clkdly|clock_repeater)_} [[$driver getInst] getName]]} {
      continue
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$internal || [regexp {^clkbuf_leaf_\d+_core_clk_core$} [[$driver getInst] getName]]} {
      lappend taps [list $net [pin_arrival $driver] {*}[pin_point $driver] $loads]
    }
  }
  return $taps
}

# The clock rounds move the gates, each on the extracted routes of the round before, since a net
# that a move changes loses its extracted parasitics and is timed as a bare pin load until it is
# routed again. The timing round then repairs setup and hold on the extracted routes of the last
# clock round.
set root_pad u_pad_core_clk.u_cell
set touched_nets [dict create]
puts "lane pairs on the extracted routes"
set targets [gate_targets]
report_port_registers
report_state "extracted routes"
if {$gate_pass eq "clock"} {
  set room [dict create]
  foreach tap [gate_taps $root_pad] {
    dict set room [lindex $tap 0] [expr {8 - [lindex $tap 4]}]
  }
  # the largest offsets first, since they have the fewest nets to choose from
  foreach target [lsort -real -decreasing -index 2 [lmap target $targets {list {*}$target [expr {abs([lindex $target 1])}]}]] {
    lassign $target gate offset
    if {$gate ne "" && abs($offset) > 0.03} {
      retap $gate $offset $root_pad room 1
    }
  }
  legalize_changes
}

# setup through hold cells, in the timing round
# Paths into registers below a gate that moved earlier lose the setup slack that the late gate gave
# them, on data paths whose hold cells were sized for that late clock. Such a cell takes a faster
# delay cell, one step at a time, while every hold path through it keeps the margin.
set hold_margin 0.05
set delay_steps {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
proc worst_hold_through {pin} {
  set path_end [lindex [find_timing_paths -path_delay min -through $pin -group_path_count 1] 0]
  if {$path_end eq ""} {
    return 1e9
  }
  return [get_property $path_end slack]
}
proc trim_hold_cells {} {
  # the cells first, since a swap leaves the paths found before it unreadable
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0.02] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[string first / [get_full_name $pin]] < 0 || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[lsearch -exact $::delay_steps [[$inst getMaster] getName]] >= 0} {
        dict set cells [$inst getName] 1
      }
    }
  }
  set trimmed 0
  foreach name [dict keys $cells] {
    set inst [[ord::get_db_block] findInst $name]
    set step [lsearch -exact $::delay_steps [[$inst getMaster] getName]]
    foreach faster [lrange $::delay_steps [expr {$step + 1}] end] {
      set previous [[$inst getMaster] getName]
      $inst swapMaster [[ord::get_db] findMaster $faster]
      if {[worst_hold_through [get_pins [$inst getName]/X]] < $::hold_margin} {
        $inst swapMaster [[ord::get_db] findMaster $previous]
        break
      }
      incr trimmed
    }
  }
  return $trimmed
}
if {$gate_pass eq "timing"} {
  foreach round {1 2 3} {
    set trimmed [trim_hold_cells]
    puts "hold cells made faster: $trimmed"
    if {$trimmed == 0} {
      break
    }
  }
  report_state "hold cells trimmed"

  # buffers before macro inputs near their slew limit
  # A buf_1 that fans one BIST pattern bit out to six context macro pins reached 0.5962 ns against
  # the macro's 0.5952 ns on the final routes (run AV), and some twenty more stood within 10%. Such a
  # driver becomes a buf_4 at 90% of the macro's tightest input limit, before the hold repair below
  # sees the faster inputs.
  set macro_slew_limits [dict create]
  foreach lib [dict get $corner_libs slow] {
    set file [open $lib]
    set cell_name ""
    while {[gets $file line] >= 0} {
      regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell_name
      if {[regexp {^\s*max_transition\s*:\s*"?([0-9.]+)"?} $line -> value]
          && (![dict exists $macro_slew_limits $cell_name] || [dict get $macro_slew_limits $cell_name] > $value)} {
        dict set macro_slew_limits $cell_name $value
      }
    }
    close $file
  }
  set sized [dict create]
  set left 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] || ![dict exists $macro_slew_limits $master]} {
      continue
    }
    set bound [expr {0.9 * [dict get $macro_slew_limits $master]}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      set driver [$net getFirstOutput]
      if {$pin eq "" || $driver eq "NULL" || $driver eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew <= $bound || [dict exists $sized [[$driver getInst] getName]]} {
        continue
      }
      if {[[[$driver getInst] getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
        [$driver getInst] swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
        dict set sized [[$driver getInst] getName] 1
      } else {
        puts "macro input near its slew limit, driver not a small buffer: [get_full_name $pin] $slew ns"
        incr left
      }
    }
  }
  puts "buffers before macro inputs sized to buf_4: [dict size $sized], other drivers left: $left"
  report_state "macro input slew"

  # hold of the paths launched below a gate that moved earlier
  repair_timing -hold -hold_margin $hold_margin
  legalize_changes
  report_state "hold"
}

# diodes at the macro pins of nets that the repairs split
source flow/eco_diodes.tcl
if {[mend_macro_diodes] > 0} {
  legalize_changes
}
foreach name $diode_nets {
  dict set touched_nets $name 1
}

# the wires of every net on a changed cell and of every net that a gate left or joined
set changed [changed_cells]
puts "new, resized or moved cells: [llength $changed]"
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "nets routed again: $rerouted"
write_db $out/${eco_out}_placed.odb

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $out/reports/${eco_out}_drc.rpt -drc_report_iter_step 4 \
  -droute_end_iter 64 -save_guide_updates -verbose 1
write_db $out/${eco_out}_droute.odb
