proc tree_root {inst} {
  # Follow buffers, gates and the functional input of muxes up to the clock pad. Leaves behind an
  # inverter take the falling edge, so they form a group of their own.
  set suffix ""
  while 1 {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      return [$inst getName]$suffix
    }
    if {[string match sg13g2_inv* $master]} {
      set suffix " inverted"
    }
    if {[string match sg13g2_slgcp* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[string match sg13g2_mux2* $master]} {
      set input [$inst findITerm A0]
    } else {
      set input [$inst findITerm A]
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return [[$input getNet] getName]$suffix
    }
    set inst [$driver getInst]
  }
}

proc drives_pad {inst} {
  # a register whose output reaches an output pad, directly or through one buffer
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      set master [[[$load getInst] getMaster] getName]
      if {[string match sg13g2_IOPadOut* $master]} {
        return 1
      }
      if {[string match sg13g2_buf* $master] && ![$load isOutputSignal] && [drives_pad [$load getInst]]} {
        return 1
      }
    }
  }
  return 0
}

proc holds_port_register {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [drives_pad [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

proc add_delay {inst count cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  set net [$input getNet]
  $input disconnect
  lassign [$inst getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set name clkdly_$::delay_index
    incr ::delay_index
    set delay [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $output
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set net $output
  }
  $input connect $net
}

proc macro_clocks {} {
  # each macro's clock pins by net, so that CLK and BIST_CLK of a port stay together
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        dict lappend groups [list $inst [$iterm getNet]] $iterm
      }
    }
  }
  return $groups
}

proc split_clock_nets {limit cell} {
  # Loads of a clock net over the fanout limit move behind buffers of their own, eight at most
  # each, taken in order of their x position so that each buffer serves a compact group.
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set loads [lsort -integer -index 1 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $limit} {
      set chunk [lrange $loads $first [expr {$first + $limit - 1}]]
      set name clksplit_$::delay_index
      incr ::delay_index
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      set sum_x 0
      set sum_y 0
      foreach load $chunk {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $output
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]
      $buffer setPlacementStatus PLACED
      incr added
    }
    puts "[$net getName]: [llength $loads] loads split over [expr {([llength $loads] + $limit - 1) / $limit}] buffers"
  }
  puts "$added $cell added for fanout"
}

proc tree_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_slgcp* $master]} {
    return [$inst findITerm CLK]
  } elseif {[string match sg13g2_mux2* $master]} {
    return [$inst findITerm A0]
  }
  return [$inst findITerm A]
}

proc reassign_unclustered_sinks {limit} {
  # The tree builder clusters the sinks of a net only above 200 of them. Below that, the last level
  # of its H-tree takes an equal share of registers each, wherever they lie, and one leaf drove six
  # registers spread over 1.2 mm of the die. Each register of such a tree moves to the nearest leaf
  # of the same tree that has room under the fanout limit, nearest pairs first.
  set block [ord::get_db_block]
  set clustered [dict create]
  set trees [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} $name -> root]} {
      dict set clustered $root 1
    } elseif {[regexp {^clkbuf_[0-9]+_[0-9]+_(_f|[0-9]+)_(.+)$} $name -> level root]} {
      dict lappend trees $root $inst
    }
  }
  set moved 0
  set removed 0
  dict for {root buffers} $trees {
    if {[dict exists $clustered $root]} {
      continue
    }
    set leaves {}
    set sinks {}
    foreach inst $buffers {
      set net [[$inst findITerm X] getNet]
      set fixed 0
      set registers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[$iterm getMTerm] eq [[$load getMaster] findMTerm CLK]
            && ![regexp {^sg13g2_(slgcp|mux|buf|dly|inv)} [[$load getMaster] getName]]} {
          lappend registers $iterm
        } else {
          incr fixed
        }
      }
      if {[llength $registers] == 0} {
        continue
      }
      set box [$inst getBBox]
      lappend leaves [list $inst $net [expr {$limit - $fixed}] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      lappend sinks {*}$registers
    }
    if {[llength $leaves] < 2} {
      continue
    }
    set pairs {}
    for {set sink 0} {$sink < [llength $sinks]} {incr sink} {
      set box [[[lindex $sinks $sink] getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      for {set leaf 0} {$leaf < [llength $leaves]} {incr leaf} {
        lassign [lindex $leaves $leaf] inst net room leaf_x leaf_y
        lappend pairs [list [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}] $sink $leaf]
      }
    }
    set room {}
    foreach leaf $leaves {
      lappend room [lindex $leaf 2]
    }
    set assigned [dict create]
    foreach pair [lsort -integer -index 0 $pairs] {
      lassign $pair distance sink leaf
      if {[dict exists $assigned $sink] || [lindex $room $leaf] <= 0} {
        continue
      }
      dict set assigned $sink $leaf
      lset room $leaf [expr {[lindex $room $leaf] - 1}]
    }
    dict for {sink leaf} $assigned {
      set iterm [lindex $sinks $sink]
      set net [lindex $leaves $leaf 1]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
        incr moved
      }
    }
    # a leaf left without loads goes, and so does a tree buffer above it that has none left
    foreach leaf $leaves {
      lassign $leaf inst net
      while {[llength [$net getITerms]] == 1 && [string match clkbuf_* [$inst getName]]} {
        set parent [[$inst findITerm A] getNet]
        [$inst findITerm A] disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set driver [$parent getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
          break
        }
        set inst [$driver getInst]
        set net $parent
      }
    }
  }
  puts "registers moved to a nearer leaf: $moved, empty leaves removed: $removed"
}

