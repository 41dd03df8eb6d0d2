module fe_agc (
  input  logic        fe_clk,
  input  logic        fe_rst_n,
  input  logic        clear,
  input  logic        word_valid,
  input  logic [15:0] word,
  input  logic [15:0] agc_window,
  input  logic [15:0] agc_low,
  input  logic [15:0] agc_high,
  output logic [2:0]  gain_gray,
  output logic [2:0]  gain_pad
);

  // code 4 in Gray
  localparam logic [2:0] GAIN_RESET = 3'b110;

  logic [3:0]  full_scale;
  logic [16:0] count;
  logic [16:0] count_next;
  logic [13:0] words;
  logic [13:0] words_next;
  logic        window_end;
  logic [2:0]  gain;
  logic [2:0]  gain_next;

  // Both code registers carry keep. Synthesis merges two equal registers
  // even when one of them is kept, so the pad copy would also drive the
  // synchronizer and sit far from its pad.
  (* keep *) logic [2:0] gain_code;
  (* keep *) logic [2:0] gain_copy;

  assign gain_gray = gain_code;
  assign gain_pad = gain_copy;

  // magnitude bits of I and Q
  always_comb begin
    full_scale = '0;
    for (int k = 0; k < 4; k++) begin
      full_scale = full_scale + word[4*k+2] + word[4*k];
    end
  end

  assign count_next = count + {13'd0, full_scale};
  assign words_next = words + 14'd1;
  assign window_end = words_next == agc_window[15:2];

  // gain step
  assign gain[2] = gain_code[2];
  assign gain[1] = gain_code[2] ^ gain_code[1];
  assign gain[0] = gain_code[2] ^ gain_code[1] ^ gain_code[0];

  always_comb begin
    gain_next = gain;
    if (count_next > {1'b0, agc_high}) begin
      if (gain != 3'd0) begin
        gain_next = gain - 3'd1;
      end
    end else if (count_next < {1'b0, agc_low}) begin
      if (gain != 3'd7) begin
        gain_next = gain + 3'd1;
      end
    end
  end

  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      count <= '0;
      words <= '0;
      gain_code <= GAIN_RESET;
    end else if (clear) begin
      count <= '0;
      words <= '0;
    end else if (word_valid) begin
      if (window_end) begin
        count <= '0;
        words <= '0;
        gain_code <= gain_next ^ (gain_next >> 1);
      end else begin
        count <= count_next;
        words <= words_next;
      end
    end
  end

  // Copy of the gain code for the pads, placed next to them and driving
  // nothing else, since the 10 pF pad paths leave little of the period.
  (* keep *)
  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      gain_copy <= GAIN_RESET;
    end else if (!clear && word_valid && window_end) begin
      gain_copy <= gain_next ^ (gain_next >> 1);
    end
  end

endmodule
