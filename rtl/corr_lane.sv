module corr_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,
  input  logic        lane_active,
  input  logic        settings_write,

  input  logic [13:0] code_t1,
  input  logic [13:0] code_o1,
  input  logic [13:0] code_seed1,
  input  logic [13:0] code_t2,
  input  logic [13:0] code_o2,
  input  logic [13:0] code_len,
  input  logic [13:0] code_reload1,

  input  logic        run_next,
  input  logic [15:0] word_next,

  input  logic        ctx_load,
  input  logic [2:0]  ctx_word,
  input  logic [63:0] ctx_wdata,
  input  logic [4:0]  ctx_chan,
  output logic [63:0] ctx_rdata,

  output logic        dump_valid,
  output logic [4:0]  dump_chan,
  output logic [19:0] dump_ie,
  output logic [19:0] dump_qe,
  output logic [19:0] dump_ip,
  output logic [19:0] dump_qp,
  output logic [19:0] dump_il,
  output logic [19:0] dump_ql,
  output logic [31:0] dump_fc,
  output logic [31:0] dump_fk,
  output logic        dump_boc,

  input  logic        rate_valid,
  input  logic [31:0] rate_fc,
  input  logic [31:0] rate_fk
);

  localparam int RATE_DELAY = 24;

  logic gclk;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (lane_active),
    .test_en (test_se),
    .gclk    (gclk)
  );

  // own copy of the broadcast word; the keep on the process is what stops
  // synthesis from merging the copies of the lanes
  (* keep *) logic [15:0] word;
  logic        run;

  (* keep *)
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= word_next;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else begin
      run <= run_next;
    end
  end

  // channel state
  logic [31:0] fc;
  logic [31:0] fk_next;
  logic [31:0] pc;
  logic [31:0] pk;
  logic [13:0] s1;
  logic [13:0] s2;
  logic [13:0] index;
  logic [4:0]  window;
  logic        boc;
  logic [13:0] seed2;
  logic [19:0] acc_w3 [3];
  logic [19:0] acc_w4 [3];
  logic [19:0] acc [6];
  logic [4:0]  chan;

  assign acc[0] = acc_w3[0];
  assign acc[1] = acc_w3[1];
  assign acc[2] = acc_w3[2];
  assign acc[3] = acc_w4[0];
  assign acc[4] = acc_w4[1];
  assign acc[5] = acc_w4[2];

  logic load_w0;
  logic load_w1;
  logic load_w2;
  logic load_w3;
  logic load_w4;

  assign load_w0 = ctx_load && (ctx_word == 3'd0);
  assign load_w1 = ctx_load && (ctx_word == 3'd1);
  assign load_w2 = ctx_load && (ctx_word == 3'd2);
  assign load_w3 = ctx_load && (ctx_word == 3'd3);
  assign load_w4 = ctx_load && (ctx_word == 3'd4);

  // stored words W1 to W4 only, so words 0, 5, 6 and 7 read as W4
  always_comb begin
    case (ctx_word[1:0])
      2'd1: ctx_rdata = {pk, pc};
      2'd2: ctx_rdata = {2'b00, seed2, boc, window, index, s2, s1};
      2'd3: ctx_rdata = {4'h0, acc[2], acc[1], acc[0]};
      default: ctx_rdata = {4'h0, acc[5], acc[4], acc[3]};
    endcase
  end

  // carrier phase of each sample
  logic [31:0] phase_1;
  logic [31:0] phase_2;
  logic [31:0] phase_3;
  logic [31:0] phase_4;

  logic [31:0] fc_double;
  logic [31:0] phase_3_sum;
  logic [31:0] phase_3_carry;

  assign fc_double = {fc[30:0], 1'b0};
  assign phase_1 = pc + fc;
  assign phase_2 = pc + fc_double;
  assign phase_4 = pc + {fc[29:0], 2'b00};

  // three terms through a carry-save stage, to keep one adder deep
  assign phase_3_sum = pc ^ fc ^ fc_double;
  assign phase_3_carry = {(pc[30:0] & fc[30:0]) | (pc[30:0] & fc_double[30:0]) | (fc[30:0] & fc_double[30:0]), 1'b0};
  assign phase_3 = phase_3_sum + phase_3_carry;

  // sample carries and half-chip bits, registered a cycle ahead
  logic [33:0] code_4;
  logic [1:0]  code_carry [1:3];
  logic [3:1]  code_half;

  logic [1:0] carry [4];
  logic [3:0] half;
  logic [1:0] advance;

  assign carry[0] = 2'd0;
  assign carry[1] = code_carry[1];
  assign carry[2] = code_carry[2];
  assign carry[3] = code_carry[3];
  assign half = {code_half, pk[31]};
  assign advance = code_4[33:32];

  // generator candidates
  logic        chip_0;
  logic        chip_1;
  logic [13:0] s1_step1;
  logic [13:0] s2_step1;
  logic [13:0] s1_step2;
  logic [13:0] s2_step2;
  logic [13:0] index_step1;
  logic [13:0] index_step2;
  logic        last_1;
  logic        last_2;

  // the lane's own copy of the static code settings, so that the code loop
  // reads them from beside it; they change only while no channel runs
  // The copy is clocked after each write of the band's settings and once after the lane's own
  // reset, which clears it while the register file keeps the settings.
  logic        settings_fresh;
  logic        clk_settings;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_fresh <= 1'b1;
    end else begin
      settings_fresh <= 1'b0;
    end
  end

  clock_gate u_gate_settings (
    .clk     (clk),
    .en      (settings_write || settings_fresh),
    .test_en (test_se),
    .gclk    (clk_settings)
  );

  logic [13:0] local_t1;
  logic [13:0] local_o1;
  logic [13:0] local_seed1;
  logic [13:0] local_t2;
  logic [13:0] local_o2;
  logic [13:0] local_len;
  logic [13:0] local_reload1;

  always_ff @(posedge clk_settings or negedge rst_n) begin
    if (!rst_n) begin
      local_t1 <= '0;
      local_o1 <= '0;
      local_seed1 <= '0;
      local_t2 <= '0;
      local_o2 <= '0;
      local_len <= 14'h3ff;
      local_reload1 <= '0;
    end else begin
      local_t1 <= code_t1;
      local_o1 <= code_o1;
      local_seed1 <= code_seed1;
      local_t2 <= code_t2;
      local_o2 <= code_o2;
      local_len <= code_len;
      local_reload1 <= code_reload1;
    end
  end

  code_gen u_code_gen (
    .code_t1      (local_t1),
    .code_o1      (local_o1),
    .code_seed1   (local_seed1),
    .code_t2      (local_t2),
    .code_o2      (local_o2),
    .code_len     (local_len),
    .code_reload1 (local_reload1),
    .s1           (s1),
    .s2           (s2),
    .seed2        (seed2),
    .index        (index),
    .chip_0       (chip_0),
    .chip_1       (chip_1),
    .s1_step1     (s1_step1),
    .s2_step1     (s2_step1),
    .s1_step2     (s1_step2),
    .s2_step2     (s2_step2),
    .index_step1  (index_step1),
    .index_step2  (index_step2),
    .last_1       (last_1),
    .last_2       (last_2)
  );

  // replica chips and epoch split per sample
  logic [3:0] early_neg;
  logic [3:0] prompt_neg;
  logic [3:0] late_neg;
  logic [3:0] in_epoch;
  logic       closing;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [4:0] shifted;
      logic       early_chip;
      logic       late_chip;
      shifted = window >> carry[k];
      early_chip = half[k] ? shifted[2] : shifted[1];
      late_chip = half[k] ? shifted[1] : shifted[0];
      early_neg[k] = early_chip ^ (boc & ~half[k]);
      prompt_neg[k] = shifted[1] ^ (boc & half[k]);
      late_neg[k] = late_chip ^ (boc & ~half[k]);
      in_epoch[k] = !(((carry[k] != 2'd0) && last_1) || (carry[k][1] && last_2));
    end
  end

  assign closing = ((advance != 2'd0) && last_1) || (advance[1] && last_2);

  // nco stage
  logic [2:0]  sector_a [4];
  logic [3:0]  early_neg_a;
  logic [3:0]  prompt_neg_a;
  logic [3:0]  late_neg_a;
  logic [3:1]  in_epoch_a;
  logic [15:0] word_a;
  logic        valid_a;
  logic        closing_a;
  logic        valid_b;
  logic        closing_b;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        sector_a[k] <= '0;
      end
      early_neg_a <= '0;
      prompt_neg_a <= '0;
      late_neg_a <= '0;
      in_epoch_a <= '0;
      word_a <= '0;
      valid_a <= 1'b0;
      closing_a <= 1'b0;
    end else begin
      sector_a[0] <= pc[31:29];
      sector_a[1] <= phase_1[31:29];
      sector_a[2] <= phase_2[31:29];
      sector_a[3] <= phase_3[31:29];
      early_neg_a <= early_neg;
      prompt_neg_a <= prompt_neg;
      late_neg_a <= late_neg;
      in_epoch_a <= in_epoch[3:1];
      word_a <= word;
      valid_a <= run;
      closing_a <= run && closing;
    end
  end

  // register groups on gated clocks of their own, which saves the hold multiplexers
  // Each group gate takes the lane's own condition and the free clock, so that no gate is clocked
  // behind another and the tree can reach every gate as early as its subtree needs.
  logic rate_load;
  logic clk_rate;
  logic clk_phase;
  logic clk_code;
  logic clk_sums_low;
  logic clk_sums_high;
  logic clk_held;
  logic clk_dump;
  logic rate_take;

  clock_gate u_gate_rate (
    .clk     (clk),
    .en      (lane_active && (load_w0 || rate_load)),
    .test_en (test_se),
    .gclk    (clk_rate)
  );

  clock_gate u_gate_phase (
    .clk     (clk),
    .en      (lane_active && (load_w1 || run)),
    .test_en (test_se),
    .gclk    (clk_phase)
  );

  clock_gate u_gate_code (
    .clk     (clk),
    .en      (lane_active && (load_w2 || (run && (advance != 2'd0)))),
    .test_en (test_se),
    .gclk    (clk_code)
  );

  clock_gate u_gate_sums_low (
    .clk     (clk),
    .en      (lane_active && (load_w3 || valid_b)),
    .test_en (test_se),
    .gclk    (clk_sums_low)
  );

  clock_gate u_gate_sums_high (
    .clk     (clk),
    .en      (lane_active && (load_w4 || valid_b)),
    .test_en (test_se),
    .gclk    (clk_sums_high)
  );

  clock_gate u_gate_held (
    .clk     (clk),
    .en      (lane_active && rate_take),
    .test_en (test_se),
    .gclk    (clk_held)
  );

  clock_gate u_gate_dump (
    .clk     (clk),
    .en      (lane_active && closing_b),
    .test_en (test_se),
    .gclk    (clk_dump)
  );

  // carrier and code phase
  always_ff @(posedge clk_phase or negedge rst_n) begin
    if (!rst_n) begin
      pc <= '0;
      pk <= '0;
    end else if (load_w1) begin
      pc <= ctx_wdata[31:0];
      pk <= ctx_wdata[63:32];
    end else begin
      pc <= phase_4;
      pk <= code_4[31:0];
    end
  end

  // generator, chip index and window, advanced by the chip carry
  always_ff @(posedge clk_code or negedge rst_n) begin
    if (!rst_n) begin
      s1 <= '0;
      s2 <= '0;
      index <= '0;
      window <= '0;
      boc <= 1'b0;
      seed2 <= '0;
    end else if (load_w2) begin
      s1 <= ctx_wdata[13:0];
      s2 <= ctx_wdata[27:14];
      index <= ctx_wdata[41:28];
      window <= ctx_wdata[46:42];
      boc <= ctx_wdata[47];
      seed2 <= ctx_wdata[61:48];
    end else if (advance[1]) begin
      s1 <= s1_step2;
      s2 <= s2_step2;
      index <= index_step2;
      window <= {chip_1, chip_0, window[4:2]};
    end else begin
      s1 <= s1_step1;
      s2 <= s2_step1;
      index <= index_step1;
      window <= {chip_0, window[4:1]};
    end
  end

  // rate return, loaded at the end of run cycle t + 24 of the same round
  logic [4:0]  rate_age;
  logic [4:0]  rate_age_next;
  logic        rate_held;
  logic        rate_held_next;
  logic [31:0] held_fc;
  logic [31:0] held_fk;
  logic        rate_due;

  assign rate_due = (rate_age == 5'(RATE_DELAY));
  assign rate_take = rate_valid && (rate_age != 5'd0);
  assign rate_load = run && rate_due && rate_held;

  always_comb begin
    rate_age_next = rate_age;
    if (ctx_load) begin
      rate_age_next = '0;
    end else if (run && closing) begin
      rate_age_next = 5'd1;
    end else if (rate_due) begin
      rate_age_next = '0;
    end else if (rate_age != 5'd0) begin
      rate_age_next = rate_age + 5'd1;
    end

    rate_held_next = rate_held;
    if (ctx_load || rate_due) begin
      rate_held_next = 1'b0;
    end else if (rate_take) begin
      rate_held_next = 1'b1;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rate_age <= '0;
      rate_held <= 1'b0;
    end else begin
      rate_age <= rate_age_next;
      rate_held <= rate_held_next;
    end
  end

  always_ff @(posedge clk_held or negedge rst_n) begin
    if (!rst_n) begin
      held_fc <= '0;
      held_fk <= '0;
    end else begin
      held_fc <= rate_fc;
      held_fk <= rate_fk;
    end
  end

  always_ff @(posedge clk_rate or negedge rst_n) begin
    if (!rst_n) begin
      fc <= '0;
      chan <= '0;
    end else if (load_w0) begin
      fc <= ctx_wdata[31:0];
      chan <= ctx_chan;
    end else begin
      fc <= held_fc;
    end
  end

  // code sums one cycle ahead
  // The sums of the next cycle are registered to keep the adders out of the
  // code loop. They miss a load made in the same cycle, which is why a load of
  // W0 or W1 must be followed by a cycle without run.
  a_load_gap: assert property (@(posedge gclk) disable iff (!rst_n) (load_w0 || load_w1) |=> !run);

  // code rate of the next cycle, the only copy of fk in the lane
  // It holds through a multiplexer rather than a clock gate, because
  // rate_load_next is too late for a gate enable.
  logic rate_load_next;

  assign rate_load_next = run_next && rate_held_next && (rate_age_next == 5'(RATE_DELAY));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fk_next <= '0;
    end else if (load_w0) begin
      fk_next <= ctx_wdata[63:32];
    end else if (rate_load_next) begin
      // a rate returned in cycle t + 23 passes held_fk by
      fk_next <= rate_take ? rate_fk : held_fk;
    end
  end

  logic [31:0] pk_next;
  logic [33:0] fk_next_double;
  logic [33:0] next_1;
  logic [33:0] next_2;
  logic [33:0] next_3;
  logic [33:0] next_4;
  logic [33:0] next_3_sum;
  logic [33:0] next_3_carry;

  assign pk_next = run ? code_4[31:0] : pk;
  assign fk_next_double = {1'b0, fk_next, 1'b0};
  assign next_1 = {2'b00, pk_next} + {2'b00, fk_next};
  assign next_2 = {2'b00, pk_next} + fk_next_double;
  assign next_4 = {2'b00, pk_next} + {fk_next, 2'b00};

  assign next_3_sum = {2'b00, pk_next} ^ {2'b00, fk_next} ^ fk_next_double;
  assign next_3_carry = {1'b0, (pk_next & fk_next) | (pk_next & fk_next_double[31:0]) | (fk_next & fk_next_double[31:0]), 1'b0};
  assign next_3 = next_3_sum + next_3_carry;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      code_4 <= '0;
      code_carry[1] <= '0;
      code_carry[2] <= '0;
      code_carry[3] <= '0;
      code_half <= '0;
    end else begin
      code_4 <= next_4;
      code_carry[1] <= next_1[33:32];
      code_carry[2] <= next_2[33:32];
      code_carry[3] <= next_3[33:32];
      code_half <= {next_3[31], next_2[31], next_1[31]};
    end
  end

  // wipe-off
  logic signed [3:0] bi_half [4];
  logic signed [3:0] bq_half [4];

  for (genvar k = 0; k < 4; k++) begin : g_sample
    lane_wipe u_wipe (
      .sample  (word_a[4*k +: 4]),
      .sector  (sector_a[k]),
      .bi_half (bi_half[k]),
      .bq_half (bq_half[k])
    );
  end

  // replica products as halves, in the order IE, QE, IP, QP, IL, QL
  logic signed [3:0] term [6][4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      term[0][k] = bi_half[k] ^ {4{early_neg_a[k]}};
      term[1][k] = bq_half[k] ^ {4{early_neg_a[k]}};
      term[2][k] = bi_half[k] ^ {4{prompt_neg_a[k]}};
      term[3][k] = bq_half[k] ^ {4{prompt_neg_a[k]}};
      term[4][k] = bi_half[k] ^ {4{late_neg_a[k]}};
      term[5][k] = bq_half[k] ^ {4{late_neg_a[k]}};
    end
  end

  // samples k < p close the running epoch and the rest open the next one; a
  // sum of n odd values 2h + 1 is 2 (sum of h) + n, so the counts enter as
  // adder carries and the odd part of p sits below the sum of halves
  logic split_odd;
  logic old_carry_01;
  logic old_carry_23;
  logic new_carry;

  assign split_odd = !in_epoch_a[1] || (in_epoch_a[2] && !in_epoch_a[3]);
  assign old_carry_01 = in_epoch_a[1];
  assign old_carry_23 = in_epoch_a[3];
  assign new_carry = !in_epoch_a[2];

  logic signed [5:0]  part_old [6];
  logic signed [5:0]  part_new [6];

  always_comb begin
    for (int s = 0; s < 6; s++) begin
      logic signed [3:0] old_term [4];
      logic signed [3:0] new_term [4];
      logic signed [4:0] pair_01;
      logic signed [4:0] pair_23;
      logic signed [4:0] pair_new;
      for (int k = 0; k < 4; k++) begin
        if (k == 0 || in_epoch_a[k]) begin
          old_term[k] = term[s][k];
          new_term[k] = '0;
        end else begin
          old_term[k] = '0;
          new_term[k] = term[s][k];
        end
      end
      pair_01 = 5'(old_term[0]) + 5'(old_term[1]) + signed'({4'd0, old_carry_01});
      pair_23 = 5'(old_term[2]) + 5'(old_term[3]) + signed'({4'd0, old_carry_23});
      pair_new = 5'(new_term[1]) + 5'(new_term[2]) + signed'({4'd0, new_carry});
      part_old[s] = 6'(pair_01) + 6'(pair_23);
      part_new[s] = 6'(pair_new) + 6'(new_term[3]);
    end
  end

  // sum stage, so that the accumulate has a cycle of its own
  logic signed [5:0]  part_old_b [6];
  logic signed [5:0]  part_new_b [6];
  logic               split_odd_b;
  logic        [19:0] total [6];


  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 6; s++) begin
        part_old_b[s] <= '0;
        part_new_b[s] <= '0;
      end
      split_odd_b <= 1'b0;
      valid_b <= 1'b0;
      closing_b <= 1'b0;
    end else begin
      for (int s = 0; s < 6; s++) begin
        part_old_b[s] <= part_old[s];
        part_new_b[s] <= part_new[s];
      end
      split_odd_b <= split_odd;
      valid_b <= valid_a;
      closing_b <= closing_a;
    end
  end

  always_comb begin
    for (int s = 0; s < 6; s++) begin
      total[s] = acc[s] + 20'(signed'({part_old_b[s], split_odd_b}));
    end
  end

  // accumulators
  always_ff @(posedge clk_sums_low or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        acc_w3[s] <= '0;
      end
    end else if (load_w3) begin
      acc_w3[0] <= ctx_wdata[19:0];
      acc_w3[1] <= ctx_wdata[39:20];
      acc_w3[2] <= ctx_wdata[59:40];
    end else begin
      for (int s = 0; s < 3; s++) begin
        acc_w3[s] <= closing_b ? 20'(signed'({part_new_b[s], split_odd_b})) : total[s];
      end
    end
  end

  always_ff @(posedge clk_sums_high or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        acc_w4[s] <= '0;
      end
    end else if (load_w4) begin
      acc_w4[0] <= ctx_wdata[19:0];
      acc_w4[1] <= ctx_wdata[39:20];
      acc_w4[2] <= ctx_wdata[59:40];
    end else begin
      for (int s = 0; s < 3; s++) begin
        acc_w4[s] <= closing_b ? 20'(signed'({part_new_b[s + 3], split_odd_b})) : total[s + 3];
      end
    end
  end

  // epoch dump; the valid flag runs on the free clock, so that it falls even
  // when the lane clock stops in the second cycle after the last run cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
    end else begin
      dump_valid <= closing_b;
    end
  end

  always_ff @(posedge clk_dump or negedge rst_n) begin
    if (!rst_n) begin
      dump_chan <= '0;
      dump_ie <= '0;
      dump_qe <= '0;
      dump_ip <= '0;
      dump_qp <= '0;
      dump_il <= '0;
      dump_ql <= '0;
      dump_fc <= '0;
      dump_fk <= '0;
      dump_boc <= 1'b0;
    end else begin
      dump_chan <= chan;
      dump_ie <= total[0];
      dump_qe <= total[1];
      dump_ip <= total[2];
      dump_qp <= total[3];
      dump_il <= total[4];
      dump_ql <= total[5];
      dump_fc <= fc;
      // a rate load never falls two cycles after a close, so the next rate
      // is the current one here
      dump_fk <= fk_next;
      dump_boc <= boc;
    end
  end

endmodule
