// SRAM macro 256x128, simulation model

module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] memory [0:255];

  integer row;

  // Read the old word and write the new one at the same edge
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 128'bx;
    end else if (ce_in !== 1'b1 || ^addr_in === 1'bx) begin
      rd_out <= 128'bx;

      // Spoil every row, because an unknown enable or address may write any of them
      if (we_in !== 1'b0)
        for (row = 0; row < 256; row = row + 1)
          memory[row] <= 128'bx;
    end else begin
      rd_out <= memory[addr_in];
      if (we_in === 1'b1)
        memory[addr_in] <= wd_in;
      else if (we_in !== 1'b0)
        memory[addr_in] <= 128'bx;
    end
  end

endmodule
