library (gates) {
  cell (gate_neg) {
    clock_gating_integrated_cell : "latch_negedge";
    statetable ("CLK GATE", "int_GATE") {
      table : "H L : - : L, H H : - : H, L - : - : N";
    }
    pin (int_GATE) {
      direction : "internal";
      internal_node : "int_GATE";
    }
    pin (GCLK) {
      clock_gate_out_pin : true;
      direction : "output";
      state_function : "CLK + !int_GATE";
    }
    pin (CLK) {
      clock_gate_clock_pin : true;
      direction : "input";
    }
    pin (GATE) {
      clock_gate_enable_pin : true;
      direction : "input";
    }
  }
  cell (gate_nand) {
    pin (Y) {
      direction : "output";
      function : "!(A*B)";
    }
    pin (A) {
      direction : "input";
    }
    pin (B) {
      direction : "input";
    }
  }
}
