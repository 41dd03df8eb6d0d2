source flow/settings.tcl
read_db $out/$::env(FINAL_FROM).odb
set block [ord::get_db_block]

# joints of the pad feeds
# A feed is cut into strips on each side of the ring edge, and the two sets of strips meet off
# line, which leaves notches and necks below 1.64 um on TopMetal1 (TM1.a, TM1.b). Each such joint
# gets a solid bar of 5 um across its strips, on the side that keeps 1.64 um from every shape that
# it does not touch.
set bar_layer TopMetal1
set bar_depth [ord::microns_to_dbu 5.0]
set bar_spacing [ord::microns_to_dbu 1.64]
set strip_width [ord::microns_to_dbu 30.0]
set layer [[ord::get_db_tech] findLayer $bar_layer]
set shapes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend shapes [list $net_name $swire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
# A shape of the same net that the bar does not touch counts as well, since the gap between them
# would be a notch (run L: a TopMetal1 strap 1.02 um beside a bar).
proc clear_of_shapes {net_name rect} {
  lassign $rect x0 y0 x1 y1
  foreach shape $::shapes {
    lassign $shape other swire a0 b0 a1 b1
    set touches [expr {$a0 <= $x1 && $a1 >= $x0 && $b0 <= $y1 && $b1 >= $y0}]
    if {($other ne $net_name || !$touches) && $a0 < $x1 + $::bar_spacing && $a1 > $x0 - $::bar_spacing
        && $b0 < $y1 + $::bar_spacing && $b1 > $y0 - $::bar_spacing} {
      return 0
    }
  }
  return 1
}
set joints [dict create]
foreach low $shapes {
  lassign $low net swire x0 y0 x1 y1
  foreach high $shapes {
    lassign $high other other_swire u0 v0 u1 v1
    if {$other ne $net || $low eq $high} {
      continue
    }
    # strips stacked in y that meet at one edge with offset sides, and the same in x
    if {$v0 == $y1 && $u0 < $x1 && $u1 > $x0 && ($u0 != $x0 || $u1 != $x1)
        && $x1 - $x0 < $strip_width && $u1 - $u0 < $strip_width} {
      dict lappend joints [list $net y $y1] $x0 $x1 $u0 $u1
    }
    if {$u0 == $x1 && $v0 < $y1 && $v1 > $y0 && ($v0 != $y0 || $v1 != $y1)
        && $y1 - $y0 < $strip_width && $v1 - $v0 < $strip_width} {
      dict lappend joints [list $net x $x1] $y0 $y1 $v0 $v1
    }
  }
}
# the strips of one feed lie at most a slot apart, and several feeds can share an edge
set slot_gap [ord::microns_to_dbu 6.0]
set feed_joints {}
set bars 0
dict for {joint edges} $joints {
  set intervals [lsort -integer -index 0 [lmap {start end} $edges {list $start $end}]]
  set spans {}
  foreach interval $intervals {
    lassign $interval start end
    if {[llength $spans] > 0 && $start <= [lindex $spans end 1] + $slot_gap} {
      lset spans end 1 [expr {max([lindex $spans end 1], $end)}]
    } else {
      lappend spans [list $start $end]
    }
  }
  foreach span $spans {
    lappend feed_joints [list {*}$joint {*}$span]
  }
}
foreach feed_joint $feed_joints {
  lassign $feed_joint net axis at from to
  set placed 0
  foreach side {1 -1} {
    set near [expr {$side > 0 ? $at : $at - $bar_depth}]
    set far [expr {$side > 0 ? $at + $bar_depth : $at}]
    set rect [expr {$axis eq "y" ? [list $from $near $to $far] : [list $near $from $far $to]}]
    if {[clear_of_shapes $net $rect]} {
      set swire [lindex [lsearch -inline -index 0 $shapes $net] 1]
      odb::dbSBox_create $swire $layer {*}$rect STRIPE
      puts "feed joint $net at $axis [ord::dbu_to_microns $at] um: bar [lmap value $rect {ord::dbu_to_microns $value}]"
      incr bars
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "feed joint $net at $axis [ord::dbu_to_microns $at] um has no clear side for a bar"
  }
}
puts "feed joints barred: $bars"

# the logic netlist leaves out the cells that have no function, and the one with supply pins keeps
# them all for LVS
write_def $out/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_Filler* sg13g2_Corner bondpad_70x70} $out/6_final.v
write_verilog -include_pwr_gnd $out/6_final_pg.v
write_db $out/6_final.odb
