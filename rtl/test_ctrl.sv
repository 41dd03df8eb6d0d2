module test_ctrl (
  input  logic       test_mode,
  input  logic       test_se,
  input  logic       test_bist,

  input  logic       core_rst_n,
  input  logic       core_rst_sync_n,
  input  logic [1:0] trk_rst,
  input  logic       spi_cs_n,
  input  logic       frame_armed,

  output logic       scan_enable,
  output logic       bist_mode,
  output logic [1:0] trk_rst_n,
  output logic       frame_rst_n
);

  // mode decode
  assign scan_enable = test_mode & test_se;
  assign bist_mode = test_bist & ~test_mode;

  // In test mode every asynchronous reset comes from the pin, so that neither
  // a soft-reset bit shifting through a chain nor an idle spi_cs_n can clear
  // flip-flops during shift.
  assign trk_rst_n = {2{core_rst_sync_n}} & ({2{test_mode}} | ~trk_rst);
  assign frame_rst_n = test_mode ? core_rst_n : (frame_armed & ~spi_cs_n);

endmodule
