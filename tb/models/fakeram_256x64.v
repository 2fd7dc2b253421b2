// SRAM macro 256x64, simulation model

module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] memory [0:255];

  // Read the old word, then replace it on a write
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      rd_out <= memory[addr_in];
      if (we_in === 1'b1)
        memory[addr_in] <= wd_in;
      else if (we_in !== 1'b0)
        memory[addr_in] <= 64'bx;
    end else if (ce_in !== 1'b0) begin
      rd_out <= 64'bx;
      if (we_in !== 1'b0)
        memory[addr_in] <= 64'bx;
    end else begin
      rd_out <= 64'bx;
    end
  end

endmodule
