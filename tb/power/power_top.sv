`timescale 1ns/1ps

module power_top;

  ibague_corr_tb bench ();

  int    first_block = 8;
  int    blocks = 4;
  string activity = "activity.saif";

  // the window counts blocks of the L1 capture from its data origin, which the bench sets once
  // calibration is over
  initial begin : window
    longint start_edge;
    longint end_edge;
    void'($value$plusargs("window_from=%d", first_block));
    void'($value$plusargs("window_blocks=%d", blocks));
    void'($value$plusargs("activity=%s", activity));
    wait (bench.data_ready[0]);
    start_edge = bench.data_origin[0] + longint'(bench.BLOCK) * first_block;
    end_edge = start_edge + longint'(bench.BLOCK) * blocks;
    wait (bench.fe_edges >= start_edge);
    @(posedge bench.core_clk);
    $dumpfile(activity);
    $dumpvars(0, bench.dut);
    $display("POWER window from_ns %0.3f blocks %0d to %0d", $realtime, first_block,
             first_block + blocks);
    wait (bench.fe_edges >= end_edge);
    @(posedge bench.core_clk);
    $display("POWER window to_ns %0.3f errors %0d", $realtime, bench.errors);

    // the run ends here because the SAIF is written, and its counts closed, only when the
    // simulation stops
    $finish;
  end

endmodule
