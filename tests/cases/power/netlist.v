module top (clk, enable, a, y);
 input clk;
 input enable;
 input a;
 output y;
 wire gated;

 gate_neg u_gate (.CLK(clk), .GATE(enable), .GCLK(gated));
 gate_nand u_nand (.A(a), .B(gated), .Y(y));
endmodule
