`timescale 1ns/1ps

module power_top;

  ibague_corr_tb bench ();

  string activity = "activity.saif";

  // the window is the one that the test marks in power_window
  initial begin : window
    void'($value$plusargs("activity=%s", activity));
    wait (bench.power_window);
    $dumpfile(activity);
    $dumpvars(0, bench.dut);
    $display("POWER window from_ns %0.3f", $realtime);
    wait (!bench.power_window);
    $display("POWER window to_ns %0.3f errors %0d", $realtime, bench.errors);

    // the run ends here because the SAIF is written, and its counts closed, only when the
    // simulation stops
    $finish;
  end

endmodule
