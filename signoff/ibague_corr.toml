include = ["signoff/ibague_corr.limits.toml", "signoff/crossings.toml"]
design = "design.json"
patience = 4

# layout folder, so that a trial database can be judged beside the released one
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# pad views by corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# the kit's behavioural models ignore the BIST pins and the bit masks
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[inserted]]
hold = { test_se = 0 }
ports = ["test_si*", "test_so*"]
stage = "layout"
reason = "scan flops and their chains are put in by the flow after synthesis"

# budgets that the specification leaves to the design: test status outputs
# and scan inputs on core_clk, board loads of the host outputs, and every
# port in scan shift
[[timing.port]]
name = ["test_done", "test_fail"]
modes = ["func", "bist"]
output_ns = [0.0, 0.0]
load_ff = 5000

[[timing.port]]
name = ["test_si*"]
modes = ["func", "bist"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["spi_miso", "host_irq", "host_pps"]
modes = ["func", "bist"]
load_ff = 5000

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 5000

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, put in by flow/scan.tcl where a chain changes clock edge or former clock domain, and transparent only in shift"

# board loads at the output pads
[[timing.macro_pin]]
name = ["u_pad_fe_l*_gain_*.g_30ma.u_cell/pad"]
reason = "the RF chip's 10 pF load on the gain outputs, which the specification sets; the 30 mA pad's own limit is 2.6 pF, while its delay and slew tables reach 30 pF"

[[timing.macro_pin]]
name = ["u_pad_host_irq.g_4ma.u_cell/pad", "u_pad_host_pps.g_4ma.u_cell/pad", "u_pad_spi_miso.g_4ma.u_cell/pad", "u_pad_test_done.g_4ma.u_cell/pad", "u_pad_test_fail.g_4ma.u_cell/pad", "u_pad_test_so_*.g_4ma.u_cell/pad"]
reason = "the 5 pF board load chosen for the host and test outputs, and for every output in scan shift; the 4 mA pad's own limit is 0.66 pF, while its delay and slew tables reach 10 pF"
