// Passing bus station

module pass_station (
  input  wire         clk,
  input  wire [543:0] bus_in,
  output wire [543:0] bus_out
);

  reg [543:0] bus_q;

  always @(posedge clk)
    bus_q <= bus_in;

  assign bus_out = bus_q;

endmodule
