source flow/settings.tcl
set top $::env(CHECK_TOP)
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# netlist on the cell libraries of the corner
foreach lib [dict get $corner_libs [lindex [split $::env(VIEW_CORNER) _] 0]] {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $top
set ports [dict create]
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}

# timing model against the ports
# The model carries the supply terminals as pins as well, and its buses as pins beside their bits.
read_liberty $::env(CHECK_LIBERTY)
set cells [get_lib_cells -quiet */$top]
if {[llength $cells] != 1} {
  error "$::env(CHECK_LIBERTY) holds [llength $cells] cells named $top"
}
set model_pins [dict create]
foreach pin [get_lib_pins [get_name [lindex $cells 0]]/*] {
  dict set model_pins [get_name $pin] [get_property $pin direction]
}
dict for {port direction} $ports {
  if {![dict exists $model_pins $port]} {
    fail "port $port has no pin in the timing model"
  } elseif {[dict get $model_pins $port] ne $direction} {
    fail "port $port is $direction in the netlist and [dict get $model_pins $port] in the timing model"
  }
}
set supplies $::env(CHECK_SUPPLIES)
dict for {pin direction} $model_pins {
  if {![dict exists $ports $pin] && $pin ni $supplies && [llength [dict keys $ports $pin\\\[*]] == 0} {
    fail "timing model pin $pin is no port of the netlist"
  }
}
foreach supply $supplies {
  if {![dict exists $model_pins $supply]} {
    fail "supply $supply has no pin in the timing model"
  }
}
set arcs [llength [concat {*}[get_timing_edges -of_objects [lindex $cells 0]]]]
if {$arcs == 0} {
  fail "timing model has no timing arcs"
}
puts "timing model: [dict size $model_pins] pins, $arcs arc sets, [dict size $ports] ports"

# parasitics on the netlist
sta::redirect_string_begin
read_spef $::env(CHECK_SPEF)
set messages [sta::redirect_string_end]
foreach line [split [string trim $messages] \n] {
  if {$line ne ""} {
    fail "read_spef: $line"
  }
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]

# A driver pin without a net (the clock tree's dummy loads) is listed as unannotated too, and is
# counted apart from the nets.
set unannotated 0
set partial -1
set loose 0
set section ""
foreach line [split $report \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
    set section partial
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] == 0} {
      fail "unannotated driver $name not found in the netlist"
    } elseif {![sta::is_object [get_nets -quiet -of_objects $pin]]} {
      incr loose
    } elseif {$section eq "unannotated"} {
      incr unannotated
      fail "net of $name has no parasitics"
    } else {
      fail "net of $name has partial parasitics"
    }
  } elseif {[string trim $line] ne ""} {
    fail "unparsed annotation line: $line"
  }
}
if {$partial < 0} {
  fail "no annotation counts in the report"
}
set nets [llength [get_nets -hierarchical *]]
puts "parasitics: $nets nets, $unannotated unannotated, $partial partially annotated, $loose driver pins without a net"

# constraints of each mode on the netlist
foreach sdc $::env(CHECK_SDC) {
  set mode [file rootname [file tail $sdc]]
  sta::redirect_string_begin
  set status [catch {read_sdc -mode $mode $sdc} message]
  set messages [sta::redirect_string_end]
  if {$status} {
    fail "read_sdc $sdc: $message"
  }
  foreach line [split [string trim $messages] \n] {
    if {$line ne ""} {
      fail "read_sdc $sdc: $line"
    }
  }
  set_mode $mode
  puts "constraints $mode: [llength [all_clocks]] clocks"
}

if {$failures > 0} {
  puts "views check failed: $failures"
  exit 1
}
puts "views check passed"
