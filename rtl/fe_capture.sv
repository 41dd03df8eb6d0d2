module fe_capture (
  input  logic        fe_clk,
  input  logic        fe_rst_n,
  input  logic        cap_rst,
  input  logic [1:0]  fe_i,
  input  logic [1:0]  fe_q,

  output logic        buf_we,
  output logic [7:0]  buf_addr,
  output logic [15:0] buf_din,
  output logic [2:0]  block_gray,

  output logic        word_valid,
  output logic [15:0] word,
  output logic        stopped
);

  logic [3:0] sample;
  logic       cap_rst_sync;
  logic [1:0] slot;
  logic [6:0] word_index;
  logic       stop_request;
  logic       block_end;
  logic       stopping;
  logic [2:0] block_count;
  logic [2:0] block_count_next;

  // pad input registers
  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      sample <= '0;
    end else begin
      sample <= {fe_i, fe_q};
    end
  end

  sync_2ff #(
    .WIDTH (1)
  ) u_cap_rst_sync (
    .clk   (fe_clk),
    .rst_n (fe_rst_n),
    .d     (cap_rst),
    .q     (cap_rst_sync)
  );

  // packer, first sample in the low bits
  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      buf_din <= '0;
    end else begin
      buf_din <= {sample, buf_din[15:4]};
    end
  end

  // block counter
  assign block_count[2] = block_gray[2];
  assign block_count[1] = block_gray[2] ^ block_gray[1];
  assign block_count[0] = block_gray[2] ^ block_gray[1] ^ block_gray[0];
  assign block_count_next = block_count + 3'd1;

  assign buf_addr = {block_count[0], word_index};

  // word and block sequence
  assign block_end = buf_we && word_index == 7'd127;
  assign stopping = block_end && (stop_request || cap_rst_sync);

  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      slot <= '0;
      buf_we <= 1'b0;
      word_index <= '0;
      block_gray <= '0;
      stop_request <= 1'b0;
      // leave reset as a capture restart, so that the reset value of the pad
      // registers is never packed
      stopped <= 1'b1;
    end else begin
      if (stopped || stopping) begin
        slot <= '0;
      end else begin
        slot <= slot + 2'd1;
      end
      buf_we <= !stopped && slot == 2'd3;

      if (buf_we) begin
        word_index <= word_index + 7'd1;
      end
      if (block_end) begin
        block_gray <= block_count_next ^ (block_count_next >> 1);
      end

      // a stop request waits for the block end
      stop_request <= !stopped && !block_end && (stop_request || cap_rst_sync);
      stopped <= stopping || (stopped && cap_rst_sync);
    end
  end

  assign word_valid = buf_we;
  assign word = buf_din;

endmodule
