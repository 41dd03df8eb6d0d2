source flow/settings.tcl
set_thread_count $threads

# one corner a session, so that every arrival below is that corner's
set corner $::env(CLOCK_CORNER)
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
  read_liberty -corner $corner $lib
}
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
# placement parasitics at the tree stage, extracted ones on a routed layout
set parasitics "placement parasitics"
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted parasitics"
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# source edges
# An inverted branch clocks its registers with the clock's falling edge, so its insertion delay
# counts from that edge.
set port_clock [dict create]
set edge_time [dict create]
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set scale [expr {[get_property $clock period] / [$clock period]}]
  lassign [$clock waveform] rise fall
  dict set edge_time $name rise [expr {$rise * $scale}]
  dict set edge_time $name fall [expr {$fall * $scale}]
  foreach source [get_property $clock sources] {
    dict set port_clock [get_full_name $source] $name
  }
}

proc clock_input {inst} {
  # in func the clock muxes pass their A0 input
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_slgcp* $master]} {
    return [$inst findITerm CLK]
  } elseif {[string match sg13g2_mux2* $master]} {
    return [$inst findITerm A0]
  }
  return [$inst findITerm A]
}

proc clock_path {iterm} {
  # clock, gates, inverters and the stages from the pad down to the pin, each stage as
  # {instance input output}
  set stages {}
  set net [$iterm getNet]
  while 1 {
    if {$net eq "NULL"} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]: clock path broken"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      set port [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName]
      if {![dict exists $::port_clock $port]} {
        error "[[$iterm getInst] getName]: clock path ends at port $port, which has no clock"
      }
      set stages [linsert $stages 0 [list $inst [$inst findITerm pad] $driver]]
      break
    }
    set input [clock_input $inst]
    if {$input eq "NULL" || $input eq ""} {
      error "[$inst getName]: no clock input"
    }
    set stages [linsert $stages 0 [list $inst $input $driver]]
    set net [$input getNet]
  }
  set gates 0
  set inverters 0
  foreach stage $stages {
    set master [[[lindex $stage 0] getMaster] getName]
    incr gates [string match sg13g2_slgcp* $master]
    incr inverters [string match sg13g2_inv* $master]
  }
  return [list [dict get $::port_clock $port] $gates $inverters $stages]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the database keeps the brackets of bus bits escaped
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc arrival {iterm transition {side max}} {
  set pin [get_pins -quiet [pin_name $iterm]]
  if {$pin eq ""} {
    error "no timing pin [pin_name $iterm]"
  }
  set value [get_property $pin arrival_${side}_$transition]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "[pin_name $iterm] has no $transition arrival"
  }
  return $value
}

proc insertion {iterm path {side max}} {
  lassign $path clock gates inverters
  set edge [expr {$inverters % 2 ? "fall" : "rise"}]
  return [expr {[arrival $iterm rise $side] - [dict get $::edge_time $clock $edge]}]
}

proc stage_table {channel iterm path} {
  # each cell with the wire ahead of it, the arrival at its input, its delay and the arrival at
  # its output, for the edge that reaches the pin as a rise
  lassign $path clock gates inverters stages
  set edge [expr {$inverters % 2 ? "fall" : "rise"}]
  set offset [dict get $::edge_time $clock $edge]
  set transition $edge
  set previous $offset
  puts $channel [format "  %-66s %-22s %7s %7s %7s %7s" cell master wire input delay output]
  foreach stage $stages {
    lassign $stage inst input output
    set master [[$inst getMaster] getName]
    set in [arrival $input $transition]
    if {[string match sg13g2_inv* $master]} {
      set transition [expr {$transition eq "rise" ? "fall" : "rise"}]
    }
    set out [arrival $output $transition]
    puts $channel [format "  %-66s %-22s %7.3f %7.3f %7.3f %7.3f" [plain [$inst getName]] $master \
      [expr {$in - $previous}] [expr {$in - $offset}] [expr {$out - $in}] [expr {$out - $offset}]]
    set previous $out
  }
  set in [arrival $iterm rise]
  puts $channel [format "  %-66s %-22s %7.3f %7.3f" [plain [pin_name $iterm]] \
    [[[$iterm getInst] getMaster] getName] [expr {$in - $previous}] [expr {$in - $offset}]]
}

