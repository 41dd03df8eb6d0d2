  // register map
  localparam bit [14:0] REG_ID = 15'h0000;
  localparam bit [14:0] REG_CTRL = 15'h0001;
  localparam bit [14:0] REG_STATUS = 15'h0002;
  localparam bit [14:0] REG_IRQ_EN = 15'h0003;
  localparam bit [14:0] REG_PPS_PERIOD = 15'h0004;
  localparam bit [14:0] REG_PPS_WIDTH = 15'h0005;
  localparam bit [14:0] REG_BIST_STATUS = 15'h0006;

  localparam int ENABLE = 'h00;
  localparam int EN_EFF = 'h01;
  localparam int LOCK = 'h02;
  localparam int VALID = 'h03;
  localparam int BLOCK_CYCLES = 'h04;
  localparam int BLOCK_COUNT = 'h05;
  localparam int CODE_T1 = 'h06;
  localparam int GAINS = 'h0D;
  localparam int AGC_WINDOW = 'h0E;
  localparam int AGC_LOW = 'h0F;
  localparam int AGC_HIGH = 'h10;
  localparam int AGC_GAIN = 'h11;

  localparam bit [31:0] TRK_RST_L1 = 32'h01;
  localparam bit [31:0] TRK_RST_L5 = 32'h02;
  localparam bit [31:0] CAP_RST_L1 = 32'h04;
  localparam bit [31:0] CAP_RST_L5 = 32'h08;
  localparam bit [31:0] PPS_EN = 32'h10;

  localparam bit [31:0] OVERRUN_L1 = 32'h01;
  localparam bit [31:0] OVERRUN_L5 = 32'h02;
  localparam bit [31:0] REFUSED = 32'h04;
  localparam bit [31:0] BLOCK_L1 = 32'h08;
  localparam bit [31:0] BLOCK_L5 = 32'h10;
  localparam bit [31:0] BIST_DONE = 32'h20;

  localparam bit [31:0] CHIP_ID = 32'h4942_4331;
  localparam int BLOCK_CYCLES_PLAN = 1234;

  function automatic bit [14:0] band_reg(input int band, input int offset);
    return 15'(32'h0100 + 32'h0100 * band + offset);
  endfunction

  function automatic bit [14:0] context_addr(input int band, input int chan, input int word,
                                             input int half);
    return 15'(32'h1000 + 32'h0400 * band + 16 * chan + 2 * word + half);
  endfunction

  function automatic bit [14:0] filter_addr(input int band, input int chan, input int word);
    return 15'(32'h2000 + 32'h0100 * band + 8 * chan + word);
  endfunction

  function automatic bit [31:0] trk_bit(input int band);
    return band == 0 ? TRK_RST_L1 : TRK_RST_L5;
  endfunction

  // frames
  localparam int SPI_MAX_WORDS = 512;
  bit [31:0] spi_data [0:SPI_MAX_WORDS-1];
  longint    spi_rise_edge = 0;
  realtime   spi_cs_rise_time = -1000;
  real       spi_lead_ns = 25.0;
  real       spi_tail_ns = 25.0;
  real       spi_gap_ns = 100.0;
  int        spi_reset_bit = -1;
  real       spi_reset_delay = 0.0;
  real       spi_reset_ns = 100.0;

  // one process runs every frame. Verilator inlines a task at each call,
  // and the frame code at every call site made the build take minutes.
  bit        request_read;
  bit [14:0] request_address;
  int        request_words;
  int        request_cut;
  bit        request_pending = 1'b0;

  task automatic spi_frame(input bit read, input bit [14:0] address, input int words,
                           input int cut_bits = -1);
    if (request_pending)
      fail("bench: two frames at once");
    request_read = read;
    request_address = address;
    request_words = words;
    request_cut = cut_bits;
    request_pending = 1'b1;
    wait (request_pending == 1'b0);
  endtask

  initial begin : spi_host
    forever begin
      wait (request_pending == 1'b1);
      run_frame(request_read, request_address, request_words, request_cut);
      request_pending = 1'b0;
    end
  end

  // mode 0 with mosi set 10 ns before each rising edge. The frame is cut after
  // cut_bits bits if that is not negative. With spi_reset_bit set, the chip
  // reset is pulsed from that rising edge on while the frame goes on.
  task automatic run_frame(input bit read, input bit [14:0] address, input int words,
                           input int cut_bits);
    int total;
    bit [15:0] header;
    bit out_bit;
    bit in_bit;
    int data_bit;
    int reset_bit;
    reset_bit = spi_reset_bit;
    spi_reset_bit = -1;
    total = 16 + (read ? 8 : 0) + 32 * words;
    if (cut_bits >= 0 && cut_bits < total)
      total = cut_bits;
    header = {read, address};
    if ($realtime < spi_cs_rise_time + spi_gap_ns * time_scale)
      #(spi_cs_rise_time + spi_gap_ns * time_scale - $realtime);
    #(random_real(0.0, 3.0));
    spi_mosi = header[15];
    spi_cs_n = 1'b0;
    #(spi_lead_ns * time_scale);
    for (int i = 0; i < total; i++) begin
      spi_sclk = 1'b1;
      in_bit = spi_miso;
      spi_rise_edge = fe_edges;
      if (i == reset_bit)
        fork
          begin
            #(spi_reset_delay);
            chip_reset(spi_reset_ns);
          end
        join_none
      if (read && i >= 24) begin
        data_bit = i - 24;
        spi_data[data_bit / 32][31 - data_bit % 32] = in_bit;
      end else if (in_bit !== 1'b0 && reset_bit < 0) begin
        fail($sformatf("spi_miso is %b at bit %0d of a %s frame", in_bit, i,
                       read ? "read" : "write"));
      end
      #(spi_half);
      spi_sclk = 1'b0;
      if (i == total - 1)
        break;
      #(spi_half - 10.0 * time_scale);
      if (i + 1 < 16)
        out_bit = header[14 - i];
      else if (read)
        out_bit = 1'b0;
      else begin
        data_bit = i + 1 - 16;
        out_bit = spi_data[data_bit / 32][31 - data_bit % 32];
      end
      spi_mosi = out_bit;
      #(10.0 * time_scale);
    end
    if (spi_tail_ns * time_scale > spi_half)
      #(spi_tail_ns * time_scale - spi_half);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_cs_rise_time = $realtime;
  endtask

  function automatic real spi_header_lead();
    return spi_lead_ns * time_scale + 15.0 * 2.0 * spi_half;
  endfunction

  function automatic real spi_frame_ns(input bit read, input int words);
    return spi_lead_ns * time_scale + (16 + (read ? 8 : 0) + 32 * words) * 2.0 * spi_half
           + spi_gap_ns * time_scale;
  endfunction

  task automatic reg_write(input bit [14:0] address, input bit [31:0] value);
    spi_data[0] = value;
    spi_frame(1'b0, address, 1);
  endtask

  task automatic reg_read(input bit [14:0] address, output bit [31:0] value);
    spi_frame(1'b1, address, 1);
    value = spi_data[0];
  endtask

  task automatic reg_expect(input bit [14:0] address, input bit [31:0] expected,
                            input string what);
    bit [31:0] value;
    reg_read(address, value);
    check_equal(64'(value), 64'(expected), $sformatf("%s (%h)", what, address));
  endtask

  // control register
  bit [31:0] ctrl_shadow = 32'h0;

  task automatic ctrl_write(input bit [31:0] value);
    ctrl_shadow = value;
    reg_write(REG_CTRL, value);
  endtask

  task automatic status_clear(input bit [31:0] bits);
    reg_write(REG_STATUS, bits);
  endtask

  task automatic context_read(input int band, input int chan, output bit [63:0] words [5]);
    spi_frame(1'b1, context_addr(band, chan, 0, 0), 10);
    for (int w = 0; w < 5; w++)
      words[w] = {spi_data[2 * w + 1], spi_data[2 * w]};
  endtask

  task automatic snapshot_read(input int band, input int chan);
    spi_frame(1'b1, filter_addr(band, chan, 2), 6);
  endtask
