module filter_ram (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        bist_mode,

  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout,

  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

endmodule
