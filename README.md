# Ibague-CORR

Ibague-CORR is a dual-band GNSS correlator and tracking baseband chip for LEO
satellite receivers. It captures 2-bit I and Q samples of the L1/E1 and L5/E5a
bands at 40.96 Msps, correlates them in two lanes per band with eight
time-shared channels per lane (32 channels), closes a Costas PLL with FLL
assist and a non-coherent DLL for every channel once per code epoch, and serves
the results to a host over SPI. It is built flat with its 56-pad ring in IHP
SG13G2, with a 133 MHz core clock and eight SRAM macros.

![Routed chip](runs/routed.png)

The picture is the routed chip of run AO, release 1.2 (commit f0b099a, `make picture`):
the L1 band in the south half and the L5 band in the north half, each with its
sample buffer and filter RAM at the outer edge and its two context macros on
either side of its lanes, the two inner context macros back to back at the
middle, inside the 56-pad ring. The dark spaces between the outer row of
macros and the outer context macros are kept free of cells.

## Status

The RTL was **frozen** at commit 9d9618a, and with it the outline: a square
die of 2,247 um with a core of 1,496.88 um ([doc/plan.rst](doc/plan.rst),
Outline). Since then an RTL change needs a reason from a report, a review or a
failing test, named in its commit. One such change has been made: 5b9d3ea puts
the host settings, their copies, the block counter and the context macro ports
on gated clocks, because the power report of run H gave a virus ratio of 1.259
against 1.3 ([runs/11-gated-settings.rst](runs/11-gated-settings.rst)).

**Release 1.2** is built by run AO: `make signoff` of commit f0b099a in a
fresh clone with an empty `build/`, from synthesis to the views in 3 h 00 min
([runs/release-1.2.rst](runs/release-1.2.rst)). It differs from release 1.1 in
its clock tree. Every register group of a lane or loop filter has one gate
clocked by the free clock (70c4c45). The tree reaches each gate and SRAM early
instead of delaying the other leaves, with no dummy loads (bd08918, f0b099a),
and the ECO moves late launches to earlier tree nets (a9e027c, 5dfc8c8).
Synthesis maps the lanes' one-cycle loop adders and the loop filter's rate
sums as prefix trees in modules of their own (f2a4bb8). Against release 1.1,
the `core_clk` insertion at the clock tree stage fell from 3.9 to 2.97 ns, the
delay cells from 1,326 to 1, the dummy loads from 619 to 0, and the tracking
run's standard-cell power from 35.95 to 32.34 mW (10.0% less). Setup and hold
are met in every mode at both corners, the code loop with 1.423 ns (release
1.1: 0.0095 ns) and the gain outputs with 0.090 ns (0.029 ns). `signoff run
signoff/ibague_corr.toml --release` on its build, from a checkout of 609c7c2
with the lock and the record compared, fails on one row alone, with 29
checks passing, DRC, LVS, timing, port skew and IR among them. Run AP, `make
signoff` of 319b8c9 in another fresh clone, gave the same final layout, and
its whole sign-off ends SIGNOFF OPEN on that row alone, with 27 checks
passing.
The chip is **not signed off**, for these reasons:

* The power-virus workload draws 1.103 times the standard-cell power of the
  tracking run, against at least 1.3, both measured from gate-level activity
  ([runs/13-gate-level-power.rst](runs/13-gate-level-power.rst)). Clock power
  is most of both, and three virus patterns within its definition did not
  reach 1.3. Even ideal clock gating would give at most 1.144 on release
  1.2's activity, because the two workloads' data activity differs by only
  8% ([runs/20-power-ratio-bound.rst](runs/20-power-ratio-bound.rst)). `make
  signoff` fails on this check.
* The routing check's `top_layer` item counts the bond pads' terminals on
  TopMetal2 as wiring above Metal5, a fault of the check that is listed as
  `ibague_corr:routing:top_layer` with its stand-in (`make
  check-routing-layers`).

The clock tree stage leaves `pk` up to 0.354 ns after `code_4` in one lane,
against the 50 ps that the design review asks for. Sign-off meets setup and
hold on those bits, and the row stands in `signoff/pending`.

**Release 1.1** (run Z, commit 28d6ea6,
[runs/release-1.1.rst](runs/release-1.1.rst)) stays buildable: `git checkout
28d6ea6` and `make signoff` in an empty `build/` rebuild it.