# registers at the front end's ports
# A register that an fe_ input reaches, or that reaches an fe_ output, through buffers and
# inverters alone.
proc through_buffers {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} $master]
}
set port_registers [dict create]
foreach pad [$block getInsts] {
  set master [[$pad getMaster] getName]
  if {![string match sg13g2_IOPad* $master] || [$pad findITerm pad] eq "NULL"} {
    continue
  }
  set bterms [[[$pad findITerm pad] getNet] getBTerms]
  set port [[lindex $bterms 0] getName]
  if {![string match fe_* $port] || [dict exists $port_clock $port]} {
    continue
  }
  if {[string match sg13g2_IOPadIn* $master]} {
    set pending [list [[$pad findITerm p2c] getNet]]
    while {[llength $pending] > 0} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isOutputSignal] || $inst eq $pad} {
          continue
        }
        if {[through_buffers [[$inst getMaster] getName]]} {
          lappend pending [[$inst getFirstOutput] getNet]
        } elseif {[$inst findITerm CLK] ne "NULL"} {
          dict set port_registers [$inst getName] $port
        }
      }
    }
  } else {
    set driver [[[$pad findITerm c2p] getNet] getFirstOutput]
    while {$driver ne "NULL" && $driver ne "" && [through_buffers [[[$driver getInst] getMaster] getName]]} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL" || $driver eq "" || [[$driver getInst] findITerm CLK] eq "NULL"} {
      error "no register behind port $port"
    }
    dict set port_registers [[$driver getInst] getName] $port
  }
}
if {[dict size $port_registers] == 0} {
  error "no register at an fe_ port"
}

# every register and SRAM clock pin by clock and branch
set sinks {}
set macro_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set path [clock_path $iterm]
  lassign $path clock gates inverters
  set latency [insertion $iterm $path]
  set early [insertion $iterm $path min]
  if {[[$inst getMaster] isBlock]} {
    if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK}} {
      continue
    }
    set branch "SRAM clock pins"
    lappend macro_pins [list $iterm $path]
  } elseif {$inverters % 2} {
    set branch "falling edge"
  } elseif {[dict exists $port_registers [$inst getName]]} {
    set branch "port registers"
  } elseif {$gates == 0} {
    set branch "free"
  } elseif {$gates == 1} {
    set branch "one gate"
  } elseif {$gates == 2} {
    set branch "two gates"
  } else {
    set branch "$gates gates"
  }
  lappend sinks [list $clock $branch $latency $iterm $path $early]
}
if {[llength $macro_pins] == 0} {
  error "no SRAM clock pin"
}

set channel [open $::env(CLOCK_OUT) w]
puts $channel "clock tree of $::env(CLOCK_ODB), corner $corner, func, propagated clocks, $parasitics"
puts $channel "insertion delay: latest arrival of the rise at the clock pin, from the source edge that makes it (ns),"
puts $channel "with the derate of late paths; early is the earliest arrival, with the derate of early paths"
puts $channel ""

