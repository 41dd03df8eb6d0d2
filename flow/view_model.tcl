source flow/settings.tcl
set_thread_count $threads

# Each corner is written in a session of its own. With all three corners loaded, the fast model
# mixes in the other corners' delays (6.82 ns from fe_clk to host_irq at 1 pF, against 4.44 ns when
# written alone), and would hide hold misses.
set corner $::env(VIEW_CORNER)
foreach lib [dict get $corner_libs [lindex [split $corner _] 0]] {
  read_liberty $lib
}
read_db $out/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $out/views/${design}_$corner.spef

report_parasitic_annotation
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name ${design}_$corner -cell_name $design $out/views/${design}_$corner.lib
