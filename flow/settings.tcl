set design ibague_corr
set threads 4
set out [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sample_buffer RM_IHPSG13_2P_256x16_c2_bm_bist
set context_ram RM_IHPSG13_1P_64x64_c2_bm_bist
set filter_ram RM_IHPSG13_1P_256x32_c2_bm_bist
set macros [list $sample_buffer $context_ram $filter_ram]

set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef]
foreach macro $macros {
  lappend cell_lefs $sram_views/lef/$macro.lef
}

set corner_names {slow fast typ}
set corner_libs [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib] \
  typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]]
set macro_corner [dict create slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C]
foreach corner $corner_names {
  foreach macro $macros {
    dict lappend corner_libs $corner $sram_views/lib/${macro}_[dict get $macro_corner $corner].lib
  }
}

set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0

set site CoreSite
set site_width 0.48
set row_height 3.78
set utilization 0.54
set cell_area 793963
set macro_area [expr {2 * (419.95 * 136.97 + 2 * 784.48 * 64.36 + 416.64 * 118.78)}]
set core_side [expr {ceil(sqrt(($cell_area + $macro_area) / $utilization) / $row_height) * $row_height}]
set ring_gap 80
set pad_depth 180
set bond_pad 70
set seal_ring 45
set die_side [expr {ceil($core_side + 2 * ($ring_gap + $pad_depth + $bond_pad + $seal_ring))}]
set core_x [expr {floor(($die_side - $core_side) / 2 / $site_width) * $site_width}]
set core_y [expr {floor(($die_side - $core_side) / 2 / $row_height) * $row_height}]
set pad_offset [expr {$bond_pad + $seal_ring}]

set pads_south {fe_l1_i_0 fe_l1_i_1 fe_l1_q_0 fe_l1_q_1 fe_l1_gain_0 iovdd_0 iovss_0 vdd_0 fe_clk vss_0 iovdd_1 iovss_1 fe_l5_i_0 fe_l5_i_1 fe_l5_q_0 fe_l5_q_1}
set pads_west {fe_l1_gain_1 fe_l1_gain_2 fe_l5_gain_0 fe_l5_gain_1 fe_l5_gain_2 iovdd_2 iovss_2 vdd_1 vss_1 core_clk core_rst_n vdd_2 vss_2}
set pads_north {vdd_3 vss_3 iovdd_3 iovss_3 spi_sclk spi_cs_n spi_mosi spi_miso host_irq host_pps vdd_4 vss_4}
set pads_east {test_mode test_se test_bist test_si_0 test_si_1 test_si_2 test_si_3 vdd_5 vss_5 test_so_0 test_so_1 test_so_2 test_so_3 test_done test_fail}
set pad_fill {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

set macro_halo 15.12
set buffer_row_y 0
# The inner context macros stand two halos apart, with no cells between them. Cells placed in a
# middle strip were pulled there by their wire length, and their nets to the lanes beyond the
# macros then went round the macros' ends.
set outer_context_y [expr {136.97 + 60.48}]
set middle_strip [expr {2 * $macro_halo}]
set inner_context_y [expr {$core_side / 2 - $middle_strip / 2 - 64.36}]
set context_x [expr {round(($core_side - 784.48) / 2 / $site_width) * $site_width}]
set filter_x [expr {floor(($core_side - 416.64) / $site_width) * $site_width}]
set macro_place [dict create \
  u_buffer.u_ram [list $sample_buffer 0 $buffer_row_y MX] \
  u_filter.u_ram [list $filter_ram $filter_x $buffer_row_y MX] \
  {u_ctx.g_ram[0].u_ram} [list $context_ram $context_x $outer_context_y MX] \
  {u_ctx.g_ram[1].u_ram} [list $context_ram $context_x $inner_context_y R0]]
set bands {u_core.u_band_l1 u_core.u_band_l5}

# Cells stay out of the space between the outer row of macros and the outer context macro, under
# the macro's whole width. A cell there reaches the lanes only round the macro's ends, and the
# router took 930 such nets 300 um to 1.5 mm round, through the passages at those ends.
set context_width 784.48
set shadows [list \
  [list $context_x 0 [expr {$context_x + $context_width}] $outer_context_y] \
  [list $context_x [expr {$core_side - $outer_context_y}] [expr {$context_x + $context_width}] $core_side]]

set signal_layers {Metal1 Metal5}
set tracks_x 0.48
set tracks_y 0.42

set ring_layers {TopMetal1 TopMetal2}
set ring_width 10.0
set ring_spacing 5.0
set ring_offset 5.0
set rail_width 0.44
set strap_m5_width 2.2
set strap_m5_pitch [expr {14 * $row_height}]
set lane_low [expr {$outer_context_y + 64.36 + $macro_halo}]
set lane_high [expr {$inner_context_y - $macro_halo}]
set macro_m5_width 1.8
set macro_m5_pitch 10.08
set strap_tm1_width 2.2
set strap_tm2_width 4.0
set strap_top_pitch 75.6
set strap_tm1_pitch [expr {$strap_top_pitch / 2}]

set scan_chains 4

set place_density 0.72
