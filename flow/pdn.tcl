source flow/settings.tcl
set_thread_count $threads
read_db $out/2_1_floorplan.odb

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers $ring_layers -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
# Metal5 straps run between the rails. One over a rail would either block its vias up to TopMetal1
# or, joined to it, wall off Metal2 to Metal4 along its whole length.
set strap_spacing [expr {$strap_m5_pitch / 2 - $strap_m5_width}]
set first_strap [expr {7.5 * $row_height}]
add_pdn_stripe -grid core -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch \
  -spacing $strap_spacing -offset $first_strap -extend_to_core_ring

# a second set over each band's lanes, four rows above the first
set lane_shift [expr {4 * $row_height}]
foreach {low high} [list $lane_low $lane_high [expr {$core_side - $lane_high}] [expr {$core_side - $lane_low}]] {
  set offset [expr {$first_strap + $lane_shift + ceil(($low - $first_strap - $lane_shift) / $strap_m5_pitch) * $strap_m5_pitch}]
  set count [expr {int(($high - $offset) / $strap_m5_pitch)}]
  add_pdn_stripe -grid core -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch \
    -spacing $strap_spacing -offset $offset -number_of_straps $count
}

add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_top_pitch \
  -offset [expr {$strap_top_pitch / 2}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_tm2_width -pitch $strap_top_pitch \
  -offset [expr {$strap_top_pitch / 2}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# sram supply pins run upright on Metal4 under their own Metal5 straps
define_pdn_grid -name sram -macro -cells $macros -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $macro_m5_width -pitch $macro_m5_pitch \
  -offset [expr {$macro_m5_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $out/2_2_pdn.odb
