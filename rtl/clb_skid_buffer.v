// Two-entry skid buffer

module clb_skid_buffer #(
  parameter WIDTH = 8
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,
  input  wire             open,
  input  wire             in_valid,
  output wire             in_ready,
  input  wire [WIDTH-1:0] in_data,
  output wire             out_valid,
  input  wire             out_ready,
  output wire [WIDTH-1:0] out_data
);

  reg             head_valid;
  reg [WIDTH-1:0] head_data;
  reg             spare_valid;
  reg [WIDTH-1:0] spare_data;
  reg             ready_q;

  wire in_take;
  wire out_take;
  wire head_free;
  wire head_load;
  wire spare_load;
  wire head_valid_next;
  wire spare_valid_next;
  wire ready_next;
  wire head_clk;
  wire spare_clk;

  // Handshakes
  assign in_take = in_valid & ready_q;
  assign out_take = head_valid & out_ready;

  // Entry moves
  assign head_free = ~head_valid | out_take;
  assign head_load = head_free & (spare_valid | in_take);
  assign spare_load = ~head_free & in_take;

  assign head_valid_next = head_free ? (spare_valid | in_take) : 1'b1;
  assign spare_valid_next = head_free ? 1'b0 : (spare_valid | in_take);

  // Raise the ready only when a push can be taken whatever out_ready does
  assign ready_next = open & ~spare_valid_next;

  // Control state
  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      ready_q <= ready_next;
    end
  end

  // Head entry
  clb_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always @(posedge head_clk)
    head_data <= spare_valid ? spare_data : in_data;

  // Spare entry
  clb_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always @(posedge spare_clk)
    spare_data <= in_data;

  // Outputs
  assign in_ready = ready_q;
  assign out_valid = head_valid;
  assign out_data = head_data;

endmodule
