module irq_ctrl (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       fe_clk,
  input  logic       fe_rst_n,

  input  logic [5:0] events,
  input  logic       status_clear,
  input  logic       irq_en_write,
  input  logic [5:0] wdata,
  output logic [5:0] status,
  output logic [5:0] irq_en,

  output logic       host_irq
);

  logic [5:0] status_next;
  logic [5:0] irq_en_next;
  logic       irq_level;
  logic       irq_sync;

  // sticky status, an event wins over a clear in the same cycle
  assign status_next = (status & ~(wdata & {6{status_clear}})) | events;
  assign irq_en_next = irq_en_write ? wdata : irq_en;

  // The level is formed from the next state and registered with the status,
  // so that the synchronizer never samples a combinational glitch and the
  // pin follows the status register by two to three fe_clk cycles.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status <= '0;
      irq_en <= '0;
      irq_level <= 1'b0;
    end else begin
      status <= status_next;
      irq_en <= irq_en_next;
      irq_level <= |(status_next & irq_en_next);
    end
  end

  sync_2ff u_irq_sync (
    .clk   (fe_clk),
    .rst_n (fe_rst_n),
    .d     (irq_level),
    .q     (irq_sync)
  );

  // register at the pad
  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      host_irq <= 1'b0;
    end else begin
      host_irq <= irq_sync;
    end
  end

endmodule
