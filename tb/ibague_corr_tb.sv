`timescale 1ns/1ps

module ibague_corr_tb;

  logic       core_clk = 1'b0;
  logic       core_rst_n = 1'b0;
  logic       fe_clk = 1'b0;
  logic [1:0] fe_l1_i = 2'b00;
  logic [1:0] fe_l1_q = 2'b00;
  logic [1:0] fe_l5_i = 2'b00;
  logic [1:0] fe_l5_q = 2'b00;
  wire  [2:0] fe_l1_gain;
  wire  [2:0] fe_l5_gain;
  logic       spi_sclk = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  wire        host_irq;
  wire        host_pps;
  logic       test_mode = 1'b0;
  logic       test_se = 1'b0;
  logic       test_bist = 1'b0;
  logic [3:0] test_si = 4'b0000;
  wire  [3:0] test_so;
  wire        test_done;
  wire        test_fail;

  localparam int LANES = 2;
  localparam int CHANNELS = 8 * LANES;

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

  `include "tb/bench_base.svh"
  `include "tb/spi_host.svh"
  `include "tb/front_end.svh"
  `include "tb/cases.svh"
  `include "tb/tests_traffic.svh"
  `include "tb/tests_resets.svh"
  `include "tb/tests_misc.svh"
  `include "tb/checks_registers.svh"

  bit started = 1'b0;

  initial begin : main
    string name;
    read_settings();
    if (!$value$plusargs("test=%s", name))
      name = "tracking";
    test_name = name;
    $display("bench: test=%s core %0.3f ns, fe %0.3f ns, spi %0.1f ns, seed %0d",
             name, core_period, fe_period, 2.0 * spi_half, seed);
    if (!(name inside {"tracking", "virus", "spi", "host", "l5code", "resets", "crossings",
                       "overrun", "bist", "agc"})) begin
      fail($sformatf("no test named %s", name));
      finish_bench();
    end
    started = 1'b1;
  end

  // one process for each run keeps the generated code in pieces
  initial begin : tracking_run
    wait (started);
    if (test_name == "tracking") begin
      test_tracking();
      finish_bench();
    end
  end

  initial begin : virus_run
    wait (started);
    if (test_name == "virus") begin
      test_virus();
      finish_bench();
    end
  end

  initial begin : spi_run
    wait (started);
    if (test_name == "spi") begin
      test_spi();
      finish_bench();
    end
  end

  initial begin : host_run
    wait (started);
    if (test_name == "host") begin
      test_host();
      finish_bench();
    end
  end

  initial begin : l5code_run
    wait (started);
    if (test_name == "l5code") begin
      test_l5code();
      finish_bench();
    end
  end

  initial begin : resets_run
    wait (started);
    if (test_name == "resets") begin
      test_resets();
      finish_bench();
    end
  end

  initial begin : crossings_run
    wait (started);
    if (test_name == "crossings") begin
      test_crossings();
      finish_bench();
    end
  end

  initial begin : overrun_run
    wait (started);
    if (test_name == "overrun") begin
      test_overrun();
      finish_bench();
    end
  end

  initial begin : bist_run
    wait (started);
    if (test_name == "bist") begin
      test_bist_run();
      finish_bench();
    end
  end

  initial begin : agc_run
    wait (started);
    if (test_name == "agc") begin
      test_agc();
      finish_bench();
    end
  end

endmodule
