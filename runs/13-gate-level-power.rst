==============================
Power from gate-level activity
==============================

The power of the two workloads was measured again on the final database of
run K5, this time with the activity of every pin taken from a simulation of
its netlist. The virus gives 39.05 mW of standard cells against 35.43 mW for
the tracking run, a ratio of 1.102 against the target of 1.3. The earlier
figure of 1.312 rested on activity that OpenSTA propagated from the RTL
registers, which overstates the logic of the lanes about four times.

Cause of the gap
================

``make power`` gave 57.29 mW for the virus on run K5 (50.81 mW of cells),
while sign-off's power check gave 20.22 mW for the whole chip. Three causes
add up to that.

Propagated activity. Only the 9,328 register outputs carried RTL activity,
and OpenSTA propagated it through the cell functions as if the inputs of
each gate were independent. In adders, accumulators and XOR trees the inputs
are strongly correlated, and the propagated toggle rates of their cells
were far above the simulated ones (virus, mean toggles per second of each
cell output)::

  cells    count  propagated  simulated  ratio
  a21o       477    3.15e+08   1.25e+07  25.2
  and        432    1.47e+08   9.96e+06  14.7
  xor      1,960    1.64e+08   1.63e+07  10.0
  xnor     3,598    9.82e+07   1.73e+07   5.7
  nor      6,113    2.71e+07   7.90e+06   3.4
  a21oi    4,211    2.55e+07   8.92e+06   2.9
  nand    11,024    1.74e+07   8.44e+06   2.1
  buf     10,835    3.04e+07   3.01e+07   1.0
  flops    8,959    5.36e+06   5.35e+06   1.0

At the registers both agree. The 120 nets into the accumulator registers of
L1 lane 0 average 1.23e7 propagated against 9.8e6 simulated toggles a
second, since they come from the hold multiplexers next to the registers
(``acc[0]`` 5.97e6 against 6.3e5), and the error lies in the adder trees
before them. With the same extracted parasitics, the propagated activity
gives 20.77 mW of combinational power against 5.07 mW simulated, and
6.35 mW against 4.47 mW in the macros, whose pins it also reached by
propagation.

Parasitics. ``flow/power.tcl`` estimated wires from placement even on the
routed database. Extracted parasitics raise the clock group from 12.24 to
16.42 mW, and leave the other groups within 0.3 mW.

Sign-off's averaging. Sign-off's groups for run K5 (sequential 8.41,
combinational 1.05, clock 9.26, macros 1.43, pads 0.066 mW) match those of
the virus's gate-level activity averaged over its whole run from time zero to
1,215 us (8.48, 1.06, 9.27, 1.44, 0.066 mW, 20.31 mW in all), which includes
the 0.8 ms of bring-up and calibration with the lanes idle. Over the window
that the bench printed for run K5 (810.1 to 1,015.0 us) the same activity
gives 42.63 mW. The lane registers make the difference: each carries about
5.5 times less power in sign-off's figure than in the steady-state window
below, while the other registers carry about the same. These three windows
were simulated with a wrapper that takes the window in nanoseconds, which
was not kept.

Method
======

``make power`` now writes the netlist of ``POWER_ODB`` (the final database
by default) without its fill, pad fill, corner, supply pad and bond pad
cells, and makes a Verilog model of each of its standard cells from the
functions, flip-flop, latch and clock gate groups of the kit's typical
Liberty (``flow/cell_models.py``). Verilator simulates that netlist with the
SRAM models of ``tb/sram`` under ``tb/power/power_top.sv`` and writes SAIF
for every pin of every cell over the window that the test marks. The SAIF
counts from the window start, but Verilator gives its duration from time
zero, so ``flow/power_ir.py window`` sets the duration to the window and the
low time to match. OpenSTA then reads the SAIF with ``read_saif`` on the
final database, with propagated clocks, the func SDC and parasitics
extracted from the final database with the kit's OpenRCX rules
(``flow/extract.tcl``, which the ECO takes unscaled as its typical corner),
and reports power at the typical corner (1.20 V, 25 C).

Every pin but the 36 pad-side pins of the signal pads was annotated
(218,732 of 218,768), and the script fails above 200 unannotated pins. Both
benches pass to their end on this netlist and models (virus 149 checks,
tracking 393 checks), and no check failed inside either window. Simulation
is zero-delay, so glitches are not counted.

Window
======

