  // register write timing at the pins
  realtime core_edge_time = 0;

  always @(posedge core_clk)
    core_edge_time = $realtime;

  function automatic realtime core_edge_after(input realtime moment);
    realtime next;
    next = core_edge_time;
    while (next <= moment)
      next += core_period;
    return next;
  endfunction

  function automatic realtime fe_edge_after(input realtime moment);
    realtime next;
    next = fe_edge_time;
    while (next <= moment)
      next += fe_period;
    return next;
  endfunction

  // one-word write whose last rising edge of spi_sclk comes 0.4 core_clk
  // periods ahead of a core_clk edge c1, chosen so that the first fe_clk edge
  // after the falling edge ahead of c5 = c1 + 4 periods lies at c5 + offset,
  // with offset from low to high. Returns c5, where the register takes the word.
  task automatic placed_write(input bit [14:0] address, input bit [31:0] value,
                              input real low, input real high, output realtime taken);
    bit [47:0] bits;
    realtime earliest;
    realtime first;
    realtime launch;
    realtime arrival;
    bit placed;
    if (request_pending)
      fail("bench: placed write during a frame");
    bits = {1'b0, address, value};
    if ($realtime < spi_cs_rise_time + spi_gap_ns * time_scale)
      #(spi_cs_rise_time + spi_gap_ns * time_scale - $realtime);
    spi_mosi = bits[47];
    spi_cs_n = 1'b0;
    #(spi_lead_ns * time_scale);
    for (int i = 0; i < 48; i++) begin
      if (i == 47) begin
        earliest = $realtime + spi_half;
        first = core_edge_after(earliest + 0.4 * core_period);
        placed = 1'b0;
        for (int n = 0; n < 64 && !placed; n++) begin
          taken = first + real'(n + 4) * core_period;
          arrival = fe_edge_after(taken - 0.5 * core_period);
          if (arrival - taken >= low && arrival - taken <= high) begin
            launch = first + real'(n) * core_period - 0.4 * core_period;
            placed = 1'b1;
          end
        end
        if (!placed) begin
          fail($sformatf("bench: no fe_clk edge %0.2f to %0.2f ns from a write", low, high));
          launch = earliest;
          taken = core_edge_after(launch) + 4.0 * core_period;
        end
        wait_until(launch);
      end
      spi_sclk = 1'b1;
      spi_rise_edge = fe_edges;
      if (spi_miso !== 1'b0)
        fail($sformatf("spi_miso is %b at bit %0d of a placed write", spi_miso, i));
      #(spi_half);
      spi_sclk = 1'b0;
      if (i == 47)
        break;
      #(spi_half - 10.0 * time_scale);
      spi_mosi = bits[46 - i];
      #(10.0 * time_scale);
    end
    if (spi_tail_ns * time_scale > spi_half)
      #(spi_tail_ns * time_scale - spi_half);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_cs_rise_time = $realtime;
  endtask

  // PPS_EN is taken at the fifth core_clk edge after the last spi_sclk edge,
  // and host_pps rises at the third fe_clk edge after that. The trials put an
  // fe_clk edge alternately in the half period ahead of that core_clk edge and
  // in the half period after it, so that a register moved to the falling edge
  // shows as a pulse one fe_clk cycle early.
  task automatic check_pps_write_timing(input int trials);
    realtime taken;
    realtime arrival;
    real low;
    real high;
    reg_write(REG_PPS_PERIOD, 32'd99);
    reg_write(REG_PPS_WIDTH, 32'd10);
    ctrl_write(ctrl_shadow & ~PPS_EN);
    wait_edge(fe_edges + 8);
    for (int trial = 0; trial < trials; trial++) begin
      check(host_pps === 1'b0, $sformatf("PPS write %0d: host_pps high before PPS_EN", trial));
      if (trial % 2 == 0) begin
        low = -0.5 * core_period + 0.5;
        high = -0.5;
      end else begin
        low = 0.5;
        high = 0.5 * core_period - 0.5;
      end
      ctrl_shadow = ctrl_shadow | PPS_EN;
      placed_write(REG_CTRL, ctrl_shadow, low, high, taken);
      wait_until(taken + 0.05);
      check(core_clk === 1'b1 && $realtime - core_edge_time < 0.1,
            $sformatf("bench: PPS write %0d: no core_clk edge at %0.3f ns", trial, taken));
      arrival = fe_edge_after(taken - 0.5 * core_period);
      check(arrival - taken >= low && arrival - taken <= high,
            $sformatf("bench: PPS write %0d: fe_clk edge %0.3f ns from the core_clk edge", trial,
                      arrival - taken));
      for (int k = 1; k <= 3; k++) begin
        @(posedge fe_clk);
        #(0.1);
        check(host_pps === (k == 3),
              $sformatf("PPS write %0d, fe_clk %0.2f ns from its core_clk edge: host_pps %b at fe_clk edge %0d",
                        trial, arrival - taken, host_pps, k));
      end
      ctrl_write(ctrl_shadow & ~PPS_EN);
      wait_edge(fe_edges + 8);
    end
    check(host_pps === 1'b0, "PPS write: host_pps high after PPS_EN is cleared");
  endtask
