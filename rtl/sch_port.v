// Scheduler port registers and eviction buffer

module sch_port (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         port_rst_n,
  input  wire         scan_en,
  input  wire         open,
  input  wire         miss_push,
  input  wire [5:0]   miss_push_tag,
  input  wire [34:0]  miss_push_addr,
  output wire         miss_space,
  output wire         sch_miss_valid,
  input  wire         sch_miss_ready,
  output wire [5:0]   sch_miss_tag,
  output wire [34:0]  sch_miss_addr,
  input  wire         sch_fill_valid,
  output wire         sch_fill_ready,
  input  wire [5:0]   sch_fill_tag,
  input  wire [34:0]  sch_fill_addr,
  input  wire [255:0] sch_fill_data,
  output wire         fill_valid,
  output wire [5:0]   fill_tag,
  output wire [34:0]  fill_addr,
  output wire [255:0] fill_data,
  input  wire         fill_take,
  input  wire         load_valid,
  input  wire [1:0]   load_index,
  input  wire [34:0]  load_addr,
  input  wire [255:0] load_data,
  output wire         evict_taken,
  output wire         sch_evict_valid,
  input  wire         sch_evict_ready,
  output wire [34:0]  sch_evict_addr,
  output wire [255:0] sch_evict_data
);

  reg [3:0]   entry_loaded;
  reg [1:0]   issue;
  reg         port_valid;
  reg [34:0]  port_addr;
  reg [255:0] port_data;
  reg         taken_q;
  reg         port_reset_n;

  wire [3:0]    load_select;
  wire [3:0]    issue_select;
  wire          port_take;
  wire          port_load;
  wire [139:0]  entry_addr;
  wire [1023:0] entry_data;
  wire          port_clk;
  wire          miss_valid;
  wire          fill_ready;

  // Mask the handshakes with this strip's own copy of the reset
  // The copy is taken from the reset port, not from the core reset, so the
  // port closes at the first edge that samples rst_n low.
  always @(posedge clk)
    port_reset_n <= port_rst_n;

  assign sch_miss_valid = miss_valid & port_reset_n;
  assign sch_fill_ready = fill_ready & port_reset_n;
  assign sch_evict_valid = port_valid & port_reset_n;

  // Miss port register
  clb_skid_buffer #(
    .WIDTH (6 + 35)
  ) u_miss (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .open      (1'b1),
    .in_valid  (miss_push),
    .in_ready  (miss_space),
    .in_data   ({miss_push_tag, miss_push_addr}),
    .out_valid (miss_valid),
    .out_ready (sch_miss_ready),
    .out_data  ({sch_miss_tag, sch_miss_addr})
  );

  // Fill port register
  clb_skid_buffer #(
    .WIDTH (6 + 35 + 256)
  ) u_fill (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .open      (open),
    .in_valid  (sch_fill_valid),
    .in_ready  (fill_ready),
    .in_data   ({sch_fill_tag, sch_fill_addr, sch_fill_data}),
    .out_valid (fill_valid),
    .out_ready (fill_take),
    .out_data  ({fill_tag, fill_addr, fill_data})
  );

  // Issue the entries in the order of the band's claims
  // The band reuses an entry only after its handshake, so a load never
  // meets an entry that still waits for the port.
  assign load_select = {3'b000, load_valid} << load_index;
  assign port_take = port_valid & sch_evict_ready;
  assign port_load = (~port_valid | port_take) & entry_loaded[issue];
  assign issue_select = {3'b000, port_load} << issue;

  // Control state
  always @(posedge clk) begin
    if (!rst_n) begin
      entry_loaded <= 4'b0000;
      issue <= 2'd0;
      port_valid <= 1'b0;
      taken_q <= 1'b0;
    end else begin
      entry_loaded <= (entry_loaded & ~issue_select) | load_select;
      issue <= issue + {1'b0, port_load};
      port_valid <= port_load | (port_valid & ~port_take);
      taken_q <= port_take;
    end
  end

  // Entry address and data
  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : g_entry
      reg [34:0]  addr;
      reg [255:0] data;
      wire        entry_clk;

      clb_clock_gate u_gate (
        .clk         (clk),
        .enable      (load_select[e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        addr <= load_addr;
        data <= load_data;
      end

      assign entry_addr[35*e +: 35] = addr;
      assign entry_data[256*e +: 256] = data;
    end
  endgenerate

  // Eviction port register
  clb_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always @(posedge port_clk) begin
    port_addr <= entry_addr[35*issue +: 35];
    port_data <= entry_data[256*issue +: 256];
  end

  // Outputs
  assign evict_taken = taken_q;
  assign sch_evict_addr = port_addr;
  assign sch_evict_data = port_data;

endmodule
