create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.5 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan, in which the test clock muxes put every register on core_clk. test_se stays free so that
# capture between the former domains is timed as well.
set_case_analysis 1 [get_ports test_mode]
# memory test is off during scan
set_case_analysis 0 [get_ports test_bist]

source constraints/derate.sdc
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# scan ports
set scan_inputs [get_ports {test_se test_si[*]}]
set_input_delay -clock core_clk -max 10.0 $scan_inputs
set_input_delay -clock core_clk -min 0.0 $scan_inputs
set scan_outputs [get_ports {test_so[*] test_done test_fail}]
set_load 5.0 $scan_outputs
set_output_delay -clock core_clk -max 10.0 $scan_outputs
set_output_delay -clock core_clk -min 0.0 $scan_outputs

# functional ports in scan capture
set data_inputs [get_ports {fe_l1_i[*] fe_l1_q[*] fe_l5_i[*] fe_l5_q[*] spi_cs_n spi_mosi}]
set_input_delay -clock core_clk -max 10.0 $data_inputs
set_input_delay -clock core_clk -min 0.0 $data_inputs
set_load 10.0 [get_ports {fe_l1_gain[*] fe_l5_gain[*]}]
set_load 5.0 [get_ports {spi_miso host_irq host_pps}]
set data_outputs [get_ports {fe_l1_gain[*] fe_l5_gain[*] spi_miso host_irq host_pps}]
set_output_delay -clock core_clk -max 10.0 $data_outputs
set_output_delay -clock core_clk -min 0.0 $data_outputs

# chip reset
# core_rst_n reaches every register straight from the pin in scan. Its release is bounded to one
# core_clk period.
set_max_delay 50.0 -ignore_clock_latency -from [get_ports core_rst_n]
# the tester moves core_rst_n only while core_clk is stopped, so removal is not checked.
set_false_path -hold -from [get_ports core_rst_n]
