# Macro diodes after a repair
# A hold or setup buffer at a macro pin splits its net and leaves the diode on the driver's side,
# still beside the pin. Such a diode moves to the pin's new net in place. A new diode, legalized among
# the locked cells, lands up to 130 um from its pin, so a pin counts as served while its net holds
# at least one diode for each pin that needs one. Diodes that serve no macro net any more are
# removed. Each net that gains or loses a diode is listed in diode_nets, to be routed again.
source flow/macro_diodes.tcl

proc macro_diode_pins {} {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu $::macro_halo]
  set row [ord::microns_to_dbu $::row_height]
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set direction [[$iterm getMTerm] getIoType]

      # inputs not tied by a tie cell of their own
      if {$direction eq "INPUT"} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && $driver ne "" && [llength [$net getITerms]] == 2
            && [[[$driver getInst] getMaster] getName] in $::tie_masters} {
          continue
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set sides [list \
          [expr {$y - [$macro yMin]}] [list $x [expr {[$macro yMin] - $halo - $row}]] \
          [expr {[$macro yMax] - $y}] [list $x [expr {[$macro yMax] + $halo}]] \
          [expr {$x - [$macro xMin]}] [list [expr {[$macro xMin] - $halo - $row}] $y] \
          [expr {[$macro xMax] - $x}] [list [expr {[$macro xMax] + $halo}] $y]]
        set site [lindex [lsort -integer -stride 2 -index 0 $sides] 1]
        lappend pins [list $net $x $y $::diode_reach_macro $site]
        continue
      }

      # gates driven by outputs
      if {$direction ne "OUTPUT"} {
        continue
      }
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {[[$load getMTerm] getIoType] ne "INPUT" || [[$load_inst getMaster] isBlock]
            || [[$load_inst getMaster] getName] eq $::diode_master} {
          continue
        }
        set box [$load_inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend pins [list $net $x $y $::diode_reach_load [list [$box xMax] [$box yMin]]]
      }
    }
  }
  return $pins
}

proc net_diodes {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::diode_master} {
      incr count
    }
  }
  return $count
}

proc mend_macro_diodes {} {
  set block [ord::get_db_block]
  set pins [macro_diode_pins]
  set needed [dict create]
  foreach pin $pins {
    dict incr needed [[lindex $pin 0] getName]
  }

  # diodes of this procedure on nets with no macro pin left
  set spare {}
  foreach inst [$block getInsts] {
    if {![string match macro_diode_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || ![dict exists $needed [$net getName]]} {
      lappend spare $inst
    }
  }

  set ::diode_nets {}
  set near 0
  set counted 0
  set moved 0
  set added 0
  foreach pin $pins {
    lassign $pin net x y reach site
    if {[diode_near $net $x $y $reach]} {
      incr near
      continue
    }

    # nearest spare diode within reach
    set limit [ord::microns_to_dbu $reach]
    set best -1
    set best_distance $limit
    for {set index 0} {$index < [llength $spare]} {incr index} {
      set box [[lindex $spare $index] getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$distance <= $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    if {$best >= 0} {
      set iterm [[lindex $spare $best] findITerm A]
      if {[$iterm getNet] ne "NULL"} {
        lappend ::diode_nets [[$iterm getNet] getName]
        $iterm disconnect
      }
      $iterm connect $net
      lappend ::diode_nets [$net getName]
      set spare [lreplace $spare $best $best]
      incr moved
      continue
    }

    if {[net_diodes $net] >= [dict get $needed [$net getName]]} {
      incr counted
      continue
    }
    add_diode $net {*}$site
    lappend ::diode_nets [$net getName]
    incr added
  }

  foreach inst $spare {
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL"} {
      lappend ::diode_nets [$net getName]
    }
    odb::dbInst_destroy $inst
  }
  puts "macro diodes at [llength $pins] pins: $near beside, $counted farther on the net, $moved moved to the pin's net, $added added, [llength $spare] removed"
  return $added
}
