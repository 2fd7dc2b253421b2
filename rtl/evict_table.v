// Eviction table

module evict_table (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         evict_reserve,
  input  wire [34:0]  evict_reserve_addr,
  input  wire         evict_direct,
  input  wire [34:0]  evict_direct_addr,
  input  wire [255:0] evict_direct_data,
  input  wire         evict_data_valid,
  input  wire [1:0]   evict_data_index,
  input  wire [255:0] evict_data,
  input  wire         evict_taken,

  output wire         evict_free,
  output wire [1:0]   evict_free_index,
  output wire         evict_direct_space,
  output wire         evict_empty,
  output wire [3:0]   entry_valid,
  output wire [139:0] entry_addr,

  output wire         load_valid,
  output wire [1:0]   load_index,
  output wire [34:0]  load_addr,
  output wire [255:0] load_data
);

  reg [3:0]   valid_q;
  reg [1:0]   tail;
  reg [1:0]   head;
  reg         free_q;
  reg         empty_q;
  reg         load_valid_q;
  reg [1:0]   load_index_q;
  reg [34:0]  load_addr_q;
  reg [255:0] load_data_q;

  // Reservations and direct pushes share the tail
  wire       claim = evict_reserve | evict_direct;
  wire [3:0] claim_select = {3'b000, claim} << tail;

  // Retire the head entry a cycle after its handshake
  // The strip registers the handshake before it crosses bank row B, so the
  // tag stage holds the sector one cycle longer than the buffer does.
  wire [3:0] retire_select = {3'b000, evict_taken} << head;
  wire [3:0] valid_next = (valid_q & ~retire_select) | claim_select;

  // Control state
  // The load index is reset because the strip decodes it even when
  // load_valid is low.
  always @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 4'b0000;
      tail <= 2'd0;
      head <= 2'd0;
      free_q <= 1'b0;
      empty_q <= 1'b1;
      load_valid_q <= 1'b0;
      load_index_q <= 2'd0;
    end else begin
      valid_q <= valid_next;
      tail <= tail + {1'b0, claim};
      head <= head + {1'b0, evict_taken};
      free_q <= ~&valid_next;
      empty_q <= ~|valid_next;
      load_valid_q <= evict_data_valid | evict_direct;
      if (evict_data_valid | evict_direct)
        load_index_q <= evict_data_valid ? evict_data_index : tail;
    end
  end

  // Entry addresses for the hazard check
  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : g_entry
      reg [34:0] addr;
      wire       addr_clk;

      clb_clock_gate u_gate (
        .clk         (clk),
        .enable      (claim_select[e]),
        .test_enable (scan_en),
        .gated_clk   (addr_clk)
      );

      always @(posedge addr_clk)
        addr <= evict_direct ? evict_direct_addr : evict_reserve_addr;

      assign entry_addr[35*e +: 35] = addr;
    end
  endgenerate

  // Send each sector south once its data is in
  // Direct pushes come only in disabled mode, when no evict read is in
  // flight, so they never meet evict data in the same cycle.
  wire load_clk;

  clb_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (evict_data_valid | evict_direct),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always @(posedge load_clk) begin
    load_addr_q <= evict_data_valid ? entry_addr[35*evict_data_index +: 35] : evict_direct_addr;
    load_data_q <= evict_data_valid ? evict_data : evict_direct_data;
  end

  // Outputs
  assign evict_free = free_q;
  assign evict_free_index = tail;
  assign evict_direct_space = free_q;
  assign evict_empty = empty_q;
  assign entry_valid = valid_q;
  assign load_valid = load_valid_q;
  assign load_index = load_index_q;
  assign load_addr = load_addr_q;
  assign load_data = load_data_q;

endmodule
