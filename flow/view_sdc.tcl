source flow/settings.tcl
foreach lib [dict get $corner_libs slow] {
  read_liberty $lib
}
read_db $out/6_final.odb

# Each mode is written in a session of its own, since write_sdc takes the last mode read whatever
# set_mode names.
set mode $::env(VIEW_MODE)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $out/views/${design}_$mode.sdc
