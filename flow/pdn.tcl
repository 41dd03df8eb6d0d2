source flow/settings.tcl
set_thread_count $threads
read_db $out/2_1_floorplan.odb

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers $ring_layers -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
# Metal5 straps run between the rails. One over a rail would either block its vias up to TopMetal1
# or, joined to it, wall off Metal2 to Metal4 along its whole length.
set strap_spacing [expr {$strap_m5_pitch / 2 - $strap_m5_width}]
set first_strap [expr {7.5 * $row_height}]
add_pdn_stripe -grid core -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch \
  -spacing $strap_spacing -offset $first_strap -extend_to_core_ring

# a second set over each band's lanes, four rows above the first
set lane_shift [expr {4 * $row_height}]
foreach {low high} [list $lane_low $lane_high [expr {$core_side - $lane_high}] [expr {$core_side - $lane_low}]] {
  set offset [expr {$first_strap + $lane_shift + ceil(($low - $first_strap - $lane_shift) / $strap_m5_pitch) * $strap_m5_pitch}]
  set count [expr {int(($high - $offset) / $strap_m5_pitch)}]
  add_pdn_stripe -grid core -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch \
    -spacing $strap_spacing -offset $offset -number_of_straps $count
}

# TopMetal1 at half the TopMetal2 pitch, since its stacks are the rails' only feed, and VDD first
# so that each net's outer straps lie as near the ring as the other net's
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch \
  -offset [expr {$strap_tm1_pitch / 2}] -starts_with POWER -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_tm2_width -pitch $strap_top_pitch \
  -offset [expr {$strap_top_pitch / 2}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# sram supply pins run upright on Metal4 under their own Metal5 straps
define_pdn_grid -name sram -macro -cells $macros -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $macro_m5_width -pitch $macro_m5_pitch \
  -offset [expr {$macro_m5_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# pad feeds
# pdngen ties the ring to the pad ring's rails at a fixed pitch on two sides only, and sign-off feeds a net
# at the pins of its supply pads, so each core supply pad also gets a feed of its own to its ring segment
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set feed_layers {TopMetal1 TopMetal2}
# TopMetal2 keeps the 5 um of TM2.bR, since feeds and straps are wider than 5 um over long runs
set feed_spacing [dict create TopMetal1 [ord::microns_to_dbu 1.64] TopMetal2 [ord::microns_to_dbu 5.0]]
set feed_min_width [dict create TopMetal1 [ord::microns_to_dbu 1.64] TopMetal2 [ord::microns_to_dbu 2.0]]
set feed_strip_width [ord::microns_to_dbu 25.0]

# in pad coordinates a runs along the pad row and d from the bond edge towards the core
proc pad_to_die {inst a0 d0 a1 d1} {
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 { set rect [list [expr {[$box xMin] + $a0}] [expr {[$box yMin] + $d0}] [expr {[$box xMin] + $a1}] [expr {[$box yMin] + $d1}]] }
    MX { set rect [list [expr {[$box xMin] + $a0}] [expr {[$box yMax] - $d1}] [expr {[$box xMin] + $a1}] [expr {[$box yMax] - $d0}]] }
    MXR90 { set rect [list [expr {[$box xMin] + $d0}] [expr {[$box yMin] + $a0}] [expr {[$box xMin] + $d1}] [expr {[$box yMin] + $a1}]] }
    R90 { set rect [list [expr {[$box xMax] - $d1}] [expr {[$box yMin] + $a0}] [expr {[$box xMax] - $d0}] [expr {[$box yMin] + $a1}]] }
    default { error "pad [$inst getName] has orientation [$inst getOrient]" }
  }
  return $rect
}

proc die_to_pad {inst x0 y0 x1 y1} {
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 { return [list [expr {$x0 - [$box xMin]}] [expr {$y0 - [$box yMin]}] [expr {$x1 - [$box xMin]}] [expr {$y1 - [$box yMin]}]] }
    MX { return [list [expr {$x0 - [$box xMin]}] [expr {[$box yMax] - $y1}] [expr {$x1 - [$box xMin]}] [expr {[$box yMax] - $y0}]] }
    MXR90 { return [list [expr {$y0 - [$box yMin]}] [expr {$x0 - [$box xMin]}] [expr {$y1 - [$box yMin]}] [expr {$x1 - [$box xMin]}]] }
    R90 { return [list [expr {$y0 - [$box yMin]}] [expr {[$box xMax] - $x1}] [expr {$y1 - [$box yMin]}] [expr {[$box xMax] - $x0}]] }
    default { error "pad [$inst getName] has orientation [$inst getOrient]" }
  }
}

proc overlaps {first second {margin 0}} {
  lassign $first a0 b0 a1 b1
  lassign $second c0 d0 c1 d1
  expr {$c0 - $margin < $a1 && $c1 + $margin > $a0 && $d0 - $margin < $b1 && $d1 + $margin > $b0}
}

proc intersection {first second} {
  lassign $first a0 b0 a1 b1
  lassign $second c0 d0 c1 d1
  list [expr {max($a0, $c0)}] [expr {max($b0, $d0)}] [expr {min($a1, $c1)}] [expr {min($b1, $d1)}]
}

# top-layer shapes of a net as {layer x0 y0 x1 y1}, a via once for each of its layers
proc top_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        if {$layers eq {TopMetal1 TopMetal2}} {
          lappend layers TopVia2
        }
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      foreach layer $layers {
        if {$layer in {TopMetal1 TopVia2 TopMetal2}} {
          lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType] [$box isVia]]
        }
      }
    }
  }
  return $shapes
}

