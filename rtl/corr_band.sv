module corr_band #(
  parameter int BAND = 0,
  parameter int LANES = 3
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

endmodule
