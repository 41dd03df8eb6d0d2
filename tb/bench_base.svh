  // settings
  localparam real CORE_NOMINAL = 7.518;
  localparam real FE_NOMINAL = 24.414;
  localparam real SPI_NOMINAL = 50.0;

  real core_period = CORE_NOMINAL;
  real fe_period = FE_NOMINAL;
  real spi_half = SPI_NOMINAL / 2.0;
  real time_scale = 1.0;
  int  seed = 1;
  real watchdog_ns = 6.0e6;
  string test_name = "";
  int  errors = 0;
  int  checks = 0;
  bit  finished = 1'b0;

  // a slower core_clk stretches the other clocks too, so that blocks still
  // arrive slower than they are processed
  task automatic read_settings();
    real value;
    if ($value$plusargs("period_ns=%f", value))
      core_period = value;
    if ($value$plusargs("seed=%d", seed))
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17);
    if (core_period > 1.01 * CORE_NOMINAL)
      time_scale = core_period / CORE_NOMINAL;
    fe_period = FE_NOMINAL * time_scale;
    spi_half = SPI_NOMINAL * time_scale / 2.0;
  endtask

  // random numbers
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * real'(random32() & 32'hFFFFFF) / 16777216.0;
  endfunction

  // verdicts
  task automatic fail(input string message);
    errors++;
    if (errors <= 60)
      $display("BENCH FAIL at %0.3f ns (%s): %s", $realtime, test_name, message);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endtask

  task automatic check_equal(input bit [63:0] seen, input bit [63:0] expected,
                             input string what);
    checks++;
    if (seen !== expected)
      fail($sformatf("%s is %h, expected %h", what, seen, expected));
  endtask

  task automatic note(input string message);
    $display("%0.3f ns: %s", $realtime, message);
  endtask

  task automatic finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    $display("bench: %0d checks, %0d failed", checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d of %0d checks failed", errors, checks);
    $finish;
  endtask

  initial begin : watchdog
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog later_code %0.0f ns", watchdog_ns));
    finish_bench();
  end

  // clocks with odd phases
  initial begin : core_clock
    #(1.237);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin : fe_clock
    #(3.911);
    forever begin
      #(fe_period / 2.0);
      fe_clk = ~fe_clk;
    end
  end

  longint  core_edges = 0;
  always @(posedge core_clk)
    core_edges <= core_edges + 1;

  function automatic int popcount3(input bit [2:0] value);
    return int'(value[0]) + int'(value[1]) + int'(value[2]);
  endfunction

  function automatic bit [2:0] gray_to_binary(input bit [2:0] code);
    return {code[2], code[2] ^ code[1], code[2] ^ code[1] ^ code[0]};
  endfunction

  // chip reset
  bit reset_seen = 1'b0;
  int resets_done = 0;

  task automatic chip_reset(input real low_ns = 100.0);
    gain_free = 1'b1;
    core_rst_n = 1'b0;
    #(low_ns);
    core_rst_n = 1'b1;
    reset_seen = 1'b1;
    resets_done++;
    ctrl_shadow = 32'h0;
    enable_shadow[0] = '0;
    enable_shadow[1] = '0;
    fork
      begin
        repeat (6) @(posedge fe_clk);
        gain_free = 1'b0;
      end
    join_none
  endtask

  // idle outputs
  always @(posedge fe_clk) begin
    if (reset_seen && core_rst_n && !test_mode && test_so !== 4'b0000)
      fail($sformatf("test_so is %b outside shift mode", test_so));
    if (reset_seen && core_rst_n && spi_cs_n && spi_miso !== 1'b0)
      fail("spi_miso is not low between frames");
  end

  // gain codes step by one and change one pin at a time
  bit       gain_free = 1'b1;
  bit [2:0] gain_pins [2] = '{3'b110, 3'b110};
  bit       cal_watch [2] = '{1'b0, 1'b0};
  bit [2:0] cal_gain [2] = '{3'd4, 3'd4};
  int       cal_dips [2] = '{0, 0};
  int       cal_strays [2] = '{0, 0};
  longint   gain_log_edge [2][0:1023];
  bit [2:0] gain_log_value [2][0:1023];
  int       gain_log_count [2] = '{0, 0};
  bit       gain_logging [2] = '{1'b0, 1'b0};

  task automatic gain_changed(input int band, input bit [2:0] pins);
    bit [2:0] earlier_code;
    bit [2:0] later_code;
    earlier_code = gray_to_binary(gain_pins[band]);
    later_code = gray_to_binary(pins);
    if (reset_seen && !gain_free && core_rst_n) begin
      checks++;
      if (popcount3(pins ^ gain_pins[band]) != 1)
        fail($sformatf("band %0d gain pins step from %b to %b", band, gain_pins[band], pins));
      else if (later_code != earlier_code + 3'd1 && later_code != earlier_code - 3'd1)
        fail($sformatf("band %0d gain steps from %0d to %0d", band, earlier_code, later_code));
    end
    if (cal_watch[band]) begin
      if (later_code == cal_gain[band] - 3'd1 && earlier_code == cal_gain[band])
        cal_dips[band]++;
      else if (later_code != cal_gain[band])
        cal_strays[band]++;
    end
    if (gain_logging[band] && gain_log_count[band] < 1024) begin
      gain_log_edge[band][gain_log_count[band]] = fe_edges;
      gain_log_value[band][gain_log_count[band]] = later_code;
      gain_log_count[band]++;
    end
    gain_pins[band] = pins;
  endtask

  always @(fe_l1_gain)
    gain_changed(0, fe_l1_gain);

  always @(fe_l5_gain)
    gain_changed(1, fe_l5_gain);

  task automatic check_gain_pins(input int band, input bit [2:0] code, input string where);
    bit [2:0] pins;
    pins = band == 0 ? fe_l1_gain : fe_l5_gain;
    check_equal(64'(pins), 64'(code ^ (code >> 1)),
                $sformatf("%s band %0d gain pins", where, band));
  endtask

  // pulse per second
  longint pps_rise_edge = -1;
  longint pps_last_period = 0;
  longint pps_last_width = 0;
  int     pps_rises = 0;

  always @(host_pps) begin
    if (host_pps === 1'b1) begin
      if (pps_rise_edge >= 0)
        pps_last_period = fe_edges - pps_rise_edge;
      pps_rise_edge = fe_edges;
      pps_rises++;
    end else if (host_pps === 1'b0 && pps_rise_edge >= 0) begin
      pps_last_width = fe_edges - pps_rise_edge;
    end
  end
