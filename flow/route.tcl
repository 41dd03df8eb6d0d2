source flow/open.tcl
read_db $out/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl

# Metal2 takes the pin access, so it and Metal3 keep more room than the upper layers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 50 -congestion_report_file $out/reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_antennas

# fillers before detailed routing, without decap, which leaves Metal1 clean
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $out/5_1_grt.odb
