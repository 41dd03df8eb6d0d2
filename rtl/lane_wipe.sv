module lane_wipe (
  input  logic [3:0]        sample,
  input  logic [2:0]        sector,
  output logic signed [3:0] bi_half,
  output logic signed [3:0] bq_half
);

  // BI and BQ are always odd (one product of 1 or 3, one of 2 or 6), so each
  // leaves as (B - 1) / 2, which a replica sign negates by inverting the bits
  logic i_sign;
  logic i_big;
  logic q_sign;
  logic q_big;
  logic cos_sign;
  logic sin_sign;
  logic cos_big;

  assign i_sign = sample[3];
  assign i_big = sample[2];
  assign q_sign = sample[1];
  assign q_big = sample[0];
  assign cos_sign = sector[2] ^ sector[1];
  assign sin_sign = sector[2];
  assign cos_big = ~(sector[1] ^ sector[0]);

  // odd product o = 2 odd_half + 1 and even product e = 2 (2 even_half + 1)
  logic              bi_odd_sign;
  logic              bi_odd_big;
  logic              bi_even_sign;
  logic              bi_even_big;
  logic              bq_odd_sign;
  logic              bq_odd_big;
  logic              bq_even_sign;
  logic              bq_even_big;

  always_comb begin
    if (cos_big) begin
      bi_odd_sign = q_sign ^ sin_sign;
      bi_odd_big = q_big;
      bi_even_sign = i_sign ^ cos_sign;
      bi_even_big = i_big;
      bq_odd_sign = ~(i_sign ^ sin_sign);
      bq_odd_big = i_big;
      bq_even_sign = q_sign ^ cos_sign;
      bq_even_big = q_big;
    end else begin
      bi_odd_sign = i_sign ^ cos_sign;
      bi_odd_big = i_big;
      bi_even_sign = q_sign ^ sin_sign;
      bi_even_big = q_big;
      bq_odd_sign = q_sign ^ cos_sign;
      bq_odd_big = q_big;
      bq_even_sign = ~(i_sign ^ sin_sign);
      bq_even_big = i_big;
    end
  end

  // +-1, +-3 as two's complement halves: 0, 1, -1, -2
  logic signed [1:0] bi_odd_half;
  logic signed [1:0] bi_even_half;
  logic signed [1:0] bq_odd_half;
  logic signed [1:0] bq_even_half;

  assign bi_odd_half = {bi_odd_sign, bi_odd_big ^ bi_odd_sign};
  assign bi_even_half = {bi_even_sign, bi_even_big ^ bi_even_sign};
  assign bq_odd_half = {bq_odd_sign, bq_odd_big ^ bq_odd_sign};
  assign bq_even_half = {bq_even_sign, bq_even_big ^ bq_even_sign};

  // (o + e - 1) / 2 = odd_half + 2 even_half + 1
  assign bi_half = 4'(bi_odd_half) + 4'(signed'({bi_even_half, 1'b1}));
  assign bq_half = 4'(bq_odd_half) + 4'(signed'({bq_even_half, 1'b1}));

endmodule
