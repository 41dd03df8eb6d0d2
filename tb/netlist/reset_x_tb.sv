`timescale 1ns/10ps

module reset_x_tb;

  localparam real CORE_HALF = 3.759;
  localparam real FE_HALF = 12.207;
  localparam real SPI_HALF = 25.0;
  localparam real RESET_NS = 200.0;
  localparam real CHECK_FROM_NS = 100.0;
  localparam real RUN_NS = 5000.0;

  reg        core_clk = 1'b0;
  reg        core_rst_n = 1'b0;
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
  reg        test_mode = 1'b0;
  reg        test_se = 1'b0;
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

  // clocks, spi_sclk running with the frame closed
  always #(CORE_HALF) core_clk = ~core_clk;
  always #(FE_HALF) fe_clk = ~fe_clk;
  always #(SPI_HALF) spi_sclk = ~spi_sclk;

  // front-end samples change after the rising edge of fe_clk
  integer seed;
  always @(posedge fe_clk) begin
    #2.0;
    {fe_l1_i, fe_l1_q, fe_l5_i, fe_l5_q} = $random(seed);
  end

  wire [12:0] controls = {host_irq, host_pps, spi_miso, test_done, test_fail, fe_l1_gain, fe_l5_gain};
  integer failures;
  integer samples;

  task report(input [8*48-1:0] what);
    begin
      failures = failures + 1;
      if (failures <= 10)
        $display("%0.1f ns: %0s (host_irq %b host_pps %b spi_miso %b test_done %b test_fail %b fe_l1_gain %b fe_l5_gain %b test_so %b)",
                 $realtime, what, host_irq, host_pps, spi_miso, test_done, test_fail, fe_l1_gain, fe_l5_gain, test_so);
    end
  endtask

  // outputs checked at every falling edge of core_clk once reset has been low for its minimum time
  always @(negedge core_clk) begin
    if ($realtime >= CHECK_FROM_NS) begin
      samples = samples + 1;
      if (^controls === 1'bx)
        report("control output unknown");
      if (spi_miso !== 1'b0)
        report("spi_miso not low with spi_cs_n high");
      if (test_so !== 4'b0000)
        report("test_so not low outside shift");
    end
  end

  initial begin
    failures = 0;
    samples = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    #(RESET_NS);
    core_rst_n = 1'b1;
    #(RUN_NS - RESET_NS);
    $display("after %0.0f ns: host_irq %b host_pps %b spi_miso %b test_done %b test_fail %b fe_l1_gain %b fe_l5_gain %b test_so %b",
             $realtime, host_irq, host_pps, spi_miso, test_done, test_fail, fe_l1_gain, fe_l5_gain, test_so);
    $display("%0d samples from %0.0f ns, %0d failed", samples, CHECK_FROM_NS, failures);
    $display("%s", (failures == 0 && samples > 0) ? "XSIM PASS" : "XSIM FAIL");
    $finish;
  end

endmodule
