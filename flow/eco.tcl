source flow/settings.tcl
set_thread_count 12
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "5_route"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "5_3_eco"}]
set hold_pass [expr {[info exists ::env(ECO_PASS)] && $::env(ECO_PASS) in {hold last}}]
set last_pass [expr {[info exists ::env(ECO_PASS)] && $::env(ECO_PASS) eq "last"}]

# One scene for each mode at the slow and fast corners, so that a repair made for one mode is timed
# in the others. The typical scene serves the clock slew.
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

# parasitics of the detailed routes, extracted by flow/extract.tcl
# The slow corner takes maximum RC and the fast corner minimum RC, as 1.12 and 0.88 times the
# extracted capacitance.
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

# Defining the scenes leaves every port's load at zero, so the outputs were timed without their
# board loads (run M: fe_l1_gain[2] read 1.25 ns of slack here against -0.049 ns at sign-off, and
# no round repaired it). A load goes to the mode of the command scene, so the loads are set again
# in each mode that has them. Scan shift, at 50 ns, keeps none here.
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

# nets that take the loads of a removed clock delay cell, routed again at the end
set bypassed_nets [dict create]

# nets that have no route at the start are not counted as estimated
set unrouted [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] eq "NULL"} {
    dict set unrouted [$net getName] 1
  }
}

# Cells that stand before the edits keep their place. New, resized and moved cells are legalized
# around them, and the global routes of their nets are brought up to date before the next repair
# reads them.
# The global routes are restored from the detailed router's guides, so that unchanged nets keep
# them. The incremental global route drops the detailed routes of the nets that it routes again.
remove_fillers
source flow/global_route.tcl
global_route -start_incremental
check_placement
set block [ord::get_db_block]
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
proc legalize_changes {} {
  # The repairs legalize on their own and moved about 2,600 untouched cells, every one of whose
  # nets then had to be routed again. Such cells go back to their place first, and only new and
  # resized cells are placed around them.
  set restored 0
  foreach inst [changed_cells] {
    set name [$inst getName]
    if {[dict exists $::before $name] && [lindex [dict get $::before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      lassign [dict get $::before $name] master location orient
      $inst setOrient $orient
      $inst setLocation {*}$location
      incr restored
    }
  }
  puts "untouched cells put back: $restored"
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
}
proc route_changes {} {
  legalize_changes
  global_route -start_incremental
}

# worst hold slack of each endpoint near the margin, with the nets on its path that the session
# routes again and so times on estimates, counted in the data path and in the two clock paths
proc estimated {net} {
  return [expr {$net ne "NULL" && $net ne "" && [$net getWire] eq "NULL" && ![dict exists $::unrouted [$net getName]]}]
}
proc estimated_clock_nets {pin} {
  set count 0
  if {[string first / [get_full_name $pin]] < 0} {
    return 0
  }
  set clock [[[sta::sta_to_db_pin $pin] getInst] findITerm CLK]
  if {$clock eq "NULL" || $clock eq ""} {
    return 0
  }
  set net [$clock getNet]
  while {$net ne "NULL" && $net ne ""} {
    if {[estimated $net]} {
      incr count
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq "" || [string match PAD* [[[$driver getInst] getMaster] getType]]} {
      break
    }
    set input [tree_input [$driver getInst]]
    if {$input eq "NULL" || $input eq ""} {
      break
    }
    set net [$input getNet]
  }
  return $count
}
proc hold_slacks {limit} {
  set slacks [dict create]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $limit] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {[dict exists $slacks $endpoint] && [lindex [dict get $slacks $endpoint] 0] <= $slack} {
      continue
    }
    set data 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[string first / [get_full_name $pin]] < 0 || [get_property $pin direction] ne "output"} {
        continue
      }
      if {[estimated [[sta::sta_to_db_pin $pin] getNet]]} {
        incr data
      }
    }
    set clock [expr {[estimated_clock_nets [get_property $path_end startpoint]]
      + [estimated_clock_nets [get_property $path_end endpoint]]}]
    dict set slacks $endpoint [list $slack $data $clock]
  }
  return $slacks
}
proc write_hold_slacks {slacks file_name} {
  set file [open $file_name w]
  dict for {endpoint figures} $slacks {
    puts $file "$endpoint [join $figures]"
  }
  close $file
}

# In a name read from a report, brackets of an instance name need escapes and those of a macro pin
# index a bus.
proc find_pin {name} {
  set slash [string last / $name]
  set inst [string range $name 0 [expr {$slash - 1}]]
  return [get_pins -quiet [string map {[ \\[ ] \\]} $inst][string range $name $slash end]]
}

# hold slack that a clock or delay edit keeps
set hold_margin 0.05

