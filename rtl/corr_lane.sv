module corr_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,
  input  logic        lane_active,

  input  logic [13:0] code_t1,
  input  logic [13:0] code_o1,
  input  logic [13:0] code_seed1,
  input  logic [13:0] code_t2,
  input  logic [13:0] code_o2,
  input  logic [13:0] code_len,
  input  logic [13:0] code_reload1,

  input  logic        run_next,
  input  logic [15:0] word_next,

  input  logic        ctx_load,
  input  logic [2:0]  ctx_word,
  input  logic [63:0] ctx_wdata,
  input  logic [4:0]  ctx_chan,
  output logic [63:0] ctx_rdata,

  output logic        dump_valid,
  output logic [4:0]  dump_chan,
  output logic [19:0] dump_ie,
  output logic [19:0] dump_qe,
  output logic [19:0] dump_ip,
  output logic [19:0] dump_qp,
  output logic [19:0] dump_il,
  output logic [19:0] dump_ql,
  output logic [31:0] dump_fc,
  output logic [31:0] dump_fk,

  input  logic        rate_valid,
  input  logic [31:0] rate_fc,
  input  logic [31:0] rate_fk
);

endmodule
