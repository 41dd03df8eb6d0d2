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

  for (genvar i = 0; i < MACROS; i++) begin : g_ram
    logic [63:0] ram_dout;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [5:0]  bist_addr;
    logic [63:0] bist_din;

    RM_IHPSG13_1P_64x64_c2_bm_bist u_ram (
      .A_CLK       (core_clk),
      .A_MEN       (en[i]),
      .A_WEN       (we[i]),
      .A_REN       (!we[i]),
      .A_ADDR      (addr[i]),
      .A_DIN       (din[i]),
      .A_DLY       (1'b1),
      .A_DOUT      (ram_dout),
      .A_BM        (bm[i]),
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
        dout[i] <= '0;
      end else begin
        dout[i] <= ram_dout;
      end
    end

    mbist_collar #(
      .ADDR_WIDTH (6),
      .DATA_WIDTH (64),
      .TWO_PORT   (1'b0)
    ) u_collar (
      .clk        (core_clk),
      .rst_n      (core_rst_n),
      .bist_start (bist_start),
      .bist_done  (bist_done[i]),
      .bist_fail  (bist_fail[i]),
      .a_men      (bist_men),
      .a_wen      (bist_wen),
      .a_ren      (bist_ren),
      .a_addr     (bist_addr),
      .a_din      (bist_din),
      .a_dout     (dout[i]),
      .b_men      (),
      .b_ren      (),
      .b_addr     (),
      .b_dout     ('0)
    );
  end

endmodule