# balance delay ahead of the launching registers of failing setup paths
# A delay cell in the tree ahead of a launching register (the one at the top of the free registers'
# tree, or a balance cell of an older tree) is made faster where the setup total improves and hold
# keeps its margin in every mode, and is put back otherwise.
proc branch_outputs {net} {
  # output pins of the registers that a tree net clocks, through buffers, delay cells and gates
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dly|slgcp|mux|inv)} $master]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && $output ne "" && [$output getNet] ne "NULL"} {
        lappend pins {*}[branch_outputs [$output getNet]]
      }
    } elseif {[$inst findITerm CLK] ne "NULL"} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set pin [find_pin [$inst getName]/[[$output getMTerm] getName]]
          if {$pin ne ""} {
            lappend pins $pin
          }
        }
      }
    }
  }
  return $pins
}
proc worst_hold {pins} {
  set worst 1.0
  foreach pin $pins {
    set worst [expr {min($worst, [get_property $pin slack_min])}]
  }
  return $worst
}
proc trim_launch_delay {} {
  set faster_delay [dict create sg13g2_dlygate4sd3_1 {sg13g2_dlygate4sd1_1 sg13g2_buf_2} \
    sg13g2_dlygate4sd1_1 {sg13g2_buf_2}]
  set tried [dict create]
  set trimmed 0
  set bypassed 0
  # the path ends go stale once a cell changes, so their launching registers are taken first
  set launching [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
    dict set launching [[sta::sta_to_db_inst [get_cells -of_objects [get_property $path_end startpoint]]] getName] 1
  }
  foreach name [dict keys $launching] {
    set clock_pin [[[ord::get_db_block] findInst $name] findITerm CLK]
    if {$clock_pin eq "NULL"} {
      continue
    }
    set net [$clock_pin getNet]
    while {$net ne "NULL" && $net ne ""} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || $driver eq "" || [string match PAD* [[[$driver getInst] getMaster] getType]]} {
        break
      }
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      set input [tree_input $cell]
      if {$input eq "NULL" || $input eq ""} {
        break
      }
      set input_net [$input getNet]
      # The cell ahead of the free registers' own tree sets the time that every gate of the tree is
      # reached against, so it is left alone (made faster in a trial, it moved all free registers
      # 0.2 ns earlier and the total slack of all modes fell from -6.8 to -26 ns).
      set tree_top 0
      if {[string match clkdly_* [$cell getName]]} {
        foreach load [[[$cell findITerm X] getNet] getITerms] {
          if {[string match clkbuf_regs_* [[$load getInst] getName]]} {
            set tree_top 1
          }
        }
      }
      if {[string match clkdly_* [$cell getName]] && ![dict exists $tried [$cell getName]] && !$tree_top
          && ([dict exists $faster_delay $master] || $master eq "sg13g2_buf_2")} {
        dict set tried [$cell getName] 1
        set output_net [[$cell findITerm X] getNet]
        set launched [branch_outputs $output_net]
        set setup_before [sta::total_negative_slack_cmd max]
        set hold_before [worst_hold $launched]
        set options [expr {[dict exists $faster_delay $master] ? [dict get $faster_delay $master] : {}}]
        foreach option $options {
          $cell swapMaster [[ord::get_db] findMaster $option]
          if {[sta::total_negative_slack_cmd max] > $setup_before
              && [worst_hold $launched] >= min($hold_before, $::hold_margin)} {
            puts "[$cell getName]: $master to $option"
            incr trimmed
            set master $option
            set setup_before [sta::total_negative_slack_cmd max]
          } else {
            $cell swapMaster [[ord::get_db] findMaster $master]
            break
          }
        }
        # A buffer left as the fastest step is taken out: its loads move to its input net, which
        # stays within the fanout limit, and the cell and its own net are removed. A chain of three
        # such buffers put a lane's index registers 0.35 ns after the registers that they feed (run
        # M), and sizing on estimates did not make up the 0.14 ns that the path then missed by.
        if {$master eq "sg13g2_buf_2"} {
          set loads {}
          foreach iterm [$output_net getITerms] {
            if {![$iterm isOutputSignal]} {
              lappend loads $iterm
            }
          }
          set fanout 0
          foreach iterm [$input_net getITerms] {
            if {![$iterm isOutputSignal]} {
              incr fanout
            }
          }
          if {[llength $loads] > 0 && $fanout - 1 + [llength $loads] <= 8} {
            foreach iterm $loads {
              $iterm disconnect
              $iterm connect $input_net
            }
            if {[sta::total_negative_slack_cmd max] > $setup_before
                && [worst_hold $launched] >= min($hold_before, $::hold_margin)} {
              puts "[$cell getName]: taken out"
              incr bypassed
              dict set ::bypassed_nets [$input_net getName] 1
              odb::dbInst_destroy $cell
              odb::dbNet_destroy $output_net
            } else {
              foreach iterm $loads {
                $iterm disconnect
                $iterm connect $output_net
              }
            }
          }
        }
      }
      set net $input_net
    }
  }
  puts "delay cells made faster ahead of launching registers: $trimmed, taken out: $bypassed"
  report_state "launch clock delay"
  route_changes
}

