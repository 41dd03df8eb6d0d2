source flow/settings.tcl
read_db $out/5_3_eco.odb

# the logic netlist leaves out the cells that have no function, and the one with supply pins keeps
# them all for LVS
write_def $out/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_Filler* sg13g2_Corner bondpad_70x70} $out/6_final.v
write_verilog -include_pwr_gnd $out/6_final_pg.v
write_db $out/6_final.odb
