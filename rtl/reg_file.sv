module reg_file #(
  parameter int LANES = 2
) (
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          bist_mode,
  input  logic                          test_se,

  input  logic                          req_toggle,
  input  logic                          req_read,
  input  logic                          req_commit,
  input  logic [14:0]                   req_addr,
  input  logic [31:0]                   req_wdata,
  output logic                          ack_toggle,
  output logic [31:0]                   ack_rdata,

  output logic [1:0]                    trk_rst,
  output logic [1:0]                    cap_rst,
  output logic                          pps_en,
  output logic [31:0]                   pps_period,
  output logic [31:0]                   pps_width,

  output logic                          status_clear,
  output logic                          irq_en_write,
  output logic [5:0]                    irq_wdata,
  output logic                          refused,
  input  logic [5:0]                    status,
  input  logic [5:0]                    irq_en,
  input  logic [8:0]                    bist_status,

  output logic [1:0][8*LANES-1:0]       enable,
  output logic [1:0][13:0]              code_t1,
  output logic [1:0][13:0]              code_o1,
  output logic [1:0][13:0]              code_seed1,
  output logic [1:0][13:0]              code_t2,
  output logic [1:0][13:0]              code_o2,
  output logic [1:0][13:0]              code_len,
  output logic [1:0][13:0]              code_reload1,
  output logic [1:0][19:0]              gains,
  output logic [1:0][15:0]              agc_window,
  output logic [1:0][15:0]              agc_low,
  output logic [1:0][15:0]              agc_high,
  output logic [1:0]                    settings_write,
  input  logic [1:0][8*LANES-1:0]       en_eff,
  input  logic [1:0][8*LANES-1:0]       lock,
  input  logic [1:0][8*LANES-1:0]       valid,
  input  logic [1:0][15:0]              block_cycles,
  input  logic [1:0][31:0]              block_count,
  input  logic [1:0][2:0]               agc_gain,

  output logic [1:0]                    hb_req,
  output logic                          hb_we,
  output logic                          hb_filter,
  output logic                          hb_snap,
  output logic [9:0]                    hb_addr,
  output logic [31:0]                   hb_wdata,
  input  logic [1:0]                    hb_rvalid,
  input  logic [1:0][31:0]              hb_rdata,
  input  logic [1:0]                    hb_ack
);

  localparam int CHANNELS = 8 * LANES;
  localparam logic [31:0] CHIP_ID = 32'h4942_4331;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    EXECUTE,
    WAIT_BAND
  } state_t;

  typedef enum logic [2:0] {
    UNMAPPED,
    GLOBAL,
    BAND_REG,
    MEMORY,
    SNAPSHOT,
    REFUSE
  } target_t;

  state_t       state;
  logic         req_sync;
  logic         cmd_read;
  logic         cmd_commit;
  logic [14:0]  cmd_addr;
  logic [31:0]  cmd_wdata;

  target_t      target;
  logic         band;

  logic         addr_global;
  logic         addr_band_reg;
  logic         addr_context;
  logic         addr_filter;
  logic         addr_band;
  logic [5:0]   addr_chan;
  logic         chan_mapped;
  logic         chan_live;
  logic         mem_refused;
  logic [9:0]   mem_addr;

  logic [31:0]  global_word;
  logic [31:0]  band_word;
  logic [31:0]  snap_word;
  logic [31:0]  read_word;
  logic [4:0][31:0] snap;
  logic [4:0][31:0] held_snap;
  logic         held_snap_valid;
  logic         held_refusal;
  logic [2:0]   snap_count;
  logic         first_word;
  logic         write_global;
  logic         write_band;

  // request from spi_sclk
  sync_2ff u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  // address decode
  assign addr_global = (cmd_addr[14:3] == 12'd0) && (cmd_addr[2:0] != 3'd7);
  assign addr_band_reg = (cmd_addr[14:10] == 5'd0) && (cmd_addr[9] != cmd_addr[8]) &&
                         (cmd_addr[7:5] == 3'd0) && (cmd_addr[4:0] < 5'h12);
  assign addr_context = (cmd_addr[14:11] == 4'b0010) && (cmd_addr[3:0] < 4'd10);
  assign addr_filter = (cmd_addr[14:9] == 6'b010000);

  always_comb begin
    if (addr_context) begin
      addr_band = cmd_addr[10];
      addr_chan = cmd_addr[9:4];
      mem_addr = {1'b0, cmd_addr[8:0]};
    end else begin
      addr_band = cmd_addr[8];
      addr_chan = {1'b0, cmd_addr[7:3]};
      mem_addr = {2'b00, cmd_addr[7:0]};
    end
  end

  assign chan_mapped = (addr_chan < 6'(CHANNELS));
  assign chan_live = enable[addr_band][addr_chan[4:0]] | en_eff[addr_band][addr_chan[4:0]];
  assign mem_refused = bist_mode || trk_rst[addr_band] || (!cmd_read && chan_live);

  // band request, held by the command registers until hb_ack
  assign hb_we = !cmd_read;
  assign hb_filter = addr_filter;
  assign hb_snap = addr_filter && cmd_read && (cmd_addr[2:0] == 3'd2);
  assign hb_addr = mem_addr;
  assign hb_wdata = cmd_wdata;

  // read multiplexers
  always_comb begin
    global_word = '0;
    case (cmd_addr[2:0])
      3'd0: global_word = CHIP_ID;
      3'd1: global_word = {27'd0, pps_en, cap_rst, trk_rst};
      3'd2: global_word = {26'd0, status};
      3'd3: global_word = {26'd0, irq_en};
      3'd4: global_word = pps_period;
      3'd5: global_word = pps_width;
      3'd6: global_word = {23'd0, bist_status};
      default: global_word = '0;
    endcase
  end

  always_comb begin
    band_word = '0;
    case (cmd_addr[4:0])
      5'h00: band_word = 32'(enable[band]);
      5'h01: band_word = 32'(en_eff[band]);
      5'h02: band_word = 32'(lock[band]);
      5'h03: band_word = 32'(valid[band]);
      5'h04: band_word = {16'd0, block_cycles[band]};
      5'h05: band_word = block_count[band];
      5'h06: band_word = {18'd0, code_t1[band]};
      5'h07: band_word = {18'd0, code_o1[band]};
      5'h08: band_word = {18'd0, code_seed1[band]};
      5'h09: band_word = {18'd0, code_t2[band]};
      5'h0A: band_word = {18'd0, code_o2[band]};
      5'h0B: band_word = {18'd0, code_len[band]};
      5'h0C: band_word = {18'd0, code_reload1[band]};
      5'h0D: band_word = {12'd0, gains[band]};
      5'h0E: band_word = {16'd0, agc_window[band]};
      5'h0F: band_word = {16'd0, agc_low[band]};
      5'h10: band_word = {16'd0, agc_high[band]};
      5'h11: band_word = {29'd0, agc_gain[band]};
      default: band_word = '0;
    endcase
  end

  always_comb begin
    case (target)
      GLOBAL: read_word = global_word;
      BAND_REG: read_word = band_word;
      SNAPSHOT: read_word = snap_word;
      default: read_word = '0;
    endcase
  end

  always_comb begin
    snap_word = '0;
    case (cmd_addr[2:0])
      3'd3: snap_word = snap[0];
      3'd4: snap_word = snap[1];
      3'd5: snap_word = snap[2];
      3'd6: snap_word = snap[3];
      3'd7: snap_word = snap[4];
      default: snap_word = '0;
    endcase
  end

  // request sequence
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      cmd_read <= 1'b0;
      cmd_commit <= 1'b0;
      cmd_addr <= '0;
      cmd_wdata <= '0;
      target <= UNMAPPED;
      band <= 1'b0;
      hb_req <= '0;
      first_word <= 1'b0;
      snap_count <= '0;
      held_snap_valid <= 1'b0;
      held_refusal <= 1'b0;
      ack_toggle <= 1'b0;
      ack_rdata <= '0;
    end else begin
      hb_req <= '0;

      case (state)
        IDLE: begin
          if (req_sync != ack_toggle) begin
            cmd_read <= req_read;
            cmd_commit <= req_commit;
            cmd_addr <= req_addr;
            cmd_wdata <= req_wdata;
            state <= DECODE;
          end
        end

        DECODE: begin
          band <= cmd_addr[9];
          state <= EXECUTE;

          if (addr_global) begin
            target <= GLOBAL;
          end else if (addr_band_reg) begin
            target <= BAND_REG;
          end else if ((addr_context || addr_filter) && chan_mapped) begin
            band <= addr_band;
            if (mem_refused) begin
              target <= REFUSE;
            end else if (addr_filter && cmd_read && (cmd_addr[2:0] > 3'd2)) begin
              target <= SNAPSHOT;
            end else begin
              target <= MEMORY;
            end
          end else begin
            target <= UNMAPPED;
          end
        end

        EXECUTE: begin
          // A read is fetched ahead of the host, so its snapshot and refusal are
          // held until the next request of its frame commits it.
          if (cmd_read) begin
            held_snap_valid <= hb_snap && (target == MEMORY);
            held_refusal <= (target == REFUSE);
          end

          if (target == MEMORY) begin
            hb_req[band] <= 1'b1;
            first_word <= 1'b1;
            snap_count <= '0;
            state <= WAIT_BAND;
          end else begin
            if (cmd_read) begin
              ack_rdata <= read_word;
            end
            ack_toggle <= ~ack_toggle;
            state <= IDLE;
          end
        end

        WAIT_BAND: begin
          if (hb_rvalid[band]) begin
            first_word <= 1'b0;
            if (first_word) begin
              ack_rdata <= hb_rdata[band];
            end else begin
              snap_count <= snap_count + 3'd1;
            end
          end

          if (hb_ack[band]) begin
            ack_toggle <= ~ack_toggle;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // snapshot registers
  // The snapshot words change only in a read burst and at a commit, so each group has a gate of
  // its own. The committed snapshot is taken in DECODE once the host clocks in the word fetched
  // before this request.
  logic snap_commit;
  logic held_load;
  logic snap_clk;
  logic held_clk;

  assign snap_commit = (state == DECODE) && cmd_commit && held_snap_valid;
  assign held_load = (state == WAIT_BAND) && !first_word;

  clock_gate u_gate_snap (
    .clk     (core_clk),
    .en      (snap_commit || !core_rst_n),
    .test_en (test_se),
    .gclk    (snap_clk)
  );

  clock_gate u_gate_held (
    .clk     (core_clk),
    .en      (held_load || !core_rst_n),
    .test_en (test_se),
    .gclk    (held_clk)
  );

  always_ff @(posedge snap_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      snap <= '0;
    end else begin
      snap <= held_snap;
    end
  end

  always_ff @(posedge held_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held_snap <= '0;
    end else if (hb_rvalid[band]) begin
      held_snap[snap_count] <= hb_rdata[band];
    end
  end

  // register writes
  assign write_global = (state == EXECUTE) && (target == GLOBAL) && !cmd_read;
  assign write_band = (state == EXECUTE) && (target == BAND_REG) && !cmd_read;

  assign status_clear = write_global && (cmd_addr[2:0] == 3'd2);
  assign irq_en_write = write_global && (cmd_addr[2:0] == 3'd3);
  assign irq_wdata = cmd_wdata[5:0];
  assign refused = ((state == EXECUTE) && (target == REFUSE) && !cmd_read) ||
                   ((state == DECODE) && cmd_commit && held_refusal);

  // The settings hold between host writes, so their registers are clocked only by a write. The
  // gates are open in reset too, so that a simulation that starts in reset, with no reset edge,
  // still loads the reset values.
  logic global_clk;

  clock_gate u_gate_global (
    .clk     (core_clk),
    .en      (write_global || !core_rst_n),
    .test_en (test_se),
    .gclk    (global_clk)
  );

  always_ff @(posedge global_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      trk_rst <= '0;
      cap_rst <= '0;
      pps_en <= 1'b0;
      pps_period <= 32'h0270_FFFF;
      pps_width <= 32'h0000_1000;
    end else begin
      case (cmd_addr[2:0])
        3'd1: begin
          trk_rst <= cmd_wdata[1:0];
          cap_rst <= cmd_wdata[3:2];
          pps_en <= cmd_wdata[4];
        end
        3'd4: pps_period <= cmd_wdata;
        3'd5: pps_width <= cmd_wdata;
        default: ;
      endcase
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_band
    logic write_this;
    logic band_clk;

    assign write_this = write_band && (band == 1'(b));

    clock_gate u_gate_band (
      .clk     (core_clk),
      .en      (write_this || trk_rst[b] || !core_rst_n),
      .test_en (test_se),
      .gclk    (band_clk)
    );

    // the lanes and the band take their copies of the settings in the cycle after a write
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        settings_write[b] <= 1'b0;
      end else begin
        settings_write[b] <= write_this;
      end
    end

    always_ff @(posedge band_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        enable[b] <= '0;
      end else if (trk_rst[b]) begin
        enable[b] <= '0;
      end else if (write_this && (cmd_addr[4:0] == 5'h00)) begin
        enable[b] <= cmd_wdata[8*LANES-1:0];
      end
    end

    always_ff @(posedge band_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        code_t1[b] <= '0;
        code_o1[b] <= '0;
        code_seed1[b] <= '0;
        code_t2[b] <= '0;
        code_o2[b] <= '0;
        code_len[b] <= 14'h03FF;
        code_reload1[b] <= '0;
        gains[b] <= '0;
        agc_window[b] <= 16'h1000;
        agc_low[b] <= 16'h07D0;
        agc_high[b] <= 16'h0DAC;
      end else if (write_this) begin
        case (cmd_addr[4:0])
          5'h06: code_t1[b] <= cmd_wdata[13:0];
          5'h07: code_o1[b] <= cmd_wdata[13:0];
          5'h08: code_seed1[b] <= cmd_wdata[13:0];
          5'h09: code_t2[b] <= cmd_wdata[13:0];
          5'h0A: code_o2[b] <= cmd_wdata[13:0];
          5'h0B: code_len[b] <= cmd_wdata[13:0];
          5'h0C: code_reload1[b] <= cmd_wdata[13:0];
          5'h0D: gains[b] <= cmd_wdata[19:0];
          5'h0E: agc_window[b] <= cmd_wdata[15:0];
          5'h0F: agc_low[b] <= cmd_wdata[15:0];
          5'h10: agc_high[b] <= cmd_wdata[15:0];
          default: ;
        endcase
      end
    end
  end

endmodule
