// Segment rotator

module seg_rotator #(
  parameter UP = 0
) (
  input  wire [255:0] data_in,
  input  wire [2:0]   amount,
  output wire [255:0] data_out
);

  wire [255:0] by_one;
  wire [255:0] by_two;

  // Rotate by one, two and four segments
  generate
    if (UP != 0) begin : up
      assign by_one   = amount[0] ? {data_in[223:0], data_in[255:224]} : data_in;
      assign by_two   = amount[1] ? {by_one[191:0], by_one[255:192]} : by_one;
      assign data_out = amount[2] ? {by_two[127:0], by_two[255:128]} : by_two;
    end else begin : down
      assign by_one   = amount[0] ? {data_in[31:0], data_in[255:32]} : data_in;
      assign by_two   = amount[1] ? {by_one[63:0], by_one[255:64]} : by_one;
      assign data_out = amount[2] ? {by_two[127:0], by_two[255:128]} : by_two;
    end
  endgenerate

endmodule
