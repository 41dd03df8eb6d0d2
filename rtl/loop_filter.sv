module loop_filter #(
  parameter int LANES = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_se,
  input  logic [19:0]              gains,
  input  logic                     lock_clear,

  input  logic [LANES-1:0]         dump_valid,
  input  logic [LANES-1:0][4:0]    dump_chan,
  input  logic [LANES-1:0][19:0]   dump_ie,
  input  logic [LANES-1:0][19:0]   dump_qe,
  input  logic [LANES-1:0][19:0]   dump_ip,
  input  logic [LANES-1:0][19:0]   dump_qp,
  input  logic [LANES-1:0][19:0]   dump_il,
  input  logic [LANES-1:0][19:0]   dump_ql,
  input  logic [LANES-1:0][31:0]   dump_fc,
  input  logic [LANES-1:0][31:0]   dump_fk,
  input  logic [LANES-1:0]         dump_boc,

  output logic [LANES-1:0]         rate_valid,
  output logic [LANES-1:0][31:0]   rate_fc,
  output logic [LANES-1:0][31:0]   rate_fk,
  output logic                     rate_req,
  output logic [4:0]               rate_chan,

  output logic                     fr_en,
  output logic                     fr_we,
  output logic [7:0]               fr_addr,
  output logic [31:0]              fr_din,
  input  logic [31:0]              fr_dout,

  output logic [8*LANES-1:0]       lock,
  output logic [8*LANES-1:0]       valid,

  input  logic                     hb_req,
  input  logic                     hb_we,
  input  logic                     hb_snap,
  input  logic [7:0]               hb_addr,
  input  logic [31:0]              hb_wdata,
  output logic                     hb_rvalid,
  output logic [31:0]              hb_rdata,
  output logic                     hb_ack
);

  // Two's complement negation without a carry chain: when flip is set, each
  // bit above the lowest set bit is inverted. Synthesis kept the plain
  // negation as a 20-stage ripple, 0.6 ns over the period after placement.
  function automatic logic [21:0] negate_if(input logic [21:0] value, input logic flip);
    for (int b = 0; b < 22; b++) begin
      negate_if[b] = value[b] ^ (flip && (value & ((22'd1 << b) - 22'd1)) != 22'd0);
    end
  endfunction

  function automatic logic [19:0] magnitude(input logic [19:0] value);
    logic [21:0] wide;
    wide = negate_if({{2{value[19]}}, value}, value[19]);
    magnitude = wide[19:0];
  endfunction

  function automatic logic [20:0] envelope(input logic [19:0] abs_a, input logic [19:0] abs_b);
    logic [19:0] high;
    logic [19:0] low;
    high = (abs_a > abs_b) ? abs_a : abs_b;
    low = (abs_a > abs_b) ? abs_b : abs_a;
    envelope = {1'b0, high} + {2'b00, low[19:1]};
  endfunction

  function automatic logic [15:0] sat16(input logic [21:0] value);
    if (!value[21] && value[20:15] != 6'd0) begin
      sat16 = 16'h7fff;
    end else if (value[21] && value[20:15] != 6'h3f) begin
      sat16 = 16'h8000;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  function automatic logic [31:0] scale(input logic [15:0] value, input logic [3:0] shift);
    scale = {{16{value[15]}}, value} << shift;
  endfunction

  // sum of three terms and a carry in, through one carry-save stage
  function automatic logic [31:0] sum3(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c,
                                       input logic carry_in);
    logic [31:0] sum_1;
    logic [31:0] carry_1;
    logic [32:0] total;
    sum_1 = a ^ b ^ c;
    carry_1 = {(a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]), 1'b0};
    total = {sum_1, carry_in} + {carry_1, carry_in};
    sum3 = total[32:1];
  endfunction

  // the same with a fourth term, through a second carry-save stage
  function automatic logic [31:0] sum4(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c,
                                       input logic [31:0] d, input logic carry_in);
    logic [31:0] sum_1;
    logic [31:0] carry_1;
    logic [31:0] sum_2;
    logic [31:0] carry_2;
    logic [32:0] total;
    sum_1 = a ^ b ^ c;
    carry_1 = {(a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]), 1'b0};
    sum_2 = sum_1 ^ carry_1 ^ d;
    carry_2 = {(sum_1[30:0] & carry_1[30:0]) | (sum_1[30:0] & d[30:0]) | (carry_1[30:0] & d[30:0]), 1'b0};
    total = {sum_2, carry_in} + {carry_2, carry_in};
    sum4 = total[32:1];
  endfunction

  logic [3:0] kc1;
  logic [3:0] kc0;
  logic [3:0] kf;
  logic [3:0] kk1;
  logic [3:0] kk0;

  assign kc1 = gains[3:0];
  assign kc0 = gains[7:4];
  assign kf = gains[11:8];
  assign kk1 = gains[15:12];
  assign kk0 = gains[19:16];

  // queue, port and pipeline state
  localparam int SLOTS = 4;

  logic [LANES-1:0] pending;
  logic             host_pend;
  logic             f0_next;
  logic             snap_active;
  logic [2:0]       snap_word;
  logic             rec_active;
  logic [2:0]       rec_word;
  logic [2:0]       ht_valid;
  logic [2:0]       ht_read;
  logic [2:0]       ht_last;

  logic [1:0]       wr_slot;
  logic [1:0]       rd_slot;
  logic [2:0]       used;
  logic [SLOTS-1:0] ready;

  logic             a_valid;
  logic [1:0]       a_lane;
  logic [1:0]       a_slot;
  logic             b_valid;
  logic [1:0]       b_lane;
  logic [1:0]       b_slot;
  logic [19:0]      b_abs_ie;
  logic [19:0]      b_abs_qe;
  logic [19:0]      b_abs_il;
  logic [19:0]      b_abs_ql;
  logic [15:0]      b_dp;
  logic             b_lock;
  logic [7:0]       b_ip;
  logic [7:0]       b_qp;
  logic             c_valid;
  logic [1:0]       c_lane;
  logic [1:0]       c_slot;
  logic [20:0]      c_env_e;
  logic [20:0]      c_env_l;
  logic [15:0]      c_dp;
  logic [31:0]      c_dp_term;
  logic [31:0]      c_fc;
  logic             c_boc;
  logic             c_lock;
  logic [7:0]       c_ip;
  logic [7:0]       c_qp;
  logic             d_valid;
  logic [1:0]       d_lane;
  logic [1:0]       d_slot;
  logic [31:0]      d_acc_c;
  logic [21:0]      d_dd_wide;
  logic [15:0]      d_dd;
  logic [15:0]      e_dd;
  logic [15:0]      d_cross;
  logic             d_dot_neg;
  logic             e_valid;
  logic [1:0]       e_lane;
  logic [1:0]       e_slot;
  logic [31:0]      e_fc_terms [3];
  logic [31:0]      e_fk_terms [3];
  logic [15:0]      e_df;
  logic             e_dot_neg;

  // record slots, filled by the pipeline and emptied by the record write
  logic [SLOTS-1:0][4:0]  slot_chan;
  logic [SLOTS-1:0][95:0] slot_sums;
  logic [SLOTS-1:0][15:0] slot_dp;
  logic [SLOTS-1:0][15:0] slot_dd;
  logic [SLOTS-1:0][15:0] slot_epoch;
  logic [SLOTS-1:0][15:0] slot_df;
  logic [SLOTS-1:0][31:0] slot_fc;

  // the clock runs while any work or event is present
  logic wake;
  logic gclk;

  assign wake = (|dump_valid) || hb_req || lock_clear || (|pending) || (used != 3'd0) || host_pend ||
                f0_next || snap_active || rec_active || a_valid || b_valid || c_valid || d_valid || e_valid ||
                fr_en || (|ht_valid) || (|rate_valid) || rate_req;

  clock_gate u_gate (
    .clk     (clk),
    .en      (wake),
    .test_en (test_se),
    .gclk    (gclk)
  );

  // lowest lane first
  logic [LANES-1:0] waiting;
  logic [1:0]       dump_pick;

  assign waiting = pending | dump_valid;

  always_comb begin
    dump_pick = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (waiting[l]) begin
        dump_pick = l[1:0];
      end
    end
  end

  // filter RAM port: dump reads, snapshot, record write, single host access
  logic grant_f1;
  logic grant_f0;
  logic grant_snap;
  logic grant_rec;
  logic grant_single;
  logic rec_last;

  always_comb begin
    grant_f1 = 1'b0;
    grant_f0 = 1'b0;
    grant_snap = 1'b0;
    grant_rec = 1'b0;
    grant_single = 1'b0;
    if (f0_next) begin
      grant_f0 = 1'b1;
    end else if (snap_active) begin
      grant_snap = 1'b1;
    end else if (rec_active) begin
      grant_rec = 1'b1;
    end else if (|waiting) begin
      grant_f1 = 1'b1;
    end else if (host_pend && hb_snap) begin
      grant_snap = 1'b1;
    end else if (ready[rd_slot]) begin
      grant_rec = 1'b1;
    end else if (host_pend) begin
      grant_single = 1'b1;
    end
  end

  assign rec_last = grant_rec && rec_active && rec_word == 3'd7;

  logic [2:0]  rec_sel_word;
  logic [31:0] rec_data;

  assign rec_sel_word = rec_active ? rec_word : 3'd0;

  always_comb begin
    case (rec_sel_word)
      3'd0,
      3'd5:    rec_data = {slot_dp[rd_slot], slot_dd[rd_slot]};
      3'd1:    rec_data = {slot_sums[rd_slot][63:56], slot_sums[rd_slot][47:40], slot_epoch[rd_slot]};
      3'd2:    rec_data = slot_sums[rd_slot][95:64];
      3'd3:    rec_data = slot_sums[rd_slot][63:32];
      3'd4:    rec_data = slot_sums[rd_slot][31:0];
      3'd6:    rec_data = {slot_df[rd_slot], slot_epoch[rd_slot]};
      default: rec_data = slot_fc[rd_slot];
    endcase
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fr_en <= 1'b0;
      fr_we <= 1'b0;
      fr_addr <= '0;
      fr_din <= '0;
      f0_next <= 1'b0;
      snap_active <= 1'b0;
      snap_word <= '0;
      rec_active <= 1'b0;
      rec_word <= '0;
      ht_valid <= '0;
      ht_read <= '0;
      ht_last <= '0;
      host_pend <= 1'b0;
      pending <= '0;
      wr_slot <= '0;
      rd_slot <= '0;
      used <= '0;
      ready <= '0;
      valid <= '0;
    end else begin
      fr_en <= grant_f1 || grant_f0 || grant_snap || grant_rec || grant_single;
      fr_we <= grant_rec || (grant_single && hb_we);
      fr_din <= grant_single ? hb_wdata : rec_data;
      f0_next <= grant_f1;
      ht_valid <= {ht_valid[1:0], grant_snap || grant_single};
      ht_read <= {ht_read[1:0], grant_snap || !hb_we};
      ht_last <= {ht_last[1:0], grant_single || (snap_active && snap_word == 3'd7)};

      if (grant_f1) begin
        fr_addr <= {dump_chan[dump_pick], 3'd1};
      end else if (grant_f0) begin
        fr_addr <= {dump_chan[a_lane], 3'd0};
      end else if (grant_snap) begin
        fr_addr <= {hb_addr[7:3], snap_active ? snap_word : 3'd2};
      end else if (grant_rec) begin
        fr_addr <= {slot_chan[rd_slot], rec_sel_word};
      end else begin
        fr_addr <= hb_addr;
      end

      if (grant_snap) begin
        snap_active <= !(snap_active && snap_word == 3'd7);
        snap_word <= snap_active ? snap_word + 3'd1 : 3'd3;
      end

      if (grant_rec) begin
        rec_active <= !rec_last;
        rec_word <= rec_active ? rec_word + 3'd1 : 3'd1;
      end

      // a slot is taken with the F1 read and given back with the last record word
      if (grant_f1) begin
        wr_slot <= wr_slot + 2'd1;
      end
      if (rec_last) begin
        rd_slot <= rd_slot + 2'd1;
        valid[slot_chan[rd_slot]] <= 1'b1;
      end
      used <= used + {2'd0, grant_f1} - {2'd0, rec_last};
      for (int e = 0; e < SLOTS; e++) begin
        if (e_valid && e_slot == e[1:0]) begin
          ready[e] <= 1'b1;
        end else if (rec_last && rd_slot == e[1:0]) begin
          ready[e] <= 1'b0;
        end
      end

      if (hb_req) begin
        host_pend <= 1'b1;
      end else if ((grant_snap && !snap_active) || grant_single) begin
        host_pend <= 1'b0;
      end

      for (int l = 0; l < LANES; l++) begin
        if (grant_f1 && dump_pick == l[1:0]) begin
          pending[l] <= 1'b0;
        end else if (dump_valid[l]) begin
          pending[l] <= 1'b1;
        end
      end
    end
  end

  assign hb_rvalid = ht_valid[2] && ht_read[2];
  assign hb_ack = ht_valid[2] && ht_last[2];
  assign hb_rdata = fr_dout;

  // stage a, in the cycle of the F1 read: the dump of the lane, PLL, lock
  // test and magnitudes; stage b: envelopes
  logic [19:0] a_ie;
  logic [19:0] a_qe;
  logic [19:0] a_ip;
  logic [19:0] a_qp;
  logic [19:0] a_il;
  logic [19:0] a_ql;
  logic [21:0] a_pll;

  assign a_ie = dump_ie[a_lane];
  assign a_qe = dump_qe[a_lane];
  assign a_ip = dump_ip[a_lane];
  assign a_qp = dump_qp[a_lane];
  assign a_il = dump_il[a_lane];
  assign a_ql = dump_ql[a_lane];
  assign a_pll = negate_if({{2{a_qp[19]}}, a_qp}, a_ip[19]);

  // stage c: DLL, carrier term and FLL with the previous prompt from F1
  logic [31:0] c_acc_c;
  logic [15:0] c_cross;
  logic        c_dot_neg;

  assign c_acc_c = c_fc + c_dp_term;

  lf_fll u_fll (
    .ip        (c_ip),
    .qp        (c_qp),
    .ip0       (fr_dout[31:24]),
    .qp0       (fr_dout[23:16]),
    .cross_sum (c_cross),
    .dot_neg   (c_dot_neg)
  );

  // stage d: filter terms with the previous discriminators from F0; DF is
  // the cross sum negated when the dot sum is, taken as an inversion and a
  // carry at bit kf; stage e: the filter sums, in a cycle of their own, where
  // the carry in completes the inverted integrator term
  logic [15:0] d_df;
  logic [31:0] e_df_carry;
  logic [31:0] e_fc;
  logic [31:0] e_fk;

  assign d_dd = sat16(d_dd_wide);
  assign d_df = d_dot_neg ? (16'd0 - d_cross) : d_cross;
  assign e_df_carry = {31'd0, e_dot_neg} << kf;
  assign e_fc = sum4(e_fc_terms[0], e_fc_terms[1], e_fc_terms[2], e_df_carry, 1'b1);
  assign e_fk = sum3(e_fk_terms[0], e_fk_terms[1], e_fk_terms[2], 1'b1);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_lane <= '0;
      a_slot <= '0;
      b_valid <= 1'b0;
      b_lane <= '0;
      b_slot <= '0;
      b_abs_ie <= '0;
      b_abs_qe <= '0;
      b_abs_il <= '0;
      b_abs_ql <= '0;
      b_dp <= '0;
      b_lock <= 1'b0;
      b_ip <= '0;
      b_qp <= '0;
      c_valid <= 1'b0;
      c_lane <= '0;
      c_slot <= '0;
      c_env_e <= '0;
      c_env_l <= '0;
      c_dp <= '0;
      c_dp_term <= '0;
      c_fc <= '0;
      c_boc <= 1'b0;
      c_lock <= 1'b0;
      c_ip <= '0;
      c_qp <= '0;
      d_valid <= 1'b0;
      d_lane <= '0;
      d_slot <= '0;
      d_acc_c <= '0;
      d_dd_wide <= '0;
      d_cross <= '0;
      d_dot_neg <= 1'b0;
      e_valid <= 1'b0;
      e_lane <= '0;
      e_slot <= '0;
      for (int t = 0; t < 3; t++) begin
        e_fc_terms[t] <= '0;
      end
      for (int t = 0; t < 3; t++) begin
        e_fk_terms[t] <= '0;
      end
      e_df <= '0;
      e_dot_neg <= 1'b0;
      e_dd <= '0;
    end else begin
      a_valid <= grant_f1;
      a_lane <= dump_pick;
      a_slot <= wr_slot;

      b_valid <= a_valid;
      b_lane <= a_lane;
      b_slot <= a_slot;
      b_abs_ie <= magnitude(a_ie);
      b_abs_qe <= magnitude(a_qe);
      b_abs_il <= magnitude(a_il);
      b_abs_ql <= magnitude(a_ql);
      b_dp <= sat16(a_pll);
      b_lock <= {1'b0, magnitude(a_ip)} > {magnitude(a_qp), 1'b0};
      b_ip <= a_ip[19:12];
      b_qp <= a_qp[19:12];

      c_valid <= b_valid;
      c_lane <= b_lane;
      c_slot <= b_slot;
      c_env_e <= envelope(b_abs_ie, b_abs_qe);
      c_env_l <= envelope(b_abs_il, b_abs_ql);
      c_dp <= b_dp;
      c_dp_term <= scale(b_dp, kc1);
      // the lane's rate is taken a stage early, so that the carrier sum
      // starts from a register of this unit and not from the lane
      c_fc <= dump_fc[b_lane];
      c_boc <= dump_boc[b_lane];
      c_lock <= b_lock;
      c_ip <= b_ip;
      c_qp <= b_qp;

      d_valid <= c_valid;
      d_lane <= c_lane;
      d_slot <= c_slot;
      d_acc_c <= c_acc_c;
      // the DLL difference is saturated in stage d, where it has time
      // A BOC channel takes late minus early, because its early and late replicas sit on the
      // side peaks of the BOC(1,1) correlation, where the difference has the opposite slope.
      d_dd_wide <= {1'b0, c_boc ? c_env_l : c_env_e} - {1'b0, c_boc ? c_env_e : c_env_l};
      d_cross <= c_cross;
      d_dot_neg <= c_dot_neg;

      e_valid <= d_valid;
      e_lane <= d_lane;
      e_slot <= d_slot;
      e_fc_terms[0] <= d_acc_c;
      e_fc_terms[1] <= scale(d_cross ^ {16{d_dot_neg}}, kf);
      e_fc_terms[2] <= ~scale(fr_dout[31:16], kc0);
      e_fk_terms[0] <= dump_fk[d_lane];
      e_fk_terms[1] <= scale(d_dd, kk1);
      e_fk_terms[2] <= ~scale(fr_dout[15:0], kk0);
      e_df <= d_df;
      e_dot_neg <= d_dot_neg;
      e_dd <= d_dd;
    end
  end

  // record slots, each field group on a clock of its own instead of hold
  // multiplexers
  for (genvar e = 0; e < SLOTS; e++) begin : g_slot
    logic        clk_sums;
    logic        clk_state;
    logic        clk_result;
    logic [4:0]  chan;
    logic [95:0] sums;
    logic [15:0] dp;
    logic [15:0] dd;
    logic [15:0] epoch;
    logic [15:0] df;
    logic [31:0] fc;

    // Slot and rate gates take the free clock. Their valid terms are part of wake, so each
    // enable already holds the unit's condition and no gate is clocked behind another.
    clock_gate u_gate_sums (
      .clk     (clk),
      .en      (a_valid && a_slot == e),
      .test_en (test_se),
      .gclk    (clk_sums)
    );

    clock_gate u_gate_state (
      .clk     (clk),
      .en      (c_valid && c_slot == e),
      .test_en (test_se),
      .gclk    (clk_state)
    );

    clock_gate u_gate_result (
      .clk     (clk),
      .en      (e_valid && e_slot == e),
      .test_en (test_se),
      .gclk    (clk_result)
    );

    // the lane replaces its dump at its next close, which can come before
    // the record write, so the sums are kept here
    always_ff @(posedge clk_sums or negedge rst_n) begin
      if (!rst_n) begin
        chan <= '0;
        sums <= '0;
      end else begin
        chan <= dump_chan[a_lane];
        sums <= {a_ie[19:4], a_qe[19:4], a_ip[19:4], a_qp[19:4], a_il[19:4], a_ql[19:4]};
      end
    end

    always_ff @(posedge clk_state or negedge rst_n) begin
      if (!rst_n) begin
        dp <= '0;
        epoch <= '0;
      end else begin
        dp <= c_dp;
        epoch <= fr_dout[15:0] + 16'd1;
      end
    end

    always_ff @(posedge clk_result or negedge rst_n) begin
      if (!rst_n) begin
        df <= '0;
        dd <= '0;
        fc <= '0;
      end else begin
        df <= e_df;
        dd <= e_dd;
        fc <= e_fc;
      end
    end

    assign slot_chan[e] = chan;
    assign slot_sums[e] = sums;
    assign slot_dp[e] = dp;
    assign slot_dd[e] = dd;
    assign slot_epoch[e] = epoch;
    assign slot_df[e] = df;
    assign slot_fc[e] = fc;
  end

  // rates per lane, held for the lane and for the W0 write
  for (genvar l = 0; l < LANES; l++) begin : g_rate
    logic        clk_rate;
    logic [31:0] fc;
    logic [31:0] fk;

    clock_gate u_gate_rate (
      .clk     (clk),
      .en      (e_valid && e_lane == l),
      .test_en (test_se),
      .gclk    (clk_rate)
    );

    always_ff @(posedge clk_rate or negedge rst_n) begin
      if (!rst_n) begin
        fc <= '0;
        fk <= '0;
      end else begin
        fc <= e_fc;
        fk <= e_fk;
      end
    end

    assign rate_fc[l] = fc;
    assign rate_fk[l] = fk;
  end

  // rate strobes and lock flags
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rate_valid <= '0;
      rate_req <= 1'b0;
      rate_chan <= '0;
      lock <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        rate_valid[l] <= e_valid && e_lane == l[1:0];
      end
      rate_req <= e_valid;
      rate_chan <= dump_chan[e_lane];
      if (lock_clear) begin
        lock <= '0;
      end else if (c_valid) begin
        lock[dump_chan[c_lane]] <= c_lock;
      end
    end
  end

  // timing promises of the rate path
  logic [LANES-1:0]      lane_busy;
  logic [LANES-1:0][4:0] rate_wait;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_busy[l] = pending[l] || (a_valid && a_lane == l[1:0]) || (b_valid && b_lane == l[1:0]) ||
                     (c_valid && c_lane == l[1:0]) || (d_valid && d_lane == l[1:0]) ||
                     (e_valid && e_lane == l[1:0]);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rate_wait <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (rate_valid[l]) begin
          rate_wait[l] <= '0;
        end else if (dump_valid[l]) begin
          rate_wait[l] <= 5'd1;
        end else if (rate_wait[l] != 5'd0) begin
          rate_wait[l] <= rate_wait[l] + 5'd1;
        end
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_check
    a_dump_queue: assert property (@(posedge clk) disable iff (!rst_n) !(dump_valid[l] && lane_busy[l]));
    a_rate_in_time: assert property (@(posedge clk) disable iff (!rst_n) rate_wait[l] <= 5'd16);
  end

  a_record_slots: assert property (@(posedge clk) disable iff (!rst_n) !(grant_f1 && used == 3'(SLOTS) && !rec_last));

endmodule
