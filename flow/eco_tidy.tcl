source flow/open.tcl
set_thread_count 12
read_db $out/5_4_gates.odb
set block [ord::get_db_block]
remove_fillers
source flow/global_route.tcl
global_route -start_incremental

# buffers that drive nothing
# A diode that the repair rounds moved to a macro pin's net can leave the buffer before it with no
# load, and a net with a driver alone has no wire, so the views' parasitics miss it (run AW: two).
# Such a buffer goes, with any buffer above that it leaves idle, and the net above is routed again.
set idle {}
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  if {[string match sg13g2_buf* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"
      && [llength [[$output getNet] getITerms]] == 1 && [llength [[$output getNet] getBTerms]] == 0} {
    lappend idle $inst
  }
}
set removed 0
set rerouted {}
foreach inst $idle {
  while {$inst ne ""} {
    set net [[$inst findITerm X] getNet]
    set above [[$inst findITerm A] getNet]
    puts "removed [$inst getName] ([[$inst getMaster] getName]), driving [$net getName] alone"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set inst ""
    if {[llength [$above getITerms]] == 1 && [llength [$above getBTerms]] == 0} {
      set driver [lindex [$above getITerms] 0]
      if {[$driver isOutputSignal] && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
        set inst [$driver getInst]
        continue
      }
    }
    lappend rerouted $above
  }
}
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "buffers that drove nothing removed: $removed, nets routed again: [llength $rerouted]"
global_route -end_incremental -allow_congestion

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $out/reports/5_5_tidy_drc.rpt -droute_end_iter 64 -save_guide_updates -verbose 1
write_db $out/5_5_tidy_droute.odb
