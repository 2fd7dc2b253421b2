// Tag array

module tag_array (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         access_enable,
  input  wire         access_write,
  input  wire [2:0]   access_index,
  input  wire [7:0]   access_row,
  input  wire [127:0] access_data,
  output wire [127:0] read_data,
  output wire         walk_active,
  output wire         walk_done
);

  reg       walk_q;
  reg [7:0] walk_row;
  reg       done_q;
  reg [2:0] read_index;

  wire [1023:0] macro_data;

  // Walk the rows after reset
  // The walk starts from row 0 again whenever rst_n is low, so a reset
  // during the walk restarts it.
  always @(posedge clk) begin
    if (!rst_n) begin
      walk_q <= 1'b1;
      walk_row <= 8'd0;
      done_q <= 1'b0;
    end else begin
      done_q <= walk_q & (walk_row == 8'd255);
      if (walk_q) begin
        walk_row <= walk_row + 8'd1;
        if (walk_row == 8'd255)
          walk_q <= 1'b0;
      end
    end
  end

  // Remember which macro was read
  always @(posedge clk) begin
    if (access_enable)
      read_index <= access_index;
  end

  // Macros
  genvar m;
  generate
    for (m = 0; m < 8; m = m + 1) begin : g_macro
      localparam [2:0] INDEX = m;

      wire select = access_enable & (access_index == INDEX);

      clb_sram_256x128 u_sram (
        .clk          (clk),
        .chip_enable  (walk_q ? rst_n : select),
        .write_enable (walk_q | access_write),
        .address      (walk_q ? walk_row : access_row),
        .write_data   (walk_q ? 128'd0 : access_data),
        .read_data    (macro_data[128*m +: 128])
      );
    end
  endgenerate

  // Outputs
  assign read_data = macro_data[128*read_index +: 128];
  assign walk_active = walk_q;
  assign walk_done = done_q;

endmodule
