source flow/settings.tcl
set_thread_count $threads
read_db $out/6_final.odb
set views $out/views

# abstract of the chip, written before extraction rewrites the wires
write_abstract_lef $views/$design.lef

# nets without routed metal
# The nets from the ports to the pad cells run through the bond pads alone, and extraction leaves
# them out. Each is written with zero wire capacitance and resistance, as sign-off timed them, so
# that the view annotates every net. The bond pads are not in the netlist and are left out.
proc spef_name {name} {
  regsub -all {([^A-Za-z0-9_\[\]])} $name {\\\1}
}
set direction {INPUT I OUTPUT O INOUT B}
set unrouted ""
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  set connections {}
  set nodes {}
  foreach bterm [$net getBTerms] {
    set node [spef_name [$bterm getName]]
    lappend connections "*P $node [dict get $direction [$bterm getIoType]]"
    lappend nodes $node
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "COVER"} {
      continue
    }
    set node [spef_name [[$iterm getInst] getName]]:[spef_name [[$iterm getMTerm] getName]]
    lappend connections "*I $node [dict get $direction [$iterm getIoType]] *D [$master getName]"
    lappend nodes $node
  }
  if {[llength $nodes] < 2} {
    continue
  }
  append unrouted "\n*D_NET [spef_name [$net getName]] 0\n*CONN\n[join $connections \n]\n*RES\n"
  set index 0
  foreach node [lrange $nodes 1 end] {
    append unrouted "[incr index] [lindex $nodes 0] $node 0\n"
  }
  append unrouted "*END\n"
}
puts "nets without routed metal: [regexp -all {\*D_NET} $unrouted]"

# parasitics
# Extraction runs once on the final routes, and the database is not written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $views/extracted.spef

# corner views
# The kit's extraction rules hold a single nominal model, so each corner is derived from the one
# extraction as the ECO stage does it. The capacitance unit is scaled to 1.12 pF at the slow corner
# (maximum RC), to 0.88 pF at the fast corner (minimum RC) and kept at 1 pF at the typical corner.
# Ground and coupling capacitance scale alike, and resistance stays as extracted.
set file [open $views/extracted.spef]
set text [read $file]$unrouted
close $file
foreach {corner scale} {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88} {
  if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
    error "no capacitance unit of 1 PF in $views/extracted.spef"
  }
  set file [open $views/${design}_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
}
file delete $views/extracted.spef
