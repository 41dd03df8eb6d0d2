module ctx_store #(
  parameter int MACROS = 2
) (
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     bist_mode,

  input  logic [MACROS-1:0]        en,
  input  logic [MACROS-1:0]        we,
  input  logic [MACROS-1:0][5:0]   addr,
  input  logic [MACROS-1:0][63:0]  din,
  input  logic [MACROS-1:0][63:0]  bm,
  output logic [MACROS-1:0][63:0]  dout,

  input  logic                     bist_start,
  output logic [MACROS-1:0]        bist_done,
  output logic [MACROS-1:0]        bist_fail
);

endmodule
