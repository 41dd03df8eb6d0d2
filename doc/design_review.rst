=============
Design review
=============

The plan was reviewed against the requirements alone, by working concrete cases
through it, and then corrected. The table keeps each failing case, its
severity, the fix and the test or run that covers it. Rows 12 to 17 come from a
second reading of the plan, rows 18 and 19 from the floorplan changes that the
routing runs called for, rows 20 to 25 from a reading of the signed-off
run K5 and its reports, rows 26 to 29 from the setup misses and the IR map
of runs L and M, rows 32 to 36 from a reading of the clock tree rework of
release 1.2 against the release 1.1 implementation, and row 37 from the code
loop at code rates that are simple fractions of the sample rate.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The SPI domain was released by a synchronizer on ``spi_sclk``, which
       runs only inside a frame, so the first two header bits of every frame
       were lost. A reset of the whole domain on ``spi_cs_n`` instead cleared
       the last write 25 ns after its last edge, before ``core_clk`` took it.
     - high
     - ``spi_cs_n`` clears only the bit counter and shift register, released
       at its fall and timed as recovery against the first rising edge
       (13.5 ns). The request and acknowledge registers take the chip reset
       alone.
     - Bench run ``test=spi``: frames right after reset release and a write
       whose ``spi_cs_n`` rises 25 ns after the last edge. Recovery check in
       func mode.
   * - 2
     - Mode 0 sends the first read bit 25 ns after the last address bit, but
       the request crossing takes up to 22.6 ns and the filter RAM read 15 ns
       more.
     - high
     - Eight dummy cycles after the header, F0/F1 reads and then host reads
       first at the filter RAM, and prefetch of the next word of a burst.
     - Bench run ``test=spi``: back-to-back reads at 20 MHz while every lane
       closes epochs.
   * - 3
     - A record read overlapped its rewrite about once in 70 reads, and the
       filter RAM has no room for a second copy.
     - high
     - A snapshot of the six result words in one burst that never
       interleaves with the record write, and an epoch count in the record.
     - Bench runs ``test=tracking`` and ``test=host``: records read during
       epoch closes, each checked against the model.
   * - 4
     - A channel sits in its lane 152 of every 1,662 cycles, and a host write
       in that time was lost to the swap-out.
     - high
     - The host writes a channel only while it is disabled. Enables take
       effect at the next block, and a write to an enabled channel is refused
       and flagged.
     - Bench run ``test=host``: start and stop in mid-traffic, a write to a
       live channel.
   * - 5
     - A soft reset moved the Gray block counter by several bits at once, so
       the reader could start a block being rewritten or see a false overrun.
     - high
     - Neither soft reset moves the counter. Capture stops and restarts at
       block ends, and the reader loads the synchronized count on release of
       the tracking reset.
     - Bench run ``test=resets``: each soft reset alone in mid-traffic.
       Bench run ``test=overrun``.
   * - 6
     - Soft-reset bits are scan flops, so a 1 shifting through one reset
       thousands of flops during shift, and an idle ``spi_cs_n`` froze the SPI
       flops.
     - high
     - With ``test_mode`` at 1 every asynchronous reset comes from the
       ``core_rst_n`` pin, and the soft resets and ``spi_cs_n`` are blocked.
     - Scan shift simulation of every chain on the netlist.
   * - 7
     - The SRAM Liberty times ``DOUT`` only from ``CLK``, and port A of the
       sample buffer stayed on ``fe_clk`` in bist mode, so BIST reads were
       untimed and showed as a crossing.
     - high
     - ``BIST_CLK`` is tied to the net of ``CLK``, port A of the sample buffer
       switches to ``core_clk`` in bist mode, and SRAM clocks stay ungated.
     - Bist mode timing, and the BIST run on the netlist.
   * - 8
     - The SRAM inputs need up to 1.4 ns of hold at the slow corner against
       about 0.3 ns from a launching flop, which would take about 1,800 delay
       cells at the macro pins.
     - high
     - Each macro is clocked about 0.8 ns ahead of the registers that drive
       it, and byte masks are tied high where whole words are written.
     - Hold at both corners on every macro pin, and the hold buffer count in
       the run records.
   * - 9
     - A record of more than six words overflowed the filter RAM at
       ``LANES = 4``, and the stacked floorplan had no room for a third context
       macro.
     - medium
     - Eight words per channel, which fills the RAM exactly at ``LANES = 4``,
       and the floorplan derived again once ``LANES`` is set.
     - The ``LANES`` decision at the first synthesis (``LANES = 2``), with the
       outline derived for it.
   * - 10
     - Full-scale samples alternating +3 and -3 pack to the same word, so the
       broadcast word never toggled in the power virus.
     - medium
     - The virus inverts I and Q in every word, runs BOC and the highest rates
       on every channel, closes an epoch on every lane in every round, and
       reads SPI back to back.
     - Bench run ``test=virus`` and the power ratio against ``test=tracking``.
   * - 11
     - The unit table summed to 32,300 cells, not the 31,000 stated.
     - low
     - Corrected.
     - Cell count at the first synthesis: 61,297 at ``LANES = 3``, 48,524 at
       ``LANES = 2``.
   * - 12
     - A chip reset in the middle of a write burst released the SPI frame
       logic while ``spi_cs_n`` was still low, so the rest of the frame
       decoded as a new header and could write an arbitrary register.
     - high
     - After a chip reset the frame logic stays cleared until ``spi_cs_n`` has
       been high, so only the next fall of ``spi_cs_n`` starts a frame.
     - Bench run ``test=spi``: chip reset in mid-frame.
   * - 13
     - A channel disabled during a block still runs to the block end. A write
       checked only against ``ENABLE`` was taken and then overwritten by the
       swap and the loop filter without any error.
     - high
     - A channel counts as enabled while ``ENABLE`` or ``EN_EFF`` is set.
       Writes are refused and flagged until both are clear, and ``EN_EFF`` is
       readable.
     - Bench run ``test=host``: a write after ``ENABLE`` is cleared while
       ``EN_EFF`` is set.
   * - 14
     - The GPS L5 XA register is cut short at chip 8,190 and restarted, which
       a generator of two free LFSRs and one code length cannot do, and a
       model written from the same plan repeats the fault.
     - high
     - LFSR 1 reloads its seed at the programmable index ``RELOAD1``, in either
       step of a two-chip advance. The model is checked against published code
       values.
     - Model checks against IS-GPS-705, lane vectors through the reload, and
       bench run ``test=l5code``.
   * - 15
     - A tracking reset in the middle of a record write or a swap left mixed
       records and contexts, which the channels then used and published as
       valid.
     - high
     - A tracking reset clears the band's ``ENABLE``, ``EN_EFF``, ``LOCK`` and
       ``VALID``, and a record is valid again only after its channel completes
       a new epoch.
     - Bench run ``test=resets``: tracking reset during record writes.
   * - 16
     - Scan capture (``test_mode`` 1, ``test_se`` 0) was in no mode, so hold
       between the former clock domains, all on ``core_clk``, was never timed.
     - high
     - The shift-mode SDC leaves ``test_se`` free, so that functional paths
       are timed on the 50 ns ``core_clk`` with no hold cuts between the
       former domains.
     - Shift mode timing, setup and hold at both corners.
   * - 17
     - The new rate reached the lane whenever the loop filter finished, which
       host snapshots could delay, so the same samples gave different sums.
     - medium
     - The lane uses the new rate exactly 24 cycles after the epoch closes, or
       from the channel's next round if the round ends first.
     - Lane vectors with rate returns between 1 and 22 cycles, and bench run
       ``test=tracking`` with and without SPI reads.
   * - 18
     - Cells placed in the middle strip between the two bands' inner context
       macros were drawn there by their wire length, but a net from the strip
       to the lanes beyond a macro had to go round the macro's end, up to
       800 um further. Global routing then overflowed about 290 times around
       the strip, detailed routing kept 100 to 260 shorts, and nets of the
       sequencer and loop filter carried 200 to 270 fF.
     - high
     - The inner context macros stand back to back, two halos apart, with no
       rows between them, and BIST, test and clock logic are placed by wire
       length like the other units.
     - Global routing overflow and setup at global route in the run records,
       and the routed sign-off run.
   * - 19
     - The same fault at the outer context macros: cells placed between the
       outer row of macros and the outer context macro, under its width,
       reach the lanes only round the macro's ends. In the routed chip 930
       nets ran 300 um to 1.5 mm longer than their bounding box, through the
       passages at those ends and once round the filter RAM outside the core,
       and loop filter nets of 230 to 320 fF left setup 3.1 ns short.
     - high
     - A placement blockage covers that space under the whole width of each
       outer context macro, so the sample buffer's and filter RAM's registers
       sit beyond the macro's ends.
     - The floorplan check (no cell in the blocked space), the detour count
       of the routed nets, and the routed sign-off run.
   * - 20
     - Run K5 read 22.44 mV of static drop on VDD and 9.46 mV on VSS, on grids
       that mirror each other. The analysis took the layer resistances stored
       in the database, which the placement stage's ``set_layer_rc`` had set to
       the platform's timing correlation (Metal1 at 1.37 ohm a square against
       the LEF's 0.135), so the Metal1 spans set the drop, and VDD's outer
       spans ran 95 um from the ring to the first strap against 48 um for VSS.
     - high
     - ``ir.tcl`` sets every metal and cut layer to the technology LEF's
       value before it solves. The TopMetal1 straps start with VDD, and the
       floorplan check holds every rail to a via stack at least every 50 um.
     - ``make ir`` and ``make check-floorplan`` (fails on run K5, passes on
       run L), ``runs/15-grid-feed.rst``.
   * - 21
     - Metal1 rails and Metal5 straps both run across, so the denser Metal5
       straps over the lanes reached the rails only through the TopMetal1
       stacks, 75.6 um apart for each net. A stack of about 18 ohm carried the
       current of 75.6 um of two rows.
     - medium
     - TopMetal1 at half the pitch (37.8 um), with a stack to every rail that
       it crosses. Clock cells draw 4 to 7% of the power in the hottest
       squares, so the clock tree was left as it was.
     - Hot-spot maps and worst and mean drops before and after,
       ``runs/15-grid-feed.rst``, and global route of run L.
   * - 22
     - The power ratio of 1.312 and the IR figures rested on activity that
       OpenSTA propagated from the RTL's registers, which overstated adders and
       XOR trees up to 25 times (50.8 mW of cells in the virus against 39.05 mW
       from gate-level activity). The virus's window also began before its
       readout and ended after its capture reset.
     - high
     - ``make power`` simulates the final netlist over a steady-state window
       of each workload, and ``make ir`` takes those powers. With gate-level
       activity the ratio is 1.101 (run AT), and three virus patterns within
       its definition did not reach 1.3, so the target stands in
       ``signoff/pending``. Ideal clock gating would give at most 1.136 on
       the same activity, so no gating was added.
     - ``make power``, ``make check-power-ratio``, ``make power-gating``,
       ``runs/13-gate-level-power.rst``, ``runs/20-power-ratio-bound.rst``.
   * - 23
     - The second ECO round repaired hold with 0.1 ns of margin for the nets
       that it routes again and times on estimates, which cost 561 hold
       buffers where 0.05 ns took 9, and the worst endpoint still signed off at
       0.004 ns. The estimate's error lay behind the clock nets that the
       round's clock edits changed (up to 0.149 ns), not in the data paths
       that hold buffers change (at most 5.4 ps).
     - medium
     - The second round repairs with 0.05 ns, its routes are extracted, and a
       hold pass on them makes no clock edits and repairs hold with 0.05 ns,
       derived from its own error of up to 30 ps against sign-off.
     - Sign-off's timing checks of run K6 (26 hold buffers, hold 0.048 ns),
       ``runs/14-hold-trim.rst``.
   * - 24
     - Two mutants survived: the L5 gain copy gate's enable inverted, and the
       register file's global settings gate clocked on the falling edge.
     - low
     - The bench checks the ``core_clk`` edge at which a host write takes
       effect, through the ``fe_clk`` edge at which ``host_pps`` rises after
       PPS_EN is set, which catches the second. The first changes nothing
       that a port can show, since GAINS is written only while the band's
       channels are disabled, and stays listed with that reason.
     - Sign-off's mutant check (29 of 30), ``make bench-registers-test``.
   * - 25
     - ``make signoff`` had not been run as a whole, so a release run could not
       be planned, and it judged ``build/flow`` whatever folder it had built,
       without recording the verdict.
     - medium
     - ``make signoff`` passes its build folder to the sign-off, records the
       verdict in ``runs/signoff.csv``, runs the power ratio check and the
       views, and writes each step's time to ``logs/times.txt``.
     - ``make signoff`` of run L in its own build folder, and of run S from
       a fresh clone with an empty ``build/``, with its stage times in
       ``runs/release-1.0.rst``.
   * - 26
     - The ECO's scenes timed every output without its board load, so the gain
       outputs read 1.25 ns of slack there against -0.05 ns at sign-off, and
       no round repaired them.
     - high
     - The loads are set again in each mode after the scenes are defined
       (675f1dc, in release 1.1 with ad6fce8). Run U's loss on the gain
       outputs with this fix came from the repeater of row 30.
     - Runs R, U and V5, ``runs/18-setup-closure.rst`` and
       ``runs/19-last-setup-misses.rst``; sign-off's output budgets in the
       release run.
   * - 27
     - The clock tree stage kept the balance delay off output port registers
       found through buffers only. The gain registers drive their pads
       through an inverter, so their branches were delayed like any other
       (0.15 ns on ``fe_l1_gain[2]``).
     - medium
     - None. Finding port registers through inverters too gained 0.05 ns at
       the clock tree stage, but the clean run that carried it (runs T and
       T2) signed off the gain outputs at -0.248 ns, so it was taken back.
       With the fixes of rows 26, 28 and 30 the ECO takes out the balance
       cell on that branch, and the gain outputs keep 0.029 ns.
     - Run R, ``runs/18-setup-closure.rst``; runs T and T2,
       ``runs/release-1.0.rst``; run V5, ``runs/19-last-setup-misses.rst``.
   * - 28
     - Balance cells already at ``buf_2`` put a lane's index registers
       0.35 ns after the registers that they feed, and setup repair on
       estimates of rerouted nets missed by 0.14 ns once extracted.
     - medium
     - Such a cell is taken out where setup improves and hold keeps its
       margin, in each ECO round (9cadc63, in release 1.1 with ad6fce8) and
       in a second hold pass on extracted routes (28d6ea6), which met the
       last lane endpoint that sizing could not (runs V2 to V5).
     - Runs O, R, U and V to V5, ``runs/18-setup-closure.rst`` and
       ``runs/19-last-setup-misses.rst``.
   * - 29
     - The worst VDD instance of the IR map was a clock buffer in a cluster
       of leaf buffers (0.119 of 0.171 mW within 20 um in clock cells).
     - low
     - None. Keeping eight sites free beside each tree buffer cleared that
       cluster by 0.2 mV (run T2), but the chip's worst instance stayed in
       the middle strip, the mean and 99th percentile did not move, and the
       spacing cost 0.15 ns at global routing on run S's placement (run X).
       The drop follows the rails' distance from the pads, not the clock
       cells' density, and is at a tenth of its limit.
     - Runs T2 and X and their maps, ``runs/19-last-setup-misses.rst``; the
       IR maps of the release run.
   * - 30
     - The ECO's clock slew step put a repeater between the ``fe_clk`` pad
       buffer and the clock mux whenever the mux input came out just over
       0.14 ns, which delayed every ``fe_clk`` register by 0.14 ns (gain
       outputs -0.098 ns in run U).
     - medium
     - The net behind a clock pad's buffer is no longer judged, since the
       buffer is already the largest (ad6fce8).
     - Runs U and V, ``runs/19-last-setup-misses.rst``.
   * - 31
     - The tree builder adds dummy loads to even out its leaf capacitance:
       619 cells (33 of them ``sg13g2_buf_16``) whose outputs drive nothing,
       0.97 mW of the virus run's 39.70 mW of cells in run S, and the flow's
       1,326 balance delay cells draw 2.59 mW more.
     - low
     - None in release 1.1: leaving the dummy loads out would have moved the
       power ratio from 1.103 to 1.104 and changed every clock tree. The
       release 1.2 tree has neither dummy loads nor balance cells (row 35).
     - Instance power of ``make power``, run S.
   * - 32
     - Release 1.1 met its last setup paths by taking balance delay cells out
       ahead of late launches (lane ``index[1]`` to ``s1[0]``, the
       ``fe_l1_gain[2]`` branch, ``code_4[3]`` to ``advance[1]``), and sizing
       alone lost 9 to 18 ps. Without balance cells that edit has nothing to
       act on, and the clock slew step would put a repeater on the long nets
       that reach the gates early, delaying a whole subtree.
     - high
     - The ECO moves a register that launches a failing setup path to an
       earlier tree net below the same gate (a leaf within 120 um or a net
       above the leaves within 300 um, under the fanout limit), or sizes up
       its leaf buffer, judged by the setup total and the
       0.05 ns hold margin, and counts each kind of edit. A net that reaches a
       clock gate or macro early is only sized.
     - The ECO logs of run AO, release 1.2: 11 late launches moved, 2 leaf
       buffers sized, 1 idle leaf removed, no stage on an early net; the code
       loop at 1.423 ns and the gain outputs at 0.090 ns, against release
       1.1's 0.0095 and 0.029 ns (``runs/release-1.2.rst``,
       ``runs/22-clock-tree-rework.rst``, ``runs/23-loop-adders.rst``).
   * - 33
     - The lanes' group gates were clocked by the lane gate's output, so
       nothing in the tree was earlier than that output and their registers
       trailed ``code_4``, ``fk_next`` and ``run`` by a gate stage. ``pk`` to
       ``code_4[33]`` shares the adder of the worst endpoint.
     - high
     - One level of gates: each group gate takes the free clock and the
       lane's condition in its enable, and the loop filter's slot and rate
       gates take the free clock. The tree then aligns the mean arrival of
       ``pk`` with ``code_4`` and of the dump registers with ``fk_next`` in
       each lane.
     - Bench, coverage and mutants on the new RTL; ``make clock-report`` at
       the clock tree stage (arrival differences by bit at both corners) and
       the code loop's setup at sign-off; ``runs/22-clock-tree-rework.rst``,
       ``runs/23-loop-adders.rst``. The gate stage lines the pairs up again
       on the extracted routes (``runs/25-gate-stage.rst``): on the final
       layout of run AT the worst pair is 0.211 ns and none is within 50 ps
       at both corners, an open row (``lane_pair_skew``), while setup and hold
       of these bits are met at sign-off.
   * - 34
     - With two gate levels at 0.65 ns each, the farthest lane leaf could not
       come under about 3.3 ns, and the SRAM branch had to stay 0.8 ns ahead
       of it.
     - medium
     - The insertion target follows from one gate level (3.1 ns), and each
       SRAM's clock pins move to the free tree net 0.8 ns ahead of the latest
       free register.
     - ``make clock-report`` at the clock tree stage: insertion delay by
       branch kind, with the stages of the latest lane leaf and of each SRAM
       branch. Run AO: 2.966 ns, the SRAMs at 1.973 to 2.124 ns, 0.58 to
       0.73 ns ahead of the mean register (``runs/release-1.2.rst``).
   * - 35
     - A power target of 10% was more than the delay cells and dummy loads
       draw (3.29 mW of the tracking run's 35.95 mW), and gate clones and the
       wires that now reach the gates early switch on every free edge.
     - medium
     - The target is 8% of the tracking run's standard-cell power, set from
       its power by cell class (``make power-classes``), with no gate clones.
     - ``make power-classes`` on the release 1.2 database against run Z
       (``runs/21-clock-tree-baseline.rst``): 32.34 mW in run AO against
       35.95 mW, 10.0% less (``runs/release-1.2.rst``).
   * - 36
     - A gate reached earlier than its registers leaves its enable less of
       the period. The code state's gate takes ``advance`` in its enable.
     - high
     - ``advance`` is the registered top of ``code_4``, so every gate enable
       comes from registers through a few gates. The enable slack of every
       gate is reported at both corners.
     - ``make clock-report`` (enable setup slack at the slow corner, hold at
       the fast corner) at the clock tree stage, and sign-off's setup and hold.
       Run AO: 1.125 ns and 0.127 ns at worst (``runs/release-1.2.rst``).
   * - 37
     - A BOC channel started 0.21 chip behind the signal at 0.4 chip per
       sample ends 0.7 to 1.0 chip off, out of lock, in the model without
       noise, while the plan gave a pull-in range of a quarter chip. At a code
       rate of ``p/q`` chip per sample the samples meet the code at ``q``
       phases only, so the discriminator moves in steps of ``1/q`` chip, and
       at 0.4 chip per sample the step from 0.2 to 0.3 chip already pushes
       the replica away from the main peak.
     - medium
     - The plan gives the pull-in range and lock offset by code rate. The
       host starts a BOC channel within 1/6 chip of the signal and keeps BOC
       off near 1/8, 1/4, 3/8 and 1/2 chip per sample. The RTL is unchanged,
       since it follows the plan's arithmetic.
     - ``python3 -m model.pull_in``: 0.200 chip at 0.4 chip per sample, 0.165
       at 1/3 and 1/6, 0.0125 at 1/4, 0.235 at 0.4007 and 0.245 at 1.023
       Mchip/s and 40.96 Msps.
