create_clock -name core_clk -period 7.518 [get_ports core_clk]
create_clock -name fe_clk -period 24.414 [get_ports fe_clk]
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]

# memory test, which moves port A of each sample buffer onto core_clk
set_case_analysis 1 [get_ports test_bist]
# scan is off, so the test clock muxes pass fe_clk and spi_sclk
set_case_analysis 0 [get_ports test_mode]
# scan enable is held low outside scan
set_case_analysis 0 [get_ports test_se]

source constraints/system.sdc
