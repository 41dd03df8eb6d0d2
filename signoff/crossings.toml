# fe_clk to core_clk

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_band_l1.block_gray", "u_core.u_band_l5.block_gray"]
to = ["u_core.u_band_l1.u_block_sync.meta", "u_core.u_band_l5.u_block_sync.meta"]
reason = "block counter of the sample buffer, Gray coded, so one bit changes at each block end"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_band_l1.u_agc.gain_code", "u_core.u_band_l5.u_agc.gain_code"]
to = ["u_core.u_band_l1.u_gain_sync.meta", "u_core.u_band_l5.u_gain_sync.meta"]
reason = "AGC gain code, Gray coded and stepped by one at most once per AGC window, held while capture is stopped, read back in AGC_GAIN"

# core_clk to fe_clk

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_band_l1.cap_rst", "u_core.u_band_l5.cap_rst"]
reason = "CAP_RST of the band, a level that a host write holds for many fe_clk cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_irq.irq_level"]
reason = "interrupt level, registered on core_clk from the status and enable registers so that no glitch is sampled"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.pps_en"]
reason = "PPS enable, a level written by the host"

[[crossing]]
scheme = "static"
from = ["u_core.agc_window", "u_core.agc_low", "u_core.agc_high"]
modes = ["func", "bist"]
reason = "written only while the band's capture is stopped, when the AGC is held cleared and its gain code holds"

[[crossing]]
scheme = "static"
from = ["u_core.pps_period", "u_core.pps_width"]
modes = ["func", "bist"]
reason = "PPS period and width, written only while the PPS is disabled"

# spi_sclk and core_clk

[[crossing]]
scheme = "synchroniser"
from = ["u_core.req_toggle"]
reason = "request toggle of the SPI slave, one change per host access"

[[crossing]]
scheme = "qualified"
from = ["u_core.req_read", "u_core.req_commit", "u_core.req_addr", "u_core.req_wdata"]
modes = ["func", "bist"]
reason = "direction, commit flag, address and write data of a host access, held by the SPI slave until acknowledged and taken by the register file when the synchronized request toggle differs from its acknowledge toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.ack_toggle"]
reason = "acknowledge toggle of the register file, one change per host access"

[[crossing]]
scheme = "qualified"
from = ["u_core.ack_rdata"]
to = ["u_core.u_spi.tx_shift"]
modes = ["func", "bist"]
reason = "read data, held by the register file until the next request and loaded into the shift register only when the synchronized acknowledge toggle equals the request toggle"

# frame arming

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_spi.u_cs_sync.meta"]
reason = "spi_cs_n pin, sampled on core_clk to arm the frame logic after a chip reset"

[[crossing]]
scheme = "other"
from = ["u_core.frame_armed"]
modes = ["func", "bist"]
reason = "frame_armed only rises while spi_cs_n is high, which holds the frame clear by itself. The clear is then released by the fall of spi_cs_n, timed as recovery against spi_sclk"

# chip reset

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_core.req_toggle", "u_core.req_read", "u_core.req_commit", "u_core.req_addr", "u_core.req_wdata", "u_core.u_spi.u_ack_sync.meta", "u_core.u_spi.ack_sync"]
modes = ["func", "bist"]
reason = "request and acknowledge registers of spi_sclk, which the chip reset clears alone. The frame logic stays clear until frame_armed rises and the acknowledge toggle is held at 0 by the core_clk reset, so each register's data equals its reset value when core_rst_n is released"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_core.frame_armed"]
modes = ["func", "bist"]
reason = "frame_armed is cleared by the pin so that a frame cut by a chip reset is ignored. A late release only delays the arming while spi_cs_n is high, and spi_cs_n high holds the frame clear by itself"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "bist"]
reason = "chip reset, released through reset_sync in the core_clk and fe_clk domains"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "with test_mode high the reset synchronizers are bypassed and core_rst_n clears every register from the pin. The tester moves it only while core_clk is stopped"

# sample buffer port A

[[crossing]]
scheme = "other"
from = ["u_core.u_band_l1.block_gray", "u_core.u_band_l5.block_gray", "u_core.u_band_l1.buf_we", "u_core.u_band_l5.buf_we", "u_core.u_band_l1.buf_waddr", "u_core.u_band_l5.buf_waddr", "u_core.u_band_l1.buf_din", "u_core.u_band_l5.buf_din"]
to = ["u_core.u_band_l1.u_buffer.u_ram", "u_core.u_band_l5.u_buffer.u_ram"]
modes = ["bist"]
reason = "capture writes on port A. In bist mode port A runs on core_clk and A_BIST_EN is high, so the macro takes the collar's pins and ignores these"

[[crossing]]
scheme = "other"
from = ["u_core.u_band_l*.u_buffer.u_collar.*", "u_core.u_band_l*.u_buffer.bist_a_*"]
to = ["u_core.u_band_l1.u_buffer.u_ram", "u_core.u_band_l5.u_buffer.u_ram"]
modes = ["func"]
reason = "collar pins of port A. Outside bist mode port A runs on fe_clk with A_BIST_EN low, so the macro ignores them"

[[crossing]]
scheme = "other"
from = ["u_core.u_band_l1.u_buffer.a_dout", "u_core.u_band_l5.u_buffer.a_dout"]
to = ["u_core.u_band_l1.u_buffer.bist_fail", "u_core.u_band_l5.u_buffer.bist_fail"]
modes = ["func"]
reason = "port A read register, compared by the collar only during a BIST run, with port A on core_clk. In func bist_start never rises"

[[crossing]]
scheme = "other"
from = ["u_core.u_core_rst_sync.stages"]
to = ["u_core.u_band_l1.u_buffer.a_dout", "u_core.u_band_l5.u_buffer.a_dout"]
modes = ["func"]
reason = "port A read register, cleared by the core_clk reset and clocked by fe_clk in func. It is read only during BIST, with port A on core_clk"
