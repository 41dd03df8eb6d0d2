# Ibague-CORR

Ibague-CORR is a dual-band GNSS correlator and tracking baseband chip for LEO
satellite receivers. It captures 2-bit I and Q samples of the L1/E1 and L5/E5a
bands at 40.96 Msps, correlates them in two lanes per band with eight
time-shared channels per lane (32 channels), closes a Costas PLL with FLL
assist and a non-coherent DLL for every channel once per code epoch, and serves
the results to a host over SPI. It is built flat with its 56-pad ring in IHP
SG13G2, with a 133 MHz core clock and eight SRAM macros.

![Routed chip](runs/routed.png)

The picture is the routed chip of run D2 (RTL 9d9618a, routes of flow
eb3f9f4 with the antenna round, final stage 3b3f001): the L1 band in the south
half and the L5 band in the north half, each with its sample buffer and filter
RAM at the outer edge and its two context macros on either side of its lanes,
the two inner context macros back to back at the middle, inside the 56-pad
ring.

## Status

The RTL is **frozen** at commit 9d9618a, and with it the outline: a square
die of 2,247 um with a core of 1,496.88 um ([doc/plan.rst](doc/plan.rst),
Outline). Since then an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

The whole flow runs from RTL to GDS, and the whole sign-off (every check, in
every mode at the slow, typical and fast corners) has been run on run D2, the
antenna-repaired routes of run D with the final stage of 3b3f001, and recorded
in [runs/signoff.csv](runs/signoff.csv). The chip is **not signed off**:
setup, hold and recovery, clock slew, electrical limits, antennas, the DRC
deck's density and the virus power ratio miss, and the routing check counts
the bond pads' terminals (a fault of the check, listed with its stand-in).
LVS is clean, and the static IR drop meets its target. Every miss stands in
`signoff/pending` with its figure. The ECO stage on the extracted routes
(`make eco`) of 2615bf4 brought setup to -0.30 ns and hold to 0.05 ns on
estimates (run F), but its detailed route did not converge in the passages at
the outer context macros' west ends and was stopped, so the final stage still
takes the antenna-repaired routes of run D2
([runs/09-eco-and-clock-power.rst](runs/09-eco-and-clock-power.rst)).

The clock tree of 1154fd8 (run G) halves the clock network power of run D's
tree (22.2 mW against 46.8 mW) and raises the virus power ratio to 1.254 at
global route. Routed and judged by the timing checks alone, it gives setup
-3.12 ns, but more clock pins over 150 ps (133) and a port-skew miss in shift
mode at the falling-edge `spi_miso` register, both open. It is
not signed off, so `make signoff` from this commit builds a chip that differs
from run D2 in its clock tree.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Block throughput | at most 1,662 `core_clk` cycles a block | 1,234 cycles (`FIGURE block_cycles`) | sign-off, run D2 |
| Bench on RTL | every run passes, under 40 s | 10 of 10 pass | sign-off, run D2 |
| Coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | sign-off, run D2 |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20; the survivor changes no port | sign-off, run D2 |
| Bench on netlists | every run passes on the synthesized and final netlists | 20 of 20, four starts each; BIST passes on every macro | sign-off, run D2 |
| Setup, slow corner | WNS 0 in every mode | -3.49 ns in func and bist (389 endpoints, TNS -246 ns), 0 in shift; -0.30 ns on estimates after the ECO's repair, not routed | sign-off, run D2; run F |
| Setup at placement | within 5% of the period (-0.38 ns) | -0.129 ns, TNS -0.73 ns | `make report`, run D |
| Hold | 0 at both corners | -0.056 ns slow, -0.011 ns fast in func and shift (12 and 2 endpoints); -0.27 ns in bist (13 endpoints) | sign-off, run D2 |
| Clock trees | fanout 8, slew 150 ps, port skew | port skew within its limit in every mode; slew 564 ps on 90 of 8,760 pins | sign-off, run D2 |
| Static IR drop | 24 mV at 1.25 times the virus power | 8.24 mV VDD, 7.29 mV VSS at the virus power, so 10.3 mV; 14.1 mV from `make ir` at 1.25 times its own virus power | sign-off and `make ir`, run D2 |
| Virus against tracking power | at least 1.3 | 1.199, not met (1.323 on the placed database with ideal clocks); 1.254 at global route with the clock tree of 1154fd8 | `make power`, run D2; run G |
| Routing | Metal1 to Metal5, no violation | 0 router violations; no wire above Metal5 (`make check-routing-layers`), while the check counts 36 port terminals on the bond pads' TopMetal2; 26 antenna nets | sign-off, run D2 |
| DRC, LVS | clean | LVS clean; 6 DRC markers, all density: M2Fil.h 5 and M3Fil.h 1 in the central 800 um windows (the TopMetal1 markers of the pad feeds are cleared) | sign-off, run D2 |
| Scan | four chains within one flop | 2,189 or 2,190 flops a chain, three lockup latches; `make scan-sim` and `make x-sim` pass on the routed netlist | run D2 |
| Cells | 32,000 planned | 48,943 synthesized, 67,760 routed (with 4,060 clock delay cells, 2,848 hold buffers and 682 antenna diodes) | run D2 |
| Die | square, 54% utilization at the start | 2,247 um, 54.1% synthesized, 72.6% routed | run D2 |

