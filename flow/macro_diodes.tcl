# Diodes at the macros
# The SRAM abstracts hide the macros' own wiring and gates, so check_antennas passes nets into and
# out of them that break the ratio in the GDS. Every macro input gets a diode beside its pin, and
# every gate that a macro output drives gets one beside it. A pin tied by a tie cell of its own
# needs none, since that cell's drain stands within a few rows of the pin. The procedure adds only
# the diodes that are missing, so it can run again after a repair has split a net, and it returns
# their count. The caller legalizes them.
# Legalized among the registers at the pin edges, a diode stood up to 30 um from its pin (plus the
# halo) and 25 um from its gate, so a diode within that reach counts as beside it.
set diode_master sg13g2_antennanp
set diode_reach_macro [expr {$macro_halo + 25.0}]
set diode_reach_load 25.0
set tie_masters [list [lindex $tie_high 0] [lindex $tie_low 0]]

proc diode_near {net x y reach} {
  set limit [ord::microns_to_dbu $reach]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $::diode_master} {
      continue
    }
    set box [$inst getBBox]
    set dx [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$dx + $dy <= $limit} {
      return 1
    }
  }
  return 0
}

proc add_diode {net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::diode_master]
  set name macro_diode_$::macro_diode_index
  while {[$block findInst $name] ne "NULL"} {
    incr ::macro_diode_index
    set name macro_diode_$::macro_diode_index
  }
  incr ::macro_diode_index
  set inst [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

proc place_macro_diodes {} {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu $::macro_halo]
  set row [ord::microns_to_dbu $::row_height]
  set at_inputs 0
  set at_loads 0
  set inputs 0
  set loads 0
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

      # input pins, with the diode placed outside the halo on the pin's side
      if {$direction eq "INPUT"} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && $driver ne "" && [llength [$net getITerms]] == 2
            && [[[$driver getInst] getMaster] getName] in $::tie_masters} {
          continue
        }
        incr inputs
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {[diode_near $net $x $y $::diode_reach_macro]} {
          continue
        }
        set sides [list \
          [expr {$y - [$macro yMin]}] [list $x [expr {[$macro yMin] - $halo - $row}]] \
          [expr {[$macro yMax] - $y}] [list $x [expr {[$macro yMax] + $halo}]] \
          [expr {$x - [$macro xMin]}] [list [expr {[$macro xMin] - $halo - $row}] $y] \
          [expr {[$macro xMax] - $x}] [list [expr {[$macro xMax] + $halo}] $y]]
        set nearest [lindex [lsort -integer -stride 2 -index 0 $sides] 1]
        add_diode $net {*}$nearest
        incr at_inputs
        continue
      }

      # gates driven by output pins
      if {$direction ne "OUTPUT"} {
        continue
      }
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {[[$load getMTerm] getIoType] ne "INPUT" || [[$load_inst getMaster] isBlock]
            || [[$load_inst getMaster] getName] eq $::diode_master} {
          continue
        }
        incr loads
        set box [$load_inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[diode_near $net $x $y $::diode_reach_load]} {
          continue
        }
        add_diode $net [$box xMax] [$box yMin]
        incr at_loads
      }
    }
  }
  puts "macro diodes: $at_inputs added at $inputs macro inputs, $at_loads at $loads gates driven by macro outputs"
  return [expr {$at_inputs + $at_loads}]
}
set macro_diode_index 0
