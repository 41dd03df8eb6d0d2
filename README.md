# Ibague-CORR

Ibague-CORR is a dual-band GNSS correlator and tracking baseband chip for LEO
satellite receivers. It captures 2-bit I and Q samples of the L1/E1 and L5/E5a
bands at 40.96 Msps, correlates them in two lanes per band with eight
time-shared channels per lane (32 channels), closes a Costas PLL with FLL
assist and a non-coherent DLL for every channel once per code epoch, and serves
the results to a host over SPI. It is built flat with its 56-pad ring in IHP
SG13G2, with a 133 MHz core clock and eight SRAM macros.

![Routed chip](runs/routed.png)

The picture is the routed chip of commit a006cc7: the L1 band in the south
half and the L5 band in the north half, each with its sample buffer and filter
RAM at the outer edge and its two context macros on either side of its lanes,
inside the 56-pad ring.

## Status

The whole flow runs from RTL to GDS, and the whole sign-off has been run on the
routed chip. The chip is **not signed off**: setup, hold, clock skew,
electrical limits, antennas and DRC miss, while LVS is clean. The RTL is **not frozen**, since the
reports still call for RTL work (the gain pad register that synthesis merges,
fewer clock-gate levels in the lanes). Every miss stands in `signoff/pending`
with its figure, and [runs/06-first-full-pass.rst](runs/06-first-full-pass.rst)
gives the causes and the next fixes.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Block throughput | at most 1,662 `core_clk` cycles a block | 1,234 cycles (`FIGURE block_cycles`) | sign-off at 7baae9a |
| Bench on RTL | every run passes, under 40 s | 10 of 10 pass, 23 s | sign-off at 7baae9a |
| Coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | sign-off at 7baae9a |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 20 of 20 | sign-off at 7baae9a |
| Bench on netlists | every run passes on the synthesized and final netlists | 20 of 20, four starts each; BIST passes on every macro | sign-off at 7baae9a, routed a006cc7 |
| Setup, slow corner | WNS 0 in every mode | -7.39 ns in func and bist (1,287 endpoints), 0 in shift | sign-off, routed a006cc7 |
| Setup at placement | within 5% of the period (-0.38 ns) | -1.445 ns (L1 loop filter carrier sum), lane -0.07 ns | `make report`, 0168f53 RTL |
| Hold | 0 at both corners | -1.37 ns slow, -0.45 ns fast, at scan inputs | sign-off, routed a006cc7 |
| Clock trees | fanout 8, slew 150 ps, port skew | core_clk insertion 3.3 ns; slew 1,417 ps on 74 pins; port skew 1.25 ns | sign-off, routed a006cc7 |
| Static IR drop | 24 mV at 1.25 times the virus power | 8.76 mV at the virus power, so 10.9 mV | sign-off, routed a006cc7 |
| Virus against tracking power | at least 1.3 | 1.334 on the placed database with ideal clocks; not measured routed | `make power`, f41968f |
| Routing | Metal1 to Metal5, no violation | 0 router violations; 36 port terminals on TopMetal2; 303 antenna nets | sign-off, routed a006cc7 |
| DRC, LVS | clean | LVS clean; DRC misses Pad.dR (56), slits on the pad feeds (Slt.c.TM1 12, TM2 8) and Metal2 to Metal4 fill density in 800 um windows (12) | sign-off, routed a006cc7 |
| Scan | four chains within one flop | 2,155 to 2,156 flops a chain, three lockup latches where the domain or edge changes; `make scan-sim` and `make x-sim` pass on the routed netlist | routed a006cc7 |
| Cells | 32,000 planned | 48,894 synthesized, 65,476 routed (with 4,133 clock delay cells and 1,995 hold buffers) | routed a006cc7 |
| Die | square, 54% utilization at the start | 2,217 um, 54% synthesized, 70.8% routed | 6a4b585 |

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
| `make route` | clock trees, repair in func and shift, global and detailed routing |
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
