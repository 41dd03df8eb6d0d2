module views_case (a, b, y);
  input a;
  input b;
  output y;

  sg13g2_and2_1 u_and (.A(a), .B(b), .X(y));
endmodule
