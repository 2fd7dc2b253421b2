// Tag array

module tag_array (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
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
  reg       read_q;
  reg [2:0] read_index;
  reg       side_q;

  wire [1023:0] macro_data;
  wire [255:0]  side_data;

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
    if (!rst_n)
      read_q <= 1'b0;
    else
      read_q <= access_enable & ~access_write;
  end

  always @(posedge clk) begin
    if (access_enable)
      read_index <= access_index;
  end

  always @(posedge clk) begin
    if (read_q)
      side_q <= read_index[1];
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

  // Register the read row beside each side's SRAMs
  // Banks 0 and 2 stand on the west side and banks 1 and 3 on the east, so
  // bit 1 of the macro index picks the side. The row is compared a cycle
  // later, because the SRAM's clock to output leaves no room for the long
  // wires to the compare.
  genvar h;
  generate
    for (h = 0; h < 2; h = h + 1) begin : g_side
      localparam       FIRST = 2 * h;
      localparam [0:0] SIDE = h;

      reg [127:0] row;
      wire        row_clk;

      clb_clock_gate u_gate (
        .clk         (clk),
        .enable      (read_q & (read_index[1] == SIDE)),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always @(posedge row_clk) begin
        case ({read_index[2], read_index[0]})
          2'd0: row <= macro_data[128*FIRST +: 128];
          2'd1: row <= macro_data[128*(FIRST+1) +: 128];
          2'd2: row <= macro_data[128*(FIRST+4) +: 128];
          default: row <= macro_data[128*(FIRST+5) +: 128];
        endcase
      end

      assign side_data[128*h +: 128] = row;
    end
  endgenerate

  // Outputs
  assign read_data = side_q ? side_data[255:128] : side_data[127:0];
  assign walk_active = walk_q;
  assign walk_done = done_q;

endmodule
