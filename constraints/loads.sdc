# board loads of the outputs in func and bist
set_load 10.0 [get_ports {fe_l1_gain[*] fe_l5_gain[*]}]
set_load 5.0 [get_ports {host_irq host_pps}]
set_load 5.0 [get_ports spi_miso]
set_load 5.0 [get_ports {test_done test_fail}]