Every miss stands in `signoff/pending` with its figure. The figures below are
those of run AO, on commit f0b099a, unless another run is named.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Block throughput | at most 1,662 `core_clk` cycles a block | 1,234 cycles (`FIGURE block_cycles`) | sign-off, run AO |
| Bench on RTL | every run passes, under 40 s | 10 of 10 pass | sign-off, run AO |
| Coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | sign-off, run AO |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20; the survivor, a one-cycle delay of the L5 gain copy, changes no port | sign-off, run AO |
| Bench on netlists | every run passes on the synthesized and final netlists | 20 of 20, four starts each; BIST passes on every macro | sign-off, run AO |
| Setup, slow corner | WNS 0 in every mode | met in every mode; worst register endpoint 0.109 ns, code loop 1.423 ns, gain output budgets 0.090 ns | sign-off, run AO |
| Setup at placement | within 5% of the period (-0.38 ns) | -0.28 ns, TNS -0.51 ns and no overflow at global route | `route.log`, run AO |
| Hold | 0 at both corners | met in every mode and corner, worst 0.050 ns | sign-off, run AO |
| Clock trees | fanout 8, slew 150 ps, port skew | met in every mode and corner, slew 133.1 ps, `fe_clk` port skew 0.123 of 0.732 ns, scan-shift port skew 0.866 of 1.5 ns | sign-off, run AO |
| Clock tree rework | `core_clk` insertion at most 3.1 ns, at most 200 delay cells, no dummy loads, tracking cells at most 33.07 mW | 2.97 ns, 1 delay cell, no dummy loads, 32.34 mW | `make clock-report`, `make power-classes`, run AO |
| Static IR drop | 24 mV at 1.25 times the virus power | 2.30 mV VDD, 2.35 mV VSS at 1.25 times the gate-level virus power; 2.74 and 2.87 mV at 1.625 times tracking; tracking 1.69 and 1.77 mV (estimates: SRAM abstracts) | `make ir`, run AO |
| Virus against tracking power | at least 1.3 | 1.103 (35.67 against 32.34 mW of cells, gate-level activity); at most 1.144 with ideal clock gating | `make power`, `make power-gating`, run AO |
| Routing | Metal1 to Metal5, no violation | 0 router violations; no wire above Metal5 (`make check-routing-layers`), while the check counts 36 port terminals on the bond pads' TopMetal2; no antenna violation | sign-off, run AO |
| DRC, LVS | clean | both clean | sign-off, run AO |
| Scan | four chains within one flop | 2,239 or 2,240 flops a chain, three lockup latches; `make scan-sim` and `make x-sim` pass on the final netlist | run AO |
| Cells | 32,000 planned | 51,110 synthesized, 64,002 placed (pads, clock tree, repair buffers and diodes included) | sign-off, run AO |
| Die | square, 54% utilization at the start | 2,247 um, 55.6% synthesized, 68.39% routed | sign-off, run AO |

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
| `make signoff` | from a clean checkout, every stage to GDS, then the whole sign-off (recorded in `runs/signoff.csv`), the scan and reset simulations of the final netlist, power, IR and the power ratio, the floorplan check, the routing-layer check and the views; fails where any fails, and writes each step's time to `logs/times.txt` |
| `make flow` | synthesis, floorplan, power grid, placement, scan stitching, setup repair with ideal clocks, reports and the picture, in `build/flow/` |
| `make route` | clock trees, repair in func, shift and bist, global routing with repair on the global routes, detailed routing with antenna repair |
| `make eco` | extraction and three rounds of repair in every mode, each routing its changed nets and repairing antennas, each after the first on the extracted routes of the one before, then two hold passes, on the extracted routes of the third round and of the first pass (`5_3_eco_first.odb`, `5_3_eco_second.odb`, `5_3_eco_third.odb`, `5_3_eco_hold.odb`, then `5_3_eco.odb`, which the final stage takes; `FINAL_FROM=5_route` leaves them out) |
| `make gds` | final database (with bars across the pad-feed joints), DEF and netlists, then the GDS with seal ring and fill |
| `make picture` | the routed chip as a picture |
| `make power ir` | virus and tracking power from a gate-level simulation of the final netlist over each workload's steady-state window, static IR drop at 1.25 times the virus power and at the tracking power, with maps; `check-power-ratio` holds the ratio to 1.3, `power-gating` gives the ratio that ideal clock gating would reach, `power-classes` splits the standard-cell power by cell class (flip-flops, clock gates, tree, leaf, delay, dummy and ECO clock cells, logic), and `power-test` shows the models, the window, the ratio check, the gating estimate and the classes failing on bad inputs |
| `make scan-sim x-sim` | a shift through every scan chain, and the outputs after reset, on a netlist in Icarus (`SIM_DB=` names the database) |
| `make clock-report` | insertion delay of `CLOCK_ODB` (`4_cts.odb` by default) by clock and branch kind, the stages of the latest lane leaf and of each SRAM clock branch, the clock cells of the tree, the enable slack of every clock gate and the arrival differences of `pk` and `code_4`, `fk_next` and `dump_fk` in every lane, at the slow and the fast corner with placement parasitics, in `build/flow/reports/clock_report.txt` |
| `make check-floorplan` | the placed database against the floorplan, grid and scan targets (a via stack on every Metal1 rail at least every 50 um among them) |
| `make check-routing-layers` | no signal or clock wire or via above Metal5 in the routed DEF; `check-routing-layers-test` shows it failing on a bad DEF |
| `make bench-registers-test` | the crossings run of the bench on a copy of the RTL with the global settings on the falling edge of `core_clk`, which must fail at the PPS write timing check |
| `make views` | the chip's LEF abstract, Liberty models and SPEF at the slow, typical and fast corners, the SDC of each mode and both netlists, in `build/flow/views/`, each read back in OpenROAD or OpenSTA ([doc/integration.rst](doc/integration.rst), Views); `check-views-test` shows the read-back failing on a bad design |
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
