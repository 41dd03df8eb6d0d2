source flow/open.tcl
read_db $out/3_2_scan.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use

# the test inputs are constant under the functional constraints, which would leave the scan enable and
# the mode nets unbuffered
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode test_se test_bist}]
repair_design
set_case_analysis 0 [get_ports {test_mode test_se test_bist}]
detailed_placement
optimize_mirroring
check_placement -verbose

# the repair buffers join the supplies
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $out/3_place.odb
