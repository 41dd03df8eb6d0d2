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

  logic        a_clk;
  logic [15:0] a_ram_dout;
  logic [15:0] a_dout;
  logic [15:0] b_ram_dout;
  logic        bist_a_men;
  logic        bist_a_wen;
  logic        bist_a_ren;
  logic [7:0]  bist_a_addr;
  logic [15:0] bist_a_din;
  logic        bist_b_men;
  logic        bist_b_ren;
  logic [7:0]  bist_b_addr;

  // port A runs on core_clk during BIST
  clock_mux u_clk_mux (
    .clk0 (fe_clk),
    .clk1 (core_clk),
    .sel  (bist_mode),
    .clk  (a_clk)
  );

  RM_IHPSG13_2P_256x16_c2_bm_bist u_ram (
    .A_CLK       (a_clk),
    .A_MEN       (a_we),
    .A_WEN       (a_we),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_ram_dout),
    .A_BM        ('1),
    .A_BIST_CLK  (a_clk),
    .A_BIST_EN   (bist_mode),
    .A_BIST_MEN  (bist_a_men),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (bist_a_ren),
    .A_BIST_ADDR (bist_a_addr),
    .A_BIST_DIN  (bist_a_din),
    .A_BIST_BM   ('1),
    .B_CLK       (core_clk),
    .B_MEN       (b_re),
    .B_WEN       (1'b0),
    .B_REN       (b_re),
    .B_ADDR      (b_addr),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_ram_dout),
    .B_BM        ('1),
    .B_BIST_CLK  (core_clk),
    .B_BIST_EN   (bist_mode),
    .B_BIST_MEN  (bist_b_men),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_b_ren),
    .B_BIST_ADDR (bist_b_addr),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('1)
  );

  // read data registers at the macro pins, port A only for BIST
  always_ff @(posedge a_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      a_dout <= '0;
    end else begin
      a_dout <= a_ram_dout;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      b_dout <= '0;
    end else begin
      b_dout <= b_ram_dout;
    end
  end

  mbist_collar #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (16),
    .TWO_PORT   (1'b1)
  ) u_collar (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .a_men      (bist_a_men),
    .a_wen      (bist_a_wen),
    .a_ren      (bist_a_ren),
    .a_addr     (bist_a_addr),
    .a_din      (bist_a_din),
    .a_dout     (a_dout),
    .b_men      (bist_b_men),
    .b_ren      (bist_b_ren),
    .b_addr     (bist_b_addr),
    .b_dout     (b_dout)
  );

endmodule
