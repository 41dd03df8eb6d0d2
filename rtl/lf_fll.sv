module lf_fll (
  input  logic [7:0]  ip,
  input  logic [7:0]  qp,
  input  logic [7:0]  ip0,
  input  logic [7:0]  qp0,
  output logic [15:0] cross_sum,
  output logic        dot_neg
);

  // cross = ip0 qp - qp0 ip and dot = ip0 ip + qp0 qp, as two sums of radix-4
  // Booth partial products; the digits come from the current prompt, which is
  // known two cycles ahead of the previous one

  function automatic logic [2:0] digit(input logic [7:0] value, input int k);
    digit = {value[2*k+1], value[2*k], (k == 0) ? 1'b0 : value[2*k-1]};
  endfunction

  // ones' complement partial product with its sign bit inverted; the carry of
  // the negation and the sign extension are added separately
  function automatic logic [16:0] partial(input logic [7:0] value, input logic [2:0] code,
                                          input logic negate, input int k);
    logic [9:0] wide;
    logic [9:0] pick;
    logic [9:0] term;
    wide = {{2{value[7]}}, value};
    case (code)
      3'b001, 3'b010, 3'b101, 3'b110: pick = wide;
      3'b011, 3'b100: pick = {wide[8:0], 1'b0};
      default: pick = '0;
    endcase
    term = pick ^ {10{code[2] ^ negate}};
    partial = {6'd0, ~term[9], term} << (2 * k);
  endfunction

  function automatic logic [16:0] carry(input logic [2:0] code, input logic negate, input int k);
    carry = 17'(code[2] ^ negate) << (2 * k);
  endfunction

  // sign extension of the eight partial products of each sum
  localparam logic [16:0] OFFSET = 17'(-(2 * ((1 << 10) + (1 << 12) + (1 << 14) + (1 << 16))));

  logic [16:0] cross_full;
  logic [16:0] dot_full;

  always_comb begin
    cross_full = OFFSET;
    dot_full = OFFSET;
    for (int k = 0; k < 4; k++) begin
      cross_full = cross_full + partial(ip0, digit(qp, k), 1'b0, k) + carry(digit(qp, k), 1'b0, k);
      cross_full = cross_full + partial(qp0, digit(ip, k), 1'b1, k) + carry(digit(ip, k), 1'b1, k);
      dot_full = dot_full + partial(ip0, digit(ip, k), 1'b0, k) + carry(digit(ip, k), 1'b0, k);
      dot_full = dot_full + partial(qp0, digit(qp, k), 1'b0, k) + carry(digit(qp, k), 1'b0, k);
    end
  end

  // the cross sum lies within +-32640, so it fits 16 bits
  assign cross_sum = cross_full[15:0];
  assign dot_neg = dot_full[16];

endmodule
