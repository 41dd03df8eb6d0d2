module corr_core #(
  parameter int LANES = 2
) (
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

  localparam int CHANNELS = 8 * LANES;

  logic                       fe_clk_root;
  logic                       spi_clk_root;
  logic                       core_rst_sync_n;
  logic                       fe_rst_n;
  logic                       scan_enable;
  logic                       bist_mode;
  logic [1:0]                 trk_rst_n;
  logic                       frame_rst_n;
  logic                       frame_armed;

  logic                       req_toggle;
  logic                       req_read;
  logic                       req_commit;
  logic [14:0]                req_addr;
  logic [31:0]                req_wdata;
  logic                       ack_toggle;
  logic [31:0]                ack_rdata;

  logic [1:0]                 trk_rst;
  logic [1:0]                 cap_rst;
  logic                       pps_en;
  logic [31:0]                pps_period;
  logic [31:0]                pps_width;
  logic                       status_clear;
  logic                       irq_en_write;
  logic [5:0]                 irq_wdata;
  logic                       refused;
  logic [5:0]                 status;
  logic [5:0]                 irq_en;
  logic [5:0]                 events;

  logic                       bist_start;
  logic [7:0]                 bist_done;
  logic [7:0]                 bist_fail;
  logic                       bist_event;
  logic [8:0]                 bist_status;

  logic [1:0][CHANNELS-1:0]   enable;
  logic [1:0][13:0]           code_t1;
  logic [1:0]                 settings_write;
  logic [1:0][13:0]           code_o1;
  logic [1:0][13:0]           code_seed1;
  logic [1:0][13:0]           code_t2;
  logic [1:0][13:0]           code_o2;
  logic [1:0][13:0]           code_len;
  logic [1:0][13:0]           code_reload1;
  logic [1:0][19:0]           gains;
  logic [1:0][15:0]           agc_window;
  logic [1:0][15:0]           agc_low;
  logic [1:0][15:0]           agc_high;
  logic [1:0][CHANNELS-1:0]   en_eff;
  logic [1:0][CHANNELS-1:0]   lock;
  logic [1:0][CHANNELS-1:0]   valid;
  logic [1:0][15:0]           block_cycles;
  logic [1:0][31:0]           block_count;
  logic [1:0]                 overrun;
  logic [1:0]                 block_done;
  logic [1:0][2:0]            agc_gain;

  logic [1:0]                 hb_req;
  logic                       hb_we;
  logic                       hb_filter;
  logic                       hb_snap;
  logic [9:0]                 hb_addr;
  logic [31:0]                hb_wdata;
  logic [1:0]                 hb_rvalid;
  logic [1:0][31:0]           hb_rdata;
  logic [1:0]                 hb_ack;

  // clock roots, core_clk in test mode
  clock_mux u_fe_clk_mux (
    .clk0 (fe_clk),
    .clk1 (core_clk),
    .sel  (test_mode),
    .clk  (fe_clk_root)
  );

  clock_mux u_spi_clk_mux (
    .clk0 (spi_sclk),
    .clk1 (core_clk),
    .sel  (test_mode),
    .clk  (spi_clk_root)
  );

  // resets
  reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  reset_sync u_fe_rst_sync (
    .clk       (fe_clk_root),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fe_rst_n)
  );

  test_ctrl u_test (
    .test_mode       (test_mode),
    .test_se         (test_se),
    .test_bist       (test_bist),
    .core_rst_n      (core_rst_n),
    .core_rst_sync_n (core_rst_sync_n),
    .trk_rst         (trk_rst),
    .spi_cs_n        (spi_cs_n),
    .frame_armed     (frame_armed),
    .scan_enable     (scan_enable),
    .bist_mode       (bist_mode),
    .trk_rst_n       (trk_rst_n),
    .frame_rst_n     (frame_rst_n)
  );

  // chains are stitched after placement
  assign test_so = '0;

  // host interface
  spi_slave u_spi (
    .spi_sclk    (spi_clk_root),
    .spi_rst_n   (core_rst_n),
    .frame_rst_n (frame_rst_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .spi_cs_n    (spi_cs_n),
    .frame_armed (frame_armed),
    .req_toggle  (req_toggle),
    .req_read    (req_read),
    .req_commit  (req_commit),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .ack_toggle  (ack_toggle),
    .ack_rdata   (ack_rdata)
  );

  reg_file #(
    .LANES (LANES)
  ) u_regs (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .bist_mode    (bist_mode),
    .test_se      (scan_enable),
    .req_toggle   (req_toggle),
    .req_read     (req_read),
    .req_commit   (req_commit),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .ack_toggle   (ack_toggle),
    .ack_rdata    (ack_rdata),
    .trk_rst      (trk_rst),
    .cap_rst      (cap_rst),
    .pps_en       (pps_en),
    .pps_period   (pps_period),
    .pps_width    (pps_width),
    .status_clear (status_clear),
    .irq_en_write (irq_en_write),
    .irq_wdata    (irq_wdata),
    .refused      (refused),
    .status       (status),
    .irq_en       (irq_en),
    .bist_status  (bist_status),
    .enable       (enable),
    .code_t1      (code_t1),
    .code_o1      (code_o1),
    .code_seed1   (code_seed1),
    .code_t2      (code_t2),
    .code_o2      (code_o2),
    .code_len     (code_len),
    .code_reload1 (code_reload1),
    .gains        (gains),
    .agc_window   (agc_window),
    .agc_low      (agc_low),
    .agc_high     (agc_high),
    .settings_write (settings_write),
    .en_eff       (en_eff),
    .lock         (lock),
    .valid        (valid),
    .block_cycles (block_cycles),
    .block_count  (block_count),
    .agc_gain     (agc_gain),
    .hb_req       (hb_req),
    .hb_we        (hb_we),
    .hb_filter    (hb_filter),
    .hb_snap      (hb_snap),
    .hb_addr      (hb_addr),
    .hb_wdata     (hb_wdata),
    .hb_rvalid    (hb_rvalid),
    .hb_rdata     (hb_rdata),
    .hb_ack       (hb_ack)
  );

  assign events = {bist_event, block_done, refused, overrun};

  irq_ctrl u_irq (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .fe_clk       (fe_clk_root),
    .fe_rst_n     (fe_rst_n),
    .events       (events),
    .status_clear (status_clear),
    .irq_en_write (irq_en_write),
    .wdata        (irq_wdata),
    .status       (status),
    .irq_en       (irq_en),
    .host_irq     (host_irq)
  );

  pps_gen u_pps (
    .fe_clk     (fe_clk_root),
    .fe_rst_n   (fe_rst_n),
    .pps_en     (pps_en),
    .pps_period (pps_period),
    .pps_width  (pps_width),
    .host_pps   (host_pps)
  );

  mbist_ctrl u_mbist (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_sync_n),
    .bist_mode   (bist_mode),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .bist_event  (bist_event),
    .bist_status (bist_status),
    .test_done   (test_done),
    .test_fail   (test_fail)
  );

  // bands
  corr_band #(
    .BAND  (0),
    .LANES (LANES)
  ) u_band_l1 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .trk_rst_n    (trk_rst_n[0]),
    .test_se      (scan_enable),
    .bist_mode    (bist_mode),
    .fe_clk       (fe_clk_root),
    .fe_rst_n     (fe_rst_n),
    .cap_rst      (cap_rst[0]),
    .fe_i         (fe_l1_i),
    .fe_q         (fe_l1_q),
    .fe_gain      (fe_l1_gain),
    .enable       (enable[0]),
    .settings_write (settings_write[0]),
    .code_t1      (code_t1[0]),
    .code_o1      (code_o1[0]),
    .code_seed1   (code_seed1[0]),
    .code_t2      (code_t2[0]),
    .code_o2      (code_o2[0]),
    .code_len     (code_len[0]),
    .code_reload1 (code_reload1[0]),
    .gains        (gains[0]),
    .agc_window   (agc_window[0]),
    .agc_low      (agc_low[0]),
    .agc_high     (agc_high[0]),
    .en_eff       (en_eff[0]),
    .lock         (lock[0]),
    .valid        (valid[0]),
    .block_cycles (block_cycles[0]),
    .block_count  (block_count[0]),
    .overrun      (overrun[0]),
    .block_done   (block_done[0]),
    .agc_gain     (agc_gain[0]),
    .hb_req       (hb_req[0]),
    .hb_we        (hb_we),
    .hb_filter    (hb_filter),
    .hb_snap      (hb_snap),
    .hb_addr      (hb_addr),
    .hb_wdata     (hb_wdata),
    .hb_rvalid    (hb_rvalid[0]),
    .hb_rdata     (hb_rdata[0]),
    .hb_ack       (hb_ack[0]),
    .bist_start   (bist_start),
    .bist_done    (bist_done[3:0]),
    .bist_fail    (bist_fail[3:0])
  );

  corr_band #(
    .BAND  (1),
    .LANES (LANES)
  ) u_band_l5 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .trk_rst_n    (trk_rst_n[1]),
    .test_se      (scan_enable),
    .bist_mode    (bist_mode),
    .fe_clk       (fe_clk_root),
    .fe_rst_n     (fe_rst_n),
    .cap_rst      (cap_rst[1]),
    .fe_i         (fe_l5_i),
    .fe_q         (fe_l5_q),
    .fe_gain      (fe_l5_gain),
    .enable       (enable[1]),
    .settings_write (settings_write[1]),
    .code_t1      (code_t1[1]),
    .code_o1      (code_o1[1]),
    .code_seed1   (code_seed1[1]),
    .code_t2      (code_t2[1]),
    .code_o2      (code_o2[1]),
    .code_len     (code_len[1]),
    .code_reload1 (code_reload1[1]),
    .gains        (gains[1]),
    .agc_window   (agc_window[1]),
    .agc_low      (agc_low[1]),
    .agc_high     (agc_high[1]),
    .en_eff       (en_eff[1]),
    .lock         (lock[1]),
    .valid        (valid[1]),
    .block_cycles (block_cycles[1]),
    .block_count  (block_count[1]),
    .overrun      (overrun[1]),
    .block_done   (block_done[1]),
    .agc_gain     (agc_gain[1]),
    .hb_req       (hb_req[1]),
    .hb_we        (hb_we),
    .hb_filter    (hb_filter),
    .hb_snap      (hb_snap),
    .hb_addr      (hb_addr),
    .hb_wdata     (hb_wdata),
    .hb_rvalid    (hb_rvalid[1]),
    .hb_rdata     (hb_rdata[1]),
    .hb_ack       (hb_ack[1]),
    .bist_start   (bist_start),
    .bist_done    (bist_done[7:4]),
    .bist_fail    (bist_fail[7:4])
  );

endmodule
