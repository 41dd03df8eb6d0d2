source flow/settings.tcl
set_thread_count $threads

# The tree builder clocks a sink ahead by the max_clock_tree_path that its Liberty gives. Run-time
# copies of the SRAM views carry the planned advance on every clock pin, so each macro gets its own
# branch, about 0.8 ns ahead of the registers that drive it. Later stages read the kit's own views.
set sram_clock_advance 0.8
file mkdir $out/cts_lib
set advance_views {}
foreach corner $corner_names {
  set libs {}
  foreach lib [dict get $corner_libs $corner] {
    if {![string match */sg13g2_sram/* $lib]} {
      lappend libs $lib
      continue
    }
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set group "\n    timing () {\n      timing_type : max_clock_tree_path ;\n      timing_sense : positive_unate ;\n"
    append group "      cell_rise (scalar) { values (\"$sram_clock_advance\") ; }\n"
    append group "      cell_fall (scalar) { values (\"$sram_clock_advance\") ; }\n    }\n"
    set count [regsub -all {(pin\s*\(\s*[AB]_(BIST_)?CLK\s*\)\s*\{)} $text "\\1$group" text]
    if {$count == 0} {
      error "no clock pin found in $lib"
    }
    set copy $out/cts_lib/[file tail $lib]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    lappend libs $copy
  }
  dict set advance_views $corner $libs
}

define_corners {*}$corner_names
foreach corner $corner_names {
  foreach lib [dict get $advance_views $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $out/3_place.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use

set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_tree_buffer sg13g2_buf_8
set clock_leaf_buffer sg13g2_buf_4
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 200

# Leaves of eight at most, since the kit's Liberty limits every pin's fanout to eight. The tree
# keeps the default wire rule: with double spacing on its root nets, global routing dropped the rule
# one net at a time and did not end within an hour.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -repair_clock_nets -apply_ndr none -dont_use_dummy_load \
  -tree_buf $clock_tree_buffer -sink_clustering_buffer $clock_leaf_buffer

source flow/clock_balance.tcl
reassign_unclustered_sinks $clock_cluster_size

# The tree builder sizes the last buffer of each branch from its characterization, sg13g2_buf_16
# whatever -tree_buf says. It drives at most eight leaf buffers, so a smaller cell is enough.
# Leaves that reach macros, clock gates or clock muxes span up to a millimetre, so they keep the
# root buffer.
set branch_master [[ord::get_db] findMaster $clock_tree_buffer]
set far_master [[ord::get_db] findMaster $clock_root_buffer]
set far_leaves 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match clkbuf_*__f_* $name]} {
    $inst swapMaster $branch_master
  } elseif {[string match clkbuf_leaf_* $name]} {
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isOutputSignal] && ([$master isBlock] || [regexp {^sg13g2_(slgcp|mux)} [$master getName]])} {
        $inst swapMaster $far_master
        incr far_leaves
        break
      }
    }
  }
}
puts "$far_leaves leaf buffers kept at $clock_root_buffer"

# Registers at the output pads have little of the period left, so their drivers keep the root
# buffer and its faster edge.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]] && [holds_port_register [[$inst findITerm X] getNet]]} {
    $inst swapMaster $far_master
    puts "port leaf [$inst getName] kept at $clock_root_buffer"
  }
}

# The tree builder puts each root buffer at the middle of its sinks, so a clock pad would drive a
# millimetre of wire with a 0.65 ns slew. Every cell on a pad's net moves next to the pad instead.
set core [[ord::get_db_block] getCoreArea]
foreach pad {u_pad_core_clk u_pad_fe_clk u_pad_spi_sclk} {
  set inst [[ord::get_db_block] findInst $pad.u_cell]
  set box [$inst getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 10000), [$core xMax] - 10000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 10000), [$core yMax] - 10000)}]
  foreach iterm [[[$inst findITerm p2c] getNet] getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst} {
      continue
    }
    $load setLocation $x $y
    # behind a clock mux, the roots that it drives come along
    if {[string match *clk_mux* [$load getName]]} {
      foreach root [[[$load getFirstOutput] getNet] getITerms] {
        if {[string match clkbuf_* [[$root getInst] getName]]} {
          [$root getInst] setLocation $x $y
        }
      }
    }
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

set ::delay_index 0

# The tree builder can leave a root net with 16 leaf buffers, over the kit's fanout limit of 8.
split_clock_nets 8 sg13g2_buf_8
detailed_placement
estimate_parasitics -placement

# The clock gates and SRAM clock pins come out of the tree builder on a tree of their own, all at
# about the same time, and the registers behind a gate then come out as much later as the gate's
# subtree adds (0.5 to 1.4 ns). Each gate's clock pin is moved instead to the tree net that reaches
# it that much ahead of the latest free register, and each SRAM's clock pins to the net 0.8 ns
# ahead of it, so that no delay cell is needed to balance them. The lane gates need about 1.1 ns,
# more than the nets near them give, so the free registers are first made later by one delay cell
# at the top of their own tree.
delay_register_tree u_pad_core_clk.u_cell 1 sg13g2_dlygate4sd1_1
detailed_placement
estimate_parasitics -placement

# Each pass is judged by the total error that the next one measures, and the passes after the one
# that left the gates nearest their targets are undone, since each move also loads the net that it
# goes to. A pass that adds a little error can still let the next one take a better net.
set errors {}
set passes {}
foreach pass {1 2 3 4 5} {
  set extra [expr {$pass < 5 ? 1 : 0}]
  lassign [reach_early u_pad_core_clk.u_cell $sram_clock_advance 600 $extra] error moves
  lappend errors $error
  lappend passes $moves
  detailed_placement
  estimate_parasitics -placement
}
set best 0
foreach index {1 2 3 4} {
  if {[lindex $errors $index] < [lindex $errors $best]} {
    set best $index
  }
}
for {set pass 4} {$pass > $best} {incr pass -1} {
  undo_moves [lindex $passes [expr {$pass - 1}]]
}
detailed_placement
estimate_parasitics -placement
puts "total error before each pass and after the last: [join [lmap error $errors {format %.2f $error}]], passes 1 to $best kept"

# In scan shift the fe_clk and spi_sclk trees hang from the core_clk inputs of their muxes, which
# the tree builder puts on late leaves far from the muxes, so their port registers came 1.5 to 1.8 ns
# after the mean core_clk register. Those inputs, and the falling-edge spi_miso inverter, go to the
# earliest tree net within reach instead.
foreach mux {u_core.u_fe_clk_mux.u_cell u_core.u_spi_clk_mux.u_cell} {
  set pin [[[ord::get_db_block] findInst $mux] findITerm A1]
  puts [format "%s/A1 at %.3f ns, moved to %.3f ns" $mux {*}[earliest_tap u_pad_core_clk.u_cell $pin 600]]
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_inv* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm A]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver ne "NULL" && $driver ne "" && [string match clkbuf_*spi_clk_root* [[$driver getInst] getName]]} {
    puts [format "%s/A at %.3f ns, moved to %.3f ns" [$inst getName] {*}[earliest_tap u_pad_spi_sclk.u_cell $pin 600]]
  }
}
detailed_placement
estimate_parasitics -placement

# pk against code_4 and dump_fk against fk_next in each lane, measured once more after the last
# pass without moving
foreach reach {600 600 0} {
  align_lane_pairs u_pad_core_clk.u_cell $reach
  detailed_placement
  estimate_parasitics -placement
}
puts "tree buffers left without loads removed: [remove_idle_tree_cells]"
detailed_placement
check_placement -verbose
global_connect

report_clock_min_period
report_clock_skew -setup -scenes slow
report_clock_latency -scenes slow
write_db $out/4_1_cts.odb
