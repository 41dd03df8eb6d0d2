module mbist_collar #(
  parameter int ADDR_WIDTH = 8,
  parameter int DATA_WIDTH = 32,
  parameter bit TWO_PORT = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  bist_start,
  output logic                  bist_done,
  output logic                  bist_fail,

  output logic                  a_men,
  output logic                  a_wen,
  output logic                  a_ren,
  output logic [ADDR_WIDTH-1:0] a_addr,
  output logic [DATA_WIDTH-1:0] a_din,
  input  logic [DATA_WIDTH-1:0] a_dout,

  output logic                  b_men,
  output logic                  b_ren,
  output logic [ADDR_WIDTH-1:0] b_addr,
  input  logic [DATA_WIDTH-1:0] b_dout
);

  // March C- elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0), 5 up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic                  settle;
  logic                  running;
  logic                  draining;
  logic [2:0]            element;
  logic [ADDR_WIDTH-1:0] address;
  logic                  second;

  logic                  two_ops;
  logic                  down;
  logic                  element_end;
  logic                  expect_one;

  logic [1:0]            check;
  logic [1:0]            expected;
  logic                  mismatch;

  assign two_ops = element != 3'd0 && element < 3'd5;
  assign down = element == 3'd3 || element == 3'd4;
  assign element_end = down ? address == '0 : address == '1;
  assign expect_one = element == 3'd2 || element == 3'd4;

  // macro BIST pins
  assign a_wen = running && (element == 3'd0 || second);
  assign a_ren = running && !second && element != 3'd0;
  assign a_men = a_wen || a_ren;
  assign a_addr = address;
  assign a_din = {DATA_WIDTH{element[0]}};

  // a two-port macro is read on both ports at once, so port B sees both backgrounds and every address
  assign b_ren = TWO_PORT && a_ren;
  assign b_men = b_ren;
  assign b_addr = address;

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 1'b0;
      running <= 1'b0;
      draining <= 1'b0;
      bist_done <= 1'b0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else begin
      // one idle cycle lets BIST_EN settle at the macro
      settle <= bist_start && !settle && !running && !draining && !bist_done;
      if (settle) begin
        running <= 1'b1;
      end

      if (running) begin
        if (two_ops && !second) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          if (!element_end) begin
            address <= down ? address - 1'b1 : address + 1'b1;
          end else if (element == LAST_ELEMENT) begin
            running <= 1'b0;
            draining <= 1'b1;
          end else begin
            element <= element + 3'd1;
            address <= (element == 3'd2 || element == 3'd3) ? '1 : '0;
          end
        end
      end

      // last compare lands with the done flag
      if (draining && !check[0]) begin
        draining <= 1'b0;
        bist_done <= 1'b1;
      end
    end
  end

  // compare two cycles after the read, macro then output register
  assign mismatch = a_dout != {DATA_WIDTH{expected[1]}} || (TWO_PORT && b_dout != {DATA_WIDTH{expected[1]}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check <= '0;
      expected <= '0;
      bist_fail <= 1'b0;
    end else begin
      check <= {check[0], a_ren || b_ren};
      expected <= {expected[0], expect_one};
      bist_fail <= bist_fail || (check[1] && mismatch);
    end
  end

endmodule
