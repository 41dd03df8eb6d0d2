module sample_buffer (
  input  logic        fe_clk,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        bist_mode,

  input  logic        a_we,
  input  logic [7:0]  a_addr,
  input  logic [15:0] a_din,

  input  logic        b_re,
  input  logic [7:0]  b_addr,
  output logic [15:0] b_dout,

  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

endmodule
