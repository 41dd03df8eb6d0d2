module fe_agc (
  input  logic        fe_clk,
  input  logic        fe_rst_n,
  input  logic        clear,
  input  logic        word_valid,
  input  logic [15:0] word,
  input  logic [15:0] agc_window,
  input  logic [15:0] agc_low,
  input  logic [15:0] agc_high,
  output logic [2:0]  gain_gray
);

endmodule