Each workload marks a window of whole L1 blocks with ``power_window`` in
``tb/tests_traffic.svh``. The virus's runs from block 3 to block 15, after
its SPI readout has started in block 2 and before its capture reset in
block 15, with all 32 channels enabled since block 0. It prints the window
as ``FIGURE power_from_ns`` and ``power_to_ns`` (842,446 and 992,445 ns).
The tracking run's window covers the same blocks, in which all 32 channels
track and the host reads L1 snapshots. Both windows are 150.0 us.

Figures
=======

Gate-level activity, extracted parasitics, typical corner, run K5 (mW).

.. list-table::
   :header-rows: 1

   * - Group
     - virus
     - tracking
     - virus before
   * - Sequential
     - 17.484
     - 15.414
     - 17.317
   * - Combinational
     - 5.156
     - 4.824
     - 5.073
   * - Clock
     - 16.410
     - 15.187
     - 16.410
   * - Standard cells
     - 39.050
     - 35.425
     - 38.801
   * - Macros
     - 4.461
     - 3.457
     - 4.468
   * - Pads
     - 0.140
     - 0.207
     - 0.132
   * - Total
     - 43.651
     - 39.089
     - 43.401
   * - Ratio of standard cells
     - 1.102
     -
     - 1.095

Against the earlier method on the same database::

                                        virus   tracking   ratio
  RTL registers, propagated, placement  50.812    38.741   1.312
  RTL registers, propagated, extracted  54.990    42.587   1.291
  gate-level, extracted                 38.801    35.425   1.095

Virus
=====

The virus already met its definition: every word inverts the last on both
bands, BOC is on, the code and carrier rates are the highest, the code has
256 chips so that every lane closes an epoch in every round, the readout
runs back to back and every round swaps contexts. Two changes were tried:

* Full-scale samples whose signs alone invert in every word (magnitude bits
  held at 1) gave 37.64 mW of cells, less than the 38.80 mW of whole-word
  inversion, since only half the bits of the broadcast word then toggle.
  It was not kept.
* Rates of ``0x7FFAAAAB`` (code) and ``0x7FFD5555`` (carrier), less
  ``0x1111`` per channel, in place of ``0x7FF00000`` and ``0x7FFFFFFF``.
  Both stay within 0.01% of the highest rate, and the alternating low bits
  make the phase adders carry where the old rates only counted down. This
  gave 39.05 mW and was kept (``tb/make_cases.py``, case regenerated).

Neither comes near the 46.05 mW that a ratio of 1.3 needs. Clock power
dominates both workloads. In the tracking run the clock group (15.19 mW) and
the flip-flops' internal power (14.41 mW, most of it at their clock pins)
make up 29.6 of the 35.4 mW, and every lane is clocked for the same 1,234 of
1,662.5 cycles a block in both runs, since the tracking run also has all 32
channels enabled. The combinational and flip-flop switching power, which the
data drives, is 5.8 mW in the tracking run and 6.4 mW in the virus.

IR drop
=======

``make ir`` takes the instance powers of the gate-level figures (the virus's
times 1.25). The figures below were taken before the analysis set the layers
to the technology LEF's resistances (``runs/15-grid-feed.rst``), with Metal1
ten times too resistive, and are kept as they came out.

.. list-table::
   :header-rows: 1

   * - Run
     - Net
     - Worst drop (mV)
     - Before (mV)
   * - virus x 1.25
     - VDD
     - 8.87 at (1544.6, 635.5) um
     - 22.44 at (423.6, 1594.8) um
   * - virus x 1.25
     - VSS
     - 5.18
     - 9.46
   * - tracking
     - VDD
     - 5.06
     - 9.73
   * - tracking
     - VSS
     - 3.95
     - 4.46

The earlier worst drop, on one Metal1 rail at ``_48150_``, came from
propagated power. The cells within 10 um of that point draw 0.321 mW with
propagated activity and 0.026 mW with simulated activity (``_48150_``
itself 37.5 against 0.55 uW).

Not done
========

* The ratio target of 1.3 is not met, and no RTL was changed for power.
* Sign-off's power figure for run K5 stands as it was. Its agreement with
  the whole-run average is recorded above and was not pursued further.
* Glitch power is not counted, since the simulation has no delays.
* Only the typical corner and one seed of each workload were measured.
* Sign-off's power and IR checks were not run again. The bench was
  (``signoff run --only design,bench``, both pass, 15 of 15 bench items).
* ``make power ir`` was run on a copy of the run K5 database, and the IR
  check against sources at the straps (``IR_SOURCES=straps``) was not run.
