// Fill merge

module fill_merge (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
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
  input  wire [255:0] buffer_data,
  input  wire [31:0]  buffer_mask,

  output wire         fill_rsp_push,
  output wire [7:0]   fill_rsp_id,
  output wire [255:0] fill_rsp_data,
  input  wire         fill_rsp_space,
  input  wire [11:0]  hits_in_flight,
  input  wire [3:0]   rsp_release,

  output wire         fill_job_valid,
  output wire [3:0]   fill_job_entry,
  output wire [34:0]  fill_job_addr,
  output wire [255:0] fill_job_data,
  output wire [2:0]   fill_job_len,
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

  reg [1:0]   state;
  reg         rsp_pending;
  reg         job_pending;
  reg         direct_pending;
  reg         retire_q;
  reg [5:0]   fill_tag_q;
  reg [34:0]  fill_addr_q;
  reg [255:0] fill_data_q;
  reg         write;
  reg [7:0]   id;
  reg [3:0]   entry;
  reg [34:0]  job_addr;
  reg [2:0]   older_hits;
  reg         older_clear;

  wire [255:0] merged;

  // Decode the handshakes
  wire load = (state == STATE_IDLE) & fill_valid;
  wire matched = (state == STATE_RESULT) & match_done & match_hit;
  wire merge = matched & match_write;
  wire dropped = (state == STATE_RESULT) & ~(match_done & match_hit);
  wire rsp_push = (state == STATE_READY) & rsp_pending & fill_rsp_space & older_clear;
  wire direct_push = (state == STATE_READY) & direct_pending & evict_direct_space;
  wire job_done = (state == STATE_READY) & job_pending & fill_job_done;

  // Offer the job only once the read's response has gone, because the job's
  // tag row write retires the miss entry, after which a later read of the
  // sector can hit and overtake a response still waiting here.
  wire job_offer = (state == STATE_READY) & job_pending & (~rsp_pending | rsp_push);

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

  // Take the fill into the band
  // The fill port register in the south strip is popped whenever this
  // register is free, so the pop depends on band registers alone and no
  // handshake goes to the strip and back in one cycle.
  wire fill_clk;

  clb_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always @(posedge fill_clk) begin
    fill_tag_q <= fill_tag;
    fill_addr_q <= fill_addr;
  end

  // Merge a write's bytes into the fill register
  // The write buffer that the match names is merged in place at the match
  // result, so every use of the sector after it reads a register.
  wire data_clk;

  byte_merge u_merge (
    .old_data (fill_data_q),
    .new_data (buffer_data),
    .mask     (buffer_mask),
    .merged   (merged)
  );

  clb_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load | merge),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk)
    fill_data_q <= load ? fill_data : merged;

  // Keep the match details
  // The job's address is a copy of its own, so that it can stand beside
  // alloc while the fill register serves the match and the eviction table.
  always @(posedge clk) begin
    if (matched) begin
      write <= match_write;
      id <= match_id;
      entry <= match_entry;
      job_addr <= fill_addr_q;
    end
  end

  // Count down the read hits issued before the match
  // Every older read of the sector passed the tag stage ahead of its miss, so
  // its bank command issued before the fill came, and the miss entry holds
  // later requests to the sector at the tag stage. The hits in flight to the
  // sector's bank at the match therefore include every older read of it. The
  // bank answers in order and its queue pops in order, so the response goes
  // after that many pops of the bank. Hits issued after the match are not
  // counted, so the wait always ends.
  wire [1:0] bank = fill_addr_q[1:0];
  wire       bank_pop = rsp_release[bank];
  wire [2:0] older_next = (state == STATE_MATCH) ? hits_in_flight[3*bank +: 3] - {2'd0, bank_pop}
                                                 : older_hits - {2'd0, bank_pop & (older_hits != 3'd0)};

  always @(posedge clk) begin
    older_hits <= older_next;
    older_clear <= (older_next == 3'd0);
  end

  // Classify the sector for alloc
  size_classifier u_classifier (
    .clk              (clk),
    .sector           (fill_data_q),
    .length_minus_one (fill_job_len)
  );

  // Outputs
  assign fill_take = (state == STATE_IDLE);
  assign match_request = (state == STATE_MATCH);
  assign match_tag = fill_tag_q;
  assign match_addr = fill_addr_q;
  assign fill_rsp_push = rsp_push;
  assign fill_rsp_id = id;
  assign fill_rsp_data = fill_data_q;
  assign fill_job_valid = job_offer;
  assign fill_job_entry = entry;
  assign fill_job_addr = job_addr;
  assign fill_job_data = fill_data_q;
  assign fill_job_dirty = write;
  assign evict_direct = direct_push;
  assign evict_direct_addr = fill_addr_q;
  assign evict_direct_data = fill_data_q;
  assign fill_retire = retire_q;
  assign fill_retire_entry = entry;

endmodule
