`timescale 1ns/10ps

module scan_shift_tb;

  localparam real PERIOD = 50.0;
  localparam int MAX_CYCLES = 65536;

  reg        core_clk = 1'b0;
  reg        core_rst_n = 1'b1;
  reg        fe_clk = 1'b0;
  reg  [1:0] fe_l1_i = 2'b00;
  reg  [1:0] fe_l1_q = 2'b00;
  reg  [1:0] fe_l5_i = 2'b00;
  reg  [1:0] fe_l5_q = 2'b00;
  wire [2:0] fe_l1_gain;
  wire [2:0] fe_l5_gain;
  reg        spi_sclk = 1'b0;
  reg        spi_cs_n = 1'b1;
  reg        spi_mosi = 1'b0;
  wire       spi_miso;
  wire       host_irq;
  wire       host_pps;
  reg        test_mode = 1'b1;
  reg        test_se = 1'b1;
  reg        test_bist = 1'b0;
  reg  [3:0] test_si = 4'b0000;
  wire [3:0] test_so;
  wire       test_done;
  wire       test_fail;

  ibague_corr dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .fe_clk     (fe_clk),
    .fe_l1_i    (fe_l1_i),
    .fe_l1_q    (fe_l1_q),
    .fe_l5_i    (fe_l5_i),
    .fe_l5_q    (fe_l5_q),
    .fe_l1_gain (fe_l1_gain),
    .fe_l5_gain (fe_l5_gain),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .host_irq   (host_irq),
    .host_pps   (host_pps),
    .test_mode  (test_mode),
    .test_se    (test_se),
    .test_bist  (test_bist),
    .test_si    (test_si),
    .test_so    (test_so),
    .test_done  (test_done),
    .test_fail  (test_fail)
  );

  reg [3:0] history [0:MAX_CYCLES-1];
  integer   latency [0:3];
  integer   checked [0:3];
  integer   mismatches [0:3];
  integer   unknowns [0:3];
  integer   cycles;
  integer   seed;
  integer   cycle;
  integer   chain;
  integer   failed;
  integer   value;
  reg [3:0] sample;
  reg       expected;

  initial begin
    failed = 0;
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("seed=%d", seed)) begin
      $display("SCAN FAIL: +cycles and +seed are needed");
      $finish;
    end
    for (chain = 0; chain < 4; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("latency%0d=%%d", chain), value)) begin
        $display("SCAN FAIL: +latency%0d is needed", chain);
        $finish;
      end
      latency[chain] = value;
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d cycles, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    for (chain = 0; chain < 4; chain = chain + 1) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end

    // rise at 0, new scan-in data 10 ns later, fall at 25 ns, scan-out sampled at 49 ns
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      core_clk = 1'b1;
      #10.0;
      test_si = $random(seed);
      history[cycle] = test_si;
      #(PERIOD / 2 - 10.0);
      core_clk = 1'b0;
      #(PERIOD / 2 - 1.0);
      sample = test_so;
      for (chain = 0; chain < 4; chain = chain + 1) begin
        if (cycle >= latency[chain]) begin
          expected = history[cycle - latency[chain]][chain];
          checked[chain] = checked[chain] + 1;
          if (sample[chain] !== 1'b0 && sample[chain] !== 1'b1) begin
            unknowns[chain] = unknowns[chain] + 1;
            if (unknowns[chain] <= 3)
              $display("chain %0d cycle %0d: test_so is %b", chain, cycle, sample[chain]);
          end else if (sample[chain] !== expected) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (mismatches[chain] <= 3)
              $display("chain %0d cycle %0d: test_so %b, expected %b", chain, cycle, sample[chain], expected);
          end
        end
      end
      #1.0;
    end

    for (chain = 0; chain < 4; chain = chain + 1) begin
      $display("chain %0d: %0d shift cycles, %0d bits checked, %0d mismatches, %0d unknown",
               chain, latency[chain], checked[chain], mismatches[chain], unknowns[chain]);
      if (checked[chain] == 0 || mismatches[chain] != 0 || unknowns[chain] != 0)
        failed = 1;
    end
    $display("%s", failed ? "SCAN FAIL" : "SCAN PASS");
    $finish;
  end

endmodule
