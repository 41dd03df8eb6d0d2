source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/3_place.odb"}]
read_db $database
set block [ord::get_db_block]
set failures 0
set listed 0

# rows of signoff/pending without a colon list the misses of the project's own checks
set pending {}
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
set stream [open $pending_file]
foreach line [split [read $stream] \n] {
  if {[regexp {^([^\s:]+)\s+(.*)$} $line -> key reason]} {
    dict set pending $key $reason
  }
}
close $stream

# A failure is listed only when its row gives the figure that this run measured, and a row whose
# check passes is stale, so both keep signoff/pending true of the design.
proc check {condition message {key {}} {figure {}}} {
  set met [uplevel 1 [list expr $condition]]
  set row [expr {$key ne {} && [dict exists $::pending $key]}]
  if {$met && !$row} {
    puts "pass  $message"
  } elseif {$met} {
    puts "FAIL  $message, but signoff/pending still lists $key"
    incr ::failures
  } elseif {$row && [string first $figure [dict get $::pending $key]] >= 0} {
    puts "LISTED  $message (signoff/pending: $key)"
    incr ::listed
  } elseif {$row} {
    puts "FAIL  $message, and the row $key in signoff/pending does not give $figure"
    incr ::failures
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
check {abs([microns [$die dx]] - $die_side) < 0.01 && abs([microns [$die dy]] - $die_side) < 0.01} \
  "die is $die_side um square"
check {abs([microns [$core dx]] - $core_side) < $site_width && abs([microns [$core dy]] - $core_side) < $row_height} \
  "core is $core_side um square"
set stat [open $out/reports/synth_stat.txt]
regexp {Chip area for module '\\ibague_corr': ([0-9.]+)} [read $stat] -> synth_area
close $stat
set planned [expr {($cell_area + $macro_area) / ($core_side * $core_side)}]
set actual [expr {($synth_area + $macro_area) / ($core_side * $core_side)}]
check {abs($planned - $utilization) < 0.01} [format "planned utilization %.1f%% against %.0f%%" [expr {100 * $planned}] [expr {100 * $utilization}]]
set figure [format "%.1f%%" [expr {100 * $actual}]]
check {abs($actual - $utilization) < 0.02} [format "utilization of the synthesized cells %s against %.0f%%" $figure [expr {100 * $utilization}]] \
  synthesized_utilization $figure

# macros, their orientations and keep-outs
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [plain [$inst getName]]
  set orient [$inst getOrient]
  set lower [string match [lindex $bands 0].* $name]
  set path [string range $name [string length [lindex $bands [expr {!$lower}]].] end]
  set expected [lindex [dict get $macro_place $path] 3]
  if {!$lower} {
    set expected [dict get {R0 MX MX R0} $expected]
  }
  check {$orient in {R0 MX} && $orient eq $expected} "$name is $orient, $expected faces its pins to the lanes"
  set box [$inst getBBox]
  check {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} \
    "$name inside the core"
  check {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0 && [$inst isFixed]} "$name fixed on the 5 nm grid"
  foreach other $macro_boxes {
    lassign $other other_name
    set other_box [[$block findInst [lindex $other 5]] getBBox]
    check {![overlaps $box [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]} "$name clear of $other_name"
  }
  set halo [expr {round($macro_halo * 1000) - 1}]
  lappend macro_boxes [list $name [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
}
check {[llength $macro_boxes] == 8} "[llength $macro_boxes] macros"
set rows_in_halo 0
foreach row [$block getRows] {
  foreach keepout $macro_boxes {
    if {[overlaps [$row getBBox] {*}[lrange $keepout 1 4]]} {
      incr rows_in_halo
    }
  }
}
check {$rows_in_halo == 0} "no row within $macro_halo um of a macro"
set cells_in_halo 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || ![$inst isPlaced]} {
    continue
  }
  foreach keepout $macro_boxes {
    if {[overlaps [$inst getBBox] {*}[lrange $keepout 1 4]]} {
      incr cells_in_halo
    }
  }
}
check {$cells_in_halo == 0} "no cell within $macro_halo um of a macro"
foreach shadow $shadows {
  lassign [lmap value $shadow {ord::microns_to_dbu $value}] x0 y0 x1 y1
  set x0 [expr {$x0 + [$core xMin]}]
  set x1 [expr {$x1 + [$core xMin]}]
  set y0 [expr {$y0 + [$core yMin]}]
  set y1 [expr {$y1 + [$core yMin]}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      set covered 1
    }
  }
  set cells_in_shadow 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && [$inst isPlaced] && [overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
      incr cells_in_shadow
    }
  }
  check {$covered && $cells_in_shadow == 0} \
    [format "no cell between the outer macros at y %.2f to %.2f um, %d found" [lindex $shadow 1] [lindex $shadow 3] $cells_in_shadow]
}

