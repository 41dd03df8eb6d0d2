module pps_gen (
  input  logic        fe_clk,
  input  logic        fe_rst_n,
  input  logic        pps_en,
  input  logic [31:0] pps_period,
  input  logic [31:0] pps_width,
  output logic        host_pps
);

  logic        enabled;
  logic [31:0] count;

  sync_2ff u_en_sync (
    .clk   (fe_clk),
    .rst_n (fe_rst_n),
    .d     (pps_en),
    .q     (enabled)
  );

  // period and width are static while enabled
  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      count <= '0;
      host_pps <= 1'b0;
    end else if (!enabled) begin
      count <= '0;
      host_pps <= 1'b0;
    end else begin
      count <= (count == pps_period) ? 32'd0 : count + 32'd1;
      host_pps <= (count < pps_width);
    end
  end

endmodule