# insertion delay by branch
set groups [dict create]
set earliest [dict create]
foreach sink $sinks {
  lassign $sink clock branch latency iterm path early
  dict lappend groups [list $clock $branch] $latency
  dict lappend earliest [list $clock $branch] $early
}
puts $channel [format "%-10s %-18s %6s %7s %7s %7s %7s" clock branch count min mean max early]
foreach clock {core_clk fe_clk spi_sclk} {
  set branches {free "one gate" "two gates"}
  foreach key [lsort [dict keys $groups]] {
    if {[lindex $key 0] eq $clock && [regexp {^\d+ gates$} [lindex $key 1]]} {
      lappend branches [lindex $key 1]
    }
  }
  lappend branches "port registers" "SRAM clock pins" "falling edge"
  foreach branch $branches {
    if {![dict exists $groups [list $clock $branch]]} {
      continue
    }
    set values [dict get $groups [list $clock $branch]]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    puts $channel [format "%-10s %-18s %6d %7.3f %7.3f %7.3f %7.3f" $clock $branch [llength $values] \
      [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values] \
      [tcl::mathfunc::min {*}[dict get $earliest [list $clock $branch]]]]
  }
}
foreach {clock branch} {core_clk free fe_clk "port registers" spi_sclk "falling edge" core_clk "SRAM clock pins"} {
  if {![dict exists $groups [list $clock $branch]]} {
    error "no $branch branch of $clock"
  }
}
set unlisted [lsearch -all -inline -not -regexp [dict keys $groups] {^(core_clk|fe_clk|spi_sclk) }]
if {[llength $unlisted] > 0} {
  error "sinks of other clocks: $unlisted"
}
puts $channel ""
puts $channel "falling edge registers:"
foreach sink $sinks {
  lassign $sink clock branch latency iterm
  if {$branch eq "falling edge"} {
    puts $channel [format "  %-10s %7.3f  %s" $clock $latency [plain [pin_name $iterm]]]
  }
}

# farthest lane leaf and the SRAM branches
set latest ""
foreach sink $sinks {
  lassign $sink clock branch latency iterm
  if {$clock eq "core_clk" && $branch ne "SRAM clock pins" && [regexp {\.g_lane\[\d+\]\.u_lane\.} [plain [[$iterm getInst] getName]]]
      && ($latest eq "" || $latency > [lindex $latest 2])} {
    set latest $sink
  }
}
if {$latest eq ""} {
  error "no core_clk register in a lane"
}
lassign $latest clock branch latency iterm path
puts $channel ""
puts $channel [format "farthest lane leaf, %s, %s, %.3f ns" [plain [pin_name $iterm]] $branch $latency]
stage_table $channel $iterm $path
foreach item [lsort -index 0 -command {apply {{a b} {string compare [pin_name $a] [pin_name $b]}}} $macro_pins] {
  lassign $item iterm path
  puts $channel ""
  puts $channel [format "SRAM branch, %s, %s, %.3f ns" [plain [pin_name $iterm]] [lindex $path 0] [insertion $iterm $path]]
  stage_table $channel $iterm $path
}

# clock cells in the tree
# Every clock gate of the RTL is the cell u_cell of a clock_gate, so a gate of any other name is a
# copy that the flow made.
set counts [dict create]
set enables [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_slgcp* $master]} {
    dict incr counts gates
    if {![string match *.u_cell $name]} {
      dict incr counts clones
    }
    dict lappend enables [[[$inst findITerm GATE] getNet] getName] $name
  } elseif {[regexp {^clkdly_\d+$} $name]} {
    dict incr counts delays
  } elseif {[regexp {^clkload\d+$} $name]} {
    dict incr counts dummies
  } elseif {[string match clkbuf_leaf_* $name]} {
    dict incr counts leaves
  } elseif {[string match clkbuf_* $name] || [regexp {^clksplit_\d+$} $name]} {
    dict incr counts tree
  }
}
if {[dict size $enables] == 0} {
  error "no clock gate"
}
puts $channel ""
puts $channel "clock cells in the tree"
foreach {key label} {delays "clock delay cells" dummies "dummy loads" gates "clock gates" clones "clones of clock gates" \
    tree "root and tree buffers" leaves "leaf buffers"} {
  puts $channel [format "  %-24s %6d" $label [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]]
}
puts $channel [format "  %-24s %6d" "clock gate enables" [dict size $enables]]
dict for {net names} $enables {
  if {[llength $names] > 1} {
    puts $channel "  one enable for [join [lmap name $names {plain $name}] {, }]"
  }
}

