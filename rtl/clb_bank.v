// Bank partition

module clb_bank #(
  parameter DECODE_WORDS = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out,

  input  wire         cmd_valid,
  input  wire [1:0]   cmd_op,
  input  wire [9:0]   cmd_tag,
  input  wire [8:0]   cmd_frame,
  input  wire [2:0]   cmd_start,
  input  wire [2:0]   cmd_len,
  input  wire [255:0] cmd_data,
  input  wire [31:0]  cmd_mask,
  output wire         cmd_credit,

  output wire         ret_valid,
  output wire [1:0]   ret_kind,
  output wire [9:0]   ret_tag,
  output wire [2:0]   ret_len,
  output wire [255:0] ret_data
);

  localparam SLOTS = (DECODE_WORDS >= 8) ? 8 : DECODE_WORDS;

  // The layout flow stitches the chains
  assign scan_out = 8'd0;

  wire         array_access;
  wire         array_write;
  wire [8:0]   array_frame;
  wire [255:0] frame_read;
  wire [255:0] frame_write;
  wire [2:0]   read_start;
  wire         load_rotated;
  wire         load_decoder;
  wire         decode_raw;
  wire         decode_pass;
  wire         load_result_first;
  wire         load_result_second;
  wire [255:0] merge_data;
  wire [31:0]  merge_mask;
  wire         load_prefixes;
  wire         load_offsets;
  wire         load_stream;
  wire         encode_pass;
  wire [2:0]   encode_length_minus_one;
  wire [2:0]   write_start;
  wire [2:0]   write_last;

  bank_ctrl #(
    .DECODE_WORDS (DECODE_WORDS)
  ) u_ctrl (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .cmd_valid               (cmd_valid),
    .cmd_op                  (cmd_op),
    .cmd_tag                 (cmd_tag),
    .cmd_frame               (cmd_frame),
    .cmd_start               (cmd_start),
    .cmd_len                 (cmd_len),
    .cmd_data                (cmd_data),
    .cmd_mask                (cmd_mask),
    .cmd_credit              (cmd_credit),
    .array_access            (array_access),
    .array_write             (array_write),
    .array_frame             (array_frame),
    .read_start              (read_start),
    .load_rotated            (load_rotated),
    .load_decoder            (load_decoder),
    .decode_raw              (decode_raw),
    .decode_pass             (decode_pass),
    .load_result_first       (load_result_first),
    .load_result_second      (load_result_second),
    .merge_data              (merge_data),
    .merge_mask              (merge_mask),
    .load_prefixes           (load_prefixes),
    .load_offsets            (load_offsets),
    .load_stream             (load_stream),
    .encode_pass             (encode_pass),
    .encode_length_minus_one (encode_length_minus_one),
    .write_start             (write_start),
    .write_last              (write_last),
    .ret_valid               (ret_valid),
    .ret_kind                (ret_kind),
    .ret_tag                 (ret_tag),
    .ret_len                 (ret_len)
  );

  data_array u_data_array (
    .clk          (clk),
    .access       (array_access),
    .write_enable (array_write),
    .frame        (array_frame),
    .write_data   (frame_write),
    .read_data    (frame_read)
  );

  // Rotated sector
  wire [255:0] rotated_next;
  wire         rotated_clk;
  reg  [255:0] rotated;

  seg_rotator #(
    .UP (0)
  ) u_read_rotator (
    .data_in  (frame_read),
    .amount   (read_start),
    .data_out (rotated_next)
  );

  clb_clock_gate u_rotated_gate (
    .clk         (clk),
    .enable      (load_rotated),
    .test_enable (scan_en),
    .gated_clk   (rotated_clk)
  );

  always @(posedge rotated_clk)
    rotated <= rotated_next;

  // Decode and merge
  wire [255:0] decoded;
  wire [255:0] result_next;

  fpc_decoder #(
    .DECODE_WORDS (DECODE_WORDS)
  ) u_decoder (
    .clk         (clk),
    .test_enable (scan_en),
    .load        (load_decoder),
    .sector_in   (rotated),
    .raw_in      (decode_raw),
    .pass        (decode_pass),
    .sector_out  (decoded)
  );

  byte_merge u_merge (
    .old_data (decoded),
    .new_data (merge_data),
    .mask     (merge_mask),
    .merged   (result_next)
  );

  // Return data, loaded by pass
  wire first_clk;

  clb_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (load_result_first),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  generate
    if (SLOTS < 8) begin : two_passes
      wire                      second_clk;
      reg  [32*SLOTS-1:0]       first_words;
      reg  [32*(8-SLOTS)-1:0]   second_words;

      clb_clock_gate u_second_gate (
        .clk         (clk),
        .enable      (load_result_second),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
      );

      always @(posedge first_clk)
        first_words <= result_next[32*SLOTS-1:0];

      always @(posedge second_clk)
        second_words <= result_next[255:32*SLOTS];

      assign ret_data = {second_words, first_words};
    end else begin : one_pass
      reg [255:0] words;

      always @(posedge first_clk)
        words <= result_next;

      assign ret_data = words;
    end
  endgenerate

  // Encode the merged sector
  wire [255:0] encoded;

  fpc_encoder #(
    .DECODE_WORDS (DECODE_WORDS)
  ) u_encoder (
    .clk              (clk),
    .test_enable      (scan_en),
    .sector           (ret_data),
    .load_prefixes    (load_prefixes),
    .load_offsets     (load_offsets),
    .load_stream      (load_stream),
    .pass             (encode_pass),
    .stream           (encoded),
    .length_minus_one (encode_length_minus_one)
  );

  // Splice the new segments over the old frame and rotate back up
  wire [255:0] spliced;

  assign spliced[31:0] = encoded[31:0];

  genvar segment;
  generate
    for (segment = 1; segment < 8; segment = segment + 1) begin : splice
      localparam [2:0] INDEX = segment;

      assign spliced[32*segment +: 32] = (INDEX <= write_last) ? encoded[32*segment +: 32] : rotated[32*segment +: 32];
    end
  endgenerate

  seg_rotator #(
    .UP (1)
  ) u_write_rotator (
    .data_in  (spliced),
    .amount   (write_start),
    .data_out (frame_write)
  );

endmodule
