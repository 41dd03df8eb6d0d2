  // reset values, read in the first frames after a reset
  task automatic check_reset_values(input string where);
    for (int band = 0; band < 2; band++) begin
      spi_frame(1'b1, band_reg(band, BLOCK_CYCLES), 2);
      check_equal(64'(spi_data[0]), 0, $sformatf("%s: band %0d BLOCK_CYCLES", where, band));
      check_equal(64'(spi_data[1]), 0, $sformatf("%s: band %0d BLOCK_COUNT", where, band));
    end
    spi_frame(1'b1, REG_ID, 7);
    check_equal(64'(spi_data[0]), 64'(CHIP_ID), {where, ": ID"});
    check_equal(64'(spi_data[1]), 0, {where, ": CTRL"});
    check_equal(64'(spi_data[2] & ~(BLOCK_L1 | BLOCK_L5)), 0, {where, ": STATUS"});
    check_equal(64'(spi_data[3]), 0, {where, ": IRQ_EN"});
    check_equal(64'(spi_data[4]), 64'h0270_FFFF, {where, ": PPS_PERIOD"});
    check_equal(64'(spi_data[5]), 64'h0000_1000, {where, ": PPS_WIDTH"});
    check_equal(64'(spi_data[6]), 0, {where, ": BIST_STATUS"});
    for (int band = 0; band < 2; band++) begin
      spi_frame(1'b1, band_reg(band, ENABLE), 4);
      for (int i = 0; i < 4; i++)
        check_equal(64'(spi_data[i]), 0, $sformatf("%s: band %0d register %0d", where, band, i));
      spi_frame(1'b1, band_reg(band, CODE_T1), 12);
      for (int i = 0; i < 12; i++)
        check_equal(64'(spi_data[i]), i == 5 ? 64'h3FF : i == 8 ? 64'h1000 : i == 9 ? 64'h7D0
                    : i == 10 ? 64'hDAC : i == 11 ? 64'h4 : 64'h0,
                    $sformatf("%s: band %0d register %0d", where, band, 6 + i));
    end
    check(host_irq === 1'b0 && host_pps === 1'b0, {where, ": host_irq or host_pps high"});
    check(test_done === 1'b0 && test_fail === 1'b0, {where, ": test_done or test_fail high"});
    check_gain_pins(0, 3'd4, where);
    check_gain_pins(1, 3'd4, where);
  endtask

  // chip reset from a random state
  task automatic random_state_reset(input int round_index);
    bit [31:0] kept [2][2][18];
    bit [31:0] length;
    bit [CHANNELS-1:0] mask;
    int words;
    source[0] = SOURCE_NOISE;
    source[1] = SOURCE_NOISE;
    data_ready[0] = 1'b0;
    data_ready[1] = 1'b0;
    case_runs = 0;
    chip_reset();
    for (int band = 0; band < 2; band++) begin
      for (int i = 0; i < 11; i++)
        spi_data[i] = random32() & 32'h3FFF;
      length = 32'(random_range(256, 16383));
      spi_data[5] = length;
      spi_data[7] = random32() & 32'hF_FFFF;
      spi_data[8] = 32'(random_range(16, 16383) * 4);
      spi_data[9] = random32() & 32'h3FF;
      spi_data[10] = spi_data[9] + (random32() & 32'h3FF);
      spi_frame(1'b0, band_reg(band, CODE_T1), 11);

      // words of the last two channels, never enabled
      for (int c = 0; c < 2; c++) begin
        for (int i = 0; i < 18; i++)
          kept[band][c][i] = random32();
        for (int i = 0; i < 10; i++)
          spi_data[i] = kept[band][c][i];
        spi_frame(1'b0, context_addr(band, CHANNELS - 2 + c, 0, 0), 10);
        for (int i = 0; i < 8; i++)
          spi_data[i] = kept[band][c][10 + i];
        spi_frame(1'b0, filter_addr(band, CHANNELS - 2 + c, 0), 8);
      end

      // random contexts with a legal code rate and chip index
      mask = '0;
      for (int c = 0; c < CHANNELS - 2; c++)
        if (random32() % 5 == 0) begin
          mask[c] = 1'b1;
          for (int i = 0; i < 10; i++)
            spi_data[i] = random32();
          spi_data[1][31] = 1'b0;
          spi_data[4][31:28] = 4'(random32());
          spi_data[5][9:0] = 10'(random32() % length >> 4);
          spi_data[5][31:30] = 2'b00;
          spi_data[7][31:28] = 4'h0;
          spi_data[9][31:28] = 4'h0;
          spi_frame(1'b0, context_addr(band, c, 0, 0), 10);
          spi_data[0] = random32();
          spi_data[1] = random32();
          spi_frame(1'b0, filter_addr(band, c, 0), 2);
        end
      write_enable(band, mask);
    end
    reg_write(REG_IRQ_EN, random32() & 32'h3F);
    reg_write(REG_PPS_PERIOD, 32'(random_range(100, 3000)));
    reg_write(REG_PPS_WIDTH, 32'(random_range(1, 50)));
    ctrl_write(random32() & 32'h1F);

    // traffic
    repeat (random_range(3, 8)) begin
      if (random32() % 2)
        snapshot_read(random32() % 2, random_range(0, CHANNELS - 1));
      else
        spi_frame(1'b1, 15'(random32() % 2 ? 32'h0100 : 32'h0200), 18);
      #(random_real(0.0, 4000.0));
    end

    // the reset, half of the time inside a frame
    words = random_range(1, 4);
    if (random32() % 2) begin
      spi_reset_bit = random_range(0, 16 + 8 + 32 * words - 1);
      spi_frame(1'b1, 15'(32'h2000 + (random32() % 2) * 32'h0100
                          + random_range(0, 8 * CHANNELS - 1)), words);
      wait (core_rst_n === 1'b1);
    end else begin
      #(random_real(0.0, 5000.0));
      chip_reset();
    end
    check_reset_values($sformatf("random state %0d", round_index));

    // the memories keep their words
    for (int band = 0; band < 2; band++)
      for (int c = 0; c < 2; c++) begin
        spi_frame(1'b1, context_addr(band, CHANNELS - 2 + c, 0, 0), 10);
        for (int i = 0; i < 10; i++)
          check_equal(64'(spi_data[i]), 64'(kept[band][c][i]),
                      $sformatf("band %0d channel %0d context half %0d after a chip reset",
                                band, CHANNELS - 2 + c, i));
        spi_frame(1'b1, filter_addr(band, CHANNELS - 2 + c, 0), 8);
        for (int i = 0; i < 8; i++)
          check_equal(64'(spi_data[i]), 64'(kept[band][c][10 + i]),
                      $sformatf("band %0d channel %0d filter word %0d after a chip reset",
                                band, CHANNELS - 2 + c, i));
      end
  endtask

  // word against two model states: 0 old, 1 new, -1 neither
  function automatic int classify(input bit [31:0] seen, input bit [31:0] old_word,
                                  input bit [31:0] new_word);
    if (seen == new_word)
      return 1;
    if (seen == old_word)
      return 0;
    return -1;
  endfunction

  function automatic int record_by_block(input int run, input int block);
    int found;
    found = -1;
    for (int k = 0; k < run_records(run); k++)
      if (record_block(run, k) <= block)
        found = k;
    return found;
  endfunction

  // run cut by a tracking reset while block `block` is processed
  task automatic check_cut_run(input int run, input int block, input string where);
    int band;
    int chan;
    int state_before;
    int state_after;
    int k0;
    int k1;
    int kind;
    bit [63:0] words [5];
    band = run_band(run);
    chan = run_chan(run);
    state_before = block - 1 - run_start(run);
    state_after = block - run_start(run);
    context_read(band, chan, words);
    for (int i = 0; i < 10; i++) begin
      kind = classify(spi_data[i], state_word(run, state_before, i),
                      state_word(run, state_after, i));
      check(kind >= 0, $sformatf("%s: band %0d channel %0d context half %0d is %h, model %h or %h",
                                 where, band, chan, i, spi_data[i],
                                 state_word(run, state_before, i),
                                 state_word(run, state_after, i)));
    end
    spi_frame(1'b1, filter_addr(band, chan, 0), 8);
    k0 = record_by_block(run, block - 1);
    k1 = record_by_block(run, block);
    for (int i = 0; i < 8; i++) begin
      if (i < 2)
        kind = classify(spi_data[i], state_word(run, state_before, 10 + i),
                        state_word(run, state_after, 10 + i));
      else if (k0 >= 0)
        kind = classify(spi_data[i], record_word(run, k0, i), record_word(run, k1, i));
      else
        kind = 0;
      check(kind >= 0, $sformatf("%s: band %0d channel %0d filter word %0d is %h", where, band,
                                 chan, i, spi_data[i]));
    end
  endtask

  task automatic read_flags(input int band, output bit [31:0] flags [4]);
    spi_frame(1'b1, band_reg(band, ENABLE), 4);
    for (int i = 0; i < 4; i++)
      flags[i] = spi_data[i];
  endtask

  task automatic check_flags_clear(input int band, input string where);
    bit [31:0] flags [4];
    read_flags(band, flags);
    check_equal(64'(flags[0]), 0, $sformatf("%s: band %0d ENABLE", where, band));
    check_equal(64'(flags[1]), 0, $sformatf("%s: band %0d EN_EFF", where, band));
    check_equal(64'(flags[2]), 0, $sformatf("%s: band %0d LOCK", where, band));
    check_equal(64'(flags[3]), 0, $sformatf("%s: band %0d VALID", where, band));
  endtask

  task automatic read_block_count(input int band, output bit [31:0] count);
    reg_read(band_reg(band, BLOCK_COUNT), count);
  endtask

  // BLOCK_COUNT read after a block's processing and before the next block end
  task automatic quiet_block_count(input int band, output bit [31:0] count, output int block);
    block = current_block(band);
    if (fe_edges > block_edge(band, block) + BLOCK * 78 / 100)
      block++;
    wait_block(band, block, 0.78);
    reg_read(band_reg(band, BLOCK_COUNT), count);
  endtask

  task automatic expect_block_count(input int band, input int block, input bit [31:0] count,
                                    input string where);
    check(fe_edges < block_edge(band, block) + BLOCK * 78 / 100,
          $sformatf("bench: %s read late", where));
    wait_block(band, block, 0.78);
    reg_expect(band_reg(band, BLOCK_COUNT), count, where);
  endtask

  task automatic test_resets();
    int capture_block;
    int resume;
    int trk_start;
    int trk_block;
    int trk_release;
    int sweep_first;
    int sweep_stride;
    int attempts;
    int l5_stop;
    int start;
    int block;
    int block5;
    int kind;
    int run;
    int hits;
    int news;
    int olds;
    bit [31:0] flags_before [4];
    bit [31:0] flags [4];
    bit [31:0] l5_flags [4];
    bit [31:0] count;
    bit [31:0] count5;
    bit [31:0] value;
    bit [2:0] held [2];
    bit [CHANNELS-1:0] mask;
    realtime moment;
    watchdog_ns = 9.0e6;

    random_state_reset(0);

    bring_up("resets");
    capture_block = case_event(0);
    resume = case_event(1);
    trk_start = case_event(2);
    trk_block = case_event(3);
    trk_release = case_event(4);
    sweep_first = case_event(5);
    sweep_stride = case_event(6);
    attempts = case_event(7);
    l5_stop = case_event(8);
    for (run = 0; run < case_runs; run++)
      run_skip[run] = run_band(run) == 0 && run_start(run) >= trk_start;
    wait_block(0, 0, 0.02);
    write_enable(0, enables_at(0, 0));
    write_enable(1, enables_at(1, 0));

    // capture reset of L1 alone
    traffic_until(2'b11, 0, capture_block, 0.2);
    ctrl_write(ctrl_shadow | CAP_RST_L1);
    wait_block(0, capture_block + 1, 0.8);
    read_flags(0, flags_before);
    read_block_count(0, count);
    quiet_block_count(1, count5, block5);
    expect_block_count(1, block5 + 1, count5 + 1, "capture reset: L5 BLOCK_COUNT goes on");
    reg_expect(band_reg(0, BLOCK_COUNT), count, "capture reset: L1 BLOCK_COUNT holds");
    reg_expect(band_reg(0, AGC_GAIN), 32'(gray_to_binary(gain_pins[0])),
               "capture reset: L1 AGC_GAIN");
    read_flags(0, flags);
    for (int i = 0; i < 4; i++)
      check_equal(64'(flags[i]), 64'(flags_before[i]),
                  $sformatf("capture reset: L1 flag register %0d", i));
    check_equal(64'(flags[0]), 64'(enables_at(0, capture_block)), "capture reset: L1 ENABLE");
    for (run = 0; run < case_runs; run++)
      if (run_band(run) == 0 && run_stop(run) == capture_block + 1) begin
        check_final_record(run, "capture reset");
        if (run_chan(run) % 8 == 0)
          check_final_context(run, "capture reset");
      end
    check_status(OVERRUN_L1 | OVERRUN_L5 | REFUSED, 0, "capture reset");
    write_enable(0, '0);
    calibrate(2'b01, resume);
    quiet_block_count(0, count, block);
    expect_block_count(0, block + 1, count + 1, "capture restart: L1 BLOCK_COUNT");
    check_status(OVERRUN_L1 | OVERRUN_L5, 0, "capture restart");

    // tracking reset of L1 alone in mid-traffic
    wait_block(0, trk_start, 0.02);
    write_enable(0, enables_at(0, trk_start));
    traffic_until(2'b10, 0, trk_block, random_real(0.1, 0.35));
    read_flags(1, l5_flags);
    ctrl_write(ctrl_shadow | TRK_RST_L1);
    check_flags_clear(0, "tracking reset held");
    read_flags(1, flags);
    check_equal(64'(flags[0]), 64'(l5_flags[0]), "tracking reset of L1: L5 ENABLE");
    check_equal(64'(flags[1]), 64'(l5_flags[1]), "tracking reset of L1: L5 EN_EFF");
    check_equal(64'(flags[3] & l5_flags[3]), 64'(l5_flags[3]), "tracking reset of L1: L5 VALID");
    status_clear(REFUSED);
    reg_expect(context_addr(0, 3, 1, 0), 0, "context read in tracking reset");
    check_status(REFUSED, REFUSED, "context read in tracking reset");
    status_clear(REFUSED);
    reg_write(filter_addr(0, 3, 0), 32'h0BAD_0BAD);
    check_status(REFUSED, REFUSED, "filter write in tracking reset");
    status_clear(REFUSED);
    run = pick_record(2'b10);
    if (run >= 0)
      read_record(run_band(run), run_chan(run), "L5 during the L1 tracking reset");
    check_status(REFUSED, 0, "L5 access during the L1 tracking reset");
    traffic_until(2'b10, 0, trk_release, 0.3);
    ctrl_write(ctrl_shadow & ~TRK_RST_L1);
    enable_shadow[0] = '0;
    for (run = 0; run < case_runs; run++)
      if (run_band(run) == 0 && run_start(run) == trk_start && run_chan(run) % 8 == 3)
        check_cut_run(run, trk_block - 1, "after the tracking reset");
    check_status(REFUSED, 0, "first access after the tracking reset");
    check_flags_clear(0, "after the tracking reset");
    quiet_block_count(0, count, block);
    expect_block_count(0, block + 1, count + 1, "after the tracking reset: L1 BLOCK_COUNT");
    check_status(OVERRUN_L1 | OVERRUN_L5, 0, "after the tracking reset");

    // tracking resets aimed at the record writes of every lane
    hits = 0;
    for (int attempt = 0; attempt < attempts; attempt++) begin
      start = sweep_first + sweep_stride * attempt;
      mask = enables_at(0, start);
      for (run = 0; run < case_runs; run++)
        if (run_band(run) == 0 && run_start(run) == start && !first_on_channel(run))
          program_run(run);
      check(current_block(0) < start, "bench: sweep attempt set up late");
      traffic_until(2'b10, 0, start, 0.02);
      reg_read(band_reg(0, VALID), value);
      check_equal(64'(value), 0, "VALID before a new epoch");
      write_enable(0, mask);
      traffic_until(2'b10, 0, start + 1, 0.55);
      reg_read(band_reg(0, VALID), value);
      check_equal(64'(value), 64'(mask), "VALID after the first new epoch");
      for (run = 0; run < case_runs; run++)
        if (run_band(run) == 0 && run_start(run) == start && run_chan(run) < 8)
          moment = record_time(run, 1) + real'(6 * attempt - 19) * core_period
                   - 4.0 * core_period - spi_lead_ns * time_scale - 47.0 * 2.0 * spi_half;
      check(moment > $realtime, "bench: tracking reset aimed too late");
      wait_until(moment);
      ctrl_write(ctrl_shadow | TRK_RST_L1);
      check_flags_clear(0, "tracking reset at a record write");
      traffic_until(2'b10, 0, start + 3, 0.05);
      ctrl_write(ctrl_shadow & ~TRK_RST_L1);
      enable_shadow[0] = '0;
      news = 0;
      olds = 0;
      for (run = 0; run < case_runs; run++)
        if (run_band(run) == 0 && run_start(run) == start) begin
          spi_frame(1'b1, filter_addr(0, run_chan(run), 0), 8);
          for (int i = 0; i < 8; i++) begin
            kind = classify(spi_data[i], record_word(run, 0, i), record_word(run, 1, i));
            check(kind >= 0, $sformatf("attempt %0d channel %0d filter word %0d is %h", attempt,
                                       run_chan(run), i, spi_data[i]));
            if (kind == 1)
              news++;
            else if (kind == 0)
              olds++;
          end
        end
      if (news > 0 && olds > 0)
        hits++;
      note($sformatf("tracking reset %0d cycles from the record write estimate: %0d new, %0d old",
                     6 * attempt - 19, news, olds));
      reg_expect(band_reg(0, VALID), 0, "VALID after a tracking reset at a record write");
    end
    note($sformatf("%0d of %0d tracking resets cut a record write", hits, attempts));

    // L5 left alone
    check(current_block(1) < l5_stop, "bench: L5 stop passed");
    wait_block(1, l5_stop, 0.02);
    apply_enables(1, l5_stop);
    wait_block(1, l5_stop + 1, 0.3);
    for (run = 0; run < case_runs; run++)
      if (run_band(run) == 1) begin
        check_final_record(run, "L5 after the L1 resets");
        if (run_chan(run) % 2 == 0)
          check_final_context(run, "L5 after the L1 resets");
      end

    // soft resets together
    write_enable(1, enables_at(1, 0));
    wait_edge(fe_edges + 2 * BLOCK);
    ctrl_write(TRK_RST_L1 | TRK_RST_L5 | CAP_RST_L1 | CAP_RST_L5);
    check_flags_clear(0, "soft resets together");
    check_flags_clear(1, "soft resets together");
    wait_edge(fe_edges + 2 * BLOCK);
    read_block_count(0, count);
    read_block_count(1, count5);
    held[0] = gray_to_binary(gain_pins[0]);
    held[1] = gray_to_binary(gain_pins[1]);
    wait_edge(fe_edges + BLOCK);
    check_gain_pins(0, held[0], "soft resets together");
    check_gain_pins(1, held[1], "soft resets together");
    reg_expect(band_reg(0, BLOCK_COUNT), count, "soft resets together: L1 BLOCK_COUNT");
    reg_expect(band_reg(1, BLOCK_COUNT), count5, "soft resets together: L5 BLOCK_COUNT");
    ctrl_write(CAP_RST_L1 | CAP_RST_L5);
    calibrate(2'b11, 0);
    quiet_block_count(0, count, block);
    expect_block_count(0, block + 1, count + 1, "after soft resets together: L1 BLOCK_COUNT");
    check_status(OVERRUN_L1 | OVERRUN_L5, 0, "after soft resets together");

    // chip reset over soft resets
    ctrl_write(TRK_RST_L1 | TRK_RST_L5 | CAP_RST_L1 | CAP_RST_L5 | PPS_EN);
    chip_reset();
    check_reset_values("chip reset over soft resets");
  endtask

  // resets swept over the clock domain crossings
  task automatic test_crossings();
    bit [31:0] value;
    bit [31:0] count;
    longint origin;
    longint step_edge;
    realtime moment;
    int resets;
    watchdog_ns = 5.0e6;
    source[0] = SOURCE_NOISE;
    source[1] = SOURCE_NOISE;
    chip_reset();

    // chip reset after a write
    for (int i = 0; i < 24; i++) begin
      value = (random32() & 32'h3F) | 32'h1;
      spi_data[0] = value;
      spi_reset_bit = 16 + 31;
      spi_reset_delay = real'(i) * core_period / 2.0;
      resets = resets_done;
      spi_frame(1'b0, REG_IRQ_EN, 1);
      wait (resets_done > resets);
      reg_expect(REG_IRQ_EN, 0, $sformatf("write crossing %0d: IRQ_EN after the reset", i));
      reg_write(REG_IRQ_EN, value ^ 32'h3F);
      reg_expect(REG_IRQ_EN, value ^ 32'h3F, $sformatf("write crossing %0d: next write", i));
    end

    // chip reset after a read header
    for (int i = 0; i < 24; i++) begin
      spi_reset_bit = 15;
      spi_reset_delay = real'(i) * core_period / 2.0;
      resets = resets_done;
      spi_frame(1'b1, REG_ID, 1);
      check_equal(64'(spi_data[0]), 0, $sformatf("read crossing %0d: miso after the reset", i));
      wait (resets_done > resets);
      reg_expect(REG_ID, CHIP_ID, $sformatf("read crossing %0d: next read", i));
    end
    spi_reset_delay = 0.0;

    // chip reset around a block counter step
    for (int i = 0; i < 16; i++) begin
      chip_reset();
      origin = fe_edges + 3;
      reg_expect(band_reg(0, BLOCK_COUNT), 0, $sformatf("block crossing %0d: first access", i));
      check_status(32'hFF, 0, $sformatf("block crossing %0d: first access", i));
      wait_edge(origin + BLOCK + BLOCK * 85 / 100);
      reg_expect(band_reg(0, BLOCK_COUNT), 1, $sformatf("block crossing %0d: L1 BLOCK_COUNT", i));
      reg_expect(band_reg(1, BLOCK_COUNT), 1, $sformatf("block crossing %0d: L5 BLOCK_COUNT", i));
      reg_expect(band_reg(0, BLOCK_CYCLES), BLOCK_CYCLES_PLAN,
                 $sformatf("block crossing %0d: L1 BLOCK_CYCLES", i));
      check_status(OVERRUN_L1 | OVERRUN_L5 | BLOCK_L1 | BLOCK_L5, BLOCK_L1 | BLOCK_L5,
                   $sformatf("block crossing %0d", i));
      step_edge = origin + 3 * BLOCK;
      wait_edge(step_edge - 12);
      wait_until(edge_time(step_edge) + (real'(i) * 0.75 - 6.0) * fe_period);
    end
    chip_reset();
    check_reset_values("after the block crossing sweep");

    // tracking reset released around a block counter step
    origin = fe_edges + 3;
    for (int i = 0; i < 12; i++) begin
      step_edge = origin + longint'(BLOCK) * (3 + 3 * i);
      wait_edge(step_edge - BLOCK / 2);
      ctrl_write(TRK_RST_L1);
      moment = edge_time(step_edge) + (real'(i) * 1.25 - 7.0) * fe_period - 4.0 * core_period
               - spi_lead_ns * time_scale - 47.0 * 2.0 * spi_half;
      wait_until(moment);
      ctrl_write(32'h0);
      wait_edge(step_edge + BLOCK * 85 / 100);
      read_block_count(0, count);
      wait_edge(step_edge + BLOCK + BLOCK * 85 / 100);
      reg_expect(band_reg(0, BLOCK_COUNT), count + 1,
                 $sformatf("tracking release crossing %0d: L1 BLOCK_COUNT", i));
      check_status(OVERRUN_L1 | OVERRUN_L5, 0, $sformatf("tracking release crossing %0d", i));
    end

    check_pps_write_timing(4);
  endtask

  // overrun and recovery
  task automatic test_overrun();
    int fast_block;
    int fast_blocks;
    bit [31:0] mask [2];
    bit [31:0] status;
    bit [31:0] value;
    bit [31:0] count;
    bit [31:0] count_before;
    int polls;
    int block;
    int block_before;
    int snapshot_count;
    watchdog_ns = 4.0e6;
    bring_up("overrun");
    fast_block = case_event(0);
    fast_blocks = case_event(1);
    reg_write(REG_IRQ_EN, OVERRUN_L1 | OVERRUN_L5);
    wait_block(0, 0, 0.02);
    for (int band = 0; band < 2; band++) begin
      mask[band] = 32'(enables_at(band, 0));
      write_enable(band, mask[band]);
    end
    traffic_until(2'b11, 0, fast_block, 0.8);
    for (int band = 0; band < 2; band++)
      reg_expect(band_reg(band, LOCK), mask[band], "lock before the overrun");
    check(host_irq === 1'b0, "host_irq before the overrun");
    quiet_block_count(0, count_before, block_before);

    // blocks every 8.2 us against 9.3 us of processing
    fe_period = 16.0 * time_scale;
    status = 0;
    polls = 0;
    while ((status & (OVERRUN_L1 | OVERRUN_L5)) != (OVERRUN_L1 | OVERRUN_L5) && polls < 60) begin
      reg_read(REG_STATUS, status);
      polls++;
    end
    check((status & (OVERRUN_L1 | OVERRUN_L5)) == (OVERRUN_L1 | OVERRUN_L5),
          "no OVERRUN with blocks faster than processing");
    for (int band = 0; band < 2; band++)
      reg_expect(band_reg(band, LOCK), 0, "LOCK after an overrun");
    check(host_irq === 1'b1, "host_irq low after an overrun");
    wait_edge(fe_edges + BLOCK * fast_blocks);

    // blocks every 5.1 us, so that the reader falls two blocks behind and
    // starts again from the newest one
    fe_period = 10.0 * time_scale;
    wait_edge(fe_edges + BLOCK * 3);
    fe_period = FE_NOMINAL * time_scale;

    // recovery
    block = current_block(0) + 2;
    wait_block(0, block, 0.0);
    status_clear(OVERRUN_L1 | OVERRUN_L5);
    wait_edge(fe_edges + 5);
    check(host_irq === 1'b0, "host_irq high after OVERRUN is cleared");
    wait_block(0, block, 0.85);
    read_block_count(0, count);
    for (int i = 1; i <= 3; i++) begin
      wait_block(0, block + i, 0.85);
      reg_expect(band_reg(0, BLOCK_COUNT), count + i, "BLOCK_COUNT after the overrun");
    end
    check(count - count_before < 32'(block - block_before),
          $sformatf("no block skipped: %0d blocks processed of %0d captured", count - count_before,
                    block - block_before));
    note($sformatf("overrun: %0d blocks processed of %0d captured", count - count_before,
                   block - block_before));
    check_status(OVERRUN_L1 | OVERRUN_L5, 0, "after the overrun");
    for (int band = 0; band < 2; band++) begin
      reg_expect(band_reg(band, EN_EFF), mask[band], "EN_EFF after the overrun");
      reg_expect(band_reg(band, VALID), mask[band], "VALID after the overrun");
    end

    // later epochs close into whole records
    // F0 and F1 are read ahead of the snapshot, so a record written between
    // them is read again once.
    wait_block(0, block + 20, 0.0);
    for (int band = 0; band < 2; band++)
      for (int run = 0; run < case_runs; run++)
        if (run_band(run) == band) begin
          snapshot_count = -1;
          for (int attempt = 0; attempt < 2; attempt++) begin
            spi_frame(1'b1, filter_addr(band, run_chan(run), 0), 8);
            value = spi_data[3];
            if (attempt == 1 || (spi_data[6][15:0] == spi_data[1][15:0]
                                 && spi_data[5] == spi_data[0]
                                 && spi_data[1][31:16] == {value[31:24], value[15:8]}))
              break;
            note($sformatf("band %0d channel %0d record written during its read, read again",
                           band, run_chan(run)));
            snapshot_count = spi_data[6][15:0];
          end
          if (snapshot_count >= 0)
            check_equal(64'(spi_data[1][15:0]), 64'(snapshot_count),
                        $sformatf("band %0d channel %0d epoch count read again", band,
                                  run_chan(run)));
          check(spi_data[1][15:0] - 16'(run_word(run, 7)) >= 16'd2,
                $sformatf("band %0d channel %0d closed no epoch after the overrun", band,
                          run_chan(run)));
          check_equal(64'(spi_data[6][15:0]), 64'(spi_data[1][15:0]),
                      $sformatf("band %0d channel %0d R4 against F1 after the overrun", band,
                                run_chan(run)));
          check_equal(64'(spi_data[5]), 64'(spi_data[0]),
                      $sformatf("band %0d channel %0d R3 against F0 after the overrun", band,
                                run_chan(run)));
          check_equal(64'(spi_data[1][31:16]), 64'({value[31:24], value[15:8]}),
                      $sformatf("band %0d channel %0d F1 against R1 after the overrun", band,
                                run_chan(run)));
        end
  endtask
