  // front end
  localparam int BLOCK = 512;
  localparam int CAL_BLOCKS = 5;
  localparam int CAL_PAIRS = 16;
  localparam int CAL_END = CAL_PAIRS * 128;
  localparam bit [31:0] CAL_WINDOW = 64;
  localparam bit [31:0] CAL_LOW = 80;
  localparam bit [31:0] CAL_HIGH = 100;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  localparam int SOURCE_NOISE = 0;
  localparam int SOURCE_CASE = 1;
  localparam int SOURCE_STEER = 2;

  longint  fe_edges = 0;
  realtime fe_edge_time = 0;
  real     sample_delay = 4.0;
  int      source [2] = '{SOURCE_NOISE, SOURCE_NOISE};
  longint  cal_origin [2] = '{NEVER, NEVER};
  longint  block_origin [2] = '{0, 0};
  longint  data_origin [2] = '{NEVER, NEVER};
  bit      data_ready [2] = '{1'b0, 1'b0};
  int      cal_offset [2] = '{0, 0};
  bit [2:0] steer_target [2] = '{3'd4, 3'd4};
  bit       steer_down [2] = '{1'b0, 1'b0};

  bit [15:0] words_l1 [0:32767];
  bit [15:0] words_l5 [0:32767];
  int        case_blocks = 0;
  longint    case_wrap = 0;

  // sample with one or two full-scale values and random signs
  function automatic bit [3:0] level_sample(input int level);
    bit [31:0] bits;
    bits = random32();
    if (level == 2)
      return {bits[0], 1'b1, bits[1], 1'b1};
    return bits[2] ? {bits[0], 1'b1, bits[1], 1'b0} : {bits[0], 1'b0, bits[1], 1'b1};
  endfunction

  // sixteen window pairs follow the guessed restart. Pair q has a run of
  // doubles across its middle, placed so that its first window drops the gain
  // by one and its second raises it back only when the restart is q - 7 or
  // more samples late, so the count of dips gives the offset. The filler after
  // it holds the gain whatever the offset.
  function automatic bit [3:0] cal_sample(input longint j);
    int pair;
    int offset;
    int threshold;
    if (j < 0)
      return level_sample(1);
    if (j < CAL_END) begin
      pair = int'(j / 128);
      offset = int'(j % 128);
      threshold = pair - 7;
      return level_sample(offset >= 27 + threshold && offset < 79 + threshold ? 2 : 1);
    end
    if (j < CAL_END + 16)
      return level_sample(1);
    return level_sample(j % 8 < 4 ? 2 : 1);
  endfunction

  function automatic bit [3:0] data_sample(input int band, input longint s);
    longint word;
    bit [15:0] value;
    if (case_wrap > 0)
      s = s % case_wrap;
    word = s / 4;
    if (word >= longint'(case_blocks) * 128)
      return 4'(random32());
    value = band == 0 ? words_l1[word] : words_l5[word];
    return value[4 * (s % 4) +: 4];
  endfunction

  // full-scale samples while the gain must fall, none while it must rise,
  // switched over as the pins reach the target
  function automatic bit [3:0] steer_sample(input int band);
    bit [2:0] gain;
    bit loud;
    bit [31:0] bits;
    gain = gray_to_binary(gain_pins[band]);
    loud = steer_down[band] ? gain > steer_target[band] : gain >= steer_target[band];
    bits = random32();
    return {bits[0], loud, bits[1], loud};
  endfunction

  function automatic bit [3:0] sample_for(input int band, input longint capture_edge);
    if (source[band] == SOURCE_NOISE)
      return 4'(random32());
    if (source[band] == SOURCE_STEER)
      return steer_sample(band);
    if (data_ready[band] && capture_edge >= data_origin[band])
      return data_sample(band, capture_edge - data_origin[band]);
    return cal_sample(cal_origin[band] == NEVER ? -1 : capture_edge - cal_origin[band]);
  endfunction

  // the sample taken at edge n is driven just after edge n - 1
  initial begin : sample_drive
    bit [3:0] l1;
    bit [3:0] l5;
    forever begin
      @(posedge fe_clk);
      fe_edges++;
      fe_edge_time = $realtime;
      #(sample_delay);
      l1 = sample_for(0, fe_edges + 1);
      l5 = sample_for(1, fe_edges + 1);
      {fe_l1_i, fe_l1_q} = l1;
      {fe_l5_i, fe_l5_q} = l5;
    end
  end

  task automatic wait_edge(input longint capture_edge);
    while (fe_edges < capture_edge)
      @(posedge fe_clk);
  endtask

  function automatic longint block_edge(input int band, input int block);
    return data_origin[band] + longint'(BLOCK) * block;
  endfunction

  task automatic wait_block(input int band, input int block, input real fraction = 0.0);
    wait_edge(block_edge(band, block) + longint'(fraction * BLOCK));
  endtask

  function automatic realtime edge_time(input longint capture_edge);
    return fe_edge_time + real'(capture_edge - fe_edges) * fe_period;
  endfunction

  task automatic wait_until(input realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  // packing, counter step, synchronizer and start cycle
  function automatic real process_lead_ns();
    return 3.0 * fe_period + 4.0 * core_period;
  endfunction

  // end of run cycle t of a round
  function automatic realtime close_time(input int band, input int block, input int round_index,
                                         input int t);
    return edge_time(block_edge(band, block + 1) - 1) + process_lead_ns()
           + real'(26 + 152 * round_index + t) * core_period;
  endfunction

  function automatic int current_block(input int band);
    if (fe_edges < data_origin[band])
      return -1;
    return int'((fe_edges - data_origin[band]) / BLOCK);
  endfunction

  // capture restart, aligned from the gain pins, after which data block
  // `resume` follows the calibration blocks
  task automatic calibrate(input bit [1:0] bands, input int resume = 0);
    longint guess;
    int offset;
    for (int band = 0; band < 2; band++)
      if (bands[band]) begin
        source[band] = SOURCE_CASE;
        data_ready[band] = 1'b0;
        cal_origin[band] = NEVER;
        cal_dips[band] = 0;
        cal_strays[band] = 0;
        cal_gain[band] = gray_to_binary(gain_pins[band]);
        cal_watch[band] = 1'b1;
        if (cal_gain[band] == 3'd0)
          fail($sformatf("calibration: band %0d restarts at gain 0, which can't dip", band));
      end
    ctrl_write(ctrl_shadow & ~((bands[0] ? CAP_RST_L1 : 0) | (bands[1] ? CAP_RST_L5 : 0)));
    guess = fe_edges + 4;
    for (int band = 0; band < 2; band++)
      if (bands[band])
        cal_origin[band] = guess;
    wait_edge(guess + CAL_END + 16 + 96);
    for (int band = 0; band < 2; band++)
      if (bands[band]) begin
        cal_watch[band] = 1'b0;
        checks++;
        offset = cal_dips[band] - 8;
        if (cal_strays[band] != 0)
          fail($sformatf("calibration: band %0d gain left codes %0d and %0d (%0d changes)",
                         band, cal_gain[band] - 3'd1, cal_gain[band], cal_strays[band]));
        if (cal_dips[band] == 0 || cal_dips[band] >= 16) begin
          fail($sformatf("calibration: band %0d restart out of range (%0d dips)", band,
                         cal_dips[band]));
          offset = 0;
        end
        cal_offset[band] = offset;
        block_origin[band] = guess + offset;
        data_origin[band] = block_origin[band] + longint'(BLOCK) * (CAL_BLOCKS - resume);
        data_ready[band] = 1'b1;
        check_gain_pins(band, cal_gain[band], "after calibration");
      end
    note($sformatf("capture restart at %0d, %0d (bands %b)", cal_offset[0], cal_offset[1],
                   bands));
  endtask

  task automatic set_calibration_agc(input int band);
    spi_data[0] = CAL_WINDOW;
    spi_data[1] = CAL_LOW;
    spi_data[2] = CAL_HIGH;
    spi_frame(1'b0, band_reg(band, AGC_WINDOW), 3);
  endtask
