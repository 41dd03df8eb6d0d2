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

proc leaf_arrival {pin root} {
  # An inverted branch's rising output comes from the clock's falling edge, so its own latency is
  # the arrival of its falling output.
  if {[string match "* inverted" $root]} {
    return [get_property [get_pins $pin] arrival_max_fall]
  }
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc leaf_kind {net} {
  # registers, macros, or a mix with tree cells, which is left alone
  set kind ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match RM_* $master]} {
      set this macro
    } elseif {[regexp {^sg13g2_(buf|dly|slgcp|mux|inv)} $master]} {
      return ""
    } else {
      set this register
    }
    if {$kind ne "" && $kind ne $this} {
      return ""
    }
    set kind $this
  }
  return $kind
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

proc leaf_buffers {} {
  # tree buffers, and clock gates that drive their registers without a buffer
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set gate [string match sg13g2_slgcp* [[$inst getMaster] getName]]
    if {![string match clkbuf_* [$inst getName]] && !$gate} {
      continue
    }
    set output [expr {$gate ? "GCLK" : "X"}]
    set kind [leaf_kind [[$inst findITerm $output] getNet]]
    if {$kind eq ""} {
      continue
    }
    # The front end's output registers keep their own arrival, which is earlier, since their pad
    # paths leave little of the period.
    set root [tree_root $inst]
    if {[string match u_pad_fe_clk* $root] && [holds_port_register [[$inst findITerm $output] getNet]]} {
      continue
    }
    set arrival [leaf_arrival [$inst getName]/$output $root]
    lappend leaves [list $inst $kind $root $arrival]
  }
  return $leaves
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

proc add_macro_delay {pins count cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set net [[lindex $pins 0] getNet]
  # at the clock pin rather than the macro origin, so that legalization keeps the chain near it
  lassign [[lindex $pins 0] getAvgXY] found x y
  if {!$found} {
    lassign [[[lindex $pins 0] getInst] getLocation] x y
  }
  set x [expr {int($x)}]
  set y [expr {int($y)}]
  foreach pin $pins {
    $pin disconnect
  }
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
  foreach pin $pins {
    $pin connect $net
  }
}

proc add_group_delay {pins count cell} {
  # Registers taken off a tree net get the delay chain through one buffer for each eight of them,
  # since a delay cell cannot drive their clock pins within the slew and fanout limits.
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set buffer [[ord::get_db] findMaster sg13g2_buf_4]
  set net [[lindex $pins 0] getNet]
  lassign [[[lindex $pins 0] getInst] getLocation] x y
  foreach pin $pins {
    $pin disconnect
  }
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
  for {set first 0} {$first < [llength $pins]} {incr first 8} {
    set chunk [lrange $pins $first [expr {$first + 7}]]
    set name clkdly_$::delay_index
    incr ::delay_index
    set drive [odb::dbInst_create $block $buffer $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$drive findITerm A] connect $net
    [$drive findITerm X] connect $output
    lassign [[[lindex $chunk 0] getInst] getLocation] x y
    $drive setLocation $x $y
    $drive setPlacementStatus PLACED
    foreach pin $chunk {
      $pin connect $output
    }
  }
}

proc mixed_groups {} {
  # registers that share a net with tree cells, by net
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set tree_cell [expr {[string match sg13g2_slgcp* $master] || [string match *clk_mux* [$inst getName]]}]
    if {![string match clkbuf_* [$inst getName]] && !$tree_cell} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[leaf_kind $net] ne ""} {
      continue
    }
    set registers {}
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isOutputSignal] || [string match clkload* [$load getName]]} {
        continue
      }
      if {![regexp {^(sg13g2_(buf|dly|slgcp|mux|inv)|RM_)} [[$load getMaster] getName]]} {
        lappend registers $iterm
      }
    }
    if {[llength $registers] > 0} {
      lappend groups [list $inst $registers]
    }
  }
  return $groups
}

