  // record traffic
  bit run_skip [128];
  int aimed_reads = 0;

  function automatic realtime record_time(input int run, input int k);
    return close_time(run_band(run), record_block(run, k), int'(record_word(run, k, 11)),
                      int'(record_word(run, k, 12))) + 20.0 * core_period;
  endfunction

  // earliest record write in [from, to] that follows another record, so that
  // a snapshot on either side of it is known
  function automatic bit next_close(input bit [1:0] bands, input realtime from, input realtime to,
                                    output int run_found, output realtime moment);
    realtime best;
    realtime t;
    bit found;
    found = 1'b0;
    best = to;
    run_found = -1;
    for (int run = 0; run < case_runs; run++)
      if (bands[run_band(run)] && !run_skip[run] && data_ready[run_band(run)])
        for (int k = 1; k < run_records(run); k++) begin
          t = record_time(run, k);
          if (t >= from && t <= best) begin
            best = t;
            run_found = run;
            found = 1'b1;
          end
        end
    moment = best;
    return found;
  endfunction

  function automatic int pick_record(input bit [1:0] bands);
    int candidates [128];
    int count;
    int band;
    count = 0;
    for (int run = 0; run < case_runs; run++) begin
      band = run_band(run);
      if (bands[band] && !run_skip[run] && data_ready[band] && run_records(run) > 0
          && current_block(band) >= record_block(run, 0) + 2)
        candidates[count++] = run;
    end
    if (count == 0)
      return -1;
    return candidates[random_range(0, count - 1)];
  endfunction

  // one snapshot, timed to meet a record write when one comes soon enough
  task automatic snapshot_once(input bit [1:0] bands, input realtime deadline,
                               input int aim_percent);
    real frame;
    int run;
    realtime moment;
    frame = spi_frame_ns(1'b1, 6);
    if (random_range(0, 99) < aim_percent
        && next_close(bands, $realtime + spi_header_lead() + 400.0, $realtime + 2.0 * frame,
                      run, moment)
        && moment + frame < deadline) begin
      wait_until(moment - spi_header_lead() + random_real(-250.0, 250.0));
      read_record(run_band(run), run_chan(run), "snapshot at a close");
      aimed_reads++;
    end else begin
      run = pick_record(bands);
      if (run >= 0)
        read_record(run_band(run), run_chan(run), "snapshot");
      else
        #(500.0);
    end
  endtask

  task automatic record_traffic(input bit [1:0] bands, input realtime deadline,
                                input int aim_percent = 60);
    while ($realtime + spi_frame_ns(1'b1, 6) < deadline)
      snapshot_once(bands, deadline, aim_percent);
  endtask

  task automatic traffic_until(input bit [1:0] bands, input int band, input int block,
                               input real fraction);
    record_traffic(bands, edge_time(block_edge(band, block) + longint'(fraction * BLOCK)));
    wait_block(band, block, fraction);
  endtask

  task automatic stop_capture(input int last);
    wait_block(0, last, 0.25);
    ctrl_write(ctrl_shadow | CAP_RST_L1 | CAP_RST_L5);
    wait_block(0, last + 1, 0.9);
  endtask

  task automatic check_status(input bit [31:0] mask, input bit [31:0] expected,
                              input string where);
    bit [31:0] status;
    reg_read(REG_STATUS, status);
    check_equal(64'(status & mask), 64'(expected), $sformatf("%s: STATUS", where));
  endtask

  // last record of every channel, and the state of every `stride`th one
  task automatic finish_runs(input string where, input int stride);
    int last [2][CHANNELS];
    for (int b = 0; b < 2; b++)
      for (int c = 0; c < CHANNELS; c++)
        last[b][c] = -1;
    for (int run = 0; run < case_runs; run++)
      last[run_band(run)][run_chan(run)] = run;
    for (int b = 0; b < 2; b++)
      for (int c = 0; c < CHANNELS; c++)
        if (last[b][c] >= 0) begin
          check_final_record(last[b][c], where);
          if (stride > 0 && c % stride == 0)
            check_final_context(last[b][c], where);
        end
  endtask

  // Power window of whole L1 blocks, with every channel running and the readout going. Only the
  // virus prints its window as figures, since sign-off takes the power window from them.
  bit power_window = 1'b0;

  task automatic mark_power_window(input int first, input int last, input bit figures);
    wait_block(0, first, 0.0);
    power_window = 1'b1;
    if (figures)
      $display("FIGURE power_from_ns %0d", longint'($realtime));
    wait_block(0, last, 0.0);
    power_window = 1'b0;
    if (figures)
      $display("FIGURE power_to_ns %0d", longint'($realtime));
  endtask

  // each band is read during one half of the run, so that every channel
  // closes one epoch with reads and one without.
  task automatic test_tracking();
    int last;
    int half;
    watchdog_ns = 9.0e6;
    bring_up("tracking");
    last = case_event(0);
    half = case_event(1);
    wait_block(0, 0, 0.05);
    write_enable(0, enables_at(0, 0));
    write_enable(1, enables_at(1, 0));
    fork
      mark_power_window(3, 15, 1'b0);
    join_none
    traffic_until(2'b01, 0, half, 0.1);
    traffic_until(2'b10, 0, last, 0.1);
    stop_capture(last);
    check_status(OVERRUN_L1 | OVERRUN_L5 | REFUSED, 0, "tracking");
    for (int band = 0; band < 2; band++)
      check_band_flags(band, enables_at(band, last), "tracking");
    finish_runs("tracking end", 4);
    note($sformatf("%0d snapshots checked, %0d aimed at closes", snapshots_checked, aimed_reads));
    report_block_cycles();
    tracking_boc();
  endtask

  // BOC(1,1) channels started a little off the code, which the model ends on the code and in lock
  task automatic tracking_boc();
    int last;
    int first_snapshot;
    bring_up("boc");
    last = case_event(0);
    first_snapshot = snapshots_checked;
    wait_block(0, 0, 0.05);
    write_enable(0, enables_at(0, 0));
    write_enable(1, enables_at(1, 0));
    traffic_until(2'b11, 0, last, 0.1);
    stop_capture(last);
    check_status(OVERRUN_L1 | OVERRUN_L5 | REFUSED, 0, "BOC tracking");
    for (int band = 0; band < 2; band++)
      check_band_flags(band, enables_at(band, last), "BOC tracking");
    for (int run = 0; run < case_runs; run++) begin
      check(run_word(run, 44) != 0, $sformatf("BOC tracking: band %0d model ends out of lock",
                                             run_band(run)));
      check_final_context(run, "BOC tracking end");
      check_final_record(run, "BOC tracking end");
    end
    note($sformatf("%0d BOC snapshots checked", snapshots_checked - first_snapshot));
  endtask

  // power workload
  task automatic test_virus();
    int last;
    int band;
    int chan;
    int run;
    watchdog_ns = 4.0e6;
    bring_up("virus");
    last = case_event(0);
    wait_block(0, 0, 0.02);
    write_enable(0, enables_at(0, 0));
    write_enable(1, enables_at(1, 0));
    wait_block(0, 2, 0.0);
    fork
      mark_power_window(3, last, 1'b1);
    join_none
    band = 0;
    chan = 0;
    while ($realtime + spi_frame_ns(1'b1, 8) < edge_time(block_edge(0, last) + 64)) begin
      spi_frame(1'b1, filter_addr(band, chan, 0), 8);
      check_filter_state(band, chan, spi_data[0], spi_data[1], "virus read");
      check_record(band, chan, 2, "virus read");
      snapshots_checked++;
      band = 1 - band;
      if (band == 0)
        chan = (chan + 5) % CHANNELS;
    end
    wait_block(0, last, 0.2);
    ctrl_write(ctrl_shadow | CAP_RST_L1 | CAP_RST_L5);
    wait_block(0, last + 1, 0.8);
    check_status(OVERRUN_L1 | OVERRUN_L5 | REFUSED, 0, "virus");
    for (band = 0; band < 2; band++)
      check_band_flags(band, enables_at(band, last), "virus");
    for (run = 0; run < case_runs; run++) begin
      if (run_chan(run) % 4 == 1)
        check_final_record(run, "virus end");
      if (run_chan(run) % 8 == 2)
        check_final_context(run, "virus end");
    end
    note($sformatf("%0d snapshots checked", snapshots_checked));
    report_block_cycles();
  endtask

  task automatic context_halves_check(input int band, input int chan);
    bit [31:0] expected [10];
    int half;
    for (int i = 0; i < 10; i++) begin
      expected[i] = random32();
      spi_data[i] = expected[i];
    end
    spi_frame(1'b0, context_addr(band, chan, 0, 0), 10);

    // successive words sit in alternate macros, so this order writes each
    // half of each macro alone
    for (int w = 0; w < 5; w++) begin
      half = (w / 2) % 2;
      expected[2 * w + half] = random32();
      reg_write(context_addr(band, chan, w, half), expected[2 * w + half]);
    end

    spi_frame(1'b1, context_addr(band, chan, 0, 0), 10);
    for (int i = 0; i < 10; i++)
      check_equal(64'(spi_data[i]), 64'(expected[i]),
                  $sformatf("band %0d channel %0d context word %0d half %0d after half writes",
                            band, chan, i / 2, i % 2));
  endtask

  task automatic spi_frames_check();
    bit [31:0] value;
    bit [31:0] pattern [16];

    // first frames after reset release
    source[0] = SOURCE_NOISE;
    source[1] = SOURCE_NOISE;
    chip_reset();
    spi_frame(1'b1, REG_ID, 7);
    check_equal(64'(spi_data[0]), 64'(CHIP_ID), "first frame: ID");
    check_equal(64'(spi_data[1]), 0, "first frame: CTRL");
    check_equal(64'(spi_data[2]), 0, "first frame: STATUS");
    check_equal(64'(spi_data[3]), 0, "first frame: IRQ_EN");
    check_equal(64'(spi_data[4]), 64'h0270_FFFF, "first frame: PPS_PERIOD");
    check_equal(64'(spi_data[5]), 64'h0000_1000, "first frame: PPS_WIDTH");
    check_equal(64'(spi_data[6]), 0, "first frame: BIST_STATUS");
    chip_reset();
    reg_write(band_reg(0, GAINS), 32'h0009_A5C3);
    reg_expect(band_reg(0, GAINS), 32'h0009_A5C3, "write as first frame");

    // register bursts
    ctrl_write(CAP_RST_L1 | CAP_RST_L5);
    wait_edge(fe_edges + 2 * BLOCK + 64);
    for (int i = 0; i < 11; i++)
      pattern[i] = random32() & 32'h3FFF;
    pattern[5] = 32'(random_range(256, 16383));
    pattern[7] = random32() & 32'hF_FFFF;
    pattern[8] = 32'(random_range(16, 16383) * 4);
    pattern[9] = random32() & 32'hFFFF;
    pattern[10] = random32() & 32'hFFFF;
    for (int i = 0; i < 11; i++)
      spi_data[i] = pattern[i];
    spi_frame(1'b0, band_reg(1, CODE_T1), 11);
    spi_frame(1'b1, band_reg(1, 0), 20);
    for (int i = 0; i < 4; i++)
      check_equal(64'(spi_data[i]), 0, $sformatf("burst read: band 1 register %0d", i));
    for (int i = 0; i < 11; i++)
      check_equal(64'(spi_data[6 + i]), 64'(pattern[i]),
                  $sformatf("burst read: band 1 register %0d", 6 + i));
    check_equal(64'(spi_data[17]), 4, "burst read: band 1 AGC_GAIN while stopped");
    check_equal(64'(spi_data[18]), 0, "burst read: band 1 offset 0x12");
    check_equal(64'(spi_data[19]), 0, "burst read: band 1 offset 0x13");
    reg_write(band_reg(1, 'h12), 32'hFFFF_FFFF);
    reg_expect(band_reg(1, 'h12), 0, "unlisted band register");
    spi_frame(1'b1, 15'h0007, 4);
    for (int i = 0; i < 4; i++)
      check_equal(64'(spi_data[i]), 0, $sformatf("unlisted global register %0d", 7 + i));

    // memory bursts
    for (int i = 0; i < 16; i++)
      spi_data[i] = random32();
    for (int i = 0; i < 16; i++)
      pattern[i] = spi_data[i];
    spi_frame(1'b0, context_addr(1, 5, 0, 0), 16);
    spi_frame(1'b1, context_addr(1, 5, 0, 0), 16);
    for (int i = 0; i < 16; i++)
      check_equal(64'(spi_data[i]), 64'(i < 10 ? pattern[i] : 0),
                  $sformatf("context burst word %0d", i));
    for (int i = 0; i < 8; i++)
      spi_data[i] = random32();
    for (int i = 0; i < 8; i++)
      pattern[i] = spi_data[i];
    spi_frame(1'b0, filter_addr(0, 7, 0), 8);
    spi_frame(1'b1, filter_addr(0, 7, 0), 8);
    for (int i = 0; i < 8; i++)
      check_equal(64'(spi_data[i]), 64'(pattern[i]), $sformatf("filter burst word %0d", i));

    // single context halves
    for (int band = 0; band < 2; band++)
      context_halves_check(band, 5);

    // first channel past the last lane, and channel 0 that it would alias
    reg_write(context_addr(0, 0, 0, 0), 32'h0F1E_2D3C);
    reg_write(filter_addr(1, 0, 0), 32'h4B5A_6978);
    reg_write(context_addr(0, CHANNELS, 0, 0), 32'h1234_5678);
    reg_expect(context_addr(0, CHANNELS, 0, 0), 0, $sformatf("context of channel %0d", CHANNELS));
    reg_write(filter_addr(1, CHANNELS, 0), 32'h1234_5678);
    reg_expect(filter_addr(1, CHANNELS, 0), 0, $sformatf("filter word of channel %0d", CHANNELS));
    reg_expect(context_addr(0, 0, 0, 0), 32'h0F1E_2D3C,
               $sformatf("context of channel 0 after a write to channel %0d", CHANNELS));
    reg_expect(filter_addr(1, 0, 0), 32'h4B5A_6978,
               $sformatf("filter word of channel 0 after a write to channel %0d", CHANNELS));
    check_status(REFUSED, 0, "bursts");

    // frames cut short
    reg_write(band_reg(0, CODE_T1), 32'h0111);
    reg_write(band_reg(0, CODE_T1 + 1), 32'h0222);
    reg_write(band_reg(0, CODE_T1 + 2), 32'h0333);
    spi_data[0] = 32'h0AAA;
    spi_data[1] = 32'h0BBB;
    spi_frame(1'b0, band_reg(0, CODE_T1), 2, 16 + 32 + 20);
    reg_expect(band_reg(0, CODE_T1), 32'h0AAA, "cut frame: whole word");
    reg_expect(band_reg(0, CODE_T1 + 1), 32'h0222, "cut frame: cut word");
    spi_data[0] = 32'h0CCC;
    spi_frame(1'b0, band_reg(0, CODE_T1 + 2), 1, 16 + 31);
    reg_expect(band_reg(0, CODE_T1 + 2), 32'h0333, "frame cut at the last bit");
    spi_frame(1'b0, band_reg(0, CODE_T1 + 2), 1, 10);
    reg_expect(band_reg(0, CODE_T1 + 2), 32'h0333, "frame cut in the header");
    spi_frame(1'b1, REG_ID, 4, 24 + 32 + 12);
    check_equal(64'(spi_data[0]), 64'(CHIP_ID), "read cut in its second word: first word");
    reg_expect(REG_ID, CHIP_ID, "read after a cut read");

    // writes ended 25 ns after the last edge, read back 100 ns later
    for (int i = 0; i < 8; i++) begin
      value = random32() & 32'h3FFF;
      reg_write(band_reg(i % 2, CODE_T1 + i % 5), value);
      reg_expect(band_reg(i % 2, CODE_T1 + i % 5), value, "short tail write");
    end

    // chip reset in a write frame whose rest reads as a write of GAINS
    reg_write(context_addr(0, 13, 0, 0), 32'h5566_7788);
    reg_write(band_reg(0, GAINS), 32'h0001_2345);
    for (int i = 0; i < 6; i++)
      spi_data[i] = 32'h010D_010D;
    spi_reset_bit = 20;
    spi_frame(1'b0, band_reg(0, GAINS), 6);
    reg_expect(band_reg(0, GAINS), 0, "rest of a frame cut by a chip reset");
    reg_expect(context_addr(0, 13, 0, 0), 32'h5566_7788, "context after a cut frame");
    reg_expect(band_reg(0, CODE_T1 + 1), 0, "registers after a reset in a frame");
    reg_expect(REG_ID, CHIP_ID, "frame after a reset in a frame");

    // chip reset in a write frame whose rest, taken as a frame from any of
    // the 20 bits after the reset, writes all ones from CTRL to PPS_WIDTH
    spi_data[0] = 32'h0;
    spi_data[1] = 32'h00FF_FFFF;
    for (int i = 2; i < 7; i++)
      spi_data[i] = 32'hFFFF_FFFF;
    spi_reset_bit = 20;
    spi_frame(1'b0, band_reg(0, GAINS), 7);
    spi_frame(1'b1, REG_ID, 6);
    check_equal(64'(spi_data[1]), 0, "rest of a frame cut by a chip reset: CTRL");
    check_equal(64'(spi_data[3]), 0, "rest of a frame cut by a chip reset: IRQ_EN");
    check_equal(64'(spi_data[4]), 64'h0270_FFFF, "rest of a frame cut by a chip reset: PPS_PERIOD");
    check_equal(64'(spi_data[5]), 64'h0000_1000, "rest of a frame cut by a chip reset: PPS_WIDTH");
    check(host_pps === 1'b0, "host_pps high after the rest of a frame cut by a chip reset");

    // chip reset in a read frame
    spi_reset_bit = 24 + 40;
    spi_frame(1'b1, REG_ID, 4);
    check_equal(64'(spi_data[0]), 64'(CHIP_ID), "read cut by a chip reset: first word");
    for (int i = 2; i < 4; i++)
      check_equal(64'(spi_data[i]), 0, $sformatf("read cut by a chip reset: word %0d", i));
    reg_expect(REG_ID, CHIP_ID, "read after a reset in a read");
  endtask

  task automatic test_spi();
    int last;
    int run;
    int chan;
    bit [31:0] l1 [6];
    bit [63:0] words [5];
    watchdog_ns = 5.0e6;
    spi_frames_check();

    // lanes closing in one cycle, reads on L1 only
    bring_up("spi");
    last = case_event(0);
    wait_block(0, 0, 0.02);
    write_enable(0, enables_at(0, 0));
    write_enable(1, enables_at(1, 0));
    wait_block(0, 2, 0.0);
    while ($realtime + spi_frame_ns(1'b1, 10) < edge_time(block_edge(0, last) + 32)) begin
      run = random_range(0, case_runs / 2 - 1);
      chan = run_chan(run);
      case (random_range(0, 5))
        0: begin
          spi_frame(1'b1, filter_addr(0, chan, 0), 8);
          check_filter_state(0, chan, spi_data[0], spi_data[1], "L1 burst");
          check_record(0, chan, 2, "L1 burst");
          snapshots_checked++;
        end
        1: begin
          context_read(0, chan, words);
          check(words[2][63:62] == 0 && words[3][63:60] == 0 && words[4][63:60] == 0,
                $sformatf("live context of channel %0d has bits in its zero fields", chan));
        end
        default:
          snapshot_once(2'b01, $realtime + 3.0 * spi_frame_ns(1'b1, 6), 80);
      endcase
    end
    wait_block(0, last, 0.2);
    ctrl_write(ctrl_shadow | CAP_RST_L1 | CAP_RST_L5);
    wait_block(0, last + 1, 0.9);

    // same samples with and without reads
    for (run = 0; run < case_runs / 2; run++) begin
      chan = run_chan(run);
      snapshot_read(0, chan);
      for (int i = 0; i < 6; i++)
        l1[i] = spi_data[i];
      snapshot_read(1, chan);
      for (int i = 0; i < 6; i++)
        check_equal(64'(spi_data[i]), 64'(l1[i]),
                    $sformatf("channel %0d R%0d of L5 (no reads) against L1 (reads)", chan, i));
    end
    finish_runs("lockstep end", 4);
    check_status(OVERRUN_L1 | OVERRUN_L5 | REFUSED, 0, "lockstep");
    for (int band = 0; band < 2; band++)
      check_band_flags(band, enables_at(band, last), "lockstep");
    note($sformatf("%0d snapshots checked, %0d aimed at closes", snapshots_checked, aimed_reads));
  endtask

  // words that a read frame fetches ahead of its end
  task automatic fetch_ahead_check();
    int chans [2];
    bit [31:0] words [2][8];
    chans[0] = 3;
    chans[1] = 9;
    reg_expect(band_reg(0, EN_EFF), 0, "fetch ahead: L1 EN_EFF");
    for (int i = 0; i < 2; i++) begin
      for (int w = 0; w < 8; w++) begin
        words[i][w] = random32();
        spi_data[w] = words[i][w];
      end
      spi_frame(1'b0, filter_addr(0, chans[i], 0), 8);
    end

    // F1 of channel 3 in a frame that ends before its R0
    reg_expect(filter_addr(0, 9, 2), words[1][2], "fetch ahead: R0 of channel 9");
    reg_expect(filter_addr(0, 3, 1), words[0][1], "fetch ahead: F1 of channel 3");
    reg_expect(filter_addr(0, 9, 4), words[1][4], "fetch ahead: R2 after F1 of channel 3");

    // R0 of channel 3 in frames cut before and after the first bit of its word
    spi_frame(1'b1, filter_addr(0, 3, 2), 1, 20);
    reg_expect(filter_addr(0, 3, 4), words[1][4], "fetch ahead: R2 after R0 cut in its dummy cycles");
    spi_frame(1'b1, filter_addr(0, 3, 2), 1, 24);
    reg_expect(filter_addr(0, 3, 4), words[1][4], "fetch ahead: R2 after R0 cut before its first bit");
    spi_frame(1'b1, filter_addr(0, 3, 2), 1, 25);
    reg_expect(filter_addr(0, 3, 5), words[0][5], "fetch ahead: R3 after R0 cut after its first bit");
    reg_expect(filter_addr(0, 9, 2), words[1][2], "fetch ahead: R0 of channel 9 again");
    spi_frame(1'b1, filter_addr(0, 3, 2), 1, 24 + 16);
    check_equal(64'(spi_data[0][31:16]), 64'(words[0][2][31:16]), "fetch ahead: half of R0");
    spi_frame(1'b1, filter_addr(0, 3, 3), 5);
    for (int w = 3; w < 8; w++)
      check_equal(64'(spi_data[w - 3]), 64'(words[0][w]),
                  $sformatf("fetch ahead: R%0d after R0 cut inside its word", w - 2));

    // the word after 0x0FFF is a context word of L1, which is refused in tracking reset
    ctrl_write(ctrl_shadow | TRK_RST_L1);
    status_clear(32'h3F);
    reg_expect(15'h0FFF, 0, "fetch ahead: address 0x0FFF");
    wait_edge(fe_edges + 5);
    check(host_irq === 1'b0, "fetch ahead: host_irq high after a read of 0x0FFF");
    check_status(REFUSED, 0, "fetch ahead: read of 0x0FFF in tracking reset");
    status_clear(REFUSED);
    spi_frame(1'b1, context_addr(0, 0, 0, 0), 1, 20);
    check_status(REFUSED, 0, "fetch ahead: refused read cut in its dummy cycles");
    spi_frame(1'b1, context_addr(0, 0, 0, 0), 1, 24 + 8);
    check_status(REFUSED, REFUSED, "fetch ahead: refused read cut inside its word");
    status_clear(REFUSED);
    ctrl_write(ctrl_shadow & ~TRK_RST_L1);
  endtask

  function automatic bit host_action(input int block, input int live, input int stopping);
    if (block == live)
      return 1'b1;
    for (int band = 0; band < 2; band++)
      if (enables_at(band, block) != enables_at(band, block - 1))
        return 1'b1;
    for (int run = 0; run < case_runs; run++)
      if (run_stop(run) == block - 1 && next_on_channel(run) >= 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // host rules
  task automatic test_host();
    int last;
    int live;
    int stopping;
    int run;
    int block;
    int next;
    bit quiet;
    bit heavy;
    int jobs [$];
    bit [31:0] value;
    bit [31:0] kept [6];
    watchdog_ns = 5.0e6;
    bring_up("host");
    last = case_event(0);
    live = case_event(1);
    stopping = case_event(2);
    reg_write(REG_IRQ_EN, REFUSED);
    block = 0;
    while (block < last) begin
      if (current_block(0) < block)
        wait_block(0, block, 0.02);
      check(current_block(0) == block && fe_edges < block_edge(0, block) + BLOCK * 35 / 100,
            $sformatf("bench: block %0d control late", block));
      for (int band = 0; band < 2; band++)
        apply_enables(band, block);

      // write after ENABLE is cleared, while EN_EFF is set
      for (run = 0; run < case_runs; run++)
        if (run_band(run) == 0 && run_chan(run) == stopping && run_stop(run) == block) begin
          reg_read(band_reg(0, EN_EFF), value);
          check(value[stopping], "EN_EFF is clear in the block its ENABLE was cleared");
          reg_write(context_addr(0, stopping, 1, 0), 32'hDEAD_BEEF);
          check_status(REFUSED, REFUSED, "write while EN_EFF is set");
          status_clear(REFUSED);
        end

      // writes to live channels
      if (block == live) begin
        reg_write(context_addr(0, 1, 1, 0), 32'h0BAD_0BAD);
        wait_edge(fe_edges + 5);
        check(host_irq === 1'b1, "host_irq low after a refused write");
        check_status(REFUSED, REFUSED, "context write to a live channel");
        status_clear(REFUSED);
        wait_edge(fe_edges + 5);
        check(host_irq === 1'b0, "host_irq high after REFUSED is cleared");
        spi_data[0] = 32'h1111_2222;
        spi_data[1] = 32'h3333_4444;
        spi_frame(1'b0, filter_addr(1, 4, 0), 2);
        check_status(REFUSED, REFUSED, "filter write to a live channel");
        status_clear(REFUSED);
      end

      // a stopped channel is checked and written again in blocks that change
      // no enable, because each of the two steps takes about two blocks.
      for (run = 0; run < case_runs; run++)
        if (run_stop(run) == block - 1 && next_on_channel(run) >= 0) begin
          jobs.push_back(run);
          jobs.push_back(-1 - next_on_channel(run));
        end
      quiet = block + 2 < last && block + 2 != live;
      for (int ahead = 1; ahead <= 2; ahead++)
        for (int band = 0; band < 2; band++)
          if (enables_at(band, block + ahead) != enables_at(band, block))
            quiet = 1'b0;
      if (jobs.size() > 0 && quiet) begin
        run = jobs.pop_front();
        if (run >= 0) begin
          check_final_context(run, "stopped channel");
        end else begin
          check(block + 3 <= run_start(-1 - run), "bench: channel written too late");
          program_run(-1 - run);
        end
        block = current_block(0) + 1;
      end else begin
        next = block + 1;
        while (next < last && jobs.size() == 0 && !host_action(next, live, stopping))
          next++;
        heavy = next == live;
        for (run = 0; run < case_runs; run++)
          if (run_band(run) == 0 && run_chan(run) == stopping && run_stop(run) == next)
            heavy = 1'b1;
        traffic_until(2'b11, 0, next, heavy ? 0.02 : 0.3);
        block = next;
      end
    end
    stop_capture(last);
    check_status(OVERRUN_L1 | OVERRUN_L5 | REFUSED, 0, "host");
    for (int band = 0; band < 2; band++)
      check_band_flags(band, enables_at(band, last), "host");
    finish_runs("host end", 2);

    // R3 to R5 of another channel
    snapshot_read(1, 2);
    for (int i = 0; i < 6; i++)
      kept[i] = spi_data[i];
    spi_frame(1'b1, filter_addr(1, 9, 5), 3);
    for (int i = 0; i < 3; i++)
      check_equal(64'(spi_data[i]), 64'(kept[3 + i]), $sformatf("R%0d of another snapshot", 3 + i));

    // unlisted addresses
    reg_write(context_addr(1, 3, 5, 0), 32'hFFFF_FFFF);
    spi_frame(1'b1, context_addr(1, 3, 5, 0), 6);
    for (int i = 0; i < 6; i++)
      check_equal(64'(spi_data[i]), 0, $sformatf("context offset %0d", 10 + i));
    reg_expect(15'h0400, 0, "address 0x0400");
    reg_expect(15'h2300, 0, "address 0x2300");

    // memories of a band in tracking reset
    status_clear(32'hFF);
    ctrl_write(ctrl_shadow | TRK_RST_L1);
    reg_expect(context_addr(0, 0, 1, 0), 0, "context read in tracking reset");
    check_status(REFUSED, REFUSED, "context read in tracking reset");
    status_clear(REFUSED);
    reg_write(context_addr(0, 0, 1, 0), 32'h0BAD_0BAD);
    check_status(REFUSED, REFUSED, "context write in tracking reset");
    status_clear(REFUSED);
    reg_expect(filter_addr(0, 0, 1), 0, "filter read in tracking reset");
    check_status(REFUSED, REFUSED, "filter read in tracking reset");
    status_clear(REFUSED);
    run = last_on_channel(1, 0);
    reg_expect(filter_addr(1, 0, 1), run_word(run, 43), "other band during a tracking reset");
    check_status(REFUSED, 0, "other band during a tracking reset");
    ctrl_write(ctrl_shadow & ~TRK_RST_L1);
    run = last_on_channel(0, 0);
    reg_expect(context_addr(0, 0, 1, 0), run_word(run, 34), "first access after a tracking reset");
    check_status(REFUSED, 0, "first access after a tracking reset");
    fetch_ahead_check();
    note($sformatf("%0d snapshots checked, %0d aimed at closes", snapshots_checked, aimed_reads));
  endtask

  // the GPS L5 code through the XA cut-short at chip 8,190, and an L1 code
  // whose LFSR 1 reloads a few chips after the wrap
  task automatic test_l5code();
    int last;
    int stop;
    watchdog_ns = 3.0e6;
    bring_up("l5code");
    last = case_event(0);
    stop = case_event(1);
    wait_block(1, 0, 0.02);
    write_enable(1, enables_at(1, 0));
    write_enable(0, enables_at(0, 0));
    traffic_until(2'b11, 1, stop, 0.05);
    apply_enables(1, stop);
    apply_enables(0, stop);
    wait_block(1, stop + 1, 0.3);
    for (int band = 0; band < 2; band++)
      reg_expect(band_reg(band, EN_EFF), 0, $sformatf("l5code: band %0d EN_EFF after the stop",
                                                      band));
    for (int run = 0; run < case_runs; run++) begin
      check_final_context(run, "l5code");
      check_final_record(run, "l5code");
    end
    for (int band = 0; band < 2; band++)
      check_band_flags(band, '0, "l5code");
    check_status(OVERRUN_L1 | OVERRUN_L5 | REFUSED, 0, "l5code");
    note($sformatf("%0d snapshots checked, %0d aimed at closes", snapshots_checked, aimed_reads));
  endtask
