source flow/settings.tcl
set_thread_count $threads

define_corners {*}$corner_names
foreach corner $corner_names {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
