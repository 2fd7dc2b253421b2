// Fill merge

module fill_merge (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         enabled,

  input  wire         fill_valid,
  input  wire [5:0]   fill_tag,
  input  wire [34:0]  fill_addr,
  input  wire [255:0] fill_data,
  output wire         fill_take,

  output wire         match_request,
  output wire [5:0]   match_tag,
  output wire [34:0]  match_addr,
  input  wire         match_done,
  input  wire         match_hit,
  input  wire         match_write,
  input  wire [7:0]   match_id,
  input  wire [3:0]   match_entry,
  input  wire [1:0]   match_buffer,
  output wire [1:0]   buffer_select,
  input  wire [255:0] buffer_data,
  input  wire [31:0]  buffer_mask,

  output wire         fill_rsp_push,
  output wire [7:0]   fill_rsp_id,
  output wire [255:0] fill_rsp_data,
  input  wire         fill_rsp_space,

  output wire         fill_job_valid,
  output wire [3:0]   fill_job_entry,
  output wire [34:0]  fill_job_addr,
  output wire [255:0] fill_job_data,
  output wire         fill_job_dirty,
  input  wire         fill_job_done,

  output wire         evict_direct,
  output wire [34:0]  evict_direct_addr,
  output wire [255:0] evict_direct_data,
  input  wire         evict_direct_space,

  output wire         fill_retire,
  output wire [3:0]   fill_retire_entry
);

  localparam [1:0] STATE_IDLE   = 2'd0;
  localparam [1:0] STATE_MATCH  = 2'd1;
  localparam [1:0] STATE_RESULT = 2'd2;
  localparam [1:0] STATE_READY  = 2'd3;

  // The fill stays at the head of the fill port register until it is done
  // with, so only the match result is kept here.
  reg [1:0] state;
  reg       rsp_pending;
  reg       job_pending;
  reg       direct_pending;
  reg       retire_q;
  reg       write;
  reg [7:0] id;
  reg [3:0] entry;
  reg [1:0]  buffer;
  reg [31:0] mask;

  wire [255:0] merged;

  // Decode the handshakes
  wire matched = (state == STATE_RESULT) & match_done & match_hit;
  wire dropped = (state == STATE_RESULT) & ~(match_done & match_hit);
  wire rsp_push = (state == STATE_READY) & rsp_pending & fill_rsp_space;
  wire direct_push = (state == STATE_READY) & direct_pending & evict_direct_space;
  wire job_done = (state == STATE_READY) & job_pending & fill_job_done;

  wire pending_left = (rsp_pending & ~rsp_push) | (job_pending & ~job_done) | (direct_pending & ~direct_push);
  wire finished = (state == STATE_READY) & ~pending_left;

  // Disabled mode retires the entry once the sector has left
  wire retire = ~enabled & (rsp_push | direct_push);

  // Step through the fill
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      rsp_pending <= 1'b0;
      job_pending <= 1'b0;
      direct_pending <= 1'b0;
      retire_q <= 1'b0;
    end else begin
      retire_q <= retire;
      case (state)
        STATE_IDLE: begin
          if (fill_valid)
            state <= STATE_MATCH;
        end
        STATE_MATCH: begin
          state <= STATE_RESULT;
        end
        STATE_RESULT: begin
          if (dropped) begin
            state <= STATE_IDLE;
          end else begin
            state <= STATE_READY;
            rsp_pending <= ~match_write;
            job_pending <= enabled;
            direct_pending <= ~enabled & match_write;
          end
        end
        default: begin
          rsp_pending <= rsp_pending & ~rsp_push;
          job_pending <= job_pending & ~job_done;
          direct_pending <= direct_pending & ~direct_push;
          if (finished)
            state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Keep the match details
  always @(posedge clk) begin
    if (matched) begin
      write <= match_write;
      id <= match_id;
      entry <= match_entry;
      buffer <= match_buffer;
      mask <= match_write ? buffer_mask : 32'd0;
    end
  end

  // Merge a write's bytes into the fill
  // The head and the write buffer both hold still until the fill is done
  // with, so the merge needs no register. The buffer is chosen by a register
  // of this strip, so the merged data leaves it without a round trip.
  assign buffer_select = buffer;

  byte_merge u_merge (
    .old_data (fill_data),
    .new_data (buffer_data),
    .mask     (mask),
    .merged   (merged)
  );

  // Outputs
  assign fill_take = dropped | finished;
  assign match_request = (state == STATE_MATCH);
  assign match_tag = fill_tag;
  assign match_addr = fill_addr;
  assign fill_rsp_push = rsp_push;
  assign fill_rsp_id = id;
  assign fill_rsp_data = fill_data;
  assign fill_job_valid = (state == STATE_READY) & job_pending;
  assign fill_job_entry = entry;
  assign fill_job_addr = fill_addr;
  assign fill_job_data = merged;
  assign fill_job_dirty = write;
  assign evict_direct = direct_push;
  assign evict_direct_addr = fill_addr;
  assign evict_direct_data = merged;
  assign fill_retire = retire_q;
  assign fill_retire_entry = entry;

endmodule
