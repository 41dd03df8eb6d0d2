  // test mode, in which spi_sclk and fe_clk come from core_clk and one frame
  // runs from the release of the chip reset, whatever spi_cs_n does
  longint test_frame_edge = 0;

  task automatic test_mode_frame(input bit read, input bit [14:0] address, input int words);
    bit [15:0] header;
    int total;
    int data_bit;
    header = {read, address};
    total = 16 + (read ? 8 : 0) + 32 * words;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    test_mode = 1'b1;
    spi_mosi = header[15];

    // released 1 ns after a falling edge, so that the next rising edge takes
    // the first header bit
    chip_reset(14.0 * core_period + 1.0);
    test_frame_edge = core_edges;
    for (int i = 0; i < total; i++) begin
      @(posedge core_clk);
      #(0.5);
      if (read && i >= 24) begin
        data_bit = i - 24;
        spi_data[data_bit / 32][31 - data_bit % 32] = spi_miso;
      end else if (spi_miso !== 1'b0) begin
        fail($sformatf("test mode: spi_miso is %b at bit %0d of a %s frame", spi_miso, i,
                       read ? "read" : "write"));
      end
      @(negedge core_clk);
      if (i + 1 < 16) begin
        spi_mosi = header[14 - i];
      end else if (read || i + 1 == total) begin
        spi_mosi = 1'b0;
      end else begin
        data_bit = i + 1 - 16;
        spi_mosi = spi_data[data_bit / 32][31 - data_bit % 32];
      end
    end
  endtask

  task automatic test_mode_checks(input int run);
    bit [31:0] expected;
    longint pps_rise;
    longint pps_fall;
    longint irq_rise;
    longint bist_rise;
    int band;
    int chan;
    band = run_band(run);
    chan = run_chan(run);

    // context read
    // spi_cs_n is held low only for the idle-output monitor. The eight dummy
    // cycles at core_clk rate are too short for a memory read, so the first
    // word may come back as zeros.
    spi_cs_n = 1'b0;
    test_mode_frame(1'b1, context_addr(band, chan, 0, 0), 10);
    for (int i = 0; i < 10; i++) begin
      expected = run_word(run, 32 + i);
      if (i == 0)
        check(spi_data[0] == 0 || spi_data[0] == expected,
              $sformatf("test mode: context half 0 is %h", spi_data[0]));
      else
        check_equal(64'(spi_data[i]), 64'(expected),
                    $sformatf("test mode: band %0d channel %0d context half %0d", band, chan, i));
    end
    note($sformatf("test mode: first word of a context read %s", spi_data[0] == 0 ? "dropped"
                   : "in time"));

    // control write with spi_cs_n high
    // test_bist is held high as well, because test_mode overrides it and the BIST must not
    // start in test mode
    core_rst_n = 1'b0;
    spi_cs_n = 1'b1;
    test_bist = 1'b1;
    spi_data[0] = PPS_EN | TRK_RST_L1 | TRK_RST_L5;
    spi_data[1] = 32'h0;
    spi_data[2] = BLOCK_L1 | BLOCK_L5;
    spi_data[3] = 32'h0270_FFFF;
    spi_data[4] = 32'h0000_1000;
    pps_rise = -1;
    pps_fall = -1;
    irq_rise = -1;
    bist_rise = -1;
    test_frame_edge = 0;
    fork
      test_mode_frame(1'b0, REG_CTRL, 5);
    join_none
    wait (test_frame_edge > 0);
    while (core_edges < test_frame_edge + 6000) begin
      @(posedge core_clk);
      #(0.5);
      if (host_pps === 1'b1 && pps_rise < 0)
        pps_rise = core_edges - test_frame_edge;
      if (host_pps === 1'b0 && pps_rise >= 0 && pps_fall < 0)
        pps_fall = core_edges - test_frame_edge;
      if (host_irq === 1'b1 && irq_rise < 0)
        irq_rise = core_edges - test_frame_edge;
      if ((test_done !== 1'b0 || test_fail !== 1'b0) && bist_rise < 0)
        bist_rise = core_edges - test_frame_edge;
    end
    note($sformatf("test mode: host_pps %0d to %0d, host_irq from %0d core_clk cycles", pps_rise,
                   pps_fall, irq_rise));

    // CTRL is taken at bit 47 and IRQ_EN at bit 111, and no block can be
    // processed before 512 + 1,234 cycles from the release
    check(pps_rise > 48 && pps_rise <= 48 + 16,
          $sformatf("test mode: host_pps rose %0d cycles after the release", pps_rise));
    check_equal(64'(pps_fall - pps_rise), 64'h1000, "test mode: PPS width in core_clk cycles");
    check(irq_rise >= 512 + BLOCK_CYCLES_PLAN,
          $sformatf("test mode: host_irq rose %0d cycles after the release", irq_rise));
    check(bist_rise < 0,
          $sformatf("test mode: BIST result %0d cycles after the release with test_bist high",
                    bist_rise));

    // back to functional mode
    core_rst_n = 1'b0;
    test_mode = 1'b0;
    test_bist = 1'b0;
    chip_reset();
    spi_cs_rise_time = $realtime;
    check_reset_values("after test mode");
  endtask

  // memory BIST
  task automatic test_bist_run();
    longint start;
    longint cycles;
    bit [31:0] value;
    int last;
    watchdog_ns = 3.0e6;
    source[0] = SOURCE_NOISE;
    source[1] = SOURCE_NOISE;
    test_bist = 1'b1;
    chip_reset();
    start = core_edges;
    reg_read(REG_BIST_STATUS, value);
    check(!value[8], "BIST_STATUS done right after reset");
    reg_expect(context_addr(0, 0, 0, 0), 0, "context read in bist mode");
    check_status(REFUSED, REFUSED, "context read in bist mode");
    status_clear(REFUSED);
    reg_write(filter_addr(1, 3, 0), 32'h1234_5678);
    check_status(REFUSED, REFUSED, "filter write in bist mode");
    status_clear(REFUSED);
    while (test_done !== 1'b1 && core_edges < start + 20000)
      @(posedge core_clk);
    cycles = core_edges - start;
    check(test_done === 1'b1, "test_done low 20,000 core_clk cycles after reset");
    check(cycles > 1000 && cycles < 10000,
          $sformatf("BIST took %0d core_clk cycles", cycles));
    note($sformatf("BIST done after %0d core_clk cycles", cycles));
    check(test_fail === 1'b0, "test_fail high after BIST");
    reg_expect(REG_BIST_STATUS, 32'h100, "BIST_STATUS after BIST");
    check_status(BIST_DONE | OVERRUN_L1 | OVERRUN_L5, BIST_DONE, "STATUS after BIST");
    reg_write(REG_IRQ_EN, BIST_DONE);
    wait_edge(fe_edges + 5);
    check(host_irq === 1'b1, "host_irq low with BIST_DONE enabled");
    status_clear(BIST_DONE);
    wait_edge(fe_edges + 5);
    check(host_irq === 1'b0, "host_irq high after BIST_DONE is cleared");
    wait_edge(fe_edges + 500);
    check(test_done === 1'b1 && test_fail === 1'b0, "BIST result not held");
    reg_expect(REG_BIST_STATUS, 32'h100, "BIST_STATUS held");
    check_status(OVERRUN_L1 | OVERRUN_L5, 0, "STATUS held under BIST");

    // back to functional use
    test_bist = 1'b0;
    chip_reset();
    #(20.0);
    check(test_done === 1'b0 && test_fail === 1'b0, "BIST result after a chip reset");
    reg_expect(REG_BIST_STATUS, 0, "BIST_STATUS after a chip reset");
    bring_up("bist");
    last = case_event(0);
    wait_block(0, 0, 0.02);
    write_enable(0, enables_at(0, 0));
    write_enable(1, enables_at(1, 0));
    traffic_until(2'b11, 0, last, 0.05);
    stop_capture(last);
    finish_runs("after BIST", 1);
    for (int band = 0; band < 2; band++)
      check_band_flags(band, enables_at(band, last), "after BIST");
    check_status(OVERRUN_L1 | OVERRUN_L5 | REFUSED, 0, "after BIST");
    test_mode_checks(last_on_channel(0, 2));
  endtask

  // gain steps seen at the pins against the model
  task automatic check_gain_steps(input int band, input int part, input bit [2:0] start,
                                  input longint origin, input int early, input int late,
                                  input longint limit);
    bit [2:0] gain;
    longint window_end;
    int seen;
    int expected;
    int logged;
    logged = 0;
    for (int i = 0; i < gain_log_count[band]; i++)
      if (gain_log_edge[band][i] < limit)
        logged++;
    gain = start;
    seen = 0;
    expected = 0;
    for (int i = 0; i < 8192 && case_extra[i] != 32'hFFFF_FFFF; i++)
      if (case_extra[i][31:28] == band && case_extra[i][27:24] == part
          && case_extra[i][2:0] != gain) begin
        gain = case_extra[i][2:0];
        window_end = origin + 4 * longint'(case_extra[i][23:4] + 1) - 1;
        expected++;
        if (seen >= logged) begin
          fail($sformatf("band %0d part %0d: gain %0d due after edge %0d never came", band, part,
                         gain, window_end));
        end else begin
          check_equal(64'(gain_log_value[band][seen]), 64'(gain),
                      $sformatf("band %0d part %0d gain step %0d", band, part, expected));
          check(gain_log_edge[band][seen] >= window_end - early
                && gain_log_edge[band][seen] <= window_end + late,
                $sformatf("band %0d part %0d gain %0d at edge %0d for the window ending at %0d",
                          band, part, gain, gain_log_edge[band][seen], window_end));
        end
        seen++;
      end
    check_equal(64'(logged), 64'(expected),
                $sformatf("band %0d part %0d gain changes", band, part));
    note($sformatf("band %0d part %0d: %0d gain steps", band, part, expected));
  endtask

  function automatic bit [2:0] last_gain(input int band, input int part, input bit [2:0] start);
    bit [2:0] gain;
    gain = start;
    for (int i = 0; i < 8192 && case_extra[i] != 32'hFFFF_FFFF; i++)
      if (case_extra[i][31:28] == band && case_extra[i][27:24] == part)
        gain = case_extra[i][2:0];
    return gain;
  endfunction

  // restart, steer both bands to the target gain and stop at the next block
  // end. Nothing may move the pins from the target until the stop is over.
  task automatic stop_at_gain(input bit [2:0] target);
    longint deadline;
    bit [31:0] value;
    int reads;
    for (int band = 0; band < 2; band++) begin
      steer_target[band] = target;
      steer_down[band] = target < gray_to_binary(gain_pins[band]);
      spi_data[0] = 32'd64;
      spi_data[1] = steer_down[band] ? 32'd0 : 32'd112;
      spi_data[2] = steer_down[band] ? 32'd16 : 32'hFFFF;
      spi_frame(1'b0, band_reg(band, AGC_WINDOW), 3);
      source[band] = SOURCE_STEER;
    end
    ctrl_write(32'h0);

    // seven steps of 64 samples at most
    deadline = fe_edges + 9 * 64;
    while (fe_edges < deadline
           && (gray_to_binary(gain_pins[0]) != target || gray_to_binary(gain_pins[1]) != target))
      @(posedge fe_clk);
    for (int band = 0; band < 2; band++) begin
      check_gain_pins(band, target, "steered");
      gain_log_count[band] = 0;
      gain_logging[band] = 1'b1;
    end

    // stop, reading AGC_GAIN until well after the block end
    ctrl_write(CAP_RST_L1 | CAP_RST_L5);
    deadline = fe_edges + BLOCK + 64;
    reads = 0;
    while (fe_edges < deadline)
      for (int band = 0; band < 2; band++) begin
        reg_read(band_reg(band, AGC_GAIN), value);
        reads++;
        check_equal(64'(value), 64'(target),
                    $sformatf("band %0d AGC_GAIN at a stop at gain %0d", band, target));
      end
    note($sformatf("stop at gain %0d: %0d AGC_GAIN reads", target, reads));
    for (int band = 0; band < 2; band++) begin
      gain_logging[band] = 1'b0;
      check_equal(64'(gain_log_count[band]), 0,
                  $sformatf("band %0d gain pin changes at a stop at gain %0d", band, target));
      check_gain_pins(band, target, "stopped");
    end
  endtask

  task automatic pps_enable_check(input string where);
    int rises;
    rises = pps_rises;
    ctrl_write(ctrl_shadow | PPS_EN);
    wait_edge(spi_rise_edge + 8);
    check(pps_rises == rises + 1, $sformatf("%s: host_pps did not rise", where));
    check(pps_rise_edge <= spi_rise_edge + 5,
          $sformatf("%s: host_pps rose %0d fe_clk cycles after the write", where,
                    pps_rise_edge - spi_rise_edge));
  endtask

  task automatic test_agc();
    int split;
    int blocks;
    longint guess;
    longint first_origin;
    watchdog_ns = 3.0e6;
    load_case("agc");
    load_extra("gains.hex");
    split = case_event(0);
    blocks = case_event(1);
    source[0] = SOURCE_NOISE;
    source[1] = SOURCE_NOISE;
    chip_reset();
    ctrl_write(CAP_RST_L1 | CAP_RST_L5);
    wait_edge(fe_edges + 2 * BLOCK + 64);
    for (int band = 0; band < 2; band++) begin
      spi_data[0] = 32'(case_event(2));
      spi_data[1] = 32'(case_event(3));
      spi_data[2] = 32'(case_event(4));
      spi_frame(1'b0, band_reg(band, AGC_WINDOW), 3);
    end
    calibrate(2'b11, 0);
    for (int band = 0; band < 2; band++) begin
      gain_log_count[band] = 0;
      gain_logging[band] = 1'b1;
    end

    // first setting, aligned by the calibration
    wait_block(0, split - 1, 0.1);
    for (int band = 0; band < 2; band++)
      reg_expect(band_reg(band, AGC_GAIN), 32'(last_gain(band, 0, 3'd4)),
                 "AGC_GAIN after the steps");
    ctrl_write(CAP_RST_L1 | CAP_RST_L5);
    wait_block(0, split, 0.5);
    for (int band = 0; band < 2; band++) begin
      gain_logging[band] = 1'b0;
      check_gain_steps(band, 0, 3'd4, data_origin[band], 0, 16, block_edge(band, split));
      reg_expect(band_reg(band, AGC_GAIN), 32'(last_gain(band, 0, 3'd4)),
                 "AGC_GAIN with capture stopped");
      check_gain_pins(band, last_gain(band, 0, 3'd4), "capture stopped");
    end

    // stops at both ends of the code range and next to them
    for (int i = 0; i < 4; i++)
      stop_at_gain(3'(case_event(8 + i)));

    // second setting, counts kept clear of the window edges
    for (int band = 0; band < 2; band++) begin
      source[band] = SOURCE_CASE;
      spi_data[0] = 32'(case_event(5));
      spi_data[1] = 32'(case_event(6));
      spi_data[2] = 32'(case_event(7));
      spi_frame(1'b0, band_reg(band, AGC_WINDOW), 3);
      gain_log_count[band] = 0;
      gain_logging[band] = 1'b1;
    end
    first_origin = data_origin[0];
    ctrl_write(32'h0);
    guess = fe_edges + 4;
    for (int band = 0; band < 2; band++)
      data_origin[band] = guess - longint'(BLOCK) * split;
    wait_block(0, blocks - 1, 0.5);
    for (int band = 0; band < 2; band++) begin
      reg_expect(band_reg(band, AGC_GAIN), 32'(last_gain(band, 1, 3'(case_event(11)))),
                 "AGC_GAIN after the second steps");
      gain_logging[band] = 1'b0;
      check_gain_steps(band, 1, 3'(case_event(11)), data_origin[band], 12, 28, fe_edges);
    end
    check(first_origin != data_origin[0], "bench: no capture restart");

    // pulse per second
    reg_write(REG_PPS_PERIOD, 32'd999);
    reg_write(REG_PPS_WIDTH, 32'd100);
    check(host_pps === 1'b0, "host_pps high before PPS_EN");
    pps_enable_check("first enable");
    for (int i = 0; i < 3; i++) begin
      wait_edge(pps_rise_edge + 1000 + 4);
      check_equal(64'(pps_last_width), 100, "PPS width");
      check_equal(64'(pps_last_period), 1000, "PPS period");
    end
    wait_edge(pps_rise_edge + 30);
    ctrl_write(ctrl_shadow & ~PPS_EN);
    wait_edge(spi_rise_edge + 6);
    check(host_pps === 1'b0, "host_pps still high after PPS_EN is cleared");
    begin
      int rises;
      rises = pps_rises;
      wait_edge(fe_edges + 1500);
      check(pps_rises == rises, "host_pps pulsed while PPS_EN is clear");
    end
    pps_enable_check("second enable");
    wait_edge(pps_rise_edge + 1000 + 4);
    check_equal(64'(pps_last_period), 1000, "PPS period after a restart");
    ctrl_write(ctrl_shadow & ~PPS_EN);
    reg_write(REG_PPS_PERIOD, 32'd9);
    reg_write(REG_PPS_WIDTH, 32'd1);
    pps_enable_check("short pulses");
    for (int i = 0; i < 4; i++) begin
      wait_edge(pps_rise_edge + 10 + 2);
      check_equal(64'(pps_last_width), 1, "short PPS width");
      check_equal(64'(pps_last_period), 10, "short PPS period");
    end
    ctrl_write(ctrl_shadow & ~PPS_EN);
  endtask