proc free_net {net} {
  # a clock net with no gate or inverter between it and its pad
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && $driver ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      return 1
    }
    if {[regexp {^sg13g2_(slgcp|inv)} $master]} {
      return 0
    }
    set driver [[[tree_input $inst] getNet] getFirstOutput]
  }
  return 0
}

proc subtree_sinks {net} {
  # register and macro clock pins below a net, through buffers, delay cells and gates
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dly|slgcp|inv)} [[$inst getMaster] getName]]} {
      lappend pins {*}[subtree_sinks [[$inst getFirstOutput] getNet]]
    } else {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc remove_idle_tree_cells {} {
  # tree buffers left without loads, repeated until each one above them has loads again
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(clkbuf|clksplit)_} [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm X] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        continue
      }
      [$inst findITerm A] disconnect
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

# A branch to a moved cell adds about 0.15 ns for each millimetre of wire at the slow corner, and a
# tree net above free registers is only taken within 120 um, where the added load slows them little.
set wire_delay 0.00015
set near_reach 120

proc free_taps {root_pad} {
  # Free nets of a clock that a gate or macro may move to, each with its driver's arrival, place,
  # load count and whether free registers hang below it, and the latest free register.
  # Nets above registers are only taken when they drive tree cells alone, since a load added above
  # the registers makes them later than the target (up to 0.27 ns in a trial).
  set block [ord::get_db_block]
  set root_net [[[$block findInst $root_pad] findITerm p2c] getNet]
  set nets {}
  set parent [dict create]
  set holds_registers [dict create]
  set latest 0.0
  set stack [list $root_net]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dly)} $master] || ([string match sg13g2_mux2* $master] && [[$iterm getMTerm] getName] eq "A0")} {
        set below [[$inst getFirstOutput] getNet]
        dict set parent $below $net
        lappend stack $below
      } elseif {![regexp {^(sg13g2_(slgcp|inv|mux)|RM_)} $master]} {
        set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        set latest [expr {max($latest, $arrival)}]
        set up $net
        while {![dict exists $holds_registers $up]} {
          dict set holds_registers $up 1
          if {![dict exists $parent $up]} {
            break
          }
          set up [dict get $parent $up]
        }
      }
    }
  }
  set taps {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      continue
    }
    set dinst [$driver getInst]
    if {![regexp {^(clkbuf|clksplit|clkdly)_} [$dinst getName]]} {
      continue
    }
    set internal 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ![regexp {^sg13g2_(buf|dly|slgcp)} [[[$iterm getInst] getMaster] getName]]} {
        set internal 0
      }
    }
    set above_registers [dict exists $holds_registers $net]
    if {$above_registers && !$internal} {
      continue
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    set arrival [get_property [get_pins [$dinst getName]/X] arrival_max_rise]
    lappend taps [list $net $arrival {*}[pin_point $driver] $loads $above_registers]
  }
  return [list $taps $latest]
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# A branch to a moved cell adds about 0.15 ns for each millimetre of wire at the slow corner, and a
# tree net above free registers is only taken within 120 um, where the added load slows them little.
set wire_delay 0.00015
set near_reach 120