# late launches moved to an earlier tree net
# The tree has no balance delay ahead of its leaves, so the cell that trim_launch_delay makes faster
# is rarely there. A register that launches a failing setup path moves instead to an earlier net
# below the same clock gate (or the same free tree), a leaf within 120 um or a net above the leaves
# within 300 um, with room under the fanout limit, or else its leaf buffer is sized up, in each case
# only where the setup total improves and hold keeps its margin in every mode. In a lane, the run
# register and the code_4 registers that it launches into hang on one leaf (run AF, third round:
# -0.54 ns with no skew between them), and the nets above that leaf are 0.15 to 0.5 ns earlier.
proc clock_domain {net} {
  # the clock gate or clock source above a tree net
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dly)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}
proc advance_launch {} {
  set block [ord::get_db_block]
  set units_um [$block getDbUnitsPerMicron]
  set leaf_reach [expr {120 * $units_um}]
  set upper_reach [expr {300 * $units_um}]
  set larger [dict create sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16]

  # tree nets driven by buffers, by clock domain
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq "" || ![regexp {^sg13g2_buf} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    dict lappend leaves [clock_domain $net] $net
  }

  set moved 0
  set sized 0
  # again on the paths that the moves leave failing, since a launch that is met exposes the next bit
  for {set sweep 0} {$sweep < 3} {incr sweep} {
    set launching [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
      dict set launching [[sta::sta_to_db_inst [get_cells -of_objects [get_property $path_end startpoint]]] getName] 1
    }
    foreach name [dict keys $launching] {
      set register [$block findInst $name]
      set clock_pin [$register findITerm CLK]
      if {$clock_pin eq "NULL"} {
        continue
      }
      set home [$clock_pin getNet]
      set home_driver [[$home getFirstOutput] getInst]
      set domain [clock_domain $home]
      if {![dict exists $leaves $domain]} {
        continue
      }
      set launched {}
      foreach output [$register getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set pin [get_pins -quiet $name/[[$output getMTerm] getName]]
          if {$pin ne ""} {
            lappend launched $pin
          }
        }
      }
      set clock_name [get_pins -quiet $name/CLK]
      set arrival [get_property $clock_name arrival_max_rise]
      lassign [$register getLocation] x y
      set candidates {}
      foreach net [dict get $leaves $domain] {
        if {$net eq $home || [llength [$net getITerms]] > 8} {
          continue
        }
        set driver [[$net getFirstOutput] getInst]
        lassign [$driver getLocation] leaf_x leaf_y
        set upper 1
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            set upper 0
          }
        }
        if {abs($x - $leaf_x) + abs($y - $leaf_y) > ($upper ? $upper_reach : $leaf_reach)} {
          continue
        }
        set leaf_arrival [get_property [get_pins -quiet [$driver getName]/X] arrival_max_rise]
        if {$leaf_arrival < $arrival - 0.05} {
          lappend candidates [list $leaf_arrival $net]
        }
      }
      set setup_before [sta::total_negative_slack_cmd max]
      set hold_before [worst_hold $launched]
      set done 0
      foreach candidate [lrange [lsort -real -decreasing -index 0 $candidates] 0 2] {
        set net [lindex $candidate 1]
        $clock_pin disconnect
        $clock_pin connect $net
        if {[sta::total_negative_slack_cmd max] > $setup_before
            && [worst_hold $launched] >= min($hold_before, $::hold_margin)} {
          puts "$name: clock from [$home getName] to [$net getName]"
          dict set ::bypassed_nets [$home getName] 1
          dict set ::bypassed_nets [$net getName] 1
          incr moved
          set done 1
          break
        }
        $clock_pin disconnect
        $clock_pin connect $home
      }
      if {$done || ![dict exists $larger [[$home_driver getMaster] getName]]} {
        continue
      }
      set master [[$home_driver getMaster] getName]
      $home_driver swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
      if {[sta::total_negative_slack_cmd max] > $setup_before
          && [worst_hold $launched] >= min($hold_before, $::hold_margin)} {
        puts "[$home_driver getName]: $master to [dict get $larger $master] for $name"
        incr sized
      } else {
        $home_driver swapMaster [[ord::get_db] findMaster $master]
      }
    }
  }

  # A leaf that a move leaves without loads goes, with any buffer above it that it leaves idle, and
  # the net above is routed again. Run AM kept one such fe_clk leaf, whose net then had no wire.
  set removed 0
  foreach name [dict keys $::bypassed_nets] {
    set net [[ord::get_db_block] findNet $name]
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0
           && [[lindex [$net getITerms] 0] isOutputSignal]} {
      set driver [[lindex [$net getITerms] 0] getInst]
      if {![string match sg13g2_buf* [[$driver getMaster] getName]]} {
        break
      }
      set above [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      dict set ::bypassed_nets [$above getName] 1
      incr removed
      set net $above
    }
  }
  puts "late launches moved to an earlier tree net: $moved, leaf buffers sized up: $sized, idle clock buffers removed: $removed"
  report_state "launch leaves"
  route_changes
}

