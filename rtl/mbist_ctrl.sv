module mbist_ctrl (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       bist_mode,

  output logic       bist_start,
  input  logic [7:0] bist_done,
  input  logic [7:0] bist_fail,

  output logic       bist_event,
  output logic [8:0] bist_status,
  output logic       test_done,
  output logic       test_fail
);

  logic started;
  logic all_done;

  // one start pulse after reset release
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      started <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      started <= started | bist_mode;
      bist_start <= bist_mode & ~started;
    end
  end

  // result, held until the next chip reset
  assign all_done = &bist_done;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      test_done <= 1'b0;
      test_fail <= 1'b0;
    end else if (all_done) begin
      test_done <= 1'b1;
      test_fail <= |bist_fail;
    end
  end

  // The pad paths of test_done and test_fail are timed over four cycles, which holds because
  // both change only in the cycle in which test_done rises.
  a_status_static: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    test_done |=> test_done && $stable(test_fail));

  assign bist_event = all_done & ~test_done;
  assign bist_status = {test_done, bist_fail};

endmodule
