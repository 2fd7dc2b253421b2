// Bank data array

module data_array (
  input  wire         clk,
  input  wire         access,
  input  wire         write_enable,
  input  wire [8:0]   frame,
  input  wire [255:0] write_data,
  output wire [255:0] read_data
);

  wire [511:0] group_data;
  reg          read_group;

  // Two groups of four macros, macro k holding segments 2k and 2k+1
  genvar group;
  genvar macro;
  generate
    for (group = 0; group < 2; group = group + 1) begin : groups
      localparam [0:0] GROUP_BIT = group;

      wire selected = access & (frame[8] == GROUP_BIT);

      for (macro = 0; macro < 4; macro = macro + 1) begin : macros
        clb_sram_256x64 u_sram (
          .clk          (clk),
          .chip_enable  (selected),
          .write_enable (write_enable),
          .address      (frame[7:0]),
          .write_data   (write_data[64*macro +: 64]),
          .read_data    (group_data[256*group + 64*macro +: 64])
        );
      end
    end
  endgenerate

  // Remember the group for the read data select
  always @(posedge clk)
    if (access)
      read_group <= frame[8];

  assign read_data = read_group ? group_data[511:256] : group_data[255:0];

endmodule
