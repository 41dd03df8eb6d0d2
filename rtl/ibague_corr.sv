module ibague_corr (
  input  logic       core_clk,
  input  logic       core_rst_n,

  input  logic       fe_clk,
  input  logic [1:0] fe_l1_i,
  input  logic [1:0] fe_l1_q,
  input  logic [1:0] fe_l5_i,
  input  logic [1:0] fe_l5_q,
  output logic [2:0] fe_l1_gain,
  output logic [2:0] fe_l5_gain,

  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       host_irq,
  output logic       host_pps,

  input  logic       test_mode,
  input  logic       test_se,
  input  logic       test_bist,
  input  logic [3:0] test_si,
  output logic [3:0] test_so,
  output logic       test_done,
  output logic       test_fail
);

  logic       core_clk_core;
  logic       core_rst_n_core;
  logic       fe_clk_core;
  logic [1:0] fe_l1_i_core;
  logic [1:0] fe_l1_q_core;
  logic [1:0] fe_l5_i_core;
  logic [1:0] fe_l5_q_core;
  logic [2:0] fe_l1_gain_core;
  logic [2:0] fe_l5_gain_core;
  logic       spi_sclk_core;
  logic       spi_cs_n_core;
  logic       spi_mosi_core;
  logic       spi_miso_core;
  logic       host_irq_core;
  logic       host_pps_core;
  logic       test_mode_core;
  logic       test_se_core;
  logic       test_bist_core;
  logic [3:0] test_si_core;
  logic [3:0] test_so_core;
  logic       test_done_core;
  logic       test_fail_core;

  // signal pads
  pad_in u_pad_core_clk (
    .pad (core_clk),
    .p2c (core_clk_core)
  );

  pad_in u_pad_core_rst_n (
    .pad (core_rst_n),
    .p2c (core_rst_n_core)
  );

  pad_in u_pad_fe_clk (
    .pad (fe_clk),
    .p2c (fe_clk_core)
  );

  pad_in u_pad_fe_l1_i_0 (
    .pad (fe_l1_i[0]),
    .p2c (fe_l1_i_core[0])
  );

  pad_in u_pad_fe_l1_i_1 (
    .pad (fe_l1_i[1]),
    .p2c (fe_l1_i_core[1])
  );

  pad_in u_pad_fe_l1_q_0 (
    .pad (fe_l1_q[0]),
    .p2c (fe_l1_q_core[0])
  );

  pad_in u_pad_fe_l1_q_1 (
    .pad (fe_l1_q[1]),
    .p2c (fe_l1_q_core[1])
  );

  pad_in u_pad_fe_l5_i_0 (
    .pad (fe_l5_i[0]),
    .p2c (fe_l5_i_core[0])
  );

  pad_in u_pad_fe_l5_i_1 (
    .pad (fe_l5_i[1]),
    .p2c (fe_l5_i_core[1])
  );

  pad_in u_pad_fe_l5_q_0 (
    .pad (fe_l5_q[0]),
    .p2c (fe_l5_q_core[0])
  );

  pad_in u_pad_fe_l5_q_1 (
    .pad (fe_l5_q[1]),
    .p2c (fe_l5_q_core[1])
  );

  pad_out #(.HIGH_DRIVE (1'b1)) u_pad_fe_l1_gain_0 (
    .c2p (fe_l1_gain_core[0]),
    .pad (fe_l1_gain[0])
  );

  pad_out #(.HIGH_DRIVE (1'b1)) u_pad_fe_l1_gain_1 (
    .c2p (fe_l1_gain_core[1]),
    .pad (fe_l1_gain[1])
  );

  pad_out #(.HIGH_DRIVE (1'b1)) u_pad_fe_l1_gain_2 (
    .c2p (fe_l1_gain_core[2]),
    .pad (fe_l1_gain[2])
  );

  pad_out #(.HIGH_DRIVE (1'b1)) u_pad_fe_l5_gain_0 (
    .c2p (fe_l5_gain_core[0]),
    .pad (fe_l5_gain[0])
  );

  pad_out #(.HIGH_DRIVE (1'b1)) u_pad_fe_l5_gain_1 (
    .c2p (fe_l5_gain_core[1]),
    .pad (fe_l5_gain[1])
  );

  pad_out #(.HIGH_DRIVE (1'b1)) u_pad_fe_l5_gain_2 (
    .c2p (fe_l5_gain_core[2]),
    .pad (fe_l5_gain[2])
  );

  pad_in u_pad_spi_sclk (
    .pad (spi_sclk),
    .p2c (spi_sclk_core)
  );

  pad_in u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_core)
  );

  pad_in u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_core)
  );

  pad_out u_pad_spi_miso (
    .c2p (spi_miso_core),
    .pad (spi_miso)
  );

  pad_out u_pad_host_irq (
    .c2p (host_irq_core),
    .pad (host_irq)
  );

  pad_out u_pad_host_pps (
    .c2p (host_pps_core),
    .pad (host_pps)
  );

  pad_in u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_core)
  );

  pad_in u_pad_test_se (
    .pad (test_se),
    .p2c (test_se_core)
  );

  pad_in u_pad_test_bist (
    .pad (test_bist),
    .p2c (test_bist_core)
  );

  pad_in u_pad_test_si_0 (
    .pad (test_si[0]),
    .p2c (test_si_core[0])
  );

  pad_in u_pad_test_si_1 (
    .pad (test_si[1]),
    .p2c (test_si_core[1])
  );

  pad_in u_pad_test_si_2 (
    .pad (test_si[2]),
    .p2c (test_si_core[2])
  );

  pad_in u_pad_test_si_3 (
    .pad (test_si[3]),
    .p2c (test_si_core[3])
  );

  pad_out u_pad_test_so_0 (
    .c2p (test_so_core[0]),
    .pad (test_so[0])
  );

  pad_out u_pad_test_so_1 (
    .c2p (test_so_core[1]),
    .pad (test_so[1])
  );

  pad_out u_pad_test_so_2 (
    .c2p (test_so_core[2]),
    .pad (test_so[2])
  );

  pad_out u_pad_test_so_3 (
    .c2p (test_so_core[3]),
    .pad (test_so[3])
  );

  pad_out u_pad_test_done (
    .c2p (test_done_core),
    .pad (test_done)
  );

  pad_out u_pad_test_fail (
    .c2p (test_fail_core),
    .pad (test_fail)
  );

  // supply pads
  (* keep *)
  pad_vdd u_pad_vdd_0 ();

  (* keep *)
  pad_vdd u_pad_vdd_1 ();

  (* keep *)
  pad_vdd u_pad_vdd_2 ();

  (* keep *)
  pad_vdd u_pad_vdd_3 ();

  (* keep *)
  pad_vdd u_pad_vdd_4 ();

  (* keep *)
  pad_vdd u_pad_vdd_5 ();

  (* keep *)
  pad_vss u_pad_vss_0 ();

  (* keep *)
  pad_vss u_pad_vss_1 ();

  (* keep *)
  pad_vss u_pad_vss_2 ();

  (* keep *)
  pad_vss u_pad_vss_3 ();

  (* keep *)
  pad_vss u_pad_vss_4 ();

  (* keep *)
  pad_vss u_pad_vss_5 ();

  (* keep *)
  pad_iovdd u_pad_iovdd_0 ();

  (* keep *)
  pad_iovdd u_pad_iovdd_1 ();

  (* keep *)
  pad_iovdd u_pad_iovdd_2 ();

  (* keep *)
  pad_iovdd u_pad_iovdd_3 ();

  (* keep *)
  pad_iovss u_pad_iovss_0 ();

  (* keep *)
  pad_iovss u_pad_iovss_1 ();

  (* keep *)
  pad_iovss u_pad_iovss_2 ();

  (* keep *)
  pad_iovss u_pad_iovss_3 ();

  corr_core u_core (
    .core_clk   (core_clk_core),
    .core_rst_n (core_rst_n_core),
    .fe_clk     (fe_clk_core),
    .fe_l1_i    (fe_l1_i_core),
    .fe_l1_q    (fe_l1_q_core),
    .fe_l5_i    (fe_l5_i_core),
    .fe_l5_q    (fe_l5_q_core),
    .fe_l1_gain (fe_l1_gain_core),
    .fe_l5_gain (fe_l5_gain_core),
    .spi_sclk   (spi_sclk_core),
    .spi_cs_n   (spi_cs_n_core),
    .spi_mosi   (spi_mosi_core),
    .spi_miso   (spi_miso_core),
    .host_irq   (host_irq_core),
    .host_pps   (host_pps_core),
    .test_mode  (test_mode_core),
    .test_se    (test_se_core),
    .test_bist  (test_bist_core),
    .test_si    (test_si_core),
    .test_so    (test_so_core),
    .test_done  (test_done_core),
    .test_fail  (test_fail_core)
  );

endmodule
