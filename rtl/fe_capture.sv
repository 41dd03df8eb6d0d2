module fe_capture (
  input  logic        fe_clk,
  input  logic        fe_rst_n,
  input  logic        cap_rst,
  input  logic [1:0]  fe_i,
  input  logic [1:0]  fe_q,

  output logic        buf_we,
  output logic [7:0]  buf_addr,
  output logic [15:0] buf_din,
  output logic [2:0]  block_gray,

  output logic        word_valid,
  output logic [15:0] word,
  output logic        stopped
);

endmodule
