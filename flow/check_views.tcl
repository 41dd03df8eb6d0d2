source flow/settings.tcl
set top $::env(CHECK_TOP)
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# netlist on the kit's views
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog $::env(CHECK_NETLIST)
link_design $top
set ports [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  dict set ports [$bterm getName] [list [$bterm getIoType] [$bterm getSigType]]
}

# The abstract is read after linking, so that its macro does not stand in for the top module.
read_lef $::env(CHECK_LEF)
set macro [[ord::get_db] findMaster $top]
if {$macro eq "NULL"} {
  error "$::env(CHECK_LEF) holds no macro $top"
}
set pins [dict create]
foreach mterm [$macro getMTerms] {
  set name [$mterm getName]
  dict set pins $name [list [$mterm getIoType] [$mterm getSigType]]
  set shapes 0
  foreach mpin [$mterm getMPins] {
    incr shapes [llength [$mpin getGeometry]]
  }
  if {$shapes == 0} {
    fail "abstract pin $name has no shape"
  }
}

# Supply pins are compared by use, since the netlist has its supply ports as inout. A netlist
# without supply ports leaves the abstract's supply pins unmatched.
dict for {port types} $ports {
  lassign $types direction use
  if {![dict exists $pins $port]} {
    fail "port $port has no pin in the abstract"
    continue
  }
  lassign [dict get $pins $port] pin_direction pin_use
  if {$use in {POWER GROUND} || $pin_use in {POWER GROUND}} {
    if {$pin_use ni {POWER GROUND}} {
      fail "supply port $port is a $pin_use pin in the abstract"
    }
  } elseif {$pin_direction ne $direction} {
    fail "port $port is $direction in the netlist and $pin_direction in the abstract"
  }
}
set supply_ports $::env(CHECK_SUPPLY_PORTS)
dict for {pin types} $pins {
  if {![dict exists $ports $pin] && ([lindex $types 1] ni {POWER GROUND} || $supply_ports)} {
    fail "abstract pin $pin is no port of the netlist"
  }
}
puts "abstract: [ord::dbu_to_microns [$macro getWidth]] by [ord::dbu_to_microns [$macro getHeight]] um,\
  [dict size $pins] pins, netlist: [dict size $ports] ports"

if {$failures > 0} {
  puts "views check failed: $failures"
  exit 1
}
puts "views check passed"
