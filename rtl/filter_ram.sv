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

  logic [31:0] ram_dout;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic [31:0] bist_din;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_ram (
    .A_CLK       (core_clk),
    .A_MEN       (en),
    .A_WEN       (we),
    .A_REN       (!we),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (ram_dout),
    .A_BM        ('1),
    .A_BIST_CLK  (core_clk),
    .A_BIST_EN   (bist_mode),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ('1)
  );

  // read data register at the macro pins
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dout <= '0;
    end else begin
      dout <= ram_dout;
    end
  end

  mbist_collar #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (32),
    .TWO_PORT   (1'b0)
  ) u_collar (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .a_men      (bist_men),
    .a_wen      (bist_wen),
    .a_ren      (bist_ren),
    .a_addr     (bist_addr),
    .a_din      (bist_din),
    .a_dout     (dout),
    .b_men      (),
    .b_ren      (),
    .b_addr     (),
    .b_dout     ('0)
  );

endmodule
