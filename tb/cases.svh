  // cases written by tb/make_cases.py
  localparam int CONFIG_WORDS = 64 + 48 * 128;
  localparam int RUN_BASE = 64;
  localparam int RUN_WORDS = 48;

  bit [31:0] case_config [0:CONFIG_WORDS-1];
  bit [31:0] case_records [0:65535];
  bit [31:0] case_states [0:65535];
  bit [31:0] case_extra [0:8191];
  string     case_name = "";
  int        case_runs = 0;
  bit [CHANNELS-1:0] enable_shadow [2] = '{'0, '0};

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "records.hex"}, case_records);
    $readmemh({folder, "states.hex"}, case_states);
    $readmemh({folder, "l1.hex"}, words_l1);
    $readmemh({folder, "l5.hex"}, words_l5);
    case_runs = int'(case_config[0]);
    case_blocks = int'(case_config[1]);
    case_wrap = longint'(case_config[2]);
    if (case_blocks == 0)
      fail($sformatf("case %s did not load", name));
  endtask

  task automatic load_extra(input string file);
    $readmemh({"tests/cases/", case_name, "/", file}, case_extra);
  endtask

  function automatic int case_event(input int index);
    return int'(case_config[4 + index]);
  endfunction

  function automatic bit [31:0] band_setting(input int band, input int index);
    return case_config[16 + 8 * band + index];
  endfunction

  function automatic bit [31:0] run_word(input int run, input int index);
    return case_config[RUN_BASE + RUN_WORDS * run + index];
  endfunction

  function automatic int run_band(input int run);
    return int'(run_word(run, 0));
  endfunction

  function automatic int run_chan(input int run);
    return int'(run_word(run, 1));
  endfunction

  function automatic int run_start(input int run);
    return int'(run_word(run, 2));
  endfunction

  function automatic int run_stop(input int run);
    return int'(run_word(run, 3));
  endfunction

  function automatic int run_records(input int run);
    return int'(run_word(run, 5));
  endfunction

  function automatic bit [31:0] record_word(input int run, input int k, input int index);
    return case_records[(int'(run_word(run, 4)) + k) * 16 + index];
  endfunction

  function automatic bit [31:0] state_word(input int run, input int k, input int index);
    return case_states[(int'(run_word(run, 6)) + k) * 16 + index];
  endfunction

  function automatic int record_block(input int run, input int k);
    return int'(record_word(run, k, 10));
  endfunction

  // band registers from the case
  task automatic write_band_settings(input int band);
    for (int i = 0; i < 8; i++)
      spi_data[i] = band_setting(band, i);
    spi_frame(1'b0, band_reg(band, CODE_T1), 8);
  endtask

  task automatic program_run(input int run);
    int band;
    int chan;
    band = run_band(run);
    chan = run_chan(run);
    for (int i = 0; i < 10; i++)
      spi_data[i] = run_word(run, 16 + i);
    spi_frame(1'b0, context_addr(band, chan, 0, 0), 10);
    spi_data[0] = run_word(run, 26);
    spi_data[1] = run_word(run, 27);
    spi_frame(1'b0, filter_addr(band, chan, 0), 2);
  endtask

  function automatic int next_on_channel(input int run);
    for (int later = run + 1; later < case_runs; later++)
      if (run_band(later) == run_band(run) && run_chan(later) == run_chan(run))
        return later;
    return -1;
  endfunction

  function automatic int last_on_channel(input int band, input int chan);
    int found;
    found = -1;
    for (int run = 0; run < case_runs; run++)
      if (run_band(run) == band && run_chan(run) == chan)
        found = run;
    return found;
  endfunction

  function automatic bit first_on_channel(input int run);
    for (int earlier = 0; earlier < run; earlier++)
      if (run_band(earlier) == run_band(run) && run_chan(earlier) == run_chan(run))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit [CHANNELS-1:0] enables_at(input int band, input int block);
    bit [CHANNELS-1:0] mask;
    mask = '0;
    for (int run = 0; run < case_runs; run++)
      if (run_band(run) == band && run_start(run) <= block && block < run_stop(run))
        mask[run_chan(run)] = 1'b1;
    return mask;
  endfunction

  task automatic write_enable(input int band, input bit [CHANNELS-1:0] mask);
    enable_shadow[band] = mask;
    reg_write(band_reg(band, ENABLE), 32'(mask));
  endtask

  // enables for the block being captured, written if they change
  task automatic apply_enables(input int band, input int block);
    bit [CHANNELS-1:0] mask;
    mask = enables_at(band, block);
    if (mask != enable_shadow[band])
      write_enable(band, mask);
  endtask

  // run whose epoch numbers hold a record's count, or -1
  function automatic int run_of_count(input int band, input int chan, input bit [15:0] count,
                                      output int k);
    bit [15:0] offset;
    for (int run = 0; run < case_runs; run++)
      if (run_band(run) == band && run_chan(run) == chan) begin
        offset = count - 16'(run_word(run, 7)) - 16'd1;
        if (int'(offset) < run_records(run)) begin
          k = int'(offset);
          return run;
        end
      end
    k = -1;
    return -1;
  endfunction

  int snapshots_checked = 0;

  // R0 to R5 from spi_data[first] on, against the epoch that R4 names
  task automatic check_record(input int band, input int chan, input int first,
                              input string where);
    int run;
    int k;
    bit bad;
    run = run_of_count(band, chan, spi_data[first + 4][15:0], k);
    checks++;
    if (run < 0) begin
      fail($sformatf("%s: band %0d channel %0d record with epoch count %h is none of the model's",
                     where, band, chan, spi_data[first + 4][15:0]));
      return;
    end
    bad = 1'b0;
    for (int i = 0; i < 6; i++)
      if (spi_data[first + i] !== record_word(run, k, 2 + i)) begin
        if (!bad)
          fail($sformatf("%s: band %0d channel %0d epoch %0d R%0d is %h, model %h", where, band,
                         chan, k, i, spi_data[first + i], record_word(run, k, 2 + i)));
        bad = 1'b1;
      end
  endtask

  task automatic read_record(input int band, input int chan, input string where);
    snapshot_read(band, chan);
    check_record(band, chan, 0, where);
    snapshots_checked++;
  endtask

  // F0 and F1 are read apart, so F0 may be from the epoch before F1's
  task automatic check_filter_state(input int band, input int chan, input bit [31:0] f0,
                                    input bit [31:0] f1, input string where);
    int k;
    int run;
    bit found;
    found = 1'b0;
    checks++;
    for (run = 0; run < case_runs && !found; run++)
      if (run_band(run) == band && run_chan(run) == chan) begin
        if (f1 == run_word(run, 27))
          found = f0 == run_word(run, 26);
        for (k = 0; k < run_records(run) && !found; k++)
          if (f1 == record_word(run, k, 1))
            found = f0 == record_word(run, k, 0)
                    || (k == 0 ? f0 == run_word(run, 26) : f0 == record_word(run, k - 1, 0));
      end
    if (!found)
      fail($sformatf("%s: band %0d channel %0d F0 %h F1 %h are no state of the model", where,
                     band, chan, f0, f1));
  endtask

  task automatic check_final_context(input int run, input string where);
    bit [63:0] words [5];
    int band;
    int chan;
    band = run_band(run);
    chan = run_chan(run);
    context_read(band, chan, words);
    for (int w = 0; w < 5; w++)
      check_equal(words[w], {run_word(run, 33 + 2 * w), run_word(run, 32 + 2 * w)},
                  $sformatf("%s: band %0d channel %0d W%0d", where, band, chan, w));
    spi_frame(1'b1, filter_addr(band, chan, 0), 2);
    check_equal(64'(spi_data[0]), 64'(run_word(run, 42)),
                $sformatf("%s: band %0d channel %0d F0", where, band, chan));
    check_equal(64'(spi_data[1]), 64'(run_word(run, 43)),
                $sformatf("%s: band %0d channel %0d F1", where, band, chan));
  endtask

  task automatic check_final_record(input int run, input string where);
    int band;
    int chan;
    int k;
    band = run_band(run);
    chan = run_chan(run);
    k = run_records(run) - 1;
    if (k < 0)
      return;
    snapshot_read(band, chan);
    for (int i = 0; i < 6; i++)
      check_equal(64'(spi_data[i]), 64'(record_word(run, k, 2 + i)),
                  $sformatf("%s: band %0d channel %0d last record R%0d", where, band, chan, i));
  endtask

  // band flags after the runs
  task automatic check_band_flags(input int band, input bit [CHANNELS-1:0] running,
                                  input string where);
    bit [CHANNELS-1:0] lock;
    bit [CHANNELS-1:0] valid;
    int last [CHANNELS];
    for (int c = 0; c < CHANNELS; c++)
      last[c] = -1;
    for (int run = 0; run < case_runs; run++)
      if (run_band(run) == band && run_records(run) > 0)
        last[run_chan(run)] = run;
    lock = '0;
    valid = '0;
    for (int c = 0; c < CHANNELS; c++)
      if (last[c] >= 0) begin
        valid[c] = 1'b1;
        lock[c] = run_word(last[c], 44) != 0;
      end
    reg_expect(band_reg(band, ENABLE), 32'(running), $sformatf("%s: band %0d ENABLE", where, band));
    reg_expect(band_reg(band, EN_EFF), 32'(running), $sformatf("%s: band %0d EN_EFF", where, band));
    reg_expect(band_reg(band, LOCK), 32'(lock), $sformatf("%s: band %0d LOCK", where, band));
    reg_expect(band_reg(band, VALID), 32'(valid), $sformatf("%s: band %0d VALID", where, band));
  endtask

  // throughput figure
  task automatic report_block_cycles();
    bit [31:0] l1;
    bit [31:0] l5;
    reg_read(band_reg(0, BLOCK_CYCLES), l1);
    reg_read(band_reg(1, BLOCK_CYCLES), l5);
    check_equal(64'(l1), 64'(BLOCK_CYCLES_PLAN), "band 0 BLOCK_CYCLES");
    check_equal(64'(l5), 64'(BLOCK_CYCLES_PLAN), "band 1 BLOCK_CYCLES");
    $display("FIGURE block_cycles %0d", l1[15:0] > l5[15:0] ? l1[15:0] : l5[15:0]);
  endtask

  // the first run of every channel is written while capture is stopped
  task automatic bring_up(input string name);
    load_case(name);
    source[0] = SOURCE_NOISE;
    source[1] = SOURCE_NOISE;
    data_ready[0] = 1'b0;
    data_ready[1] = 1'b0;
    chip_reset();
    ctrl_write(CAP_RST_L1 | CAP_RST_L5);
    for (int band = 0; band < 2; band++)
      write_band_settings(band);
    for (int run = 0; run < case_runs; run++)
      if (first_on_channel(run))
        program_run(run);
    wait_edge(fe_edges + 2 * BLOCK + 64);
    for (int band = 0; band < 2; band++)
      set_calibration_agc(band);
    calibrate(2'b11);
  endtask