# Cuts keep 50 nm more than the enclosure from the edge of the rectangle, so arrays that abut still meet
# the cut spacing.
proc add_via_array {swire rect} {
  global block tech
  set cut 900
  set pitch 1960
  set margin 550
  lassign $rect x0 y0 x1 y1
  set columns [expr {($x1 - $x0 - 2 * $margin - $cut) / $pitch + 1}]
  set rows [expr {($y1 - $y0 - 2 * $margin - $cut) / $pitch + 1}]
  if {$x1 - $x0 < 2 * $margin + $cut || $y1 - $y0 < 2 * $margin + $cut} {
    return 0
  }
  set name feed_via_${rows}x${columns}
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set params [odb::dbViaParams]
    $params setCutLayer [$tech findLayer TopVia2]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setTopLayer [$tech findLayer TopMetal2]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing [expr {$pitch - $cut}]
    $params setYCutSpacing [expr {$pitch - $cut}]
    foreach side {XBottom YBottom XTop YTop} {
      $params set${side}Enclosure 500
    }
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule [$tech findViaGenerateRule viagen67]
    $via setViaParams $params
  }
  set x [expr {round(($x0 + $x1) / 20.0) * 10}]
  set y [expr {round(($y0 + $y1) / 20.0) * 10}]
  odb::dbSBox_create $swire $via $x $y STRIPE
  return [expr {$rows * $columns}]
}

# cut a rectangle clear of the boxes
proc subtract {rect boxes} {
  set pieces [list $rect]
  foreach box $boxes {
    lassign $box c0 d0 c1 d1
    set next {}
    foreach piece $pieces {
      if {![overlaps $piece $box]} {
        lappend next $piece
        continue
      }
      lassign $piece a0 b0 a1 b1
      if {$c0 > $a0} { lappend next [list $a0 $b0 $c0 $b1] }
      if {$c1 < $a1} { lappend next [list $c1 $b0 $a1 $b1] }
      if {$d0 > $b0} { lappend next [list [expr {max($a0, $c0)}] $b0 [expr {min($a1, $c1)}] $d0] }
      if {$d1 < $b1} { lappend next [list [expr {max($a0, $c0)}] $d1 [expr {min($a1, $c1)}] $b1] }
    }
    set pieces $next
  }
  return $pieces
}

