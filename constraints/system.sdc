set_clock_uncertainty -setup 0.226 [get_clocks core_clk]
set_clock_uncertainty -setup 0.733 [get_clocks fe_clk]
set_clock_uncertainty -setup 1.5 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source constraints/derate.sdc
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
source constraints/loads.sdc

# front end
set fe_inputs [get_ports {fe_l1_i[*] fe_l1_q[*] fe_l5_i[*] fe_l5_q[*]}]
set_input_delay -clock fe_clk -max 15.9 $fe_inputs
set_input_delay -clock fe_clk -min 2.0 $fe_inputs
set fe_outputs [get_ports {fe_l1_gain[*] fe_l5_gain[*]}]
set_output_delay -clock fe_clk -max 15.9 $fe_outputs
set_output_delay -clock fe_clk -min 0.0 $fe_outputs

# interrupt and pulse per second
set host_outputs [get_ports {host_irq host_pps}]
set_output_delay -clock fe_clk -max 12.2 $host_outputs
set_output_delay -clock fe_clk -min 0.0 $host_outputs

# spi, mode 0
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -clock_fall -max 10.0 $spi_inputs
set_input_delay -clock spi_sclk -clock_fall -min 0.0 $spi_inputs
set_output_delay -clock spi_sclk -max 10.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]
# spi_cs_n also feeds a core_clk synchronizer. The bound is one core_clk period beyond the 10 ns
# that its input delay already counts.
set_max_delay 17.518 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks core_clk]

# memory test status and scan inputs
# test_done and test_fail change once per test, so the tester is given no
# share of the period and the pad may take all of it
set test_outputs [get_ports {test_done test_fail}]
set_output_delay -clock core_clk -max 0.0 $test_outputs
set_output_delay -clock core_clk -min 0.0 $test_outputs
# test_done and test_fail change only in the cycle in which the test ends and then hold until reset
# (assertion a_status_static in mbist_ctrl), so their pad paths have four cycles
set_multicycle_path -setup 4 -to $test_outputs
set_multicycle_path -hold 3 -to $test_outputs
set scan_inputs [get_ports {test_si[*]}]
set_input_delay -clock core_clk -max 2.0 $scan_inputs
set_input_delay -clock core_clk -min 0.0 $scan_inputs

# chip reset
# core_rst_n is asynchronous to every clock. Its release is bounded to one core_clk period.
set_max_delay 7.518 -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n is released through reset synchronizers, so removal is not checked at the pin.
set_false_path -hold -from [get_ports core_rst_n]

# crossings
# fe_clk to core_clk carries the Gray block counts into sync_2ff, bounded to one core_clk period.
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks core_clk]
# fe_clk and core_clk have no phase relation, so hold is not checked from fe_clk to core_clk.
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks core_clk]
# core_clk to fe_clk carries sync_2ff inputs and static settings, bounded to one core_clk period.
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fe_clk]
# core_clk and fe_clk have no phase relation, so hold is not checked from core_clk to fe_clk.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fe_clk]
# spi_sclk to core_clk carries the request toggle into sync_2ff and the held address and data,
# bounded to one core_clk period.
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]
# spi_sclk and core_clk have no phase relation, so hold is not checked from spi_sclk to core_clk.
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]
# core_clk to spi_sclk carries the acknowledge toggle into sync_2ff and the held read data,
# bounded to one core_clk period.
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk]
# core_clk and spi_sclk have no phase relation, so hold is not checked from core_clk to spi_sclk.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]
