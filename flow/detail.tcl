source flow/open.tcl
read_db $out/3_2_scan.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use

# port registers next to their pads, since the front end's pad paths leave only about 8 ns for
# the pad, the clock insertion and the register
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach pad [$block getInsts] {
  set master [[$pad getMaster] getName]
  if {[string match sg13g2_IOPadOut* $master]} {
    set pin c2p
  } elseif {[string match sg13g2_IOPadIn* $master]} {
    set pin p2c
  } else {
    continue
  }
  set box [$pad getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 5000), [$core xMax] - 5000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 5000), [$core yMax] - 5000)}]
  if {$pin eq "c2p"} {
    # the driver of the pad, and behind buffers and inverters the register itself
    set driver [[[$pad findITerm c2p] getNet] getFirstOutput]
    set inst NULL
    while {$driver ne "NULL" && $driver ne ""} {
      set inst [$driver getInst]
      $inst setLocation $x $y
      if {[$inst findITerm CLK] ne "NULL" || ![regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
        break
      }
      set driver [[[$inst findITerm A] getNet] getFirstOutput]
    }

    # A falling-edge register takes its clock inverter along, with the inverter's other loads (its
    # scan lockup latch). The inverted branch then starts next to the register, not a long wire
    # away at the spi_sclk registers.
    set clock [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm CLK]}]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      set inverter [[$clock getNet] getFirstOutput]
      if {$inverter ne "NULL" && $inverter ne "" && [string match sg13g2_inv* [[[$inverter getInst] getMaster] getName]]} {
        foreach iterm [[$clock getNet] getITerms] {
          [$iterm getInst] setLocation $x $y
        }
      }
    }
    continue
  }
  foreach iterm [[[$pad findITerm p2c] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
      $inst setLocation $x $y
    }
  }
}

# each clock gate among the registers that it drives, so that it drives a short tree there rather
# than a long root wire
foreach gate [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$gate getMaster] getName]]} {
    continue
  }
  set count 0
  set sum_x 0
  set sum_y 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0} {
    error "clock gate [$gate getName] drives nothing"
  }
  $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# the test inputs are constant under the functional constraints, which would leave the scan enable and
# the mode nets unbuffered
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode test_se test_bist}]
repair_design
set_case_analysis 0 [get_ports {test_mode test_se test_bist}]
detailed_placement

# setup with ideal clocks, so that the clock tree starts from placed paths that meet the period
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
source flow/buffer_chains.tcl
remove_buffer_chains
detailed_placement
optimize_mirroring
check_placement -verbose

# the repair buffers join the supplies
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $out/3_place.odb
