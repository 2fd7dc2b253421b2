// Compressed size of a sector

module size_classifier (
  input  wire         clk,
  input  wire [255:0] sector,
  output wire [2:0]   length_minus_one
);

  // Five pattern flags a word
  reg [39:0] patterns;
  reg [6:0]  sum;
  reg [2:0]  length_q;

  wire [39:0] patterns_next;
  wire [31:0] quarters;

  genvar w;
  generate
    for (w = 0; w < 8; w = w + 1) begin : g_word
      wire [31:0] word = sector[32*w +: 32];

      wire is_zero     = (word == 32'd0);
      wire fits_nibble = (word[31:3] == {29{word[3]}});
      wire fits_byte   = (word[31:7] == {25{word[7]}});
      wire fits_half   = (word[31:15] == {17{word[15]}});
      wire is_padded   = (word[15:0] == 16'd0);
      wire two_bytes   = (word[31:23] == {9{word[23]}}) & (word[15:7] == {9{word[7]}});
      wire repeated    = (word[31:24] == word[7:0]) & (word[23:16] == word[7:0]) & (word[15:8] == word[7:0]);

      assign patterns_next[5*w +: 5] = {repeated, fits_half | is_padded | two_bytes, fits_byte, fits_nibble, is_zero};

      // Pick the field width in units of four bits, lowest prefix first
      wire [4:0] flags = patterns[5*w +: 5];

      assign quarters[4*w +: 4] = flags[0] ? 4'd0 :
                                  flags[1] ? 4'd1 :
                                  flags[2] ? 4'd2 :
                                  flags[3] ? 4'd4 :
                                  flags[4] ? 4'd2 :
                                             4'd8;
    end
  endgenerate

  always @(posedge clk)
    patterns <= patterns_next;

  // Sum the field widths
  always @(posedge clk) begin
    sum <= {3'd0, quarters[3:0]}   + {3'd0, quarters[7:4]}
         + {3'd0, quarters[11:8]}  + {3'd0, quarters[15:12]}
         + {3'd0, quarters[19:16]} + {3'd0, quarters[23:20]}
         + {3'd0, quarters[27:24]} + {3'd0, quarters[31:28]};
  end

  // Round up to segments
  // A sector takes 24 + 4 * sum bits, so (sum + 5) / 8 segments less one,
  // and it is raw once that exceeds 224 bits (sum above 50).
  wire [2:0] eighths = sum[5:3] + {2'd0, sum[2:0] > 3'd2};

  always @(posedge clk)
    length_q <= (sum > 7'd50) ? 3'd7 : eighths;

  assign length_minus_one = length_q;

endmodule
