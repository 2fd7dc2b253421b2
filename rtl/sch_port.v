// Scheduler port registers and eviction buffer

module sch_port (
  input  wire         clk,
  input  wire         rst_n,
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
  output wire         evict_free,
  output wire [1:0]   evict_free_index,
  input  wire         evict_reserve,
  input  wire [34:0]  evict_reserve_addr,
  input  wire         evict_data_valid,
  input  wire [1:0]   evict_data_index,
  input  wire [255:0] evict_data,
  input  wire         evict_direct,
  input  wire [34:0]  evict_direct_addr,
  input  wire [255:0] evict_direct_data,
  output wire         evict_direct_space,
  output wire [3:0]   evict_entry_valid,
  output wire [139:0] evict_entry_addr,
  output wire         evict_empty,
  output wire         sch_evict_valid,
  input  wire         sch_evict_ready,
  output wire [34:0]  sch_evict_addr,
  output wire [255:0] sch_evict_data
);

  reg [3:0]   entry_valid;
  reg [3:0]   entry_loaded;
  reg [1:0]   tail;
  reg [1:0]   head;
  reg         free_q;
  reg         empty_q;
  reg         port_valid;
  reg [34:0]  port_addr;
  reg [255:0] port_data;

  wire          claim;
  wire [3:0]    claim_select;
  wire [3:0]    data_select;
  wire [3:0]    retire_select;
  wire          port_take;
  wire [1:0]    issue;
  wire          port_load;
  wire [3:0]    valid_next;
  wire [3:0]    loaded_next;
  wire [1023:0] entry_data;
  wire          port_clk;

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
    .out_valid (sch_miss_valid),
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
    .in_ready  (sch_fill_ready),
    .in_data   ({sch_fill_tag, sch_fill_addr, sch_fill_data}),
    .out_valid (fill_valid),
    .out_ready (fill_take),
    .out_data  ({fill_tag, fill_addr, fill_data})
  );

  // Reservations and direct pushes share the tail
  assign claim = evict_reserve | evict_direct;
  assign claim_select = {3'b000, claim} << tail;
  assign data_select = {3'b000, evict_data_valid} << evict_data_index;

  // Retire the head entry at its handshake
  assign port_take = port_valid & sch_evict_ready;
  assign retire_select = {3'b000, port_take} << head;

  // Load the next entry in claim order once its data is in
  assign issue = head + {1'b0, port_valid};
  assign port_load = (~port_valid | port_take) & entry_valid[issue] & entry_loaded[issue];

  // Entry flags
  assign valid_next = (entry_valid & ~retire_select) | claim_select;
  assign loaded_next = (entry_loaded & ~(claim_select & {4{evict_reserve}})) | data_select | (claim_select & {4{evict_direct}});

  // Control state
  always @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 4'b0000;
      entry_loaded <= 4'b0000;
      tail <= 2'd0;
      head <= 2'd0;
      port_valid <= 1'b0;
      free_q <= 1'b0;
      empty_q <= 1'b1;
    end else begin
      entry_valid <= valid_next;
      entry_loaded <= loaded_next;
      tail <= tail + {1'b0, claim};
      head <= head + {1'b0, port_take};
      port_valid <= port_load | (port_valid & ~port_take);
      free_q <= ~&valid_next;
      empty_q <= ~|valid_next;
    end
  end

  // Entry address and data
  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : g_entry
      reg [34:0]  addr;
      reg [255:0] data;
      wire        addr_clk;
      wire        data_clk;

      clb_clock_gate u_addr_gate (
        .clk         (clk),
        .enable      (claim_select[e]),
        .test_enable (scan_en),
        .gated_clk   (addr_clk)
      );

      always @(posedge addr_clk)
        addr <= evict_direct ? evict_direct_addr : evict_reserve_addr;

      clb_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (data_select[e] | (claim_select[e] & evict_direct)),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      // A direct push and evict data for another entry can arrive together
      always @(posedge data_clk)
        data <= data_select[e] ? evict_data : evict_direct_data;

      assign evict_entry_addr[35*e+34:35*e] = addr;
      assign entry_data[256*e+255:256*e] = data;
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
    port_addr <= evict_entry_addr[35*issue +: 35];
    port_data <= entry_data[256*issue +: 256];
  end

  // Outputs
  assign evict_free = free_q;
  assign evict_free_index = tail;
  assign evict_direct_space = free_q;
  assign evict_entry_valid = entry_valid;
  assign evict_empty = empty_q;
  assign sch_evict_valid = port_valid;
  assign sch_evict_addr = port_addr;
  assign sch_evict_data = port_data;

endmodule
