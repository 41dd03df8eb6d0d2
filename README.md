# Ibague-CORR

Ibague-CORR is a dual-band GNSS correlator and tracking baseband chip for LEO
satellite receivers. It captures 2-bit I and Q samples of the L1/E1 and L5/E5a
bands at 40.96 Msps, correlates them in two lanes per band with eight
time-shared channels per lane (32 channels), closes a Costas PLL with FLL
assist and a non-coherent DLL for every channel once per code epoch, and serves
the results to a host over SPI. It is built flat with its 56-pad ring in IHP
SG13G2, with a 133 MHz core clock and eight SRAM macros.

![Routed chip](runs/routed.png)

The picture is the routed chip of run AX (the layout of commit f817c97, `make picture`):
the L1 band in the south half and the L5 band in the north half, each with its
sample buffer and filter RAM at the outer edge and its two context macros on
either side of its lanes, the two inner context macros back to back at the
middle, inside the 56-pad ring. The dark spaces between the outer row of
macros and the outer context macros are kept free of cells.

## Status

The RTL was **frozen** at commit 9d9618a, and with it the outline: a square
die of 2,247 um with a core of 1,496.88 um ([doc/plan.rst](doc/plan.rst),
Outline). Since then an RTL change needs a reason from a report, a review or a
failing test, named in its commit. 5b9d3ea puts the host settings, their
copies, the block counter and the context macro ports on gated clocks, because
the power report of run H gave a virus ratio of 1.259 against 1.3
([runs/11-gated-settings.rst](runs/11-gated-settings.rst)). 70c4c45 gives the
lanes and loop filters one level of clock gates (release 1.2), c12c758,
ba2ecc4 and dc5f2ff are the mends of release 1.3, and 839624c puts the
register file's snapshot words on gates of their own, because run AQ's
tracking power missed the clock tree rework's target.

**Release 1.3** mends three RTL faults of release 1.2, each with a test in its
bench run that fails on the release 1.2 RTL: a BOC channel's DLL takes late
minus early, so that BOC(1,1) channels track the main peak (c12c758); the AGC
holds its gain code through a capture stop, so the gain pins never change two
bits at once (ba2ecc4); and a read word that the SPI slave fetches ahead takes
its snapshot and `REFUSED` only when the host clocks its first bit (dc5f2ff).
839624c then puts the register file's snapshot words behind clock gates of
their own. The release was laid out in these runs
([runs/release-1.3.rst](runs/release-1.3.rst)):

* Run AQ, `make signoff` of ad1373a in a fresh clone, ends SIGNOFF OPEN on the
  routing check's `top_layer` item alone, but its tracking run draws 34.09 mW
  of standard cells, over the clock tree rework's 33.07 mW, and its
  synthesized cells fill 56.2% of the core, over the floorplan check's 56%.
* Run AR, `make signoff` of 839624c in a fresh clone, meets both (31.54 mW,
  55.99%), but fails the `clocks` check on the `core_clk` port skew in func
  and bist, 0.571 ns against 0.5 ns. The head of scan chain 1 sits behind the
  dump gate of L1 lane 1, whose clock hangs on a tree leaf 550 um away that
  the clock tree step, on placement parasitics, took for on time.
* Run AT adds a gate stage after the repair rounds (`make gates`,
  [runs/25-gate-stage.rst](runs/25-gate-stage.rst)). It measures every lane
  pair on the extracted routes and moves the gates of `pk` and of the dump
  registers to tree nets, or to buffers of their own, that line them up with
  the lane gate's registers, then repairs setup and hold. `make signoff` of
  6420c8a ran in a clone whose `build/` held run AR's stages, so the gate
  stage, the final stage, the GDS and the sign-off ran. Its whole sign-off
  ends SIGNOFF OPEN, with 27 checks passing and only the routing check's
  `top_layer` item open, a fault of the check, and `--release` fails on
  that item alone. The `core_clk` port skew is
  0.195 ns (run AQ: 0.222 ns), and every target of run AR is met.
* Runs AU to AX put antenna diodes beside the macro pins and keep them
  through the repair rounds, below. Run AX is the release layout.

**Release 1.2** (run AO, commit f0b099a,
[runs/release-1.2.rst](runs/release-1.2.rst)) shortened the clock tree to one
level of gates, with no dummy loads and one delay cell, and took the tracking
run's standard-cell power from 35.95 to 32.34 mW.

