// L2 port registers

module l2_port (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         port_rst_n,
  input  wire         scan_en,
  input  wire         open,
  input  wire         l2_req_valid,
  output wire         l2_req_ready,
  input  wire         l2_req_write,
  input  wire [7:0]   l2_req_id,
  input  wire [39:0]  l2_req_addr,
  input  wire [255:0] l2_req_data,
  input  wire [31:0]  l2_req_mask,
  output wire         req_push,
  output wire         req_write,
  output wire [7:0]   req_id,
  output wire [39:0]  req_addr,
  output wire [255:0] req_data,
  output wire [31:0]  req_mask,
  input  wire         stage_space,
  output wire         req_idle,
  input  wire         rsp_push,
  input  wire [7:0]   rsp_push_id,
  input  wire [255:0] rsp_push_data,
  output wire         rsp_space,
  output wire         l2_rsp_valid,
  input  wire         l2_rsp_ready,
  output wire [7:0]   l2_rsp_id,
  output wire [255:0] l2_rsp_data
);

  localparam REQUEST_WIDTH = 1 + 8 + 35 + 256 + 32;
  localparam RESPONSE_WIDTH = 8 + 256;

  wire [REQUEST_WIDTH-1:0] request_in;
  wire [REQUEST_WIDTH-1:0] request_head;
  wire                     request_valid;
  wire                     request_ready;
  wire                     response_valid;
  reg                      idle_q;
  reg                      port_reset_n;

  // Mask the handshakes with this strip's own copy of the reset
  // The copy is taken from the reset port, not from the core reset, so the
  // port closes at the first edge that samples rst_n low.
  always @(posedge clk)
    port_reset_n <= port_rst_n;

  assign l2_req_ready = request_ready & port_reset_n;
  assign l2_rsp_valid = response_valid & port_reset_n;

  // Request port register
  // Store only the sector address, because bits 4 to 0 are ignored. req_addr
  // returns them as zero.
  assign request_in = {l2_req_write, l2_req_id, l2_req_addr[39:5], l2_req_data, l2_req_mask};

  clb_skid_buffer #(
    .WIDTH (REQUEST_WIDTH)
  ) u_request (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .open      (open),
    .in_valid  (l2_req_valid),
    .in_ready  (request_ready),
    .in_data   (request_in),
    .out_valid (request_valid),
    .out_ready (stage_space),
    .out_data  (request_head)
  );

  assign req_push = request_valid & stage_space;
  assign req_write = request_head[331];
  assign req_id = request_head[330:323];
  assign req_addr = {request_head[322:288], 5'b00000};
  assign req_data = request_head[287:32];
  assign req_mask = request_head[31:0];

  // Flag idle from the previous cycle
  // An empty buffer with l2_req_ready and open both low stays empty through
  // the next edge, which also covers a request taken just as open fell.
  always @(posedge clk) begin
    if (!rst_n)
      idle_q <= 1'b1;
    else
      idle_q <= ~request_valid & ~request_ready & ~open;
  end

  assign req_idle = idle_q;

  // Response port register
  clb_skid_buffer #(
    .WIDTH (RESPONSE_WIDTH)
  ) u_response (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .open      (1'b1),
    .in_valid  (rsp_push),
    .in_ready  (rsp_space),
    .in_data   ({rsp_push_id, rsp_push_data}),
    .out_valid (response_valid),
    .out_ready (l2_rsp_ready),
    .out_data  ({l2_rsp_id, l2_rsp_data})
  );

endmodule
