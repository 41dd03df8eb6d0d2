module top (clk,
    enable,
    y);
 input clk;
 input enable;
 output y;

 wire clk_core;
 wire clk_leaf;
 wire gclk;
 wire d;
 wire q;

 sg13g2_IOPadIn \u_pad_clk.u_cell  (.p2c(clk_core),
    .pad(clk));
 sg13g2_buf_16 clkbuf_0_clk (.X(clk_leaf),
    .A(clk_core));
 sg13g2_buf_4 clkload0 (.A(clk_leaf));
 sg13g2_slgcp_1 \u_gate.u_cell  (.GCLK(gclk),
    .CLK(clk_leaf),
    .GATE(enable),
    .SCE(enable));
 sg13g2_sdfrbpq_1 \count[0]$_DFF_PN0_  (.Q(q),
    .CLK(gclk),
    .D(d),
    .RESET_B(enable),
    .SCD(q),
    .SCE(enable));
 sg13g2_inv_1 _1_ (.Y(d),
    .A(q));
 sg13g2_and2_1 u_sample (.X(y),
    .A(clk_leaf),
    .B(q));
endmodule