proc nearest_tap {taps room pins wanted reach} {
  # the tap whose estimated arrival at the pins comes nearest the wanted time, or "" when none
  # improves on the present net by 20 ps and by half the present error
  set units_um [[ord::get_db_block] getDbUnitsPerMicron]
  set first [lindex $pins 0]
  set current [$first getNet]
  set error_now [expr {[pin_arrival $first] - $wanted}]
  lassign [pin_point $first] x y
  set best ""
  set best_error $error_now
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y loads above_registers
    if {[dict get $room $net] < [llength $pins] || $net eq $current} {
      continue
    }
    set distance [expr {double(abs($x - $tap_x) + abs($y - $tap_y)) / $units_um}]
    if {$distance > ($above_registers ? $::near_reach : $reach)} {
      continue
    }
    set error [expr {$arrival + $::wire_delay * $distance - $wanted}]
    if {abs($error) < min(abs($best_error) - 0.02, 0.5 * abs($error_now))} {
      set best $net
      set best_error $error
    }
  }
  return [list $best $best_error $error_now]
}

proc move_pins {pins net} {
  set from [[lindex $pins 0] getNet]
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  return [list $pins $from]
}

proc earliest_tap {root_pad pin reach} {
  # moves one clock pin to the free tree net of root_pad with room that reaches it earliest, when
  # that gains at least 0.1 ns; returns the arrivals before and after (estimated)
  set units_um [[ord::get_db_block] getDbUnitsPerMicron]
  set before [pin_arrival $pin]
  lassign [pin_point $pin] x y
  set best ""
  set best_arrival [expr {$before - 0.1}]
  foreach tap [lindex [free_taps $root_pad] 0] {
    lassign $tap net arrival tap_x tap_y loads
    set distance [expr {double(abs($x - $tap_x) + abs($y - $tap_y)) / $units_um}]
    if {$loads >= 8 || $distance > $reach || $net eq [$pin getNet]} {
      continue
    }
    set estimate [expr {$arrival + $::wire_delay * $distance}]
    if {$estimate < $best_arrival} {
      set best $net
      set best_arrival $estimate
    }
  }
  if {$best eq ""} {
    return [list $before $before]
  }
  move_pins [list $pin] $best
  return [list $before $best_arrival]
}

proc reach_early {root_pad advance reach extra} {
  # Each clock gate of a clock moves to the free tree net whose arrival, with its own subtree
  # added, comes nearest the latest free register, and each macro clock group to the net nearest
  # that time less its advance, within reach (um). Each net takes at most extra new loads in a
  # pass. The target is taken once, at the first pass. Returns the total error before the moves
  # and the moves, so that a pass that made things worse can be undone.
  set block [ord::get_db_block]
  lassign [free_taps $root_pad] taps latest
  if {![info exists ::reach_target($root_pad)]} {
    set ::reach_target($root_pad) $latest
  }
  set target $::reach_target($root_pad)
  puts [format "%s: latest free register at %.3f ns, target %.3f ns, %d free tree nets" $root_pad $latest $target [llength $taps]]

  # units: each gate with its subtree, and each macro clock group
  set units {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {![free_net [$clock getNet]] || [lindex [split [tree_root $inst]] 0] ne $root_pad} {
      continue
    }
    set start [pin_arrival $clock]
    set end $start
    foreach pin [subtree_sinks [[$inst findITerm GCLK] getNet]] {
      set end [expr {max($end, [get_property [get_pins $pin] arrival_max_rise])}]
    }
    lappend units [list [list $clock] [expr {$target - ($end - $start)}] [$inst getName]]
  }
  dict for {key pins} [macro_clocks] {
    lassign $key inst net
    if {![free_net $net] || [lindex [split [tree_root [[$net getFirstOutput] getInst]]] 0] ne $root_pad} {
      continue
    }
    lappend units [list $pins [expr {$target - $advance}] [$inst getName]]
  }

  # earliest wanted arrival first, since those have the fewest nets to choose from
  set room [dict create]
  foreach tap $taps {
    dict set room [lindex $tap 0] [expr {min($extra, 8 - [lindex $tap 4])}]
  }
  set cost 0.0
  set moves {}
  set misses {}
  foreach unit [lsort -real -index 1 $units] {
    lassign $unit pins wanted name
    lassign [nearest_tap $taps $room $pins $wanted $reach] best best_error error_now
    set cost [expr {$cost + abs($error_now)}]
    if {abs($error_now) <= 0.05} {
      continue
    }
    if {$best ne ""} {
      set current [[lindex $pins 0] getNet]
      lappend moves [move_pins $pins $best]
      dict incr room $best -[llength $pins]
      if {[dict exists $room $current]} {
        dict incr room $current [llength $pins]
      }
    }
    if {abs($best_error) > 0.05} {
      lappend misses [list $best_error $name]
    }
  }
  puts "$root_pad: [llength $moves] gates and macro groups moved to another tree net, from a total error of [format %.2f $cost] ns"
  puts "$root_pad: [llength $misses] left more than 50 ps from their target"
  foreach miss [lsort -real -index 0 $misses] {
    puts [format "  %+.3f ns %s" {*}$miss]
  }
  return [list $cost $moves]
}

