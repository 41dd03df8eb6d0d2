module corr_band #(
  parameter int BAND = 0,
  parameter int LANES = 2
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 trk_rst_n,
  input  logic                 test_se,
  input  logic                 bist_mode,

  input  logic                 fe_clk,
  input  logic                 fe_rst_n,
  input  logic                 cap_rst,
  input  logic [1:0]           fe_i,
  input  logic [1:0]           fe_q,
  output logic [2:0]           fe_gain,

  input  logic [8*LANES-1:0]   enable,
  input  logic                 settings_write,
  input  logic [13:0]          code_t1,
  input  logic [13:0]          code_o1,
  input  logic [13:0]          code_seed1,
  input  logic [13:0]          code_t2,
  input  logic [13:0]          code_o2,
  input  logic [13:0]          code_len,
  input  logic [13:0]          code_reload1,
  input  logic [19:0]          gains,
  input  logic [15:0]          agc_window,
  input  logic [15:0]          agc_low,
  input  logic [15:0]          agc_high,

  output logic [8*LANES-1:0]   en_eff,
  output logic [8*LANES-1:0]   lock,
  output logic [8*LANES-1:0]   valid,
  output logic [15:0]          block_cycles,
  output logic [31:0]          block_count,
  output logic                 overrun,
  output logic                 block_done,
  output logic [2:0]           agc_gain,

  input  logic                 hb_req,
  input  logic                 hb_we,
  input  logic                 hb_filter,
  input  logic                 hb_snap,
  input  logic [9:0]           hb_addr,
  input  logic [31:0]          hb_wdata,
  output logic                 hb_rvalid,
  output logic [31:0]          hb_rdata,
  output logic                 hb_ack,

  input  logic                 bist_start,
  output logic [3:0]           bist_done,
  output logic [3:0]           bist_fail
);

  // capture and gain control, fe_clk
  logic        buf_we;
  logic [7:0]  buf_waddr;
  logic [15:0] buf_din;
  logic [2:0]  block_gray;
  logic        word_valid;
  logic [15:0] word;
  logic        stopped;

  // the gain settings, registered beside the loop filter so that the
  // register file's long wires stay out of its filter paths; the lanes keep
  // their own copies of the code settings
  logic [19:0] set_gains;
  logic        gains_clk;

  clock_gate u_gate_gains (
    .clk     (core_clk),
    .en      (settings_write || !core_rst_n),
    .test_en (test_se),
    .gclk    (gains_clk)
  );

  always_ff @(posedge gains_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      set_gains <= '0;
    end else begin
      set_gains <= gains;
    end
  end

  fe_capture u_capture (
    .fe_clk     (fe_clk),
    .fe_rst_n   (fe_rst_n),
    .cap_rst    (cap_rst),
    .fe_i       (fe_i),
    .fe_q       (fe_q),
    .buf_we     (buf_we),
    .buf_addr   (buf_waddr),
    .buf_din    (buf_din),
    .block_gray (block_gray),
    .word_valid (word_valid),
    .word       (word),
    .stopped    (stopped)
  );

  logic [2:0] gain_gray;

  fe_agc u_agc (
    .fe_clk     (fe_clk),
    .fe_rst_n   (fe_rst_n),
    .clear      (stopped),
    .word_valid (word_valid),
    .word       (word),
    .agc_window (agc_window),
    .agc_low    (agc_low),
    .agc_high   (agc_high),
    .gain_gray  (gain_gray),
    .gain_pad   (fe_gain)
  );

  // Gray counts into core_clk; the block count sync stays out of the tracking
  // reset, so that the sequencer can load r from it on release
  logic [2:0] block_gray_sync;
  logic [2:0] gain_gray_sync;

  sync_2ff #(
    .WIDTH (3)
  ) u_block_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (block_gray),
    .q     (block_gray_sync)
  );

  sync_2ff #(
    .WIDTH (3)
  ) u_gain_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (gain_gray),
    .q     (gain_gray_sync)
  );

  assign agc_gain[2] = gain_gray_sync[2];
  assign agc_gain[1] = gain_gray_sync[2] ^ gain_gray_sync[1];
  assign agc_gain[0] = gain_gray_sync[2] ^ gain_gray_sync[1] ^ gain_gray_sync[0];

  // memories
  logic        buf_re;
  logic [7:0]  buf_raddr;
  logic [15:0] buf_dout;

  logic [1:0]       ctx_en;
  logic [1:0]       ctx_we;
  logic [1:0][5:0]  ctx_addr;
  logic [1:0][63:0] ctx_din;
  logic [1:0][63:0] ctx_bm;
  logic [1:0][63:0] ctx_dout;

  logic        fr_en;
  logic        fr_we;
  logic [7:0]  fr_addr;
  logic [31:0] fr_din;
  logic [31:0] fr_dout;

  sample_buffer u_buffer (
    .fe_clk     (fe_clk),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .bist_mode  (bist_mode),
    .a_we       (buf_we),
    .a_addr     (buf_waddr),
    .a_din      (buf_din),
    .b_re       (buf_re),
    .b_addr     (buf_raddr),
    .b_dout     (buf_dout),
    .bist_start (bist_start),
    .bist_done  (bist_done[0]),
    .bist_fail  (bist_fail[0])
  );

  ctx_store #(
    .MACROS (2)
  ) u_ctx (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .bist_mode  (bist_mode),
    .en         (ctx_en),
    .we         (ctx_we),
    .addr       (ctx_addr),
    .din        (ctx_din),
    .bm         (ctx_bm),
    .dout       (ctx_dout),
    .bist_start (bist_start),
    .bist_done  (bist_done[2:1]),
    .bist_fail  (bist_fail[2:1])
  );

  filter_ram u_filter (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .bist_mode  (bist_mode),
    .en         (fr_en),
    .we         (fr_we),
    .addr       (fr_addr),
    .din        (fr_din),
    .dout       (fr_dout),
    .bist_start (bist_start),
    .bist_done  (bist_done[3]),
    .bist_fail  (bist_fail[3])
  );

  // lanes
  logic                   run_next;
  logic [15:0]            word_next;
  logic [LANES-1:0]       lane_active;
  logic [LANES-1:0]       ctx_load;
  logic [LANES-1:0][2:0]  ctx_word;
  logic [63:0]            ctx_wdata;
  logic [4:0]             ctx_chan;
  logic [LANES-1:0][63:0] ctx_rdata;

  logic [LANES-1:0]       dump_valid;
  logic [LANES-1:0][4:0]  dump_chan;
  logic [LANES-1:0][19:0] dump_ie;
  logic [LANES-1:0][19:0] dump_qe;
  logic [LANES-1:0][19:0] dump_ip;
  logic [LANES-1:0][19:0] dump_qp;
  logic [LANES-1:0][19:0] dump_il;
  logic [LANES-1:0][19:0] dump_ql;
  logic [LANES-1:0][31:0] dump_fc;
  logic [LANES-1:0][31:0] dump_fk;
  logic [LANES-1:0]       dump_boc;

  logic [LANES-1:0]       rate_valid;
  logic [LANES-1:0][31:0] rate_fc;
  logic [LANES-1:0][31:0] rate_fk;
  logic                   rate_req;
  logic [4:0]             rate_chan;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    corr_lane u_lane (
      .clk          (core_clk),
      .rst_n        (trk_rst_n),
      .test_se      (test_se),
      .lane_active  (lane_active[i]),
      .settings_write (settings_write),
      .code_t1      (code_t1),
      .code_o1      (code_o1),
      .code_seed1   (code_seed1),
      .code_t2      (code_t2),
      .code_o2      (code_o2),
      .code_len     (code_len),
      .code_reload1 (code_reload1),
      .run_next     (run_next),
      .word_next    (word_next),
      .ctx_load     (ctx_load[i]),
      .ctx_word     (ctx_word[i]),
      .ctx_wdata    (ctx_wdata),
      .ctx_chan     (ctx_chan),
      .ctx_rdata    (ctx_rdata[i]),
      .dump_valid   (dump_valid[i]),
      .dump_chan    (dump_chan[i]),
      .dump_ie      (dump_ie[i]),
      .dump_qe      (dump_qe[i]),
      .dump_ip      (dump_ip[i]),
      .dump_qp      (dump_qp[i]),
      .dump_il      (dump_il[i]),
      .dump_ql      (dump_ql[i]),
      .dump_fc      (dump_fc[i]),
      .dump_fk      (dump_fk[i]),
      .dump_boc     (dump_boc[i]),
      .rate_valid   (rate_valid[i]),
      .rate_fc      (rate_fc[i]),
      .rate_fk      (rate_fk[i])
    );
  end

  // host requests split between the context store and the filter RAM
  logic        seq_rvalid;
  logic [31:0] seq_rdata;
  logic        seq_ack;
  logic        loop_rvalid;
  logic [31:0] loop_rdata;
  logic        loop_ack;

  assign hb_rvalid = seq_rvalid || loop_rvalid;
  assign hb_rdata = hb_filter ? loop_rdata : seq_rdata;
  assign hb_ack = seq_ack || loop_ack;

  // sequencer and context store arbiter
  chan_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk          (core_clk),
    .rst_n        (trk_rst_n),
    .test_se      (test_se),
    .bist_mode    (bist_mode),
    .block_gray   (block_gray_sync),
    .buf_re       (buf_re),
    .buf_addr     (buf_raddr),
    .buf_dout     (buf_dout),
    .enable       (enable),
    .en_eff       (en_eff),
    .block_cycles (block_cycles),
    .block_count  (block_count),
    .overrun      (overrun),
    .block_done   (block_done),
    .run_next     (run_next),
    .word_next    (word_next),
    .lane_active  (lane_active),
    .ctx_load     (ctx_load),
    .ctx_word     (ctx_word),
    .ctx_wdata    (ctx_wdata),
    .ctx_chan     (ctx_chan),
    .ctx_rdata    (ctx_rdata),
    .rate_req     (rate_req),
    .rate_chan    (rate_chan),
    .rate_fc      (rate_fc),
    .rate_fk      (rate_fk),
    .mem_en       (ctx_en),
    .mem_we       (ctx_we),
    .mem_addr     (ctx_addr),
    .mem_din      (ctx_din),
    .mem_bm       (ctx_bm),
    .mem_dout     (ctx_dout),
    .hb_req       (hb_req && !hb_filter),
    .hb_we        (hb_we),
    .hb_addr      (hb_addr[8:0]),
    .hb_wdata     (hb_wdata),
    .hb_rvalid    (seq_rvalid),
    .hb_rdata     (seq_rdata),
    .hb_ack       (seq_ack)
  );

  // discriminators, filters and filter RAM arbiter
  loop_filter #(
    .LANES (LANES)
  ) u_loop (
    .clk        (core_clk),
    .rst_n      (trk_rst_n),
    .test_se    (test_se),
    .gains      (set_gains),
    .lock_clear (overrun),
    .dump_valid (dump_valid),
    .dump_chan  (dump_chan),
    .dump_ie    (dump_ie),
    .dump_qe    (dump_qe),
    .dump_ip    (dump_ip),
    .dump_qp    (dump_qp),
    .dump_il    (dump_il),
    .dump_ql    (dump_ql),
    .dump_fc    (dump_fc),
    .dump_fk    (dump_fk),
    .dump_boc   (dump_boc),
    .rate_valid (rate_valid),
    .rate_fc    (rate_fc),
    .rate_fk    (rate_fk),
    .rate_req   (rate_req),
    .rate_chan  (rate_chan),
    .fr_en      (fr_en),
    .fr_we      (fr_we),
    .fr_addr    (fr_addr),
    .fr_din     (fr_din),
    .fr_dout    (fr_dout),
    .lock       (lock),
    .valid      (valid),
    .hb_req     (hb_req && hb_filter),
    .hb_we      (hb_we),
    .hb_snap    (hb_snap),
    .hb_addr    (hb_addr[7:0]),
    .hb_wdata   (hb_wdata),
    .hb_rvalid  (loop_rvalid),
    .hb_rdata   (loop_rdata),
    .hb_ack     (loop_ack)
  );

endmodule