proc balance_leaves {advance step cell} {
  set leaves [leaf_buffers]
  # both edges of a clock share one target
  set latest [dict create]
  foreach leaf $leaves {
    lassign $leaf inst kind root arrival
    set root [lindex [split $root] 0]
    if {$kind eq "register" && (![dict exists $latest $root] || $arrival > [dict get $latest $root])} {
      dict set latest $root $arrival
    }
  }
  if {[info exists ::fixed_latest]} {
    set latest $::fixed_latest
  }
  set added 0
  foreach leaf $leaves {
    lassign $leaf inst kind root arrival
    set root [lindex [split $root] 0]
    if {![dict exists $latest $root]} {
      continue
    }
    set target [dict get $latest $root]
    if {$kind eq "macro"} {
      set target [expr {$target - $advance}]
    }
    set count [expr {int(($target - $arrival) / $step)}]
    if {$count > 0} {
      add_delay $inst $count $cell
      incr added $count
    }
  }
  foreach group [mixed_groups] {
    lassign $group inst pins
    set root [tree_root $inst]
    set base [lindex [split $root] 0]
    if {![dict exists $latest $base]} {
      continue
    }
    set pin [lindex $pins 0]
    set arrival [leaf_arrival [[$pin getInst] getName]/[[$pin getMTerm] getName] $root]
    set count [expr {int(([dict get $latest $base] - $arrival) / $step)}]
    if {$count > 0} {
      add_group_delay $pins $count $cell
      incr added $count
    }
  }
  dict for {key pins} [macro_clocks] {
    lassign $key inst net
    set driver [$net getFirstOutput]
    set root [tree_root [$driver getInst]]
    set base [lindex [split $root] 0]
    if {![dict exists $latest $base]} {
      continue
    }
    set pin [lindex $pins 0]
    set arrival [leaf_arrival [$inst getName]/[[$pin getMTerm] getName] $root]
    set count [expr {int(([dict get $latest $base] - $advance - $arrival) / $step)}]
    if {$count > 0} {
      add_macro_delay $pins $count $cell
      incr added $count
    }
  }
  dict for {root time} $latest {
    puts [format "latest leaf of %s at %.3f ns" $root $time]
  }
  puts "$added $cell added"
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

proc sink_slacks {advance} {
  # every register and macro clock pin with its distance to the target of its clock, and the
  # least of it over each tree cell above it
  set block [ord::get_db_block]
  set roots [dict create]
  set sinks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} continue
    set dinst [$driver getInst]
    if {[string match sg13g2_IOPad* [[$dinst getMaster] getName]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      # In test mode a clock mux hangs its whole tree off the branch at its A1 input, so no delay
      # goes in above that input. The registers beside it are balanced at their leaf.
      if {[string match sg13g2_mux2* $master] && [[$iterm getMTerm] getName] eq "A1"} {
        lappend sinks [list $dinst test_clock "" 0.0 1]
        continue
      }
      if {[string match clkload* [$inst getName]] || [regexp {^sg13g2_(buf|dly|slgcp|mux|inv)} $master]} continue
      set kind [expr {[string match RM_* $master] ? "macro" : "register"}]
      if {$kind eq "macro" && ![string match *_CLK [[$iterm getMTerm] getName]]} continue
      if {![dict exists $roots $net]} {
        dict set roots $net [tree_root $dinst]
      }
      set root [dict get $roots $net]
      if {$kind eq "macro"} {
        set arrival [leaf_arrival [$inst getName]/[[$iterm getMTerm] getName] $root]
      } else {
        set arrival [leaf_arrival [$dinst getName]/[[$driver getMTerm] getName] $root]
      }
      set keep [expr {$kind eq "register" && [string match u_pad_fe_clk* $root] && [drives_pad $inst]}]
      lappend sinks [list $dinst $kind [lindex [split $root] 0] $arrival $keep]
    }
  }
  # The target is taken once, at the first pass, so that a branch that overshoots cannot raise it.
  if {[info exists ::fixed_latest]} {
    set latest $::fixed_latest
  } else {
    set latest [dict create]
    foreach sink $sinks {
      lassign $sink driver kind base arrival keep
      if {$kind eq "register" && (![dict exists $latest $base] || $arrival > [dict get $latest $base])} {
        dict set latest $base $arrival
      }
    }
    set ::fixed_latest $latest
    dict for {base time} $latest {
      puts [format "tree target of %s at %.3f ns" $base $time]
    }
  }
  set late {}
  foreach sink $sinks {
    lassign $sink driver kind base arrival keep
    if {![dict exists $latest $base]} continue
    set target [dict get $latest $base]
    if {$kind eq "macro"} {
      set target [expr {$target - $advance}]
    }
    if {$arrival > $target + 0.05} {
      lappend late [list [expr {$arrival - $target}] [$driver getName] $kind]
    }
  }
  puts "sinks late by more than 50 ps: [llength $late]"
  foreach item [lrange [lsort -real -decreasing -index 0 $late] 0 4] {
    puts "  late $item"
  }
  set slack [dict create]
  foreach sink $sinks {
    lassign $sink driver kind base arrival keep
    if {$kind eq "test_clock"} {
      set value 0.0
    } else {
      if {![dict exists $latest $base]} continue
      set target [dict get $latest $base]
      if {$kind eq "macro"} {
        set target [expr {$target - $advance}]
      }
      set value [expr {$keep ? 0.0 : max(0.0, $target - $arrival)}]
    }
    set inst $driver
    while 1 {
      if {[dict exists $slack $inst] && [dict get $slack $inst] <= $value} break
      dict set slack $inst $value
      set net [[tree_input $inst] getNet]
      set up [$net getFirstOutput]
      if {$up eq "NULL" || $up eq ""} break
      set inst [$up getInst]
      if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} break
    }
  }
  return $slack
}

proc balance_tree {advance step cell} {
  # Delay goes in ahead of the highest tree buffer whose every sink below is early by at least
  # one step, so that one chain serves a whole branch rather than one chain for each leaf.
  set slack [sink_slacks $advance]
  set children [dict create]
  set tops {}
  dict for {inst value} $slack {
    set up [[[tree_input $inst] getNet] getFirstOutput]
    if {$up eq "NULL" || $up eq "" || [string match sg13g2_IOPad* [[[$up getInst] getMaster] getName]]} {
      lappend tops $inst
    } else {
      dict lappend children [$up getInst] $inst
    }
  }
  set added 0
  set chains 0
  set stack {}
  foreach top $tops {
    lappend stack [list $top 0.0]
  }
  while {[llength $stack] > 0} {
    lassign [lindex $stack end] inst applied
    set stack [lrange $stack 0 end-1]
    set need [expr {[dict get $slack $inst] - $applied}]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$need >= $step && ([string match clkbuf_* $name] || [string match clksplit_* $name]
        || [string match sg13g2_slgcp* $master])} {
      set count [expr {int($need / $step)}]
      add_delay $inst $count $cell
      incr added $count
      incr chains
      set applied [expr {$applied + $count * $step}]
    }
    if {[dict exists $children $inst]} {
      foreach child [dict get $children $inst] {
        lappend stack [list $child $applied]
      }
    }
  }
  puts "$added $cell added in $chains chains"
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