The GDS of run AT breaks two of the kit's rules that sign-off does not
check, listed under Known issues below. The flow now puts antenna diodes
beside the macro pins (fb7ff18), keeps one per pin through the repair rounds
(d19a1e4), sizes the buffers that drive macro inputs near their slew limit
(2dc2314), removes buffers that the diode moves leave without a load
(f817c97) and keeps the pad feeds 5 um from pdngen's pad connections on
TopMetal2 (c2405e4). `make signoff` runs two checks of its own on the GDS for
both ([runs/26-macro-diodes.rst](runs/26-macro-diodes.rst),
[runs/27-repair-diodes.rst](runs/27-repair-diodes.rst)). Run AX is the
layout of f817c97, the release layout. Its stages up to detailed routing are
those of run AU (`make signoff` of fb7ff18 from an empty `build/`), its
repair rounds those of run AV (d19a1e4) and its gate stage that of run AW
(2dc2314), since f817c97 leaves the inputs of those stages unchanged. Its GDS
passes both checks, and its whole sign-off ends SIGNOFF OPEN with 28 checks
passing and the routing check's `top_layer` item alone open.

The chip is **not signed off**, for these reasons:

* The power-virus workload draws 1.101 times the standard-cell power of the
  tracking run, against at least 1.3, both measured from gate-level activity
  ([runs/13-gate-level-power.rst](runs/13-gate-level-power.rst)). Clock power
  is most of both, and three virus patterns within its definition did not
  reach 1.3. Even ideal clock gating would give at most 1.135 on run AX's
  activity, because the two workloads' data activity differs by only 7%
  ([runs/20-power-ratio-bound.rst](runs/20-power-ratio-bound.rst)). `make
  signoff` fails on this check.
* The routing check's `top_layer` item counts the bond pads' terminals on
  TopMetal2 as wiring above Metal5, a fault of the check that is listed as
  `ibague_corr:routing:top_layer` with its stand-in (`make
  check-routing-layers`).

On the final layout, with its extracted parasitics, `dump_fk` is up to
0.379 ns from `fk_next` (L1 lane 0) and `pk` up to 0.228 ns from `code_4`
(L5 lane 1), against the 50 ps that the design review asks for, and two
pairs of eight are within it at both corners. Sign-off meets setup and hold on
those bits, and the row `lane_pair_skew` stands in `signoff/pending`.

Earlier builds stay buildable: `git checkout 839624c` (release 1.3, run AR),
`git checkout ad1373a` (release 1.3, run AQ), `git checkout f0b099a` (release 1.2) or `git checkout 28d6ea6` (release
1.1, run Z, [runs/release-1.1.rst](runs/release-1.1.rst)) and `make signoff`
in an empty `build/` rebuild them.

