module pad_out #(
  parameter bit HIGH_DRIVE = 1'b0
) (
  input  logic c2p,
  output logic pad
);

  if (HIGH_DRIVE) begin : g_30ma
    sg13g2_IOPadOut30mA u_cell (
      .c2p (c2p),
      .pad (pad)
    );
  end else begin : g_4ma
    sg13g2_IOPadOut4mA u_cell (
      .c2p (c2p),
      .pad (pad)
    );
  end

endmodule
