// Return arbiter

module ret_arb (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  input  wire [3:0]    ret_valid,
  input  wire [7:0]    ret_kind,
  input  wire [39:0]   ret_tag,
  input  wire [11:0]   ret_len,
  input  wire [1023:0] ret_data,

  output wire          rsp_push,
  output wire [7:0]    rsp_push_id,
  output wire [255:0]  rsp_push_data,
  input  wire          rsp_space,
  output wire [3:0]    rsp_release,

  input  wire          fill_rsp_push,
  input  wire [7:0]    fill_rsp_id,
  input  wire [255:0]  fill_rsp_data,
  output wire          fill_rsp_space,

  output wire [3:0]    result_valid,
  output wire [3:0]    result_grow,
  output wire [7:0]    result_slot,
  output wire [11:0]   result_len,
  input  wire [3:0]    result_select,
  output wire [255:0]  result_data,
  input  wire [3:0]    result_take,

  output wire          evict_data_valid,
  output wire [1:0]    evict_data_index,
  output wire [255:0]  evict_data
);

  localparam [1:0] KIND_READ = 2'd0;
  localparam [1:0] KIND_DONE = 2'd1;
  localparam [1:0] KIND_GROW = 2'd2;

  // Response arbiter state
  reg         fill_valid;
  reg [7:0]   fill_id;
  reg [255:0] fill_data;
  reg         fill_space_q;
  reg [1:0]   last_bank;
  reg [3:0]   release_q;

  // Response register in the corridor
  reg         out_valid;
  reg [7:0]   out_id;
  reg [255:0] out_data;

  // Merge results
  reg [3:0]   done_valid;
  reg [3:0]   grow_flag;
  reg [7:0]   slot_q;
  reg [11:0]  len_q;

  // Eviction data register
  reg         evict_valid_q;
  reg [1:0]   evict_index_q;
  reg [255:0] evict_data_q;

  wire [3:0]    queue_ready;
  wire [1055:0] queue_head;
  wire [1023:0] grow_store;
  wire [3:0]    read_arrive;
  wire [3:0]    evict_arrive;
  wire [3:0]    result_arrive;

  genvar b;
  genvar s;

  // Sort the results
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_sort
      wire [1:0] kind = ret_kind[2*b +: 2];
      wire [9:0] tag = ret_tag[10*b +: 10];

      assign read_arrive[b] = ret_valid[b] & (kind == KIND_READ) & ~tag[8];
      assign evict_arrive[b] = ret_valid[b] & (kind == KIND_READ) & tag[8];
      assign result_arrive[b] = ret_valid[b] & ((kind == KIND_DONE) | (kind == KIND_GROW));
    end
  endgenerate

  // Choose the next response
  // The fill response register goes first, then the queues round-robin
  // from the bank after the last one served.
  reg [1:0] pick;
  reg       pick_found;
  integer   step;

  always @(*) begin
    pick = last_bank;
    pick_found = 1'b0;
    for (step = 4; step >= 1; step = step - 1)
      if (queue_ready[(last_bank + step[1:0]) & 2'd3]) begin
        pick = (last_bank + step[1:0]) & 2'd3;
        pick_found = 1'b1;
      end
  end

  wire out_take = out_valid & rsp_space;
  wire push = (~out_valid | rsp_space) & (fill_valid | pick_found);
  wire pop_fill = push & fill_valid;
  wire [3:0] pop_queue = (push & ~fill_valid) ? (4'd1 << pick) : 4'd0;
  wire fill_valid_next = (fill_valid & ~pop_fill) | fill_rsp_push;

  // Queue read data per bank
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_queue
      reg [1:0]     write_slot;
      reg [1:0]     read_slot;
      reg [2:0]     count;
      wire [1055:0] slots;

      always @(posedge clk) begin
        if (!rst_n) begin
          write_slot <= 2'd0;
          read_slot <= 2'd0;
          count <= 3'd0;
        end else begin
          write_slot <= write_slot + {1'b0, read_arrive[b]};
          read_slot <= read_slot + {1'b0, pop_queue[b]};
          count <= count + {2'd0, read_arrive[b]} - {2'd0, pop_queue[b]};
        end
      end

      for (s = 0; s < 4; s = s + 1) begin : g_slot
        localparam [1:0] SLOT = s;

        reg [263:0] entry;
        wire        slot_clk;

        clb_clock_gate u_gate (
          .clk         (clk),
          .enable      (read_arrive[b] & (write_slot == SLOT)),
          .test_enable (scan_en),
          .gated_clk   (slot_clk)
        );

        always @(posedge slot_clk)
          entry <= {ret_tag[10*b +: 8], ret_data[256*b +: 256]};

        assign slots[264*s +: 264] = entry;
      end

      assign queue_ready[b] = (count != 3'd0);
      assign queue_head[264*b +: 264] = slots[264*read_slot +: 264];
    end
  endgenerate

  // Load the fill response register
  wire fill_clk;

  clb_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_rsp_push),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always @(posedge fill_clk) begin
    fill_id <= fill_rsp_id;
    fill_data <= fill_rsp_data;
  end

  // Update the arbiter
  always @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      out_valid <= 1'b0;
      fill_space_q <= 1'b0;
      last_bank <= 2'd3;
      release_q <= 4'd0;
    end else begin
      fill_valid <= fill_valid_next;
      out_valid <= push | (out_valid & ~out_take);
      fill_space_q <= ~fill_valid_next;
      release_q <= pop_queue;
      if (push & ~fill_valid)
        last_bank <= pick;
    end
  end

  // Load the response register
  // The arbiter's select and the 264-bit mux take most of the cycle, so the
  // response crosses bank row A to the port register a cycle later.
  wire out_clk;

  clb_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk) begin
    out_id <= fill_valid ? fill_id : queue_head[264*pick+256 +: 8];
    out_data <= fill_valid ? fill_data : queue_head[264*pick +: 256];
  end

  // Keep merge results and grown sectors
  always @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 4'd0;
    end else begin
      done_valid <= (done_valid & ~result_take) | result_arrive;
    end
  end

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_result
      reg [255:0] grow_data;
      wire        grow_clk;

      always @(posedge clk) begin
        if (result_arrive[b]) begin
          grow_flag[b] <= (ret_kind[2*b +: 2] == KIND_GROW);
          slot_q[2*b +: 2] <= ret_tag[10*b +: 2];
          len_q[3*b +: 3] <= ret_len[3*b +: 3];
        end
      end

      clb_clock_gate u_gate (
        .clk         (clk),
        .enable      (result_arrive[b] & (ret_kind[2*b +: 2] == KIND_GROW)),
        .test_enable (scan_en),
        .gated_clk   (grow_clk)
      );

      always @(posedge grow_clk)
        grow_data <= ret_data[256*b +: 256];

      assign grow_store[256*b +: 256] = grow_data;
    end
  endgenerate

  // Forward evict data
  // alloc keeps evict reads of one bank in flight at a time, so at most one
  // bank returns evict data in a cycle.
  wire [1:0] evict_bank = evict_arrive[1] ? 2'd1 :
                          evict_arrive[2] ? 2'd2 :
                          evict_arrive[3] ? 2'd3 :
                                            2'd0;
  wire evict_clk;

  // The index is reset because the eviction buffer decodes it even when
  // evict_data_valid is low.
  always @(posedge clk) begin
    if (!rst_n) begin
      evict_valid_q <= 1'b0;
      evict_index_q <= 2'd0;
    end else begin
      evict_valid_q <= |evict_arrive;
      if (|evict_arrive)
        evict_index_q <= ret_tag[10*evict_bank +: 2];
    end
  end

  clb_clock_gate u_evict_gate (
    .clk         (clk),
    .enable      (|evict_arrive),
    .test_enable (scan_en),
    .gated_clk   (evict_clk)
  );

  always @(posedge evict_clk)
    evict_data_q <= ret_data[256*evict_bank +: 256];

  // Outputs
  assign rsp_push = out_valid;
  assign rsp_push_id = out_id;
  assign rsp_push_data = out_data;
  assign rsp_release = release_q;
  assign fill_rsp_space = fill_space_q;
  assign result_valid = done_valid;
  assign result_grow = grow_flag;
  assign result_slot = slot_q;
  assign result_len = len_q;
  assign result_data = ({256{result_select[0]}} & grow_store[255:0])
                     | ({256{result_select[1]}} & grow_store[511:256])
                     | ({256{result_select[2]}} & grow_store[767:512])
                     | ({256{result_select[3]}} & grow_store[1023:768]);
  assign evict_data_valid = evict_valid_q;
  assign evict_data_index = evict_index_q;
  assign evict_data = evict_data_q;

endmodule