proc clock_gate_of {iterm} {
  # the clock gate above a register's clock pin
  set net [$iterm getNet]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![regexp {^sg13g2_(buf|dly)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc align_lane_pairs {root_pad reach} {
  # In each lane, pk takes code_4 and the band's dump_fk takes fk_next, one register per bit, with
  # code_4 and fk_next behind the lane gate and pk and dump_fk behind gates of their own. The gates
  # of pk and dump_fk move to the tree net that brings the mean arrival of their registers to that
  # of the lane gate's registers, since the code loop has no margin for skew between them.
  set block [ord::get_db_block]
  set groups [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set lane ""
    if {[regexp {^(.*\.g_lane\\?\[\d+\\?\]\.u_lane)\.(pk|code_4|fk_next)\\?\[\d+\\?\]} $name -> lane bus]} {
    } elseif {[regexp {^(.*\.u_band_l\d)\.dump_fk\\?\[(\d+)\\?\]} $name -> band bit]} {
      # the lanes' dump registers stand in the band as one bus, 32 bits a lane
      set lane "$band.g_lane\\\[[expr {$bit / 32}]\\\].u_lane"
      set bus dump_fk
    }
    if {$lane ne "" && [$inst findITerm CLK] ne "NULL"} {
      set clock [$inst findITerm CLK]
      dict lappend groups $lane $bus [pin_arrival $clock] $clock
    }
  }
  lassign [free_taps $root_pad] taps latest
  set room [dict create]
  foreach tap $taps {
    dict set room [lindex $tap 0] [expr {min(1, 8 - [lindex $tap 4])}]
  }
  set moves {}
  dict for {lane members} $groups {
    set sums [dict create]
    set counts [dict create]
    set gates [dict create]
    foreach {bus arrival clock} $members {
      dict incr counts $bus
      dict set sums $bus [expr {[dict exists $sums $bus] ? [dict get $sums $bus] + $arrival : $arrival}]
      dict set gates $bus [clock_gate_of $clock]
    }
    foreach {moving fixed} {pk code_4 dump_fk fk_next} {
      if {![dict exists $counts $moving] || ![dict exists $counts $fixed]} {
        error "$lane: no $moving or $fixed registers"
      }
      set offset [expr {[dict get $sums $moving] / [dict get $counts $moving] - [dict get $sums $fixed] / [dict get $counts $fixed]}]
      set gate [dict get $gates $moving]
      if {$gate eq "" || $gate eq [dict get $gates $fixed]} {
        continue
      }
      set clock [$gate findITerm CLK]
      set wanted [expr {[pin_arrival $clock] - $offset}]
      lassign [nearest_tap $taps $room [list $clock] $wanted $reach] best best_error error_now
      if {abs($offset) > 0.015 && $best ne ""} {
        lappend moves [move_pins [list $clock] $best]
        dict incr room $best -1
        puts [format "%s: %s %+.3f ns from %s, gate moved to a net %+.3f ns from the wanted time" $lane $moving $offset $fixed $best_error]
      } else {
        puts [format "%s: %s %+.3f ns from %s, gate left" $lane $moving $offset $fixed]
      }
    }
  }
  return $moves
}

proc undo_moves {moves} {
  foreach move $moves {
    lassign $move pins net
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
    }
  }
}


proc delay_register_tree {root_pad count cell} {
  # delay ahead of the top of the tree builder's register tree, which the gates and macros of the
  # clock do not hang below
  set block [ord::get_db_block]
  set stack [list [[[$block findInst $root_pad] findITerm p2c] getNet]]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match clkbuf_* [$inst getName]]} {
        continue
      }
      if {[string match clkbuf_regs_* [$inst getName]]} {
        add_delay $inst $count $cell
        puts "$count $cell ahead of [$inst getName]"
        return
      }
      lappend stack [[$inst findITerm X] getNet]
    }
  }
  error "no register tree below $root_pad"
}