# clock, electrical and setup edits of the two rounds
# The hold pass leaves them out. Its clock nets stay as the second round routed them, so that its
# own estimates touch only the data paths that it buffers.
if {!$hold_pass} {
  # cells in the blocked space
  set core [$block getCoreArea]
  set site_dbu [ord::microns_to_dbu $site_width]
  set edge_dbu [ord::microns_to_dbu 10.0]

  # A cell that must stand inside the blocked space is fixed on its row, in a hole of one row in the
  # blockage, since the placement check takes a site under a blockage for no row at all.
  proc blocked {x y} {
    foreach blockage [[ord::get_db_block] getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] <= $x && [$box xMax] > $x && [$box yMin] <= $y && [$box yMax] > $y} {
        return 1
      }
    }
    return 0
  }
  proc fix_in_hole {inst x y} {
    set block [ord::get_db_block]
    set site_dbu $::site_dbu
    # the nearest row, since the macro halos next to the blocked space have none
    set row ""
    set distance 0
    foreach candidate [$block getRows] {
      set row_box [$candidate getBBox]
      if {[$row_box xMin] > $x || [$row_box xMax] <= $x} {
        continue
      }
      set gap [expr {max(0, max([$row_box yMin] - $y, $y - [$row_box yMax] + 1))}]
      if {$row eq "" || $gap < $distance} {
        set row $candidate
        set distance $gap
      }
    }
    if {$row eq ""} {
      error "no row at $x $y for [$inst getName]"
    }
    set row_box [$row getBBox]
    set y [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
    if {![blocked $x $y]} {
      # outside the blocked space the cell is legalized with the others
      $inst setLocation $x [$row_box yMin]
      return 0
    }
    set width [[$inst getMaster] getWidth]
    set site_x [expr {[$row_box xMin] + (($x - $width / 2 - [$row_box xMin]) / $site_dbu) * $site_dbu}]

    set hole_x0 [expr {$site_x - $site_dbu}]
    set hole_x1 [expr {$site_x + $width + $site_dbu}]
    set hole_y0 [$row_box yMin]
    set hole_y1 [$row_box yMax]
    foreach blockage [$block getBlockages] {
      set blocked [$blockage getBBox]
      lassign [list [$blocked xMin] [$blocked yMin] [$blocked xMax] [$blocked yMax]] x0 y0 x1 y1
      if {$x0 >= $hole_x1 || $x1 <= $hole_x0 || $y0 >= $hole_y1 || $y1 <= $hole_y0} {
        continue
      }
      # the pieces left round the hole stay inside the old blockage, so that holes cut before stay open
      odb::dbBlockage_destroy $blockage
      set inner_x0 [expr {max($x0, $hole_x0)}]
      set inner_x1 [expr {min($x1, $hole_x1)}]
      foreach piece [list [list $x0 $y0 $inner_x0 $y1] [list $inner_x1 $y0 $x1 $y1] \
          [list $inner_x0 $y0 $inner_x1 [expr {min($y1, $hole_y0)}]] \
          [list $inner_x0 [expr {max($y0, $hole_y1)}] $inner_x1 $y1]] {
        lassign $piece piece_x0 piece_y0 piece_x1 piece_y1
        if {$piece_x1 > $piece_x0 && $piece_y1 > $piece_y0} {
          odb::dbBlockage_create $block $piece_x0 $piece_y0 $piece_x1 $piece_y1
        }
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $site_x [$row_box yMin]
    $inst setPlacementStatus FIRM
    return 1
  }

  # Clock slew is judged on the routed clock nets alone. The nets that the ECO makes are timed on
  # estimates, which read up to twice the slew that sign-off then measured (0.33 ns estimated at a
  # root buffer's input that met 150 ps), and repairing them strung up to eight buffers into a
  # branch, which put the fe_clk registers 2.2 ns after the core_clk mean in scan shift. The nets
  # behind the pad buffers below keep their routes but lose the driver that their parasitics name,
  # so they are left out too.
  set routed_clock_nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      dict set routed_clock_nets [$net getName] 1
    }
  }

  # clock pad drivers
  # The fe_clk and spi_sclk pads face the blocked space under the outer context macros, so placement
  # legalized their clock muxes 280 to 380 um away, and the pad cell drove that wire with a 0.5 ns
  # edge. A strong buffer next to each pad takes the wire instead. The clock tree behind the mux
  # stays as built.
  foreach pad {u_pad_fe_clk.u_cell u_pad_spi_sclk.u_cell} {
    set inst [$block findInst $pad]
    set box [$inst getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $edge_dbu), [$core xMax] - $edge_dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $edge_dbu), [$core yMax] - $edge_dbu)}]
    set name [string map {u_pad_ "" .u_cell ""} $pad]_pad_buffer
    set net [[$inst findITerm p2c] getNet]
    # a second round finds the buffer in place
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[string match ${name}* [[$iterm getInst] getName]]} {
        set buffered 1
      }
    }
    if {$buffered} {
      puts "$pad already drives its buffer"
      continue
    }
    dict unset routed_clock_nets [$net getName]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name
    # the buffer takes a number after its name, and is now the pad's only load
    set buffer ""
    foreach iterm [[[$inst findITerm p2c] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        set buffer [$iterm getInst]
      }
    }
    [[$buffer findITerm X] getNet] setSigType CLOCK
    if {![fix_in_hole $buffer $x $y]} {
      error "no blocked space next to $pad"
    }
    puts "[$buffer getName] next to $pad"
  }
  check_placement

  # clock pins with slow edges
  # Some leaf nets of the built tree spread over several hundred microns, round the context macros,
  # and their edges exceed 150 ps at the typical corner. The slow pins of a net are grouped by
  # distance, and each group gets a buffer at its centre. A slow pin alone gets a repeater halfway
  # back to its driver instead, and a net driven by a repeater gets nothing more, because on the
  # fe_clk trunk every further buffer delays the whole domain and with it the gain outputs.
  # The net from a clock pad's buffer to its clock mux gets nothing either. Its mux input came out
  # just over the limit in some rounds, and the repeater put there added 0.14 ns to every fe_clk
  # register (run U: fe_l1_gain[0] at -0.098 ns).
  # A net that has taken a buffer is not judged again, since its extracted parasitics no longer match
  # its loads. Judged again, it took a second repeater halfway to the first, and four of them came to
  # stand in a row ahead of one front-end input register.
  set clock_slew_limit 0.14
  set clock_buffer sg13g2_buf_8
  set group_distance 150.0
  proc pin_location {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  proc typical_slew {pin} {
    sta::redirect_string_begin
    report_slews -scenes func_typ -digits 4 $pin
    set text [sta::redirect_string_end]
    set worst 0.0
    foreach {match value} [regexp -all -inline {:([0-9.]+)} $text] {
      set worst [expr {max($worst, $value)}]
    }
    return $worst
  }
  proc slow_clock_pins {limit} {
    set slow {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "CLOCK" || ![dict exists $::routed_clock_nets [$net getName]]} {
        continue
      }
      # a pad's own edge is not mended by buffers behind it
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && $driver ne "" && ([string match PAD* [[[$driver getInst] getMaster] getType]]
          || [string match *_pad_buffer* [[$driver getInst] getName]])} {
        continue
      }
      foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
        if {[$master getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER COVER}
            || [$master getName] in {sg13g2_antennanp bondpad_70x70}} {
          continue
        }
        if {[typical_slew $pin] > $limit} {
          lappend slow $pin
        }
      }
    }
    return $slow
  }
  set clock_strong_buffer sg13g2_buf_16
  set clock_wire_slew 0.05
  set clock_buffer_count 0
  set clock_upsized 0
  set clock_early_left 0
  for {set round 0} {$round < 8} {incr round} {
    set slow [slow_clock_pins $clock_slew_limit]
    puts "clock pins over $clock_slew_limit ns at the typical corner: [llength $slow]"
    if {[llength $slow] == 0} {
      break
    }
    set by_net [dict create]
    foreach pin $slow {
      dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
    }
    dict for {net_name pins} $by_net {
      set net [get_nets $net_name]
      set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
      lassign [pin_location $driver] driver_x driver_y
      set groups {}
      foreach pin $pins {
        lassign [pin_location $pin] x y
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
          lassign [lindex $groups $index] group_x group_y members
          if {abs($x - $group_x) + abs($y - $group_y) < $group_distance} {
            set count [llength $members]
            lappend members $pin
            set group_x [expr {($group_x * $count + $x) / ($count + 1)}]
            set group_y [expr {($group_y * $count + $y) / ($count + 1)}]
            lset groups $index [list $group_x $group_y $members]
            set placed 1
            break
          }
        }
        if {!$placed} {
          lappend groups [list $x $y [list $pin]]
        }
      }
      # A tree buffer below the strongest size is sized up first, which adds no stage to the branch,
      # but only where its own edge makes most of the slow one. Where the wire makes it, a stronger
      # driver mends little, and the resizer's estimate of the net then read the pin as mended (a
      # register 650 um from its leaf stayed at 163 ps).
      set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set wire_slew 0.0
      foreach pin $pins {
        set wire_slew [expr {max($wire_slew, [typical_slew $pin] - [typical_slew $driver])}]
      }
      # A net that reaches a clock gate or a macro early is only sized, since a buffer on it would
      # delay the whole subtree behind the gate.
      set early 0
      foreach pin $pins {
        if {[regexp {^(sg13g2_slgcp|RM_)} [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]} {
          set early 1
        }
      }
      set tree_driver [regexp {^(clkbuf|clksplit|clkdly|clock_repeater|clock_slew)_} [$driver_inst getName]]
      if {$tree_driver && [string match sg13g2_buf* [[$driver_inst getMaster] getName]]
          && [[$driver_inst getMaster] getName] ne $clock_strong_buffer && ($early || $wire_slew < $clock_wire_slew)} {
        $driver_inst swapMaster [[ord::get_db] findMaster $clock_strong_buffer]
        incr clock_upsized
        continue
      }
      if {$early} {
        incr clock_early_left
        continue
      }
      if {[string match clock_repeater_* [get_full_name [get_cells -of_objects $driver]]]} {
        continue
      }
      foreach group $groups {
        lassign $group x y members
        set kind clock_slew
        if {[llength $members] == 1} {
          set x [expr {($x + $driver_x) / 2}]
          set y [expr {($y + $driver_y) / 2}]
          set kind clock_repeater
        }
        insert_buffer -buffer_cell $clock_buffer -load_pins $members -location [list $x $y] \
          -buffer_name ${kind}_$clock_buffer_count -net_name ${kind}_net_$clock_buffer_count
        dict unset routed_clock_nets [[sta::sta_to_db_net $net] getName]
        set new_net [sta::sta_to_db_net [get_nets -of_objects [lindex $members 0]]]
        $new_net setSigType CLOCK
        # A buffer whose place falls in the blocked space is left to legalization, which moves it
        # to the nearest free site. Fixed in a hole of the blockage, as the pad drivers are, one
        # failed the placement check of run T's second round.
        incr clock_buffer_count
      }
    }
  }
  puts "clock slew buffers: $clock_buffer_count, tree buffers sized up: $clock_upsized, early nets left at the strongest driver: $clock_early_left"
  foreach pin [slow_clock_pins $clock_slew_limit] {
    puts "  still slow: [get_full_name $pin] [typical_slew $pin] ns"
  }

  report_state "routed, with the clock edits"

  # front-end output registers
  # A gain register drives its 10 pF pad through at most one inverter, within the 7.78 ns that the
  # output delay leaves, and its output also carried the scan chain and the gain read-back (up to
  # 122 fF). Those other loads go behind a small buffer beside the register.
  set isolated 0
  foreach pad [$block getInsts] {
    if {[[$pad getMaster] getName] ne "sg13g2_IOPadOut30mA"} {
      continue
    }
    set pad_path [list $pad]
    set driver [[[$pad findITerm c2p] getNet] getFirstOutput]
    while {$driver ne "NULL" && $driver ne "" && [[$driver getInst] findITerm CLK] eq "NULL"} {
      lappend pad_path [$driver getInst]
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL" || $driver eq ""} {
      error "no register behind [$pad getName]"
    }
    set register [$driver getInst]
    set others {}
    foreach iterm [[$driver getNet] getITerms] {
      if {[$iterm isOutputSignal] || [lsearch -exact $pad_path [$iterm getInst]] >= 0
          || [string match fe_output_isolation_* [[$iterm getInst] getName]]} {
        continue
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      lappend others $pin
    }
    if {[llength $others] == 0} {
      continue
    }
    lassign [$register getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $others \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name fe_output_isolation_$isolated
    incr isolated
  }
  puts "front-end output registers with their other loads behind a buffer: $isolated"
  report_state "front-end output registers"

  # port A read registers of the sample buffers in bist
  # In bist the port A registers take core_clk through the buffer's clock mux, behind a short tree
  # of their own, and are clocked about 1.8 ns before the collar that reads them and the reset
  # synchronizer that releases them. Delay cells at the root of that tree move their clock by the
  # recovery miss, which also clears the hold miss into the collar. The registers have no other
  # transfer on this clock. The scan input of one of them, fed from a lockup latch, missed setup in
  # bist by 0.045 ns after the recovery was met (run M's third round), and a buffer there takes the
  # rest, since a delay cell would be ten times the miss.
  set delay_cell sg13g2_dlygate4sd3_1
  set setup_cell sg13g2_buf_2
  proc worst_slack {pins} {
    set worst 1e9
    foreach pin $pins {
      set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
    return $worst
  }
  foreach band $bands {
    set regs [get_cells -quiet "$band.u_buffer.a_dout*"]
    if {[llength $regs] == 0} {
      error "no port A read registers in $band"
    }
    set reset_pins [get_pins -of_objects $regs -filter "name == RESET_B"]
    set data_pins [get_pins -of_objects $regs -filter "name == D || name == SCD"]
    for {set round 0} {$round < 4} {incr round} {
      set slack [worst_slack $reset_pins]
      set setup [worst_slack $data_pins]
      puts "$band port A registers: recovery slack $slack ns, setup slack $setup ns"
      if {$slack >= 0.1 && $setup >= 0.05} {
        break
      }
      set cell [expr {$slack < 0.1 ? $delay_cell : $setup_cell}]
      set root [get_nets "$band.u_buffer.a_clk_regs"]
      set loads [get_pins -of_objects $root -filter "direction == input"]
      insert_buffer -buffer_cell $cell -load_pins $loads -location [pin_location [lindex $loads 0]] \
        -buffer_name ${band}_a_clk_delay_$round
      [sta::sta_to_db_net [get_nets -of_objects [lindex $loads 0]]] setSigType CLOCK
    }
  }

  report_state "port A clock delay"
  route_changes

  # slew and capacitance
  # The resizer's buffering rebuilds a net's tree from its global route, and on the routed database
  # that fails on some nets (RSZ-0074, a route that reaches one pin of two). The nets over their
  # limits run round a context macro, so each gets a strong buffer beside its driver, and one
  # halfway to its loads when that is not enough. Pad nets keep their board loads.
  set electrical_buffer sg13g2_buf_8

  # Nets that the ECO routes again are timed on estimates here, and came out up to 7% over them once
  # extracted. The limits of the standard cells are therefore checked with a margin of 10%.
  set capacitance_limits [dict create]
  set file [open [lindex [dict get $corner_libs slow] 0]]
  set cell_name ""
  while {[gets $file line] >= 0} {
    regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell_name
    if {[regexp {^\s*max_capacitance\s*:\s*([0-9.]+)} $line -> value]} {
      if {![dict exists $capacitance_limits $cell_name] || [dict get $capacitance_limits $cell_name] > $value} {
        dict set capacitance_limits $cell_name $value
      }
    }
  }
  close $file
  set margin_cells [dict create]
  foreach inst [get_cells *] {
    set cell_name [get_property $inst ref_name]
    if {[dict exists $capacitance_limits $cell_name] && ![dict exists $margin_cells $cell_name]} {
      dict set margin_cells $cell_name 1
      sta::set_cell_capacitance_limit [$inst cell] max [expr {0.90e-12 * [dict get $capacitance_limits $cell_name]}]
    }
  }
  puts "capacitance limits with a 10% margin: [dict size $margin_cells] cell types"
  proc electrical_nets {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set nets [dict create]
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
        continue
      }
      set pin [find_pin $name]
      if {$pin eq ""} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      set db_net [sta::sta_to_db_net $net]
      if {[$db_net getSigType] ne "SIGNAL" || [$db_net isSpecial]} {
        continue
      }
      set on_pad 0
      foreach iterm [$db_net getITerms] {
        if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
          set on_pad 1
        }
      }
      if {!$on_pad} {
        dict set nets [get_full_name $net] 1
      }
    }
    return [dict keys $nets]
  }
  set electrical_count 0
  for {set round 0} {$round < 3} {incr round} {
    set nets [electrical_nets]
    puts "nets over their slew or capacitance limit: [llength $nets]"
    if {[llength $nets] == 0} {
      break
    }
    foreach name $nets {
      set net [get_nets $name]
      set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
      set loads [get_pins -of_objects $net -filter "direction == input"]
      lassign [pin_location $driver] x y
      if {$round > 0} {
        set load_x 0.0
        set load_y 0.0
        foreach load $loads {
          lassign [pin_location $load] pin_x pin_y
          set load_x [expr {$load_x + $pin_x / [llength $loads]}]
          set load_y [expr {$load_y + $pin_y / [llength $loads]}]
        }
        set x [expr {($x + $load_x) / 2}]
        set y [expr {($y + $load_y) / 2}]
      }
      insert_buffer -buffer_cell $electrical_buffer -net $net -location [list $x $y] \
        -buffer_name electrical_$electrical_count
      incr electrical_count
    }
  }
  puts "slew and capacitance buffers: $electrical_count"
  report_state "slew and capacitance"
  route_changes

  # points of the failing setup paths
  proc failing_points {} {
    set points {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.0] {
      # ports end some paths and have no cell to edit
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[string first / [get_full_name $pin]] >= 0} {
          lappend points $pin
        }
      }
    }
    return $points
  }

  # hold delay cells on failing setup paths
  # Hold repair put chains of delay cells (0.7 ns each at the slow corner) on lane and loop filter
  # paths that now miss setup. Each such cell becomes the fastest of a buffer and the shorter delay
  # cells that keeps 50 ps of hold slack through it. A cell is resized in place, since removing it
  # joins two nets, and the incremental global route then fails on the joined net (GRT-0703).
  set candidates [dict create]
  foreach pin [failing_points] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[get_property $pin direction] eq "output" && [string match sg13g2_dlygate* [[$inst getMaster] getName]]
        && [string match hold* [$inst getName]]} {
      dict set candidates [$inst getName] 1
    }
  }
  set db [ord::get_db]
  set faster_count 0
  foreach name [dict keys $candidates] {
    set inst [$block findInst $name]
    set original [$inst getMaster]
    foreach option {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1} {
      if {$option eq [$original getName]} {
        break
      }
      $inst swapMaster [$db findMaster $option]
      if {[get_property [get_pins $name/X] slack_min] >= $hold_margin} {
        incr faster_count
        break
      }
      $inst swapMaster $original
    }
  }
  puts "hold delay cells on failing setup paths: [dict size $candidates], made faster: $faster_count"
  report_state "hold delay cells"
  route_changes

  # weak drivers of long nets on failing paths
  # Some loop filter gates exist only in the smallest size (xnor2, o21ai) and drive 80 to 300 fF
  # round the context macros, with edges over 1 ns. A strong buffer beside such a driver takes the
  # wire, and one halfway to the loads where the wire is still slow after it.
  set drive_buffer sg13g2_buf_8
  set drive_slew 0.5
  set drive_count 0
  for {set round 0} {$round < 2} {incr round} {
    set nets [dict create]
    foreach pin [failing_points] {
      if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] < $drive_slew} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      set db_net [sta::sta_to_db_net $net]
      if {[$db_net getSigType] ne "SIGNAL" || [$db_net isSpecial] || [llength [$db_net getBTerms]] > 0} {
        continue
      }
      set on_pad 0
      foreach iterm [$db_net getITerms] {
        if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
          set on_pad 1
        }
      }
      if {!$on_pad} {
        dict set nets [get_full_name $net] [get_full_name $pin]
      }
    }
    puts "weak drivers on failing paths: [dict size $nets]"
    if {[dict size $nets] == 0} {
      break
    }
    dict for {name driver} $nets {
      lassign [pin_location [get_pins $driver]] x y
      if {[string match drive_* $driver] || [string match electrical_* $driver]} {
        set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
        set load_x 0.0
        set load_y 0.0
        foreach load $loads {
          lassign [pin_location $load] pin_x pin_y
          set load_x [expr {$load_x + $pin_x / [llength $loads]}]
          set load_y [expr {$load_y + $pin_y / [llength $loads]}]
        }
        set x [expr {($x + $load_x) / 2}]
        set y [expr {($y + $load_y) / 2}]
      }
      insert_buffer -buffer_cell $drive_buffer -net [get_nets $name] -location [list $x $y] \
        -buffer_name drive_$drive_count
      incr drive_count
    }
    route_changes
  }
  puts "drive buffers: $drive_count"
  report_state "weak drivers"

  trim_launch_delay
  advance_launch
}

