module chan_seq #(
  parameter int LANES = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_se,
  input  logic                     bist_mode,

  input  logic [2:0]               block_gray,
  output logic                     buf_re,
  output logic [7:0]               buf_addr,
  input  logic [15:0]              buf_dout,

  input  logic [8*LANES-1:0]       enable,
  output logic [8*LANES-1:0]       en_eff,
  output logic [15:0]              block_cycles,
  output logic [31:0]              block_count,
  output logic                     overrun,
  output logic                     block_done,

  output logic                     run_next,
  output logic [15:0]              word_next,
  output logic [LANES-1:0]         lane_active,
  output logic [LANES-1:0]         ctx_load,
  output logic [LANES-1:0][2:0]    ctx_word,
  output logic [63:0]              ctx_wdata,
  output logic [4:0]               ctx_chan,
  input  logic [LANES-1:0][63:0]   ctx_rdata,

  input  logic                     rate_req,
  input  logic [4:0]               rate_chan,
  input  logic [LANES-1:0][31:0]   rate_fc,
  input  logic [LANES-1:0][31:0]   rate_fk,

  output logic [1:0]               mem_en,
  output logic [1:0]               mem_we,
  output logic [1:0][5:0]          mem_addr,
  output logic [1:0][63:0]         mem_din,
  output logic [1:0][63:0]         mem_bm,
  input  logic [1:0][63:0]         mem_dout,

  input  logic                     hb_req,
  input  logic                     hb_we,
  input  logic [8:0]               hb_addr,
  input  logic [31:0]              hb_wdata,
  output logic                     hb_rvalid,
  output logic [31:0]              hb_rdata,
  output logic                     hb_ack
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    SWAP,
    RUN,
    FINAL,
    DONE
  } phase_t;

  typedef struct packed {
    logic       load;
    logic [1:0] load_lane;
    logic [2:0] load_word;
    logic       store;
    logic [1:0] store_lane;
    logic [2:0] store_word;
  } slot_t;

  function automatic logic [6:0] word_index(input logic [4:0] chan, input logic [2:0] word);
    word_index = {chan, 2'b00} + {2'b00, chan} + {4'b0000, word};
  endfunction

  phase_t      phase;
  logic [6:0]  step;
  logic [2:0]  round;
  logic [2:0]  rd_block;
  logic        primed;
  logic [10:0] cycle_count;
  logic [31:0] blocks;
  logic        behind_q;

  logic [2:0]  wr_block;
  logic [2:0]  backlog;
  logic        behind;

  // block availability
  assign wr_block[2] = block_gray[2];
  assign wr_block[1] = block_gray[2] ^ block_gray[1];
  assign wr_block[0] = block_gray[2] ^ block_gray[1] ^ block_gray[0];
  assign backlog = wr_block - rd_block;
  assign behind = primed && !bist_mode && (backlog[2] || backlog[1]);

  // block schedule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      step <= '0;
      round <= '0;
      rd_block <= '0;
      primed <= 1'b0;
      cycle_count <= '0;
      block_cycles <= '0;
      block_done <= 1'b0;
      behind_q <= 1'b0;
      overrun <= 1'b0;
    end else begin
      block_done <= 1'b0;
      behind_q <= behind;
      overrun <= behind && !behind_q;
      cycle_count <= cycle_count + 11'd1;
      step <= step + 7'd1;
      case (phase)
        IDLE: begin
          // the synchronizer is out of reset already, so r starts at the count
          // and follows it while the memories are under test
          if (!primed || bist_mode) begin
            rd_block <= wr_block;
            primed <= 1'b1;
          end else if (backlog != 3'd0) begin
            phase <= START;
            cycle_count <= 11'd1;
            if (behind) begin
              rd_block <= wr_block - 3'd1;
            end
          end
        end
        START: begin
          phase <= SWAP;
          step <= '0;
          round <= '0;
        end
        SWAP: begin
          if (step == 7'd23) begin
            phase <= RUN;
            step <= '0;
          end
        end
        RUN: begin
          if (step == 7'd127) begin
            step <= '0;
            if (round == 3'd7) begin
              phase <= FINAL;
            end else begin
              phase <= SWAP;
              round <= round + 3'd1;
            end
          end
        end
        FINAL: begin
          if (step == 7'd15) begin
            phase <= DONE;
          end
        end
        default: begin
          phase <= IDLE;
          round <= '0;
          rd_block <= rd_block + 3'd1;
          block_done <= 1'b1;
          if ({5'd0, cycle_count} > block_cycles) begin
            block_cycles <= {5'd0, cycle_count};
          end
        end
      endcase
    end
  end

  // The block counter and its copy move only in the two cycles after a block ends, and the
  // channel enables only at a block start, so their registers are clocked then alone.
  logic count_clk;
  logic count_copy;
  logic enable_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_copy <= 1'b0;
    end else begin
      count_copy <= block_done;
    end
  end

  clock_gate u_gate_count (
    .clk     (clk),
    .en      (block_done || count_copy),
    .test_en (test_se),
    .gclk    (count_clk)
  );

  // counted a cycle after the block ends, from a register, and read by
  // the register file through a copy, so that the counter and its carry
  // stay here and only the copy crosses the chip
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks <= '0;
      block_count <= '0;
    end else begin
      if (block_done) begin
        blocks <= blocks + 32'd1;
      end
      block_count <= blocks;
    end
  end

  clock_gate u_gate_enable (
    .clk     (clk),
    .en      (phase == START),
    .test_en (test_se),
    .gclk    (enable_clk)
  );

  always_ff @(posedge enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      en_eff <= '0;
    end else begin
      en_eff <= enable;
    end
  end

  // lane clock enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_active <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (phase == START) begin
          lane_active[l] <= enable[8*l];
        end else if (phase == SWAP && step == 7'd22) begin
          // off before the last swap cycle when the round is idle, so that
          // the lane never takes the run strobe and then stops with it
          lane_active[l] <= en_eff[8*l + int'(round)];
        end else if (phase == RUN && step == 7'd127) begin
          // a lane stays on through the swap that stores its channel
          if (round == 3'd7) begin
            lane_active[l] <= en_eff[8*l + 7];
          end else begin
            lane_active[l] <= en_eff[8*l + int'(round)] || en_eff[8*l + int'(round) + 1];
          end
        end else if (phase == FINAL && step == 7'd15) begin
          lane_active[l] <= 1'b0;
        end
      end
    end
  end

  // block read, three cycles ahead of each run cycle
  logic       fetch;
  logic [6:0] fetch_word;
  logic [1:0] run_pipe;

  assign fetch = (phase == SWAP && step >= 7'd20) || (phase == RUN && step <= 7'd123);
  assign fetch_word = (phase == SWAP) ? {5'd0, step[1:0]} : step + 7'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_re <= 1'b0;
      buf_addr <= '0;
      run_pipe <= '0;
    end else begin
      buf_re <= fetch;
      if (fetch) begin
        buf_addr <= {rd_block[0], fetch_word};
      end
      run_pipe <= {run_pipe[0], buf_re};
    end
  end

  assign run_next = run_pipe[1];
  assign word_next = buf_dout;

  // swap tables, indexed by the cycle in which the access reaches its macro
  logic [4:0] row;
  logic       row_swap;
  logic       row_final;
  logic       store_allowed;
  logic [2:0] load_round;
  logic [2:0] store_round;
  slot_t      swap_slot;
  slot_t      final_slot;
  slot_t      slot;

  always_comb begin
    row = step[4:0] + 5'd2;
    row_swap = 1'b0;
    row_final = 1'b0;
    store_allowed = 1'b0;
    load_round = round;
    store_round = round - 3'd1;
    case (phase)
      START: begin
        row = 5'd1;
        row_swap = 1'b1;
        load_round = 3'd0;
      end
      SWAP: begin
        row_swap = 1'b1;
        store_allowed = (round != 3'd0);
      end
      RUN: begin
        // the first row of the next swap is decoded in the last run cycle
        row = 5'd1;
        row_swap = (step == 7'd127) && (round != 3'd7);
        load_round = round + 3'd1;
      end
      FINAL: begin
        row_final = 1'b1;
        store_allowed = 1'b1;
        store_round = round;
      end
      default: begin
      end
    endcase
  end

  // Row n is the cycle in which the access reaches its macro. A store samples
  // the lane in cycle n - 1 and a load writes the lane in cycle n + 2, never
  // before the store of the same word. The macro that holds W0 of the stored
  // round is used two cycles in a row at most, which keeps the four-cycle
  // bound of the rate writes that go to it. Fields: load, lane, word, store,
  // lane, word.
  always_comb begin
    case (row)
      5'd1:    swap_slot = '{1'b1, 2'd1, 3'd0, 1'b0, 2'd0, 3'd0};
      5'd2:    swap_slot = '{1'b1, 2'd0, 3'd1, 1'b0, 2'd0, 3'd0};
      5'd3:    swap_slot = '{1'b1, 2'd1, 3'd1, 1'b0, 2'd0, 3'd0};
      5'd4:    swap_slot = '{1'b0, 2'd0, 3'd0, 1'b1, 2'd0, 3'd1};
      5'd5:    swap_slot = '{1'b0, 2'd0, 3'd0, 1'b1, 2'd1, 3'd1};
      5'd6:    swap_slot = '{1'b0, 2'd0, 3'd0, 1'b1, 2'd0, 3'd2};
      5'd7:    swap_slot = '{1'b1, 2'd0, 3'd3, 1'b1, 2'd0, 3'd3};
      5'd8:    swap_slot = '{1'b0, 2'd0, 3'd0, 1'b1, 2'd1, 3'd3};
      5'd9:    swap_slot = '{1'b1, 2'd0, 3'd0, 1'b0, 2'd0, 3'd0};
      5'd10:   swap_slot = '{1'b1, 2'd1, 3'd3, 1'b0, 2'd0, 3'd0};
      5'd11:   swap_slot = '{1'b1, 2'd0, 3'd2, 1'b1, 2'd0, 3'd4};
      5'd12:   swap_slot = '{1'b0, 2'd0, 3'd0, 1'b1, 2'd2, 3'd1};
      5'd13:   swap_slot = '{1'b1, 2'd0, 3'd4, 1'b0, 2'd0, 3'd0};
      5'd14:   swap_slot = '{1'b1, 2'd2, 3'd1, 1'b0, 2'd0, 3'd0};
      5'd15:   swap_slot = '{1'b1, 2'd2, 3'd3, 1'b1, 2'd2, 3'd3};
      5'd16:   swap_slot = '{1'b1, 2'd1, 3'd2, 1'b0, 2'd0, 3'd0};
      5'd17:   swap_slot = '{1'b1, 2'd2, 3'd2, 1'b0, 2'd0, 3'd0};
      5'd18:   swap_slot = '{1'b0, 2'd0, 3'd0, 1'b1, 2'd1, 3'd2};
      5'd19:   swap_slot = '{1'b1, 2'd2, 3'd4, 1'b1, 2'd2, 3'd2};
      5'd20:   swap_slot = '{1'b1, 2'd1, 3'd4, 1'b0, 2'd0, 3'd0};
      5'd21:   swap_slot = '{1'b1, 2'd2, 3'd0, 1'b0, 2'd0, 3'd0};
      5'd22:   swap_slot = '{1'b0, 2'd0, 3'd0, 1'b1, 2'd2, 3'd4};
      5'd23:   swap_slot = '{1'b0, 2'd0, 3'd0, 1'b1, 2'd1, 3'd4};
      default: swap_slot = '0;
    endcase
  end

  // the final store takes one macro a cycle
  always_comb begin
    case (row)
      5'd4:    final_slot = '{1'b0, 2'd0, 3'd0, 1'b1, 2'd0, 3'd1};
      5'd5:    final_slot = '{1'b0, 2'd0, 3'd0, 1'b1, 2'd0, 3'd2};
      5'd6:    final_slot = '{1'b0, 2'd0, 3'd0, 1'b1, 2'd1, 3'd1};
      5'd7:    final_slot = '{1'b0, 2'd0, 3'd0, 1'b1, 2'd1, 3'd2};
      5'd8:    final_slot = '{1'b0, 2'd0, 3'd0, 1'b1, 2'd2, 3'd1};
      5'd9:    final_slot = '{1'b0, 2'd0, 3'd0, 1'b1, 2'd2, 3'd2};
      5'd10:   final_slot = '{1'b0, 2'd0, 3'd0, 1'b1, 2'd0, 3'd3};
      5'd11:   final_slot = '{1'b0, 2'd0, 3'd0, 1'b1, 2'd0, 3'd4};
      5'd12:   final_slot = '{1'b0, 2'd0, 3'd0, 1'b1, 2'd1, 3'd3};
      5'd13:   final_slot = '{1'b0, 2'd0, 3'd0, 1'b1, 2'd1, 3'd4};
      5'd14:   final_slot = '{1'b0, 2'd0, 3'd0, 1'b1, 2'd2, 3'd3};
      5'd15:   final_slot = '{1'b0, 2'd0, 3'd0, 1'b1, 2'd2, 3'd4};
      default: final_slot = '0;
    endcase
  end

  // decode, two cycles ahead of the macros
  logic [8*LANES-1:0] en_now;
  logic [4:0]         load_chan;
  logic [4:0]         store_chan;
  logic [6:0]         load_index;
  logic [6:0]         store_index;
  logic               load_go;
  logic               store_go;

  assign slot = row_final ? final_slot : (row_swap ? swap_slot : '0);
  assign en_now = (phase == START) ? enable : en_eff;
  assign load_chan = {slot.load_lane, load_round};
  assign store_chan = {slot.store_lane, store_round};
  assign load_index = word_index(load_chan, slot.load_word);
  assign store_index = word_index(store_chan, slot.store_word);
  assign load_go = slot.load && (int'(slot.load_lane) < LANES) && en_now[load_chan];
  assign store_go = slot.store && store_allowed && (int'(slot.store_lane) < LANES) && en_eff[store_chan];

  logic       st_go;
  logic [1:0] st_lane;
  logic       st_macro;
  logic [5:0] st_addr;
  logic       ld_go;
  logic [1:0] ld_lane;
  logic [2:0] ld_word;
  logic       ld_macro;
  logic [5:0] ld_addr;
  logic [4:0] ld_chan;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_go <= 1'b0;
      st_lane <= '0;
      st_macro <= 1'b0;
      st_addr <= '0;
      ld_go <= 1'b0;
      ld_lane <= '0;
      ld_word <= '0;
      ld_macro <= 1'b0;
      ld_addr <= '0;
      ld_chan <= '0;
    end else begin
      st_go <= store_go;
      st_lane <= slot.store_lane;
      st_macro <= store_index[0];
      st_addr <= store_index[6:1];
      ld_go <= load_go;
      ld_lane <= slot.load_lane;
      ld_word <= slot.load_word;
      ld_macro <= load_index[0];
      ld_addr <= load_index[6:1];
      ld_chan <= load_chan;
    end
  end

  // rate write queue
  logic [LANES-1:0]      rq_valid;
  logic [LANES-1:0][4:0] rq_chan;
  logic                  rate_cand;
  logic [4:0]            rate_cand_chan;
  logic [1:0]            rate_cand_lane;
  logic [6:0]            rate_index;
  logic                  rate_issue;
  logic                  rq_pop;
  logic                  rq_push;

  assign rate_cand = rq_valid[0] || rate_req;
  assign rate_cand_chan = rq_valid[0] ? rq_chan[0] : rate_chan;
  assign rate_cand_lane = rate_cand_chan[4:3];
  assign rate_index = word_index(rate_cand_chan, 3'd0);
  assign rq_pop = rate_issue && rq_valid[0];
  assign rq_push = rate_req && !(rate_issue && !rq_valid[0]);

  logic [LANES-1:0]      rq_valid_next;
  logic [LANES-1:0][4:0] rq_chan_next;
  logic                  rq_placed;

  always_comb begin
    rq_valid_next = rq_valid;
    rq_chan_next = rq_chan;
    if (rq_pop) begin
      for (int i = 0; i < LANES - 1; i++) begin
        rq_valid_next[i] = rq_valid[i + 1];
        rq_chan_next[i] = rq_chan[i + 1];
      end
      rq_valid_next[LANES-1] = 1'b0;
    end
    rq_placed = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      if (rq_push && !rq_placed && !rq_valid_next[i]) begin
        rq_valid_next[i] = 1'b1;
        rq_chan_next[i] = rate_chan;
        rq_placed = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rq_valid <= '0;
      rq_chan <= '0;
    end else begin
      rq_valid <= rq_valid_next;
      rq_chan <= rq_chan_next;
    end
  end

  // host request, held until acknowledged
  logic       host_pend;
  logic [6:0] host_index;
  logic       host_macro;
  logic       host_issue;

  assign host_index = word_index(hb_addr[8:4], hb_addr[3:1]);
  assign host_macro = host_index[0];

  // access slots: swap, then rate writes, then the host
  logic [1:0] swap_use;
  logic [1:0] rate_use;
  logic [1:0] host_use;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      swap_use[m] = (st_go && st_macro == m[0]) || (ld_go && ld_macro == m[0]);
    end
    rate_issue = rate_cand && !swap_use[rate_index[0]];
    rate_use = '0;
    rate_use[rate_index[0]] = rate_issue;
    host_issue = host_pend && !swap_use[host_macro] && !rate_use[host_macro];
    host_use = '0;
    host_use[host_macro] = host_issue;
  end

  logic [1:0][1:0] mem_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        mem_en[m] <= swap_use[m] || rate_use[m] || host_use[m];
      end
    end
  end

  // address and data follow the winner, and are clocked only for an access
  for (genvar m = 0; m < 2; m++) begin : g_port
    logic port_clk;

    clock_gate u_gate_port (
      .clk     (clk),
      .en      (swap_use[m] || rate_use[m] || host_use[m]),
      .test_en (test_se),
      .gclk    (port_clk)
    );

    always_ff @(posedge port_clk or negedge rst_n) begin
      if (!rst_n) begin
        mem_we[m] <= 1'b0;
        mem_addr[m] <= '0;
        mem_din[m] <= '0;
        mem_half[m] <= '0;
      end else if (st_go && st_macro == 1'(m)) begin
        mem_we[m] <= 1'b1;
        mem_addr[m] <= st_addr;
        mem_din[m] <= ctx_rdata[st_lane];
        mem_half[m] <= 2'b11;
      end else if (ld_go && ld_macro == 1'(m)) begin
        mem_we[m] <= 1'b0;
        mem_addr[m] <= ld_addr;
        mem_din[m] <= ctx_rdata[st_lane];
        mem_half[m] <= 2'b11;
      end else if (rate_use[m]) begin
        mem_we[m] <= 1'b1;
        mem_addr[m] <= rate_index[6:1];
        mem_din[m] <= {rate_fk[rate_cand_lane], rate_fc[rate_cand_lane]};
        mem_half[m] <= 2'b11;
      end else begin
        mem_we[m] <= hb_we;
        mem_addr[m] <= host_index[6:1];
        mem_din[m] <= {hb_wdata, hb_wdata};
        mem_half[m] <= hb_addr[0] ? 2'b10 : 2'b01;
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_mask
    assign mem_bm[m] = {{32{mem_half[m][1]}}, {32{mem_half[m][0]}}};
  end

  // read returns, two cycles after the access and three after the grant
  logic [1:0] ld_pipe_go;
  logic [1:0][1:0] ld_pipe_lane;
  logic [1:0][2:0] ld_pipe_word;
  logic [1:0] ld_pipe_macro;
  logic [1:0][4:0] ld_pipe_chan;
  logic [2:0] hr_valid;
  logic [2:0] hr_read;
  logic [2:0] hr_macro;
  logic [2:0] hr_half;
  logic       ctx_sel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_pipe_go <= '0;
      ld_pipe_lane <= '0;
      ld_pipe_word <= '0;
      ld_pipe_macro <= '0;
      ld_pipe_chan <= '0;
      hr_valid <= '0;
      hr_read <= '0;
      hr_macro <= '0;
      hr_half <= '0;
      host_pend <= 1'b0;
    end else begin
      ld_pipe_go <= {ld_pipe_go[0], ld_go};
      ld_pipe_lane <= {ld_pipe_lane[0], ld_lane};
      ld_pipe_word <= {ld_pipe_word[0], ld_word};
      ld_pipe_macro <= {ld_pipe_macro[0], ld_macro};
      ld_pipe_chan <= {ld_pipe_chan[0], ld_chan};
      hr_valid <= {hr_valid[1:0], host_issue};
      hr_read <= {hr_read[1:0], !hb_we};
      hr_macro <= {hr_macro[1:0], host_macro};
      hr_half <= {hr_half[1:0], hb_addr[0]};
      if (hb_req) begin
        host_pend <= 1'b1;
      end else if (host_issue) begin
        host_pend <= 1'b0;
      end
    end
  end

  assign hb_rvalid = hr_valid[2] && hr_read[2];
  assign hb_ack = hr_valid[2];
  assign hb_rdata = hr_half[2] ? mem_dout[hr_macro[2]][63:32] : mem_dout[hr_macro[2]][31:0];

  // lane context port: store word selection and load writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_load <= '0;
      ctx_word <= '0;
      ctx_chan <= '0;
      ctx_sel <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        ctx_load[l] <= ld_pipe_go[1] && ld_pipe_lane[1] == l[1:0];
        if (store_go && slot.store_lane == l[1:0]) begin
          ctx_word[l] <= slot.store_word;
        end else if (ld_pipe_go[1] && ld_pipe_lane[1] == l[1:0]) begin
          ctx_word[l] <= ld_pipe_word[1];
        end
      end
      ctx_chan <= ld_pipe_chan[1];
      ctx_sel <= ld_pipe_macro[1];
    end
  end

  assign ctx_wdata = mem_dout[ctx_sel];

  // timing promises of the rate path
  logic [LANES-1:0][2:0] rate_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_wait <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (rate_issue && rate_cand_lane == l[1:0]) begin
          rate_wait[l] <= '0;
        end else if (rate_req && rate_chan[4:3] == l[1:0]) begin
          rate_wait[l] <= 3'd1;
        end else if (rate_wait[l] != 3'd0) begin
          rate_wait[l] <= rate_wait[l] + 3'd1;
        end
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_rate_check
    a_rate_in_time: assert property (@(posedge clk) disable iff (!rst_n) rate_wait[l] <= 3'd3);
  end

  a_rate_spacing: assert property (@(posedge clk) disable iff (!rst_n) !(rate_req && $past(rate_req)));
  a_rate_queue: assert property (@(posedge clk) disable iff (!rst_n) !(rq_push && rq_valid[LANES-1] && !rq_pop));
  a_swap_slots: assert property (@(posedge clk) disable iff (!rst_n) !(st_go && ld_go && st_macro == ld_macro));

endmodule
