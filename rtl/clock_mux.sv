module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk
);

endmodule
