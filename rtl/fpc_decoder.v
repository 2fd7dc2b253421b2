// Sector decoder

module fpc_decoder #(
  parameter DECODE_WORDS = 8
) (
  input  wire         clk,
  input  wire         test_enable,
  input  wire         load,
  input  wire [255:0] sector_in,
  input  wire         raw_in,
  input  wire         pass,
  output wire [255:0] sector_out
);

  localparam SLOTS = (DECODE_WORDS >= 8) ? 8 : DECODE_WORDS;

  function [5:0] field_nibbles;
    input [2:0] prefix;
    case (prefix)
      3'd0:    field_nibbles = 6'd0;
      3'd1:    field_nibbles = 6'd1;
      3'd2:    field_nibbles = 6'd2;
      3'd6:    field_nibbles = 6'd2;
      3'd7:    field_nibbles = 6'd8;
      default: field_nibbles = 6'd4;
    endcase
  endfunction

  function [31:0] expand;
    input [2:0]  prefix;
    input [31:0] field;
    case (prefix)
      3'd0:    expand = 32'd0;
      3'd1:    expand = {{28{field[3]}}, field[3:0]};
      3'd2:    expand = {{24{field[7]}}, field[7:0]};
      3'd3:    expand = {{16{field[15]}}, field[15:0]};
      3'd4:    expand = {field[15:0], 16'd0};
      3'd5:    expand = {{8{field[15]}}, field[15:8], {8{field[7]}}, field[7:0]};
      3'd6:    expand = {4{field[7:0]}};
      default: expand = field;
    endcase
  endfunction

  // Field widths from the header
  wire [5:0] width0 = field_nibbles(sector_in[2:0]);
  wire [5:0] width1 = field_nibbles(sector_in[5:3]);
  wire [5:0] width2 = field_nibbles(sector_in[8:6]);
  wire [5:0] width3 = field_nibbles(sector_in[11:9]);
  wire [5:0] width4 = field_nibbles(sector_in[14:12]);
  wire [5:0] width5 = field_nibbles(sector_in[17:15]);
  wire [5:0] width6 = field_nibbles(sector_in[20:18]);

  // Prefix sum, in nibbles after the header
  wire [5:0] sum01   = width0 + width1;
  wire [5:0] sum23   = width2 + width3;
  wire [5:0] sum45   = width4 + width5;
  wire [5:0] sum0123 = sum01 + sum23;
  wire [5:0] sum456  = sum45 + width6;

  wire [4:0] sum012    = sum01[4:0] + width2[4:0];
  wire [5:0] sum01234  = sum0123 + width4;
  wire [5:0] sum012345 = sum0123 + sum45;
  wire [5:0] sum0123456 = sum0123 + sum456;

  // Stage 1 register, offsets only as wide as their largest value
  wire        stage_clk;
  reg [255:0] stream;
  reg [3:0]   offset1;
  reg [4:0]   offset2;
  reg [4:0]   offset3;
  reg [5:0]   offset4;
  reg [5:0]   offset5;
  reg [5:0]   offset6;
  reg [5:0]   offset7;
  reg         raw;

  clb_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always @(posedge stage_clk) begin
    stream <= sector_in;
    offset1 <= width0[3:0];
    offset2 <= sum01[4:0];
    offset3 <= sum012;
    offset4 <= sum0123;
    offset5 <= sum01234;
    offset6 <= sum012345;
    offset7 <= sum0123456;
    raw <= raw_in;
  end

  wire [47:0]  offsets = {offset7, offset6, offset5, offset4, 1'b0, offset3, 1'b0, offset2, 2'b00, offset1, 6'd0};
  wire [231:0] body = stream[255:24];

  // Word select and expansion, one slot per word of a pass
  wire [32*SLOTS-1:0] slot_word;

  genvar slot;
  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : slots
      wire [5:0]  offset;
      wire [2:0]  prefix;
      wire [31:0] stored;

      if (slot + SLOTS < 8) begin : paired
        assign offset = pass ? offsets[6*(slot+SLOTS) +: 6] : offsets[6*slot +: 6];
        assign prefix = pass ? stream[3*(slot+SLOTS) +: 3] : stream[3*slot +: 3];
        assign stored = pass ? stream[32*(slot+SLOTS) +: 32] : stream[32*slot +: 32];
      end else begin : single
        assign offset = offsets[6*slot +: 6];
        assign prefix = stream[3*slot +: 3];
        assign stored = stream[32*slot +: 32];
      end

      wire [231:0] shifted = body >> {offset, 2'b00};

      assign slot_word[32*slot +: 32] = raw ? stored : expand(prefix, shifted[31:0]);
    end
  endgenerate

  // Route slots to word positions, the second pass to the upper words
  genvar word;
  generate
    for (word = 0; word < 8; word = word + 1) begin : words
      if (word < SLOTS) begin : first
        assign sector_out[32*word +: 32] = slot_word[32*word +: 32];
      end else begin : second
        assign sector_out[32*word +: 32] = slot_word[32*(word-SLOTS) +: 32];
      end
    end
  endgenerate

endmodule
