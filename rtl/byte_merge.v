// Byte merge by mask

module byte_merge (
  input  wire [255:0] old_data,
  input  wire [255:0] new_data,
  input  wire [31:0]  mask,
  output wire [255:0] merged
);

  genvar index;
  generate
    for (index = 0; index < 32; index = index + 1) begin : bytes
      assign merged[8*index +: 8] = mask[index] ? new_data[8*index +: 8] : old_data[8*index +: 8];
    end
  endgenerate

endmodule