# pads by side and order
set sides [dict create south {} west {} north {} east {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
    continue
  }
  set box [$inst getBBox]
  set name [lindex [split [plain [$inst getName]] .] 0]
  if {[$box yMax] <= [$core yMin]} {
    dict lappend sides south [list [$box xMin] $name]
  } elseif {[$box yMin] >= [$core yMax]} {
    dict lappend sides north [list [$box xMin] $name]
  } elseif {[$box xMax] <= [$core xMin]} {
    dict lappend sides west [list [$box yMin] $name]
  } else {
    dict lappend sides east [list [$box yMin] $name]
  }
}
foreach side {south west north east} {
  set found [lmap item [lsort -integer -index 0 [dict get $sides $side]] {string range [lindex $item 1] 6 end}]
  check {$found eq [set pads_$side]} "$side pads in order: $found"
}

# scan chains, traced from the scan-in pads
set first_stages {}
set file [open $out/synchronizers.txt]
set sync_paths [lmap line [split [string trim [read $file]] \n] {string cat $line .}]
close $file
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
      check 0 "[plain [$inst getName]] is not a scan flop"
    }
    continue
  }
  lappend flops $inst
  set name [plain [$inst getName]]
  foreach path $sync_paths {
    if {[string first $path $name] != 0} {
      continue
    }
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [string first $path [plain [[$load getInst] getName]]] == 0} {
        lappend first_stages $inst
      }
    }
  }
}

proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend found {*}[loads_through_buffers [[$inst findITerm X] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock pad of a flop in functional mode, and whether it takes the falling edge
proc clock_source {flop} {
  set falling 0
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_IOPad* {return [list [lindex [split [plain [$inst getName]] .] 0] $falling]}
      sg13g2_inv_* {set falling [expr {!$falling}]; set pin A}
      sg13g2_buf_* {set pin A}
      sg13g2_slgcp_* {set pin CLK}
      sg13g2_mux2_* {set pin A0}
      default {break}
    }
    set net [[$inst findITerm $pin] getNet]
  }
  return {none 0}
}

proc tied_high {net} {
  set driver [driver_of $net]
  return [expr {$driver ne "NULL" && [[$driver getMTerm] getName] eq "L_HI"}]
}

# a link between flops of different former domains or edges takes exactly one lockup latch on the
# launching flop's clock pin, open while that pin is low, or while it is high from a falling to a
# rising edge, and a link between alike flops takes none
proc link_fault {launch latches capture} {
  lassign [clock_source $launch] from_pad from_falling
  lassign [clock_source $capture] to_pad to_falling
  if {$from_pad eq "none" || $to_pad eq "none"} {
    return "no clock pad found"
  }
  if {!$from_falling && $to_falling} {
    return "rising to falling edge"
  }
  if {$from_pad eq $to_pad && $from_falling == $to_falling} {
    return [expr {[llength $latches] == 0 ? "" : "lockup latch between alike flops"}]
  }
  if {[llength $latches] != 1} {
    return "[llength $latches] lockup latches from $from_pad ([lindex {rising falling} $from_falling]) to $to_pad ([lindex {rising falling} $to_falling])"
  }
  set latch [lindex $latches 0]
  set pin [expr {$from_falling == $to_falling ? "GATE_N" : "GATE"}]
  set gate [$latch findITerm $pin]
  if {$gate eq "NULL" || [$gate getNet] ne [[$launch findITerm CLK] getNet]} {
    return "lockup latch not opened by $pin on the launching clock"
  }
  if {![tied_high [[$latch findITerm RESET_B] getNet]]} {
    return "lockup latch reset not tied high"
  }
  return ""
}