# clock gate enables
# Setup is judged at the slow corner and hold at the fast one.
set check [expr {$corner eq "fast" ? "hold" : "setup"}]
set side [expr {$corner eq "fast" ? "min" : "max"}]
set rows {}
foreach net [dict keys $enables] {
  foreach name [dict get $enables $net] {
    set inst [$block findInst $name]
    set path [clock_path [$inst findITerm CLK]]
    set pin [get_pins -quiet $name/GATE]
    if {$pin eq ""} {
      error "no timing pin $name/GATE"
    }
    lappend rows [list [get_property $pin slack_$side] [lindex $path 0] [lindex $path 1] $name]
  }
}
puts $channel ""
puts $channel "clock gate enables, $check slack at GATE (ns), worst first; level is the gates above and including it"
puts $channel [format "  %8s %-10s %5s  %s" slack clock level gate]
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack clock level name
  puts $channel [format "  %8.3f %-10s %5d  %s" $slack $clock [expr {$level + 1}] [plain $name]]
}

# registers of a lane that exchange data
# pk takes code_4 bit for bit, and the band's dump_fk takes fk_next. Each dump_fk register is
# paired with the fk_next register that its data input reaches through at most four cells.
set lanes [dict create]
foreach sink $sinks {
  lassign $sink clock branch latency iterm
  set name [plain [[$iterm getInst] getName]]
  if {[regexp {^(.*\.g_lane\[\d+\]\.u_lane)\.(pk|code_4|fk_next)\[(\d+)\]} $name -> lane bus bit]} {
    dict set lanes $lane $bus $bit $latency
  }
}
if {[dict size $lanes] == 0} {
  error "no lane registers"
}
set latencies [dict create]
foreach sink $sinks {
  lassign $sink clock branch latency iterm
  dict set latencies [plain [[$iterm getInst] getName]] $latency
}
proc fanin_register {iterm pattern depth} {
  set found {}
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    return {}
  }
  set inst [$driver getInst]
  if {[regexp $pattern [plain [$inst getName]]]} {
    return [list $inst]
  }
  if {$depth == 0 || [$inst findITerm CLK] ne "NULL"} {
    return {}
  }
  foreach input [$inst getITerms] {
    if {![$input isOutputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
      lappend found {*}[fanin_register $input $pattern [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $found]
}
foreach inst [$block getInsts] {
  if {![regexp {\.dump_fk\[\d+\]} [plain [$inst getName]]]} {
    continue
  }
  set sources [fanin_register [$inst findITerm D] {\.u_lane\.fk_next\[\d+\]} 4]
  if {[llength $sources] != 1} {
    error "[plain [$inst getName]]: [llength $sources] fk_next registers in reach of its data input"
  }
  regexp {^(.*\.u_lane)\.fk_next\[(\d+)\]} [plain [[lindex $sources 0] getName]] -> lane bit
  dict set lanes $lane dump_fk $bit [dict get $latencies [plain [$inst getName]]]
}
puts $channel ""
puts $channel "lane clock arrival differences (ns), insertion delay of the first register less that of the second, by bit"
puts $channel [format "  %-36s %-18s %5s %7s %7s %8s" lane pair bits min max "max |d|"]
foreach lane [lsort [dict keys $lanes]] {
  foreach {first second} {pk code_4 fk_next dump_fk} {
    if {![dict exists $lanes $lane $first] || ![dict exists $lanes $lane $second]} {
      error "$lane: no $first or no $second registers"
    }
    set differences {}
    dict for {bit value} [dict get $lanes $lane $first] {
      if {[dict exists $lanes $lane $second $bit]} {
        lappend differences [expr {$value - [dict get $lanes $lane $second $bit]}]
      }
    }
    if {[llength $differences] == 0} {
      error "$lane: no bit of $first has a $second register"
    }
    set low [tcl::mathfunc::min {*}$differences]
    set high [tcl::mathfunc::max {*}$differences]
    puts $channel [format "  %-36s %-18s %5d %7.3f %7.3f %8.3f" $lane "$first - $second" [llength $differences] \
      $low $high [expr {max(abs($low), abs($high))}]]
  }
}
close $channel
puts "clock report written to $::env(CLOCK_OUT)"
