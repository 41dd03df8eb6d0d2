kind = "block"
kit = "ihp-sg13g2"

# twice the planned 32,000 cells, since synthesis settings alone move the count by half
cells = 64000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
# 24 mV (2% of 1.2 V) at 1.25 times the power-virus power is 19.2 mV (1.6%) at that power
ir_drop_pct = 1.6

[power]
workload = "test=virus"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.226]

[[timing.clock]]
name = "fe_clk"
modes = ["func", "bist"]
period_ns = 24.414
uncertainty_ns = [0.05, 0.733]

[[timing.clock]]
name = "spi_sclk"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# front end, against fe_clk at its pin
[[timing.port]]
name = ["fe_l1_*", "fe_l5_*"]
modes = ["func", "bist"]
input_ns = [2.0, 15.9]
output_ns = [0.0, 15.9]
load_ff = 10000
against = "pin"

# spi mode 0, against the half cycle of spi_sclk
[[timing.port]]
name = ["spi_cs_n", "spi_mosi", "spi_miso"]
modes = ["func", "bist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"

# interrupt and pulse per second, registered on fe_clk
[[timing.port]]
name = ["host_irq", "host_pps"]
modes = ["func", "bist"]
output_ns = [0.0, 12.2]
against = "pin"

# throughput: a block every 1,662 core cycles
[[goal]]
figure = "bench_block_cycles"
max = 1662

# outline fixed at RTL freeze: a square die of 2,247 um from 54% utilization
[[goal]]
figure = "die_area_um2"
max = 5049009
