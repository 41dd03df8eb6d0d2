yosys -import
source flow/settings.tcl
file mkdir $out/reports

foreach corner_lib [dict get $corner_libs slow] {
  read_liberty -lib $corner_lib
}
set liberty [lindex [dict get $corner_libs slow] 0]
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

set rtl_files [expr {[info exists ::env(RTL_FILES)] ? $::env(RTL_FILES) : [lsort [glob rtl/*.sv]]}]
read_slang --top $design --keep-hierarchy --ignore-assertions {*}$rtl_files
hierarchy -check -top $design

# synchronizer instances, for the scan stitcher
set sync_file [open $out/synchronizers.txt w]
foreach module [tee -q -s result.string select -list-mod sync_2ff$* reset_sync$*] {
  set path [string range $module [expr {[string first $ $module] + 1}] end]
  puts $sync_file [join [lrange [split $path .] 1 end] .]
}
close $sync_file

# pads, including the scan inputs that the stitcher joins later
setattr -set keep 1 t:sg13g2_IOPad*

# keep the per-lane sample copies apart
setattr -set keep 1 w:* a:keep %i %ci1 t:\$*dff* %i

synth -flatten -top $design -run :fine

# adders as Han-Carlson prefix trees; the default lowering gives ripple
# carries that ABC keeps, which cost about 2 ns on the 32-bit sums
synth -top $design -run fine:check -extra-map +/choices/han-carlson.v
opt -purge
splitnets
yosys rename -wire t:*DFF*

dfflibmap -liberty $liberty {*}$dont_use_args
opt

# ABC maps with a copy of the library without its area-based wire loads: at
# this size they give every net the 100k load, ABC then sees a 170 ns path
# through the high-fanout nets and relaxes the real ones into ripple chains
set library_file [open $liberty]
set library_text [chan read $library_file]
close $library_file
regsub {wire_load_selection \("[^"]*"\) \{[^\}]*\}} $library_text {} library_text
regsub {default_wire_load_selection[^;]*;} $library_text {} library_text
set abc_liberty $out/abc_slow.lib
set library_file [open $abc_liberty w]
puts -nonewline $library_file $library_text
close $library_file

# mapped for delay at the slow corner, with no buffering, which placement does
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell $abc_driver"
puts $constr "set_load $abc_load_ff"
close $constr
abc -liberty $abc_liberty -constr $out/abc.constr {*}$dont_use_args \
  -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

check -assert -mapped
tee -o $out/reports/synth_stat.txt stat -liberty $liberty
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