set lengths {}
set stitched 0
set total_lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set pad [lsearch -inline -glob [lmap inst [$block getInsts] {$inst getName}] u_pad_test_si_$chain*]
  set net [[$block findInst $pad] findITerm p2c]
  set net [$net getNet]
  set length 0
  set last NULL
  set ending ""
  set latches {}
  set lockups 0
  set faults {}
  while {$net ne "NULL"} {
    set next NULL
    set latch NULL
    foreach iterm [loads_through_buffers $net] {
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {$pin eq "SCD"} {
        set next [$iterm getInst]
      } elseif {$pin eq "D" && [string match sg13g2_dl?rq_* $master] && [string match scan_lockup_* [[$iterm getInst] getName]]} {
        set latch [$iterm getInst]
      } elseif {$pin eq "A" && [string match scan_out_* [[$iterm getInst] getName]]} {
        set ending [[[$iterm getInst] findITerm X] getNet]
      }
    }
    if {$latch ne "NULL" && $latch ni $latches} {
      lappend latches $latch
      incr lockups
      set net [[$latch findITerm Q] getNet]
      continue
    }
    if {$next eq "NULL" || $length > [llength $flops]} {
      break
    }
    if {$last ne "NULL"} {
      set fault [link_fault $last $latches $next]
      if {$fault ne ""} {
        lappend faults "[plain [$last getName]]: $fault"
      }
    }
    set latches {}
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  set reaches_pad 0
  if {$ending ne "" && [llength $latches] == 0} {
    foreach iterm [$ending getITerms] {
      if {[string match u_pad_test_so_$chain* [plain [[$iterm getInst] getName]]]} {
        set reaches_pad 1
      }
    }
  }
  check {$reaches_pad} "chain $chain runs from test_si\[$chain\] to test_so\[$chain\]"
  check {$last ne "NULL" && $last ni $first_stages} "chain $chain does not end on a synchronizer's first stage"
  set first_fault [expr {[llength $faults] ? ", not at [lindex $faults 0]" : ""}]
  check {[llength $faults] == 0} "chain $chain has $lockups lockup latches, one at each change of clock domain or edge$first_fault"
  lappend lengths $length
  incr stitched $length
  incr total_lockups $lockups
}
set placed_lockups [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] scan_lockup_*]]
check {$placed_lockups == $total_lockups} "$total_lockups of $placed_lockups lockup latches on a chain"
check {[llength $lengths] == $scan_chains && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} \
  "$scan_chains chains of $lengths flops"
check {$stitched == [llength $flops]} "$stitched of [llength $flops] scan flops on a chain"

# supplies: every power and ground pin of every instance on a net
set unconnected 0
set first_unconnected ""
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$first_unconnected eq ""} {
        set first_unconnected "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
check {$unconnected == 0} "$unconnected supply pins unconnected $first_unconnected"

# rail feeds: on every Metal1 rail a via stack up to TopMetal1 at least every rail_span_max, and
# one within rail_stub_max of an end that no stack holds, such as a rail that stops at a macro
set rail_span_max 50.0
set rail_stub_max 40.0
set long_spans 0
set worst_span 0.0
set worst_place ""
foreach net_name {VDD VSS} {
  set rails [dict create]
  set stacks [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq "Metal1"} {
          dict lappend stacks [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
        }
      } elseif {[[$box getTechLayer] getName] eq "Metal1" && [$box getWireShapeType] eq "FOLLOWPIN"} {
        dict lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
      }
    }
  }
  dict for {y pieces} $rails {
    set on_rail [expr {[dict exists $stacks $y] ? [lsort -integer -index 0 [dict get $stacks $y]] : {}}]
    foreach piece $pieces {
      lassign $piece x0 x1
      set edges [list [list $x0 $x0 stub]]
      foreach stack $on_rail {
        lassign $stack s0 s1
        if {$s1 > $x0 && $s0 < $x1} {
          lappend edges [list $s0 $s1 span]
        }
      }
      lappend edges [list $x1 $x1 stub]
      for {set k 1} {$k < [llength $edges]} {incr k} {
        lassign [lindex $edges [expr {$k - 1}]] a0 a1 left
        lassign [lindex $edges $k] b0 b1 right
        set gap [microns [expr {$b0 - $a1}]]
        set bound [expr {$left eq "stub" || $right eq "stub" ? $rail_stub_max : $rail_span_max}]
        if {$left eq "stub" && $right eq "stub"} {
          set bound 0.0
        }
        if {$gap > $bound} {
          incr long_spans
          if {$gap - $bound > $worst_span} {
            set worst_span [expr {$gap - $bound}]
            set worst_place [format "%s rail at y %.2f um, %.1f um from x %.1f um" $net_name [microns $y] $gap [microns $a1]]
          }
        }
      }
    }
  }
}
check {$long_spans == 0} "rails fed every $rail_span_max um and within $rail_stub_max um of open ends, $long_spans longer $worst_place"

# signal routing layers
set layers [[ord::get_db] getTech]
check {[[$layers findRoutingLayer [$block getMinRoutingLayer]] getName] eq [lindex $signal_layers 0] &&
  [[$layers findRoutingLayer [$block getMaxRoutingLayer]] getName] eq [lindex $signal_layers 1] &&
  $signal_layers eq {Metal1 Metal5}} "signals route on [join $signal_layers { to }]"

puts "$failures failed, $listed listed in signoff/pending"
exit [expr {$failures > 0}]
