`timescale 1ns / 1ps

module lane_tb;

  localparam int RUN_CYCLES = 128;
  localparam int SWAP_CYCLES = 24;
  localparam int MAX_LINES = 4096;
  localparam logic [4:0] CHANNEL = 5'd13;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic        lane_active = 1'b0;
  logic [13:0] code_regs [7];
  logic        run_next = 1'b0;
  logic [15:0] word_next = '0;
  logic        ctx_load = 1'b0;
  logic [2:0]  ctx_word = '0;
  logic [63:0] ctx_wdata = '0;
  logic [63:0] ctx_rdata;
  logic        dump_valid;
  logic [4:0]  dump_chan;
  logic [19:0] dump_sum [6];
  logic [31:0] dump_fc;
  logic [31:0] dump_fk;
  logic        dump_boc;
  logic        rate_valid = 1'b0;
  logic [31:0] rate_fc = '0;
  logic [31:0] rate_fk = '0;

  corr_lane u_lane (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_se      (1'b0),
    .lane_active  (lane_active),
    .settings_write (1'b0),
    .code_t1      (code_regs[0]),
    .code_o1      (code_regs[1]),
    .code_seed1   (code_regs[2]),
    .code_t2      (code_regs[3]),
    .code_o2      (code_regs[4]),
    .code_len     (code_regs[5]),
    .code_reload1 (code_regs[6]),
    .run_next     (run_next),
    .word_next    (word_next),
    .ctx_load     (ctx_load),
    .ctx_word     (ctx_word),
    .ctx_wdata    (ctx_wdata),
    .ctx_chan     (CHANNEL),
    .ctx_rdata    (ctx_rdata),
    .dump_valid   (dump_valid),
    .dump_chan    (dump_chan),
    .dump_ie      (dump_sum[0]),
    .dump_qe      (dump_sum[1]),
    .dump_ip      (dump_sum[2]),
    .dump_qp      (dump_sum[3]),
    .dump_il      (dump_sum[4]),
    .dump_ql      (dump_sum[5]),
    .dump_fc      (dump_fc),
    .dump_fk      (dump_fk),
    .dump_boc     (dump_boc),
    .rate_valid   (rate_valid),
    .rate_fc      (rate_fc),
    .rate_fk      (rate_fk)
  );

  // cycle count, read at the falling edge
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // vector
  int          rate_delay;
  int          rounds;
  logic [63:0] context_init [5];
  logic [15:0] words [];
  int          run_start [];

  // expected events: kind, round, cycle t, up to eight values
  int          line_count = 0;
  byte         line_kind [MAX_LINES];
  int          line_round [MAX_LINES];
  int          line_t [MAX_LINES];
  logic [63:0] line_value [MAX_LINES][8];
  logic [31:0] line_rate_fc [MAX_LINES];
  logic [31:0] line_rate_fk [MAX_LINES];

  int next_line = 0;
  int errors = 0;

  function automatic logic [31:0] sext32(logic [19:0] value);
    return {{12{value[19]}}, value};
  endfunction

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("mismatch at cycle %0d: %s", cycle, text);
    end
  endtask

  task automatic read_vector(string path);
    int fd;
    int code;
    logic [63:0] item;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("cannot open %s", path);
      $finish;
    end
    for (int i = 0; i < 7; i++) begin
      code = $fscanf(fd, "%h", item);
      code_regs[i] = item[13:0];
    end
    code = $fscanf(fd, "%h", item);
    rate_delay = int'(item);
    code = $fscanf(fd, "%h", item);
    rounds = int'(item);
    for (int i = 0; i < 5; i++) begin
      code = $fscanf(fd, "%h", item);
      context_init[i] = item;
    end
    words = new[RUN_CYCLES * rounds];
    for (int j = 0; j < RUN_CYCLES * rounds; j++) begin
      code = $fscanf(fd, "%h", item);
      if (code != 1) begin
        $display("%s: short vector at word %0d", path, j);
        $finish;
      end
      words[j] = item[15:0];
    end
    $fclose(fd);
    if (rate_delay < 1 || rate_delay > 22) begin
      $display("%s: rate delay %0d out of range", path, rate_delay);
      $finish;
    end
  endtask

  task automatic read_expected(string path);
    int fd;
    int code;
    string text;
    byte kind;
    int k;
    int t;
    logic [63:0] v [8];
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("cannot open %s", path);
      $finish;
    end
    while ($fgets(text, fd) > 0) begin
      if (text.len() < 2) begin
        continue;
      end
      kind = text[0];
      if (kind == "D") begin
        code = $sscanf(text, "D %h %h %h %h %h %h %h %h %h %h", k, t, v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7]);
        if (code != 10) begin
          $display("%s: bad line %s", path, text);
          $finish;
        end
      end else if (kind == "S") begin
        code = $sscanf(text, "S %h %h %h %h %h", k, v[0], v[1], v[2], v[3]);
        if (code != 5) begin
          $display("%s: bad line %s", path, text);
          $finish;
        end
        t = 0;
      end else begin
        $display("%s: bad line %s", path, text);
        $finish;
      end
      line_kind[line_count] = kind;
      line_round[line_count] = k;
      line_t[line_count] = t;
      line_value[line_count] = v;
      // rates returned by the bench for a dump
      line_rate_fc[line_count] = v[6][31:0] + sext32(v[3][19:0]);
      line_rate_fk[line_count] = v[7][31:0] + sext32(v[0][19:0]) - sext32(v[4][19:0]);
      line_count++;
    end
    $fclose(fd);
  endtask

  // rate return at run cycle t + d of the dump's round
  always @(negedge clk) begin
    rate_valid <= 1'b0;
    for (int i = 0; i < line_count; i++) begin
      if (line_kind[i] == "D" && cycle == run_start[line_round[i]] + line_t[i] + rate_delay) begin
        rate_valid <= 1'b1;
        rate_fc <= line_rate_fc[i];
        rate_fk <= line_rate_fk[i];
      end
    end
  end

  // dumps
  always @(negedge clk) begin
    if (rst_n && dump_valid) begin
      if (next_line >= line_count || line_kind[next_line] != "D") begin
        fail("unexpected dump");
      end else begin
        int k;
        int latency;
        k = line_round[next_line];
        latency = cycle - run_start[k] - line_t[next_line];
        if (latency < 1 || latency > 3) begin
          fail($sformatf("dump of round %0d t %0d after %0d cycles", k, line_t[next_line], latency));
        end
        if (dump_chan != CHANNEL) begin
          fail($sformatf("dump channel %0d", dump_chan));
        end
        if (dump_boc != context_init[2][47]) begin
          fail($sformatf("dump boc %0d", dump_boc));
        end
        for (int s = 0; s < 6; s++) begin
          if (dump_sum[s] != line_value[next_line][s][19:0]) begin
            fail($sformatf("round %0d t %0d sum %0d is %05h, expected %05h", k, line_t[next_line], s, dump_sum[s], line_value[next_line][s][19:0]));
          end
        end
        if (dump_fc != line_value[next_line][6][31:0] || dump_fk != line_value[next_line][7][31:0]) begin
          fail($sformatf("round %0d t %0d rates %08h %08h, expected %08h %08h", k, line_t[next_line], dump_fc, dump_fk, line_value[next_line][6][31:0], line_value[next_line][7][31:0]));
        end
        next_line++;
      end
    end
  end

  // coverage of the generator reloads and the epoch split
  int cover_wrap [3];
  int cover_reload [3];
  int cover_split [5];
  int cover_rate_load = 0;

  always @(negedge clk) begin
    if (u_lane.run) begin
      if (u_lane.advance != 2'd0 && u_lane.u_code_gen.wrap_1) cover_wrap[u_lane.advance]++;
      if (u_lane.advance == 2'd2 && u_lane.u_code_gen.wrap_2) cover_wrap[0]++;
      if (u_lane.advance != 2'd0 && u_lane.u_code_gen.reload_1) cover_reload[u_lane.advance]++;
      if (u_lane.advance == 2'd2 && u_lane.u_code_gen.reload_2) cover_reload[0]++;
      if (u_lane.closing) cover_split[$countones(u_lane.in_epoch)]++;
      if (u_lane.rate_due && u_lane.rate_held) cover_rate_load++;
    end
  end

  final begin
    $display("cover: wrap one %0d, two first %0d, two second %0d; reload one %0d, two first %0d, two second %0d; split 1..4 %0d %0d %0d %0d; rate loads %0d",
             cover_wrap[1], cover_wrap[2], cover_wrap[0], cover_reload[1], cover_reload[2], cover_reload[0],
             cover_split[1], cover_split[2], cover_split[3], cover_split[4], cover_rate_load);
  end

  // stimulus
  logic [63:0] context_now [5];
  string case_path;

  initial begin
    if (!$value$plusargs("case=%s", case_path)) begin
      $display("usage: +case=PATH (without .vec or .exp)");
      $finish;
    end
    read_vector({case_path, ".vec"});
    read_expected({case_path, ".exp"});

    run_start = new[rounds];
    for (int k = 0; k < rounds; k++) begin
      run_start[k] = 40 + k * (RUN_CYCLES + SWAP_CYCLES);
    end
    context_now = context_init;

    @(negedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    while (cycle < run_start[0] - SWAP_CYCLES + 12) begin
      @(negedge clk);
    end

    for (int k = 0; k < rounds; k++) begin
      // load in swap cycles 13 to 17
      lane_active = 1'b1;
      @(negedge clk);
      for (int w = 0; w < 5; w++) begin
        ctx_load = 1'b1;
        ctx_word = 3'(w);
        ctx_wdata = context_now[w];
        @(negedge clk);
      end
      ctx_load = 1'b0;
      ctx_wdata = '0;
      while (cycle < run_start[k] - 1) begin
        @(negedge clk);
      end

      // run
      for (int j = 0; j < RUN_CYCLES; j++) begin
        run_next = 1'b1;
        word_next = words[k * RUN_CYCLES + j];
        @(negedge clk);
      end
      run_next = 1'b0;
      word_next = '0;

      // odd rounds stop the lane clock from cycle T + 3, as early as allowed
      if (k % 2 == 1) begin
        @(negedge clk);
        @(negedge clk);
        @(negedge clk);
        lane_active = 1'b0;
      end

      // read the state words in cycles T + 4 to T + 7
      while (cycle < run_start[k] + RUN_CYCLES - 1 + 4) begin
        @(negedge clk);
      end
      if (next_line >= line_count || line_kind[next_line] != "S" || line_round[next_line] != k) begin
        fail($sformatf("state of round %0d not expected here", k));
      end
      for (int w = 1; w < 5; w++) begin
        ctx_word = 3'(w);
        #1;
        context_now[w] = ctx_rdata;
        if (next_line < line_count && line_kind[next_line] == "S" && ctx_rdata != line_value[next_line][w - 1]) begin
          fail($sformatf("round %0d W%0d is %016h, expected %016h", k, w, ctx_rdata, line_value[next_line][w - 1]));
        end
        @(negedge clk);
      end
      ctx_word = '0;
      next_line++;

      // latest rates returned up to this round
      for (int i = 0; i < line_count; i++) begin
        if (line_kind[i] == "D" && line_round[i] <= k) begin
          context_now[0] = {line_rate_fk[i], line_rate_fc[i]};
        end
      end

      // lane clock stopped for four cycles at least
      lane_active = 1'b0;
      repeat (4) @(negedge clk);
    end

    repeat (30) @(negedge clk);
    if (next_line != line_count) begin
      fail($sformatf("%0d expected lines not seen", line_count - next_line));
    end
    if (errors == 0) begin
      $display("BENCH PASS %s: %0d rounds, %0d lines", case_path, rounds, line_count);
    end else begin
      $display("BENCH FAIL %s: %0d errors", case_path, errors);
    end
    $finish;
  end

endmodule
