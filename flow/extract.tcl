source flow/settings.tcl
set_thread_count $threads
set name $::env(EXTRACT_IN)
read_db $out/$name.odb

# Extraction rewrites the routed wires and drops the router's patches, so it runs in a session of
# its own and the database is not written. Cut resistances are the technology LEF's.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $out/$name.spef