# estimates of the last round against its extracted routes
# Endpoints whose worst path runs through nets that the last round routed again are compared, in
# two groups: those with such nets in the data path alone, as the hold buffers of this pass make,
# and those with them in a clock path.
if {$hold_pass} {
  report_state "extracted routes of the last round"
  set extracted [hold_slacks 1.0]
  write_hold_slacks $extracted $out/reports/${eco_out}_hold_extracted.txt
  set file [open $out/reports/${eco_in}_hold_estimate.txt]
  set estimates [split [string trim [read $file]] "\n"]
  close $file
  foreach group {data clock} {
    set deltas {}
    foreach line $estimates {
      regexp {^(.*) (\S+) (\S+) (\S+)$} $line -> endpoint estimate data clock
      if {($group eq "data" && ($data == 0 || $clock > 0)) || ($group eq "clock" && $clock == 0)} {
        continue
      }
      set now [expr {[dict exists $extracted $endpoint] ? [lindex [dict get $extracted $endpoint] 0] : 1.0}]
      lappend deltas [list [expr {$estimate - $now}] $endpoint $estimate $now]
    }
    set deltas [lsort -real -decreasing -index 0 $deltas]
    puts "endpoints with estimated nets in the $group path: [llength $deltas]"
    foreach delta [lrange $deltas 0 9] {
      puts [format "  %+.4f ns  %s  estimated %.4f, extracted %.4f" {*}$delta]
    }
  }
}

