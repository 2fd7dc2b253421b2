// Sector encoder

module fpc_encoder #(
  parameter DECODE_WORDS = 8
) (
  input  wire         clk,
  input  wire         test_enable,
  input  wire [255:0] sector,
  input  wire         load_prefixes,
  input  wire         load_offsets,
  input  wire         load_stream,
  input  wire         pass,
  output reg  [255:0] stream,
  output reg  [2:0]   length_minus_one
);

  localparam SLOTS = (DECODE_WORDS >= 8) ? 8 : DECODE_WORDS;

  function [2:0] classify;
    input [31:0] word;
    begin
      if (word == 32'd0)
        classify = 3'd0;
      else if (&word[31:3] | ~|word[31:3])
        classify = 3'd1;
      else if (&word[31:7] | ~|word[31:7])
        classify = 3'd2;
      else if (&word[31:15] | ~|word[31:15])
        classify = 3'd3;
      else if (word[15:0] == 16'd0)
        classify = 3'd4;
      else if ((&word[31:23] | ~|word[31:23]) & (&word[15:7] | ~|word[15:7]))
        classify = 3'd5;
      else if ((word[31:24] == word[7:0]) & (word[23:16] == word[7:0]) & (word[15:8] == word[7:0]))
        classify = 3'd6;
      else
        classify = 3'd7;
    end
  endfunction

  function [6:0] field_nibbles;
    input [2:0] prefix;
    case (prefix)
      3'd0:    field_nibbles = 7'd0;
      3'd1:    field_nibbles = 7'd1;
      3'd2:    field_nibbles = 7'd2;
      3'd6:    field_nibbles = 7'd2;
      3'd7:    field_nibbles = 7'd8;
      default: field_nibbles = 7'd4;
    endcase
  endfunction

  function [31:0] extract;
    input [2:0]  prefix;
    input [31:0] word;
    case (prefix)
      3'd0:    extract = 32'd0;
      3'd1:    extract = {28'd0, word[3:0]};
      3'd2:    extract = {24'd0, word[7:0]};
      3'd3:    extract = {16'd0, word[15:0]};
      3'd4:    extract = {16'd0, word[31:16]};
      3'd5:    extract = {16'd0, word[23:16], word[7:0]};
      3'd6:    extract = {24'd0, word[7:0]};
      default: extract = word;
    endcase
  endfunction

  // Classification register
  wire [23:0] prefixes_next;

  genvar word;
  generate
    for (word = 0; word < 8; word = word + 1) begin : classes
      assign prefixes_next[3*word +: 3] = classify(sector[32*word +: 32]);
    end
  endgenerate

  wire       prefix_clk;
  reg [23:0] prefixes;

  clb_clock_gate u_prefix_gate (
    .clk         (clk),
    .enable      (load_prefixes),
    .test_enable (test_enable),
    .gated_clk   (prefix_clk)
  );

  always @(posedge prefix_clk)
    prefixes <= prefixes_next;

  // Prefix sum, in nibbles after the header
  wire [6:0] width0 = field_nibbles(prefixes[2:0]);
  wire [6:0] width1 = field_nibbles(prefixes[5:3]);
  wire [6:0] width2 = field_nibbles(prefixes[8:6]);
  wire [6:0] width3 = field_nibbles(prefixes[11:9]);
  wire [6:0] width4 = field_nibbles(prefixes[14:12]);
  wire [6:0] width5 = field_nibbles(prefixes[17:15]);
  wire [6:0] width6 = field_nibbles(prefixes[20:18]);
  wire [6:0] width7 = field_nibbles(prefixes[23:21]);

  wire [6:0] sum01   = width0 + width1;
  wire [6:0] sum23   = width2 + width3;
  wire [6:0] sum45   = width4 + width5;
  wire [6:0] sum67   = width6 + width7;
  wire [6:0] sum0123 = sum01 + sum23;
  wire [5:0] sum456  = sum45[5:0] + width6[5:0];
  wire [6:0] sum4567 = sum45 + sum67;
  wire [6:0] total   = sum0123 + sum4567;

  wire [4:0] sum012    = sum01[4:0] + width2[4:0];
  wire [5:0] sum01234  = sum0123[5:0] + width4[5:0];
  wire [5:0] sum012345 = sum0123[5:0] + sum45[5:0];
  wire [5:0] sum0123456 = sum0123[5:0] + sum456;

  // Raw above 224 bits, that is 50 nibbles of fields after the 6 of the header
  wire       raw_next = (total > 7'd50);
  wire [6:0] rounded = total + 7'd5;

  // Offset register, offsets only as wide as their largest value
  wire       offset_clk;
  reg [3:0]  offset1;
  reg [4:0]  offset2;
  reg [4:0]  offset3;
  reg [5:0]  offset4;
  reg [5:0]  offset5;
  reg [5:0]  offset6;
  reg [5:0]  offset7;
  reg        raw;

  clb_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (load_offsets),
    .test_enable (test_enable),
    .gated_clk   (offset_clk)
  );

  always @(posedge offset_clk) begin
    offset1 <= width0[3:0];
    offset2 <= sum01[4:0];
    offset3 <= sum012;
    offset4 <= sum0123[5:0];
    offset5 <= sum01234;
    offset6 <= sum012345;
    offset7 <= sum0123456;
    raw <= raw_next;
    length_minus_one <= raw_next ? 3'd7 : rounded[5:3];
  end

  // Repack, the mirror of the decoder's word select
  wire [47:0] offsets = {offset7, offset6, offset5, offset4, 1'b0, offset3, 1'b0, offset2, 2'b00, offset1, 6'd0};
  wire [200*SLOTS-1:0] slot_body;

  genvar slot;
  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : slots
      wire [5:0]  offset;
      wire [2:0]  prefix;
      wire [31:0] plain;

      if (slot + SLOTS < 8) begin : paired
        assign offset = pass ? offsets[6*(slot+SLOTS) +: 6] : offsets[6*slot +: 6];
        assign prefix = pass ? prefixes[3*(slot+SLOTS) +: 3] : prefixes[3*slot +: 3];
        assign plain  = pass ? sector[32*(slot+SLOTS) +: 32] : sector[32*slot +: 32];
      end else if (SLOTS < 8) begin : first_only
        assign offset = offsets[6*slot +: 6];
        assign prefix = prefixes[3*slot +: 3];
        assign plain  = pass ? 32'd0 : sector[32*slot +: 32];
      end else begin : single
        assign offset = offsets[6*slot +: 6];
        assign prefix = prefixes[3*slot +: 3];
        assign plain  = sector[32*slot +: 32];
      end

      wire [199:0] field = {168'd0, extract(prefix, plain)};

      assign slot_body[200*slot +: 200] = field << {offset, 2'b00};
    end
  endgenerate

  // Merge the slots of this pass over the previous pass
  reg [199:0] body;
  integer index;

  always @* begin
    body = pass ? stream[223:24] : 200'd0;
    for (index = 0; index < SLOTS; index = index + 1)
      body = body | slot_body[200*index +: 200];
  end

  wire       stream_clk;

  clb_clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (load_stream),
    .test_enable (test_enable),
    .gated_clk   (stream_clk)
  );

  always @(posedge stream_clk)
    stream <= raw ? sector : {32'd0, body, prefixes};

endmodule
