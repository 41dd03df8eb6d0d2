# Ibague-CORR

Ibague-CORR is a dual-band GNSS correlator and tracking baseband chip for LEO
satellite receivers. It captures 2-bit I and Q samples of the L1/E1 and L5/E5a
bands at 40.96 Msps, correlates them in two lanes per band with eight
time-shared channels per lane (32 channels), closes a Costas PLL with FLL
assist and a non-coherent DLL for every channel once per code epoch, and serves
the results to a host over SPI. It is built flat with its 56-pad ring in IHP
SG13G2, with a 133 MHz core clock and eight SRAM macros.

![Placed chip](runs/placed.png)

The picture is the placed chip of commit c47f75c: the L1 band in the south
half and the L5 band in the north half, each with its sample buffer and filter
RAM at the outer edge and its two context macros on either side of its lanes.

## Status

The RTL, its reference model and testbench, the constraints by mode and the
flow through detailed placement are in place. The chip is **not signed off**:
the clock trees, routing, GDS, power and IR analyses and the full sign-off run
have not been made yet. The RTL is not frozen.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Block throughput | at most 1,662 `core_clk` cycles a block | 1,234 cycles (`FIGURE block_cycles`) | bench `test=virus`, ab04165 |
| Bench on RTL | every run passes, under 40 s | 10 of 10 pass, 18 s | `signoff --only lock,design,bench`, ab04165 |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30 (one set aside), 20 of 20 | `signoff --only mutants`, ab04165 |
| Setup, slow corner, func | WNS 0 after sign-off; within 5% of the period at placement | -0.601 ns (TNS -41.0 ns), placement parasitics, ideal clocks; best -0.410 ns (beb9b30 RTL, 6c8db2f flow) | [runs](runs/index.rst), c47f75c |
| Hold, fast corner | 0 | -0.285 ns with ideal clocks, worst at the SRAM inputs, whose clock advance is not built yet | c47f75c |
| Cells | 32,000 planned, at most 96,000 synthesized | 47,822 synthesized, 55,181 placed | c47f75c |
| Core utilization | 54% at the start | 54% synthesized, 61.9% placed | c47f75c |
| Die | square, outline fixed at RTL freeze | 2,210 um | f41968f |
| Scan | four chains balanced within one flop | 2,114, 2,113, 2,113 and 2,113 flops, no lockup latches yet, no shift simulation yet | f41968f |
| Static IR drop at virus power | 1.6% (19.2 mV) | not run | |
| Virus against tracking power | at least 1.3 | not measured | |
| Memory BIST | passes on every macro in the final netlist | passes on the RTL (bench `test=bist`); netlist not simulated | ab04165 |
| Sign-off | SIGNOFF PASS | lock, design, bench and mutants pass; early sign-off of the placed database: SIGNOFF PARTIAL, with lock, sdc, constrained and exceptions passing | CI at ed804f4 |

Open items are listed in `signoff/pending`. The lane count was set to 2 at the
first synthesis, which counted 61,297 cells at three lanes and 48,524 at two
([record](runs/01-first-synthesis.rst)), so the chip tracks 32 channels rather
than 48.

## Using the repository

The tools are those of the machine image: Yosys with `read_slang`, OpenROAD,
Verilator 5, KLayout, Python 3 with NumPy and pytest, the IHP SG13G2 kit in
`$PDK_ROOT` and the OpenROAD flow platform files in `$FLOW_HOME`. The sign-off
command `signoff` is required, and only its SIGNOFF PASS counts as signed off.

| Command | What it does |
| --- | --- |
| `.ci/run` | the test command: model checks, lane vectors, sign-off of lock, design, bench and mutants, the flow through placement, early sign-off and the floorplan check |
| `make flow` | synthesis, floorplan, power grid, placement, scan stitching, reports and the picture, in `build/flow/` |
| `make check-floorplan` | the placed database against the floorplan and scan targets |
| `python3 -m model.cases` | the lane vectors in `tests/cases/lane/` |
| `python3 tb/make_cases.py` | the bench cases in `tests/cases/` |
| `bash tb/unit/run_lane.sh` | the lane against the model's vectors |
| `signoff run signoff/ibague_corr.toml` | the whole sign-off (needs a routed database and a GDS, not built yet) |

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
