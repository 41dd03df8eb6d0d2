source flow/settings.tcl
read_db $::env(POWER_ODB)

# cells without a signal pin (fill, pad fill, corners, supply pads) and the bond pads carry no activity
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0 || [string match COVER* [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(POWER_NETLIST)
