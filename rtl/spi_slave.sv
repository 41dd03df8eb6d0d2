module spi_slave (
  input  logic        spi_sclk,
  input  logic        spi_rst_n,
  input  logic        frame_rst_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        spi_cs_n,
  output logic        frame_armed,

  output logic        req_toggle,
  output logic        req_read,
  output logic        req_commit,
  output logic [14:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata
);

  typedef enum logic [1:0] {
    HEADER,
    DUMMY,
    DATA
  } phase_t;

  phase_t      phase;
  logic [4:0]  bit_index;
  logic [30:0] rx_shift;
  logic [31:0] rx_word;
  logic        frame_read;
  logic [14:0] frame_addr;
  logic [31:0] tx_shift;
  logic        header_end;
  logic        dummy_end;
  logic        word_start;
  logic        word_end;
  logic        cs_high;
  logic        ack_sync;
  logic        ack_seen;

  // frame arming after a chip reset
  // The synchronizer is kept out of the chip reset, so that an idle bus arms
  // the frame logic at the first core_clk edge after release, well before the
  // first spi_sclk edge of a frame that starts at release.
  sync_2ff u_cs_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (spi_cs_n),
    .q     (cs_high)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_armed <= 1'b0;
    end else if (cs_high) begin
      frame_armed <= 1'b1;
    end
  end

  // frame decode
  assign rx_word = {rx_shift, spi_mosi};
  assign header_end = (phase == HEADER) && (bit_index == 5'd15);
  assign dummy_end = (phase == DUMMY) && (bit_index == 5'd7);
  assign word_start = (phase == DATA) && (bit_index == 5'd0);
  assign word_end = (phase == DATA) && (bit_index == 5'd31);

  sync_2ff u_ack_sync (
    .clk   (spi_sclk),
    .rst_n (spi_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  assign ack_seen = (ack_sync == req_toggle);

  // frame logic, cleared while spi_cs_n is high
  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      phase <= HEADER;
      bit_index <= '0;
      rx_shift <= '0;
      frame_read <= 1'b0;
      frame_addr <= '0;
    end else begin
      rx_shift <= rx_word[30:0];
      bit_index <= bit_index + 5'd1;

      if (header_end) begin
        phase <= rx_word[15] ? DUMMY : DATA;
        bit_index <= '0;
        frame_read <= rx_word[15];
        frame_addr <= rx_word[14:0] + {14'd0, rx_word[15]};
      end

      if (dummy_end) begin
        phase <= DATA;
        bit_index <= '0;
      end

      if (frame_read ? word_start : word_end) begin
        frame_addr <= frame_addr + 15'd1;
      end
    end
  end

  // read data, loaded at each word boundary
  // A word that has not been acknowledged in time is sent as zeros rather
  // than as the previous request's data.
  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      tx_shift <= '0;
    end else if (dummy_end || (frame_read && word_end)) begin
      tx_shift <= ack_seen ? ack_rdata : '0;
    end else begin
      tx_shift <= {tx_shift[30:0], 1'b0};
    end
  end

  always_ff @(negedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= tx_shift[31];
    end
  end

  // requests to core_clk, kept through the end of the frame
  // The read request for the next word goes out with the first bit of the
  // current one, so that the word is fetched while this one shifts out. The
  // same request commits the current word, since the register file holds a
  // fetched word's snapshot and refusal until the host clocks its first bit.
  always_ff @(posedge spi_sclk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      req_toggle <= 1'b0;
      req_read <= 1'b0;
      req_commit <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
    end else if (header_end && rx_word[15]) begin
      req_toggle <= ~req_toggle;
      req_read <= 1'b1;
      req_commit <= 1'b0;
      req_addr <= rx_word[14:0];
    end else if (frame_read && word_start) begin
      req_toggle <= ~req_toggle;
      req_read <= 1'b1;
      req_commit <= 1'b1;
      req_addr <= frame_addr;
    end else if (!frame_read && word_end) begin
      req_toggle <= ~req_toggle;
      req_read <= 1'b0;
      req_commit <= 1'b0;
      req_addr <= frame_addr;
      req_wdata <= rx_word;
    end
  end

endmodule