# launch clock edits on the extracted routes of the first hold pass
# The first pass met setup on estimates and left one lane endpoint 0.75 ps short once extracted (run
# V). Sizing that path again, with margins of 0 to 30 ps, lost 9 to 18 ps to the estimates of the
# nets that it routed again (runs V2 to V4). The last pass moves such a launch earlier in the tree
# instead, by a faster delay cell, an earlier leaf or a larger leaf buffer.
if {$last_pass} {
  trim_launch_delay
  advance_launch
}

# setup by sizing and pin swaps, since buffering meets the same failure
# The margin covers the rerouted nets, whose extracted delay came out up to 0.12 ns over the
# estimate. The hold passes size only for misses on their extracted routes.
repair_timing -setup -setup_margin [expr {$hold_pass ? 0.0 : 0.15}] -repair_tns 100 -sequence "sizeup,swap"
report_state "setup"
route_changes

# hold
# The rounds time the nets that they route again on estimates. Behind a clock net that the second
# round had buffered, the extracted hold slack came out up to 0.15 ns below the estimate, beyond
# what a margin buys back at a fair cost (0.1 ns took 561 buffers). The hold pass therefore repairs
# what misses on the extracted routes of the second round, where its buffers change data paths
# alone. Those paths, and the other loads of a buffered net, came out up to 30 ps below the
# estimate, while the pass agreed with sign-off within 3 ps elsewhere, so 0.05 ns keeps 0.02 ns
# above that loss.
repair_timing -hold -hold_margin 0.05
report_state "hold"

# diodes at the macro pins of nets that the repairs split
source flow/eco_diodes.tcl
mend_macro_diodes
foreach name $diode_nets {
  dict set bypassed_nets $name 1
}
legalize_changes
check_placement -verbose
set changed [changed_cells]
puts "new, resized or moved cells: [llength $changed]"

# the wires of every net on a changed cell are routed again
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
foreach name [dict keys $bypassed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
set wired 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
puts "nets routed again: $rerouted, nets with detailed routes kept: $wired"
write_hold_slacks [hold_slacks 0.5] $out/reports/${eco_out}_hold_estimate.txt
write_db $out/${eco_out}_placed.odb

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $out/reports/${eco_out}_drc.rpt -drc_report_iter_step 4 \
  -droute_end_iter 64 -save_guide_updates -verbose 1
write_db $out/${eco_out}_droute.odb
