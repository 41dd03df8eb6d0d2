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

# The adders of the lanes' one-cycle loops (phase_4 into pc, next_4 into code_4 and advance) and
# the loop filter's stage e sums (the bodies of sum3 and sum4) become modules of their own until
# they are mapped. In the flat design the clock gate enables are ABC's critical path at about 18 ns,
# and every adder off it is mapped as a ripple carry: 1.9 ns of slack on the code loop at synthesis
# against 3.7 ns as a module, and 0.8 against 3.5 ns on the rate sums.
proc source_cells {file start {end ""}} {
  # cells made from the lines that match start, or from each match to the next line matching end
  set channel [open $file]
  set cells {}
  set number 0
  set inside 0
  foreach line [split [read $channel] \n] {
    incr number
    if {[regexp $start $line]} {
      set inside [expr {$end ne ""}]
      lappend cells a:src=*$file:$number.*
    } elseif {$inside} {
      lappend cells a:src=*$file:$number.*
      set inside [expr {![regexp $end $line]}]
    }
  }
  close $channel
  return $cells
}

foreach {module file start end} {
  lane_sums rtl/corr_lane.sv {^\s*assign (phase|next)_4} {}
  filter_sums rtl/loop_filter.sv {^\s*function automatic logic \[31:0\] sum[34]\(} {^\s*endfunction}
} {
  select -set $module {*}[source_cells $file $start $end]
  select -assert-min 1 @$module
  tee -o $out/reports/$module.txt select -list @$module
  submod -name $module @$module
  setattr -mod -set keep_hierarchy 1 $module
}

# Adders are lowered as Han-Carlson prefix trees. The generic ABC pass of the fine step maps them
# back to ripple carries, so it runs on the top alone and the modules above keep their trees.
synth -top $design -run fine:check -noabc -extra-map +/choices/han-carlson.v
select $design
abc
select -clear
opt -fast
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

setattr -mod -unset keep_hierarchy lane_sums filter_sums
flatten
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

check -assert -mapped
tee -o $out/reports/synth_stat.txt stat -liberty $liberty
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
