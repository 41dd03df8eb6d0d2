source flow/open.tcl
read_db $out/2_2_pdn.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use

global_placement -density $place_density -timing_driven -routability_driven
estimate_parasitics -placement
report_worst_slack -max

write_db $out/3_1_global.odb