proc feed_pad {inst net other} {
  global block tech feed_layers feed_spacing feed_min_width feed_strip_width shapes
  set master [$inst getMaster]
  set height [$master getHeight]
  set pin [string tolower [$net getName]]
  set other_pin [string tolower [$other getName]]

  # own and other-net pins facing the core, in pad coordinates {a0 d0 a1 d1}
  foreach {kind name} [list own $pin foreign $other_pin] {
    set $kind [dict create]
    foreach mpin [[$master findMTerm $name] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$layer in $feed_layers && [$box yMin] > $height / 2} {
          dict set $kind $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  set blocked [dict create]
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer in $feed_layers} {
      dict set blocked $layer [expr {max([$box yMax], [dict exists $blocked $layer] ? [dict get $blocked $layer] : 0)}]
    }
  }

  # start on each layer at the own pin, or else over the pin on the other layer
  set start [dict create]
  set across [dict create]
  foreach layer $feed_layers {
    set clear_from 0
    if {[dict exists $foreign $layer]} {
      set clear_from [lindex [dict get $foreign $layer] 3]
    }
    foreach candidate [list $layer {*}[lsearch -inline -all -not $feed_layers $layer]] {
      if {![dict exists $own $candidate] || [dict exists $start $layer]} {
        continue
      }
      lassign [dict get $own $candidate] a0 d0 a1 d1
      if {$d0 < $clear_from || ($candidate ne $layer && [dict exists $blocked $layer] && $d0 < [dict get $blocked $layer])} {
        continue
      }
      set inset [expr {$candidate eq $layer ? 0 : [dict get $feed_spacing $layer] / 2}]
      dict set start $layer $d0
      dict set across $layer [list [expr {$a0 + $inset}] [expr {$a1 - $inset}]]
    }
  }
  foreach layer $feed_layers {
    if {![dict exists $start $layer]} {
      set clear_from 0
      if {[dict exists $foreign $layer]} {
        set clear_from [expr {[lindex [dict get $foreign $layer] 3] + [dict get $feed_spacing $layer]}]
      }
      dict set start $layer [expr {max($height, $clear_from)}]
      dict set across $layer [dict get $across [lindex [lsearch -inline -all -not $feed_layers $layer] 0]]
    }
  }

  # own and other-net ring segments beside the pad
  foreach {kind ring_net} [list own_ring $net foreign_ring $other] {
    set $kind {}
    foreach shape [dict get $shapes [$ring_net getName]] {
      lassign $shape layer x0 y0 x1 y1 type
      if {$type ne "RING" || $layer eq "TopVia2"} {
        continue
      }
      lassign [die_to_pad $inst $x0 $y0 $x1 $y1] a0 d0 a1 d1
      if {$d0 < $height || $a1 - $a0 < $d1 - $d0 || $a0 >= [$master getWidth] || $a1 <= 0} {
        continue
      }
      if {[set $kind] eq {} || $d0 < [lindex [set $kind] 2]} {
        set $kind [list $layer $a0 $d0 $a1 $d1]
      }
    }
    if {[set $kind] eq {}} {
      error "no [$ring_net getName] ring segment beside [$inst getName]"
    }
  }
  set ring_layer [lindex $own_ring 0]
  set ring_rect [lrange $own_ring 1 end]

  # feed pieces on each layer, split around other-net shapes
  set swire [odb::dbSWire_create $net ROUTED]
  set pieces [dict create TopMetal1 {} TopMetal2 {}]
  foreach layer $feed_layers {
    set spacing [dict get $feed_spacing $layer]
    lassign [dict get $across $layer] a0 a1
    set d0 [dict get $start $layer]
    if {[lindex $foreign_ring 0] eq $layer && [lindex $foreign_ring 2] < [lindex $own_ring 2]} {
      set d1 [expr {[lindex $foreign_ring 2] - $spacing}]
    } else {
      set d1 [lindex $own_ring 4]
    }
    set feed [list $a0 $d0 $a1 $d1]

    set blocks {}
    foreach shape [dict get $shapes [$other getName]] {
      if {[lindex $shape 0] eq $layer} {
        lappend blocks [die_to_pad $inst {*}[lrange $shape 1 4]]
      }
    }
    # own wires that come near the feed without touching it would leave a gap below the spacing, and so
    # would the pad connections of pdngen, which run inside the feed from the pad side and are narrower
    # than its strips
    foreach shape [dict get $shapes [$net getName]] {
      if {[lindex $shape 0] eq $layer && ![lindex $shape 6]} {
        set box [die_to_pad $inst {*}[lrange $shape 1 4]]
        set from_pad [expr {[lindex $shape 5] ne "RING" && [lindex $box 1] < [lindex $ring_rect 1]}]
        if {![overlaps $feed $box 1] || $from_pad} {
          lappend blocks $box
        }
      }
    }
    set zone $d1
    set bloated {}
    foreach box $blocks {
      if {[overlaps $feed $box $spacing]} {
        lassign $box c0 e0 c1 e1
        lappend bloated [list [expr {$c0 - $spacing}] [expr {$e0 - $spacing}] [expr {$c1 + $spacing}] [expr {$e1 + $spacing}]]
        set zone [expr {max($d0, min($zone, $e0 - $spacing))}]
      }
    }
    set parts {}
    if {$zone > $d0} {
      lappend parts [list $a0 $d0 $a1 $zone]
    }
    if {$zone < $d1} {
      foreach part [subtract [list $a0 $zone $a1 $d1] $bloated] {
        if {[lindex $part 1] == $zone && [lindex $part 3] == $d1} {
          lappend parts $part
        }
      }
    }
    # the top metals need slits above 30 um of width (Slt.c), so a feed is
    # drawn as strips of at most 25 um, at the layer's spacing
    set strips {}
    foreach part $parts {
      lassign $part p0 q0 p1 q1
      set count [expr {int(ceil(double($p1 - $p0 + $spacing) / ($feed_strip_width + $spacing)))}]
      set width [expr {($p1 - $p0 - ($count - 1) * $spacing) / $count / 10 * 10}]
      for {set k 0} {$k < $count} {incr k} {
        set s0 [expr {$p0 + $k * ($width + $spacing)}]
        set s1 [expr {$k == $count - 1 ? $p1 : $s0 + $width}]
        lappend strips [list $s0 $q0 $s1 $q1]
      }
    }

    set min_width [dict get $feed_min_width $layer]
    foreach part $strips {
      lassign $part p0 q0 p1 q1
      if {$p1 - $p0 < $min_width || $q1 - $q0 < $min_width} {
        continue
      }
      set rect [pad_to_die $inst {*}$part]
      odb::dbSBox_create $swire [$tech findLayer $layer] {*}$rect STRIPE
      dict lappend shapes [$net getName] [list $layer {*}$rect STRIPE 0]
      dict lappend pieces $layer $part
    }
  }

  # vias between the layers, and onto the ring where the ring's own layer stops short of it
  set via_regions {}
  foreach lower [dict get $pieces TopMetal1] {
    foreach upper [dict get $pieces TopMetal2] {
      if {[overlaps $lower $upper]} {
        lappend via_regions [intersection $lower $upper]
      }
    }
  }
  set reach 0
  foreach part [dict get $pieces $ring_layer] {
    set reach [expr {max($reach, [lindex $part 3])}]
  }
  if {$reach <= [lindex $ring_rect 1]} {
    foreach layer $feed_layers {
      if {$layer ne $ring_layer} {
        foreach part [dict get $pieces $layer] {
          if {[overlaps $part $ring_rect]} {
            lappend via_regions [intersection $part $ring_rect]
          }
        }
      }
    }
  }
  set cuts {}
  foreach shape [dict get $shapes [$net getName]] {
    if {[lindex $shape 0] eq "TopVia2"} {
      lappend cuts [die_to_pad $inst {*}[lrange $shape 1 4]]
    }
  }
  set cut_count 0
  foreach region $via_regions {
    foreach part [subtract $region [lmap box $cuts {lassign $box c0 e0 c1 e1; list [expr {$c0 - 100}] [expr {$e0 - 100}] [expr {$c1 + 100}] [expr {$e1 + 100}]}]] {
      set rect [pad_to_die $inst {*}$part]
      set count [add_via_array $swire $rect]
      if {$count > 0} {
        incr cut_count $count
        dict lappend shapes [$net getName] [list TopVia2 {*}$rect STRIPE 1]
      }
    }
  }

  # width that reaches the ring on its own layer or through vias
  set width 0
  foreach layer $feed_layers {
    foreach part [dict get $pieces $layer] {
      if {[lindex $part 3] > [lindex $ring_rect 1] && ($layer eq $ring_layer || $reach <= [lindex $ring_rect 1])} {
        set width [expr {$width + [lindex $part 2] - [lindex $part 0]}]
      }
    }
  }
  set counts [lmap layer $feed_layers {llength [dict get $pieces $layer]}]
  puts [format "feed %-20s %-4s %-5s ring %-9s pieces %s cuts %4d width at ring %.2f um" [$inst getName] [$net getName] \
    [$inst getOrient] $ring_layer [join $counts /] $cut_count [ord::dbu_to_microns $width]]
  return $width
}

set shapes [dict create VDD [top_shapes [$block findNet VDD]] VSS [top_shapes [$block findNet VSS]]]
set fed 0
foreach {master net other} {sg13g2_IOPadVdd VDD VSS sg13g2_IOPadVss VSS VDD} {
  set pads 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    incr pads
    if {[feed_pad $inst [$block findNet $net] [$block findNet $other]] == 0} {
      error "[$inst getName] has no feed to the $net ring"
    }
    incr fed
  }
  if {$pads != 6} {
    error "$pads $master pads, expected 6"
  }
}
puts "$fed core supply pads fed"

write_db $out/2_2_pdn.odb
