module code_gen (
  input  logic [13:0] code_t1,
  input  logic [13:0] code_o1,
  input  logic [13:0] code_seed1,
  input  logic [13:0] code_t2,
  input  logic [13:0] code_o2,
  input  logic [13:0] code_len,
  input  logic [13:0] code_reload1,

  input  logic [13:0] s1,
  input  logic [13:0] s2,
  input  logic [13:0] seed2,
  input  logic [13:0] index,

  output logic        chip_0,
  output logic        chip_1,
  output logic [13:0] s1_step1,
  output logic [13:0] s2_step1,
  output logic [13:0] s1_step2,
  output logic [13:0] s2_step2,
  output logic [13:0] index_step1,
  output logic [13:0] index_step2,
  output logic        last_1,
  output logic        last_2
);

  // chips left to the end of the code, LEN - 1 - N
  logic [13:0] remaining;
  logic        near_end;

  assign remaining = code_len + ~index;
  assign near_end = (remaining[13:3] == 11'd0);

  assign last_1 = near_end && (remaining[2:0] == 3'd0);
  assign last_2 = near_end && (remaining[2:0] == 3'd1);

  always_comb begin
    index_step1 = index + 14'd1;
    index_step2 = index + 14'd2;
    if (last_1) begin
      index_step1 = 14'd0;
      index_step2 = 14'd1;
    end
    if (last_2) begin
      index_step2 = 14'd0;
    end
  end

  // the generator index G is N + 4, so its steps reach G + 1 at N + 5 and
  // G + 2 at N + 6, both modulo LEN; a reload index of 0 coincides with the
  // wrap and acts as it, and one of LEN or more is never reached
  logic        wrap_1;
  logic        wrap_2;
  logic        reload_1;
  logic        reload_2;
  logic [13:0] index_plus5;
  logic [13:0] index_plus6;
  logic        reload_small;

  assign wrap_1 = near_end && (remaining[2:0] == 3'd4);
  assign wrap_2 = near_end && (remaining[2:0] == 3'd5);
  assign index_plus5 = index + 14'd5;
  assign index_plus6 = index + 14'd6;
  assign reload_small = (code_reload1[13:3] == 11'd0);

  always_comb begin
    if (near_end && (remaining[2:0] <= 3'd4)) begin
      reload_1 = reload_small && (code_reload1[2:0] == 3'd4 - remaining[2:0]);
    end else begin
      reload_1 = (index_plus5 == code_reload1);
    end
    if (near_end && (remaining[2:0] <= 3'd5)) begin
      reload_2 = reload_small && (code_reload1[2:0] == 3'd5 - remaining[2:0]);
    end else begin
      reload_2 = (index_plus6 == code_reload1);
    end
  end

  // first chip
  logic [13:0] s1_shift;
  logic [13:0] s2_shift;

  assign s1_shift = {s1[12:0], ^(s1 & code_t1)};
  assign s2_shift = {s2[12:0], ^(s2 & code_t2)};
  assign s1_step1 = (wrap_1 || reload_1) ? code_seed1 : s1_shift;
  assign s2_step1 = wrap_1 ? seed2 : s2_shift;
  assign chip_0 = ^(s1 & code_o1) ^ ^(s2 & code_o2);

  // second chip
  logic [13:0] s1_shift2;
  logic [13:0] s2_shift2;

  assign s1_shift2 = {s1_step1[12:0], ^(s1_step1 & code_t1)};
  assign s2_shift2 = {s2_step1[12:0], ^(s2_step1 & code_t2)};
  assign s1_step2 = (wrap_2 || reload_2) ? code_seed1 : s1_shift2;
  assign s2_step2 = wrap_2 ? seed2 : s2_shift2;

  // parities of both candidates first, to keep the late reload select after
  // the trees
  logic out1_shift;
  logic out1_seed;
  logic out2_shift;
  logic out2_seed;

  assign out1_shift = ^(s1_shift & code_o1);
  assign out1_seed = ^(code_seed1 & code_o1);
  assign out2_shift = ^(s2_shift & code_o2);
  assign out2_seed = ^(seed2 & code_o2);
  assign chip_1 = ((wrap_1 || reload_1) ? out1_seed : out1_shift) ^ (wrap_1 ? out2_seed : out2_shift);

endmodule
