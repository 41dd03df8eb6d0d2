source flow/settings.tcl
set_thread_count $threads
read_db $out/3_1_global.odb

set block [ord::get_db_block]
set scan_enable [$block findNet u_core.scan_enable]
if {$scan_enable eq "NULL"} {
  error "no scan enable net u_core.scan_enable"
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc pad_cell {block pad} {
  foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [regexp "^u_pad_${pad}(\\.|\$)" [plain [$inst getName]]]} {
      return $inst
    }
  }
  error "no pad cell for u_pad_$pad"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the clock pad that a flop hangs from in functional mode, and whether it takes the falling edge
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
  error "no clock pad found for [plain [$flop getName]]"
}

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}

# first stages of synchronizers, each followed by its second stage
set sync_paths {}
set file [open $out/synchronizers.txt]
foreach line [split [read $file] \n] {
  if {$line ne ""} {
    lappend sync_paths $line.
  }
}
close $file
set second_stage [dict create]
foreach flop $flops {
  set name [plain [$flop getName]]
  set path ""
  foreach candidate $sync_paths {
    if {[string first $candidate $name] == 0} {
      set path $candidate
    }
  }
  if {$path eq ""} {
    continue
  }
  foreach load [[[$flop findITerm Q] getNet] getITerms] {
    set next [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [string first $path [plain [$next getName]]] == 0} {
      dict set second_stage $flop $next
    }
  }
}
set second_stages [dict values $second_stage]

# serpentine over strips of eight rows, one clock domain after another with core_clk between spi_sclk
# and fe_clk, so that no link joins those two, and synchronizer stages kept in pairs
set domain_order {u_pad_spi_sclk u_pad_core_clk u_pad_fe_clk}
set strip [expr {8 * $row_height * 1000}]
set keyed {}
foreach flop $flops {
  lassign [clock_source $flop] pad falling
  dict set clock_pad $flop $pad
  dict set falling_edge $flop $falling
  if {$flop in $second_stages} {
    continue
  }
  lassign [$flop getLocation] x y
  set row [expr {int(($y - $core_y * 1000) / $strip)}]
  lappend keyed [list [lsearch $domain_order $pad] $row [expr {$row % 2 ? -$x : $x}] $flop]
}
set order {}
foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
  set flop [lindex $item 3]
  lappend order $flop
  if {[dict exists $second_stage $flop]} {
    lappend order [dict get $second_stage $flop]
  }
}

# four chains within one flop of each other, falling-edge flops first, none ending on a
# synchronizer's first stage
set total [llength $order]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
  set falling {}
  set rising {}
  foreach flop $members {
    if {[dict get $falling_edge $flop]} {
      lappend falling $flop
    } else {
      lappend rising $flop
    }
  }
  set members [concat $falling $rising]
  if {[dict exists $second_stage [lindex $members end]]} {
    set index [expr {[llength $members] - 1}]
    while {[dict exists $second_stage [lindex $members $index]]} {
      incr index -1
    }
    set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
  }
  lappend chains $members
}

# stitch from the scan-in pads to gates that hold the scan-out pads low outside shift
set and_cell [[ord::get_db] findMaster sg13g2_and2_1]
set tie_cell [[ord::get_db] findMaster [lindex $tie_high 0]]
set latch_low [[ord::get_db] findMaster sg13g2_dllrq_1]
set latch_high [[ord::get_db] findMaster sg13g2_dlhrq_1]
set report [open $out/reports/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set scan_in [[pad_cell $block test_si_$chain] findITerm p2c]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block scan_in_$chain]
  }
  set previous [$scan_in getNet]
  set launch ""
  set chain_lockups 0
  foreach flop $members {
    # lockup latch on the launching clock wherever the former domain or the edge changes, so that
    # the skew between the branches of the test clock eats no hold margin
    if {$launch ne "" && ([dict get $clock_pad $launch] ne [dict get $clock_pad $flop] ||
        [dict get $falling_edge $launch] != [dict get $falling_edge $flop])} {
      set from_falling [dict get $falling_edge $launch]
      set to_falling [dict get $falling_edge $flop]
      if {!$from_falling && $to_falling} {
        error "chain $chain goes from rising to falling edge at [plain [$flop getName]]"
      }
      set name scan_lockup_${chain}_$chain_lockups
      set launch_clock [[$launch findITerm CLK] getNet]

      # a falling-edge launch into a rising-edge capture takes a latch that is open while the
      # launching clock pin is high, since one that closes at the capture edge would race it
      if {$from_falling == $to_falling} {
        set latch [odb::dbInst_create $block $latch_low $name]
        [$latch findITerm GATE_N] connect $launch_clock
      } else {
        set latch [odb::dbInst_create $block $latch_high $name]
        [$latch findITerm GATE] connect $launch_clock
      }
      set tie [odb::dbInst_create $block $tie_cell scan_tie_${chain}_$chain_lockups]
      set tie_net [odb::dbNet_create $block scan_tie_net_${chain}_$chain_lockups]
      [$tie findITerm [lindex $tie_high 1]] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block scan_lockup_net_${chain}_$chain_lockups]
      [$latch findITerm Q] connect $previous
      lassign [$launch getLocation] x y
      foreach inst [list $latch $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
      incr chain_lockups
    }
    [$flop findITerm SCD] connect $previous
    [$flop findITerm SCE] connect $scan_enable
    set previous [[$flop findITerm Q] getNet]
    set launch $flop
  }
  incr lockups $chain_lockups

  set pad [pad_cell $block test_so_$chain]
  set scan_out [$pad findITerm c2p]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
    odb::dbInst_destroy $tie
  }
  set gate [odb::dbInst_create $block $and_cell scan_out_$chain]
  set gate_net [odb::dbNet_create $block scan_out_net_$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm X] connect $gate_net
  $scan_out connect $gate_net
  lassign [$pad getLocation] x y
  $gate setLocation [expr {round(($core_x + $core_side - 20) * 1000)}] $y
  $gate setPlacementStatus PLACED

  set line "chain $chain: [llength $members] flops, $chain_lockups lockup latches, from [plain [[lindex $members 0] getName]] to [plain [[lindex $members end] getName]]"
  puts $line
  puts $report $line
}
puts "$lockups lockup latches"
puts $report "$lockups lockup latches"
close $report
global_connect

write_db $out/3_2_scan.odb
