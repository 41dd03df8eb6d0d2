# Ibague-CORR

Ibague-CORR is a dual-band GNSS correlator and tracking baseband chip for LEO
satellite receivers. It captures 2-bit I and Q samples of the L1/E1 and L5/E5a
bands at 40.96 Msps, correlates them in two lanes per band with eight
time-shared channels per lane (32 channels), closes a Costas PLL with FLL
assist and a non-coherent DLL for every channel once per code epoch, and serves
the results to a host over SPI. It is built flat with its 56-pad ring in IHP
SG13G2, with a 133 MHz core clock and eight SRAM macros.

![Routed chip](runs/routed.png)

The picture is the routed chip of run D (RTL 9d9618a, flow eb3f9f4): the L1
band in the south half and the L5 band in the north half, each with its
sample buffer and filter RAM at the outer edge and its two context macros on
either side of its lanes, the two inner context macros back to back at the
middle, inside the 56-pad ring.

## Status

The RTL is **frozen** at commit 9d9618a, and with it the outline: a square
die of 2,247 um with a core of 1,496.88 um ([doc/plan.rst](doc/plan.rst),
Outline). Since then an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

The whole flow runs from RTL to GDS, and the sign-off has been run on the
routed chip of run D. The chip is **not signed off**: setup, hold and
recovery, clock slew, electrical limits, antennas and the virus power ratio miss, and the DRC deck
had not finished at the close, while LVS is clean. The routed database of run
D is its first detailed route (0 router violations). The antenna round that
follows it in `flow/detail_route.tcl` inserted 682 diodes, and its second route
reached 0 violations only after the sign-off had started, so it is not yet
signed off. Every
miss stands in `signoff/pending` with its figure, and
[runs/07-repair-at-global-route.rst](runs/07-repair-at-global-route.rst)
gives the causes and the next fixes.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Block throughput | at most 1,662 `core_clk` cycles a block | 1,234 cycles (`FIGURE block_cycles`) | sign-off, run D |
| Bench on RTL | every run passes, under 40 s | 10 of 10 pass, 21 s simulated | sign-off, run D |
| Coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | sign-off, run D |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20; the survivor changes no port | sign-off, b71e586 |
| Bench on netlists | every run passes on the synthesized and final netlists | 20 of 20, four starts each; BIST passes on every macro | sign-off, run D |
| Setup, slow corner | WNS 0 in every mode | -3.73 ns in func and bist (504 endpoints, TNS -354 ns), 0 in shift | sign-off, run D |
| Setup at placement | within 5% of the period (-0.38 ns) | -0.129 ns, TNS -0.73 ns | `make report`, run D |
| Hold | 0 at both corners | -0.058 ns slow, -0.029 ns fast in func and shift (9 and 5 endpoints); -0.60 ns in bist (10 endpoints) | sign-off, run D |
| Clock trees | fanout 8, slew 150 ps, port skew | port skew within its limit in every mode; slew 652 ps on 93 of 8,760 pins | sign-off, run D |
| Static IR drop | 24 mV at 1.25 times the virus power | 8.27 mV VDD, 7.31 mV VSS at the virus power, so 10.3 mV; 14.1 mV from `make ir` at 1.25 times its own virus power | sign-off and `make ir`, run D |
| Virus against tracking power | at least 1.3 | 1.199, not met (1.323 on the placed database with ideal clocks) | `make power`, run D |
| Routing | Metal1 to Metal5, no violation | 0 router violations; 36 port terminals on TopMetal2; 276 antenna nets | sign-off, run D |
| DRC, LVS | clean | LVS clean; DRC not finished at the close | sign-off, run D |
| Scan | four chains within one flop | 2,189 or 2,190 flops a chain, three lockup latches; `make scan-sim` and `make x-sim` pass on the routed netlist | run D |
| Cells | 32,000 planned | 48,943 synthesized, 67,078 routed (with 4,060 clock delay cells and 2,848 hold buffers) | run D |
| Die | square, 54% utilization at the start | 2,247 um, 54.1% synthesized, 72.4% routed | run D |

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
| `make signoff` | from a clean checkout, every stage to GDS, then the whole sign-off, the scan and reset simulations of the final netlist, power and IR, and the floorplan check; fails where any fails |
| `make flow` | synthesis, floorplan, power grid, placement, scan stitching, reports and the picture, in `build/flow/` |
| `make route` | clock trees, repair in func and shift, global routing with repair on the global routes, detailed routing with antenna repair |
| `make gds` | final database, DEF and netlists, then the GDS with seal ring and fill |
| `make picture` | the routed chip as a picture |
| `make power ir` | virus and tracking power from RTL activity, and static IR drop with maps |
| `make scan-sim x-sim` | a shift through every scan chain, and the outputs after reset, on a netlist in Icarus (`SIM_DB=` names the database) |
| `make check-floorplan` | the placed database against the floorplan and scan targets |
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
