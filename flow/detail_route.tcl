source flow/open.tcl
read_db $out/5_1_grt.odb
set_thread_count 8
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

detailed_route -output_drc $out/reports/route_drc.rpt \
  -droute_end_iter 64 -save_guide_updates -verbose 1
check_antennas
write_db $out/5_route.odb