Every miss stands in `signoff/pending` with its figure. The figures below are
those of run AX, the layout and sign-off of commit f817c97, unless another run
is named.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Block throughput | at most 1,662 `core_clk` cycles a block | 1,234 cycles (`FIGURE block_cycles`) | sign-off, run AX |
| Bench on RTL | every run passes, under 40 s | 10 of 10 pass, 37.4 s together | sign-off, run AX |
| Coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | sign-off, run AX |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 20 of 20; neither survivor changes a port: one delays the L5 gain copy by a cycle, the other changes a BIST collar's element register after the collar is done | sign-off, run AX |
| Bench on netlists | every run passes on the synthesized and final netlists | 20 of 20, four starts each; BIST passes on every macro | sign-off, run AX |
| Setup, slow corner | WNS 0 in every mode | met in every mode; worst register endpoint 0.094 ns (`s1[0]` of L5 lane 1), gain outputs 0.193 ns; code loop 0.843 ns (`advance[1]` of L5 lane 1, `report_checks` on the extracted routes of `make power`) | sign-off, run AX |
| Setup at placement | within 5% of the period (-0.38 ns) | -0.26 ns, TNS -0.31 ns and no overflow at global route | `route.log`, run AR |
| Hold | 0 at both corners | met in every mode and corner, worst 0.050 ns | sign-off, run AX |
| Clock trees | fanout 8, slew 150 ps, port skew | slew 127.7 ps; port skew `core_clk` 0.181 of 0.5 ns in func and bist (run AR: 0.571 ns, not met), `fe_clk` 0.172 of 0.732 ns, scan shift 1.193 of 1.5 ns | sign-off, run AX |
| Clock tree rework | `core_clk` insertion at most 3.1 ns, at most 200 delay cells, no dummy loads, tracking cells at most 33.07 mW | 2.968 ns at the tree stage, 1 delay cell, no dummy loads; 31.63 mW | `make clock-report` (run AR's tree stage), `make power-classes`, run AX |
| Static IR drop | 24 mV at 1.25 times the virus power | 2.39 mV VDD, 2.35 mV VSS at 1.25 times the gate-level virus power; 2.88 and 2.88 mV at 1.625 times tracking; tracking 1.77 and 1.77 mV (estimates: SRAM abstracts) | `make ir`, run AX |
| Virus against tracking power | at least 1.3 | 1.101 (34.82 against 31.63 mW of cells, gate-level activity); at most 1.135 with ideal clock gating | `make power`, `make power-gating`, run AX |
| Routing | Metal1 to Metal5, no violation | 0 router violations and no wire above Metal5 (`make check-routing-layers`), while the check's `top_layer` item counts 36 port terminals on the bond pads' TopMetal2; `check_antennas` passes, and on the GDS, macros' own layout included, no antenna ratio is over 1.1 times the limit (`make check-antennas-gds`) | sign-off, run AX |
| DRC, LVS | clean | both clean; no TM2.bR space (`make check-wide-space`) | sign-off, run AX |
| Scan | four chains within one flop | 2,282 or 2,283 flops a chain, three lockup latches; `make scan-sim` and `make x-sim` pass on the final netlist | run AX |
| Cells | 32,000 planned | 51,269 synthesized, 66,372 placed (pads, clock tree, repair buffers and 1,738 diodes included) | sign-off and the final database, run AX |
| Die | square, 54% utilization at the start | 2,247 um, 55.99% synthesized (838,484 um2 of cells, at most 56% in `make check-floorplan`), 69.68% routed | sign-off and the final database, run AX |

The lane count was set to 2 at the first synthesis, which counted 61,297 cells
at three lanes and 48,524 at two
([record](runs/01-first-synthesis.rst)), so the chip tracks 32 channels rather
than 48.

## Known issues

The layout of run AT (7847a8f, signed off at 6420c8a), the release layout
before run AX, breaks these rules of the kit, which sign-off does not check:

* Antenna ratio, counted with the metal and gates inside the macros and with
  a driver or diode counted only from the metal that joins it: 244 on Metal3
  against 200 at `A_ADDR[7]` of the L5 sample buffer (net `net13858`), and 232
  at `B_ADDR[7]` of the L1 sample buffer (net `net17031`).
* `ibague_corr:drc:rule/TM2.bR`: 2 of 'Min. space beside a line wider than
  5.0 um, over a run of more than 50.0 um, is 5.0 um' at (1924.26, 1242.20)
  and (322.44, 1386.20), gaps of 3.76 um between a pad feed and pdngen's pad
  connection at `vss_5` and `vss_1`.

The GDS of run AX breaks neither. `make check-wide-space` finds no TM2.bR
space, and `make check-antennas-gds` finds no antenna ratio over 1.1 times
the limit. Four gates of two cells stand within that allowance, at 200.3
and 200.1 against 200
([runs/27-repair-diodes.rst](runs/27-repair-diodes.rst)).

## Using the repository

The tools are those of the machine image: Yosys with `read_slang`, OpenROAD,
Verilator 5, KLayout, Python 3 with NumPy and pytest, the IHP SG13G2 kit in
`$PDK_ROOT` and the OpenROAD flow platform files in `$FLOW_HOME`. The sign-off
command `signoff` is required, and only its SIGNOFF PASS counts as signed off.

| Command | What it does |
| --- | --- |
| `.ci/run` | the test command: model checks, lane vectors, sign-off of lock, design, bench, coverage and mutants, the flow through placement, early sign-off, the floorplan check, and the tests of the project's own checks on bad inputs |
| `make signoff` | from a clean checkout, every stage to GDS, then the whole sign-off (recorded in `runs/signoff.csv`), the scan and reset simulations of the final netlist, power, IR and the power ratio, the floorplan check, the routing-layer check, the GDS antenna and TopMetal2 checks and the views; fails where any fails, and writes each step's time to `logs/times.txt` |
| `make flow` | synthesis, floorplan, power grid, placement, scan stitching, setup repair with ideal clocks, reports and the picture, in `build/flow/` |
| `make route` | clock trees, repair in func, shift and bist, global routing with repair on the global routes, detailed routing with antenna repair |
| `make eco` | extraction and three rounds of repair in every mode, each routing its changed nets and repairing antennas, each after the first on the extracted routes of the one before, then two hold passes, on the extracted routes of the third round and of the first pass (`5_3_eco_first.odb`, `5_3_eco_second.odb`, `5_3_eco_third.odb`, `5_3_eco_hold.odb`, then `5_3_eco.odb`, which the gate stage takes; `FINAL_FROM=5_route` leaves them out) |
| `make gates` | the gate stage: the gates of `pk` and of the dump registers moved to the tree nets that line them up with `code_4` and `fk_next`, in two rounds on the extracted routes, then a round that sizes the buffers before macro inputs near their slew limit and repairs setup and hold (`5_4_gates_first.odb`, `5_4_gates_second.odb`, then `5_4_gates.odb`) |
| `make tidy` | the buffers that drive nothing removed, the nets that fed them routed again and antennas repaired (`5_5_tidy.odb`, which the final stage takes) |
| `make gds` | final database (with bars across the pad-feed joints), DEF and netlists, then the GDS with seal ring and fill |
| `make picture` | the routed chip as a picture |
| `make power ir` | virus and tracking power from a gate-level simulation of the final netlist over each workload's steady-state window, static IR drop at 1.25 times the virus power and at the tracking power, with maps; `check-power-ratio` holds the ratio to 1.3, `power-gating` gives the ratio that ideal clock gating would reach, `power-classes` splits the standard-cell power by cell class (flip-flops, clock gates, tree, leaf, delay, dummy and ECO clock cells, logic), and `power-test` shows the models, the window, the ratio check, the gating estimate and the classes failing on bad inputs |
| `make scan-sim x-sim` | a shift through every scan chain, and the outputs after reset, on a netlist in Icarus (`SIM_DB=` names the database) |
| `make clock-report` | insertion delay of `CLOCK_ODB` (`4_cts.odb` by default) by clock and branch kind, the stages of the latest lane leaf and of each SRAM clock branch, the clock cells of the tree, the enable slack of every clock gate and the arrival differences of `pk` and `code_4`, `fk_next` and `dump_fk` in every lane, at the slow and the fast corner, with placement parasitics or the extracted ones of `CLOCK_SPEF` (`make signoff` reports the final layout so), in `build/flow/reports/clock_report.txt` |
| `make check-floorplan` | the placed database against the floorplan, grid and scan targets (a via stack on every Metal1 rail at least every 50 um among them); a line that fails passes as listed only while its row in `signoff/pending` gives the measured figure, and `check-floorplan-test` shows it failing on a row with another figure |
| `make check-antennas-gds check-wide-space` | antenna ratios of the final GDS, macros' own layout included, from the kit's antenna deck with a diode or driver counted only from the metal that joins it (a ratio up to 1.1 times the limit stands and is listed), and the kit's TM2.bR rule (5 um beside a TopMetal2 line wider than 5 um over more than 50 um) with gaps inside one merged shape included; `check-gds-test` shows both failing on small layouts |
| `make check-routing-layers` | no signal or clock wire or via above Metal5 in the routed DEF; `check-routing-layers-test` shows it failing on a bad DEF |
| `make bench-registers-test` | the crossings run of the bench on a copy of the RTL with the global settings on the falling edge of `core_clk`, which must fail at the PPS write timing check |
| `make views` | the chip's LEF abstract, Liberty models and SPEF at the slow, typical and fast corners, the SDC of each mode and both netlists, in `build/flow/views/`, each read back in OpenROAD or OpenSTA ([doc/integration.rst](doc/integration.rst), Views); `check-views-test` shows the read-back failing on a bad design |
| `python3 -m model.cases` | the lane vectors in `tests/cases/lane/` |
| `python3 -m model.pull_in RATE` | the code loop's pull-in range and lock offset at a code rate in chip per sample (`--bpsk` with BOC off), from the model ([doc/plan.rst](doc/plan.rst), Loop filter) |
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