The lane count was set to 2 at the first synthesis, which counted 61,297 cells
at three lanes and 48,524 at two
([record](runs/01-first-synthesis.rst)), so the chip tracks 32 channels rather
than 48.

## Using the repository

The tools are those of the machine image: Yosys with `read_slang`, OpenROAD,
Verilator 5, KLayout, Python 3 with NumPy and pytest, the IHP SG13G2 kit in
`$PDK_ROOT` and the OpenROAD flow platform files in `$FLOW_HOME`. The sign-off
command `signoff` is required, and only its SIGNOFF PASS counts as signed off.

| Command | What it does |
| --- | --- |
| `.ci/run` | the test command: model checks, lane vectors, sign-off of lock, design, bench, coverage and mutants, the flow through placement, early sign-off and the floorplan check |
| `make signoff` | from a clean checkout, every stage to GDS, then the whole sign-off, the scan and reset simulations of the final netlist, power and IR, the floorplan check and the routing-layer check; fails where any fails |
| `make flow` | synthesis, floorplan, power grid, placement, scan stitching, reports and the picture, in `build/flow/` |
| `make route` | clock trees, repair in func and shift, global routing with repair on the global routes, detailed routing with antenna repair |
| `make eco` | extraction of the routed database, then repair against it in every mode and routing of the changed nets (`5_3_eco.odb`); `make final FINAL_FROM=5_3_eco` takes its database |
| `make gds` | final database (with bars across the pad-feed joints), DEF and netlists, then the GDS with seal ring and fill |
| `make picture` | the routed chip as a picture |
| `make power ir` | virus and tracking power from RTL activity, and static IR drop with maps |
| `make scan-sim x-sim` | a shift through every scan chain, and the outputs after reset, on a netlist in Icarus (`SIM_DB=` names the database) |
| `make check-floorplan` | the placed database against the floorplan and scan targets |
| `make check-routing-layers` | no signal or clock wire or via above Metal5 in the routed DEF; `check-routing-layers-test` shows it failing on a bad DEF |
| `python3 -m model.cases` | the lane vectors in `tests/cases/lane/` |
| `python3 tb/make_cases.py` | the bench cases in `tests/cases/` |
| `bash tb/unit/run_lane.sh` | the lane against the model's vectors |
| `signoff run signoff/ibague_corr.toml` | the whole sign-off, on `build/flow/6_final.odb` and `6_final.gds` |

`build/` is a link to a folder outside the repository, made by hand, so that
CI and release runs start empty.

| Folder | Contents |
| --- | --- |
| `doc/` | specification (`plan.rst`), pins and registers (`interface.rst`), design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact Python reference model and its checks |
| `tb/` | top-level testbench, SRAM simulation models, lane unit bench |
| `tests/cases/` | generated bench inputs and expected results |
| `constraints/` | SDC by mode: `func`, `shift`, `bist` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records and the layout picture |
