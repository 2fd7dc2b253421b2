// Allocation, eviction and flush

module alloc (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         ctrl_enable,
  input  wire         flush_start,
  input  wire         walk_active,
  input  wire         req_idle,
  input  wire         pipe_idle,
  input  wire         miss_empty,
  input  wire         evict_empty,
  output wire         enabled,
  output wire         l2_open,
  output wire         flush_active,
  output wire         mode_busy,

  input  wire [3:0]   lock_valid,
  input  wire [35:0]  lock_frame,
  output wire         alloc_lock_valid,
  output wire [1:0]   alloc_lock_bank,
  output wire [8:0]   alloc_lock_frame,

  input  wire [3:0]   result_valid,
  input  wire [3:0]   result_grow,
  input  wire [7:0]   result_slot,
  input  wire [11:0]  result_len,
  input  wire [255:0] result_data,
  output wire [3:0]   result_select,
  output wire [3:0]   result_take,

  input  wire         fill_job_valid,
  input  wire [3:0]   fill_job_entry,
  input  wire [34:0]  fill_job_addr,
  input  wire [255:0] fill_job_data,
  input  wire [2:0]   fill_job_len,
  input  wire         fill_job_dirty,
  output wire         fill_job_done,
  output wire         retire_valid,
  output wire [3:0]   retire_entry,

  output wire         op_valid,
  output wire         op_read,
  output wire         op_write,
  output wire         op_lock,
  output wire         op_release,
  output wire [1:0]   op_bank,
  output wire [8:0]   op_frame,
  output wire [127:0] op_row,
  output wire         op_command,
  output wire [1:0]   op_command_op,
  output wire [9:0]   op_command_tag,
  output wire [2:0]   op_command_start,
  output wire [2:0]   op_command_len,
  output wire [255:0] op_data,
  input  wire         op_grant,
  input  wire [127:0] read_data,

  input  wire         evict_free,
  input  wire [1:0]   evict_free_index,
  output wire         evict_reserve,
  output wire [34:0]  evict_reserve_addr,
  input  wire         evict_data_valid
);

  localparam [2:0] MODE_RUN    = 3'd0;
  localparam [2:0] MODE_DRAIN  = 3'd1;
  localparam [2:0] MODE_WALK   = 3'd2;
  localparam [2:0] MODE_END    = 3'd3;
  localparam [2:0] MODE_ENABLE = 3'd4;

  localparam [3:0] JOB_IDLE        = 4'd0;
  localparam [3:0] JOB_READ        = 4'd1;
  localparam [3:0] JOB_CAPTURE     = 4'd2;
  localparam [3:0] JOB_EDIT        = 4'd3;
  localparam [3:0] JOB_SEARCH      = 4'd4;
  localparam [3:0] JOB_FIT         = 4'd5;
  localparam [3:0] JOB_VICTIM      = 4'd6;
  localparam [3:0] JOB_EVICT       = 4'd7;
  localparam [3:0] JOB_FINAL       = 4'd8;
  localparam [3:0] JOB_SCAN        = 4'd9;
  localparam [3:0] JOB_FLUSH_EVICT = 4'd10;
  localparam [3:0] JOB_FETCH       = 4'd11;

  localparam [1:0] KIND_MERGE = 2'd0;
  localparam [1:0] KIND_GROW  = 2'd1;
  localparam [1:0] KIND_FILL  = 2'd2;
  localparam [1:0] KIND_FLUSH = 2'd3;

  localparam [1:0] OP_EVICT = 2'd1;
  localparam [1:0] OP_WRITE = 2'd3;

  // Mode state
  reg [2:0] mode_state;
  reg       enabled_q;
  reg       flush_pending;
  reg       flush_explicit;
  reg       switch_off;
  reg [1:0] settle;
  reg       drained_q;
  reg       open_q;

  // Job state
  reg [3:0]   job_state;
  reg [1:0]   job_kind;
  reg [1:0]   job_bank;
  reg [8:0]   job_frame;
  reg [23:0]  job_tag;
  reg [1:0]   job_slot;
  reg [2:0]   job_len;
  reg         job_dirty;
  reg [3:0]   job_entry;
  wire [127:0] row;
  reg [7:0]   occupied;
  reg         slot_free;
  reg [1:0]   free_slot;
  reg [1:0]   victim;
  wire [7:0]  round_robin;
  reg         lock_q;
  reg         fill_done_q;
  reg         fill_wait;
  reg         fill_turn;
  reg [2:0]   evict_count;
  reg [1:0]   evict_bank;
  reg [10:0]  walk_set;
  reg         walk_finished;

  // Operation registers
  reg       op_valid_q;
  reg       op_read_q;
  reg       op_write_q;
  reg       op_lock_q;
  reg       op_release_q;
  reg       op_command_q;
  reg       op_evict_q;
  reg [2:0] op_start_q;
  reg [2:0] op_len_q;

  // Row fields
  wire [3:0]  slot_valid;
  wire [3:0]  slot_dirty;
  wire [11:0] slot_start;
  wire [11:0] slot_len;
  wire [95:0] slot_tag;
  wire [31:0] slot_segments;

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_field
      assign slot_tag[24*s +: 24] = row[32*s +: 24];
      assign slot_start[3*s +: 3] = row[32*s+24 +: 3];
      assign slot_len[3*s +: 3] = row[32*s+27 +: 3];
      assign slot_valid[s] = row[32*s+30];
      assign slot_dirty[s] = row[32*s+31];
    end
  endgenerate

  // Mark the segments in use
  // A sector never wraps, so shifting its run of ones up by the start loses
  // no bit.
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_cover
      wire [7:0] ones = 8'hff >> (3'd7 - slot_len[3*s +: 3]);

      assign slot_segments[8*s +: 8] = slot_valid[s] ? ones << slot_start[3*s +: 3] : 8'd0;
    end
  endgenerate

  wire [7:0] occupied_next = slot_segments[7:0] | slot_segments[15:8] | slot_segments[23:16] | slot_segments[31:24];

  // Find the lowest free run of job_len + 1 segments
  wire [7:0] run_free;
  wire [7:0] run_ones = 8'hff >> (3'd7 - job_len);

  generate
    for (s = 0; s < 8; s = s + 1) begin : g_run
      localparam [3:0] FIRST = s;

      wire [3:0] last = FIRST + {1'b0, job_len};
      wire [7:0] needed = run_ones << FIRST;

      assign run_free[s] = (last <= 4'd7) & ~|(needed & occupied);
    end
  endgenerate

  reg [2:0] run_start;
  reg [1:0] lowest_free;
  reg [1:0] next_victim;
  reg [1:0] dirty_slot;
  integer   i;

  always @(*) begin
    run_start = 3'd0;
    for (i = 7; i >= 0; i = i - 1)
      if (run_free[i])
        run_start = i[2:0];
  end

  always @(*) begin
    lowest_free = 2'd0;
    for (i = 3; i >= 0; i = i - 1)
      if (!slot_valid[i])
        lowest_free = i[1:0];
  end

  // Pick the first valid slot at or after the bank's pointer
  wire [1:0] pointer = round_robin[2*job_bank +: 2];

  always @(*) begin
    next_victim = pointer;
    for (i = 3; i >= 0; i = i - 1)
      if (slot_valid[(pointer + i[1:0]) & 2'd3])
        next_victim = (pointer + i[1:0]) & 2'd3;
  end

  always @(*) begin
    dirty_slot = 2'd0;
    for (i = 3; i >= 0; i = i - 1)
      if (slot_valid[i] & slot_dirty[i])
        dirty_slot = i[1:0];
  end

  wire any_dirty = |(slot_valid & slot_dirty);
  wire fit = slot_free & |run_free;

  // Keep evict reads of one bank in flight at a time, so that a single
  // register in the return arbiter carries their data.
  wire evict_ok = evict_free & ((evict_count == 3'd0) | (evict_bank == job_bank));

  // Choose the next job
  reg [1:0] result_pick;

  always @(*) begin
    result_pick = 2'd0;
    for (i = 3; i >= 0; i = i - 1)
      if (result_valid[i])
        result_pick = i[1:0];
  end

  wire [1:0] fill_bank = fill_job_addr[1:0];
  wire [8:0] fill_frame = fill_job_addr[10:2];
  wire       fill_locked = lock_valid[fill_bank] & (lock_frame[9*fill_bank +: 9] == fill_frame);
  wire       walk_step = (mode_state == MODE_WALK) & ~walk_finished;
  wire       start_fill = fill_job_valid & ~fill_wait & enabled_q & ~fill_locked;

  // Merge results go first, but a fill that waited through a merge job gets
  // the next turn. Merge jobs of four busy banks can otherwise fill every
  // cycle of alloc and hold a fill back for as long as writes keep hitting.
  wire       merge_first = |result_valid & ~(fill_turn & start_fill);

  wire final_grant = (job_state == JOB_FINAL) & op_grant;
  wire evict_grant = ((job_state == JOB_EVICT) | (job_state == JOB_FLUSH_EVICT)) & op_grant;
  wire walk_skip = (job_state == JOB_SCAN) & ~|slot_valid;
  wire walk_advance = (final_grant & (job_kind == KIND_FLUSH)) | walk_skip;

  // Build the new slot
  wire [31:0] new_slot = {job_dirty, 1'b1, job_len, run_start, job_tag};

  // Detect the drain
  // The drain is registered, because the request port's idle flag comes
  // across bank row A. Nothing enters while the ports are closed, so a
  // drain seen once settled still holds a cycle later.
  wire drained = req_idle & pipe_idle & ~|lock_valid & ~|result_valid & (job_state == JOB_IDLE) & miss_empty;
  wire settled = (settle == 2'd3);
  wire walk_begin = (mode_state == MODE_DRAIN) & settled & drained_q;

  // Step through the job
  always @(posedge clk) begin
    if (!rst_n) begin
      job_state <= JOB_IDLE;
      op_valid_q <= 1'b0;
      lock_q <= 1'b0;
      fill_done_q <= 1'b0;
      fill_wait <= 1'b0;
      fill_turn <= 1'b0;
      evict_count <= 3'd0;
      walk_finished <= 1'b0;
    end else begin
      fill_done_q <= final_grant & (job_kind == KIND_FILL);
      fill_wait <= (fill_wait & fill_job_valid) | (final_grant & (job_kind == KIND_FILL));
      evict_count <= evict_count + {2'd0, evict_grant} - {2'd0, evict_data_valid};

      if ((job_state == JOB_IDLE) & ~merge_first & ~walk_step & start_fill)
        fill_turn <= 1'b0;
      else if (final_grant & (job_kind != KIND_FILL) & fill_job_valid)
        fill_turn <= 1'b1;

      if (walk_begin)
        walk_finished <= 1'b0;
      else if (walk_advance & (walk_set == 11'd2047))
        walk_finished <= 1'b1;

      case (job_state)
        JOB_IDLE: begin
          if (merge_first) begin
            job_state <= JOB_READ;
            op_valid_q <= 1'b1;
          end else if (walk_step) begin
            job_state <= JOB_READ;
            op_valid_q <= 1'b1;
          end else if (start_fill) begin
            job_state <= JOB_READ;
            op_valid_q <= 1'b1;
          end
        end

        // The read of a fill also takes the set's lock, and is refused
        // when a write to the set has passed the tag stage meanwhile.
        JOB_READ: begin
          if (op_grant) begin
            job_state <= JOB_FETCH;
            op_valid_q <= 1'b0;
            lock_q <= op_lock_q;
          end else if (op_lock_q) begin
            job_state <= JOB_IDLE;
            op_valid_q <= 1'b0;
          end
        end

        // The tag array registers the row a cycle after the SRAM read
        JOB_FETCH: begin
          job_state <= JOB_CAPTURE;
        end

        JOB_CAPTURE: begin
          job_state <= JOB_EDIT;
        end

        JOB_EDIT: begin
          if (job_kind == KIND_MERGE) begin
            job_state <= JOB_FINAL;
            op_valid_q <= 1'b1;
          end else if (job_kind == KIND_FLUSH) begin
            job_state <= JOB_SCAN;
          end else begin
            job_state <= JOB_SEARCH;
          end
        end

        JOB_SEARCH: begin
          job_state <= JOB_FIT;
        end

        JOB_FIT: begin
          if (fit) begin
            job_state <= JOB_FINAL;
            op_valid_q <= 1'b1;
          end else begin
            job_state <= JOB_VICTIM;
          end
        end

        JOB_VICTIM: begin
          if (!slot_dirty[victim]) begin
            job_state <= JOB_SEARCH;
          end else if (evict_ok) begin
            job_state <= JOB_EVICT;
            op_valid_q <= 1'b1;
          end
        end

        JOB_EVICT: begin
          if (op_grant) begin
            job_state <= JOB_SEARCH;
            op_valid_q <= 1'b0;
          end
        end

        JOB_SCAN: begin
          if (any_dirty) begin
            if (evict_ok) begin
              job_state <= JOB_FLUSH_EVICT;
              op_valid_q <= 1'b1;
            end
          end else if (|slot_valid) begin
            job_state <= JOB_FINAL;
            op_valid_q <= 1'b1;
          end else begin
            job_state <= JOB_IDLE;
          end
        end

        JOB_FLUSH_EVICT: begin
          if (op_grant) begin
            job_state <= JOB_SCAN;
            op_valid_q <= 1'b0;
          end
        end

        default: begin
          if (op_grant) begin
            job_state <= JOB_IDLE;
            op_valid_q <= 1'b0;
            lock_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // Capture the job details
  always @(posedge clk) begin
    if (job_state == JOB_IDLE) begin
      if (merge_first) begin
        job_kind <= result_grow[result_pick] ? KIND_GROW : KIND_MERGE;
        job_bank <= result_pick;
        job_frame <= lock_frame[9*result_pick +: 9];
        job_slot <= result_slot[2*result_pick +: 2];
        job_len <= result_len[3*result_pick +: 3];
        job_dirty <= 1'b1;
      end else if (walk_step) begin
        job_kind <= KIND_FLUSH;
        job_bank <= walk_set[10:9];
        job_frame <= walk_set[8:0];
      end else begin
        job_kind <= KIND_FILL;
        job_bank <= fill_bank;
        job_frame <= fill_frame;
        job_dirty <= fill_job_dirty;
        job_entry <= fill_job_entry;
      end
      job_tag <= fill_job_addr[34:11];
    end

    // The classifier takes three cycles after the merge, which have passed
    // by the search
    if ((job_state == JOB_SEARCH) & (job_kind == KIND_FILL))
      job_len <= fill_job_len;

    // A grown sector keeps the tag of its old slot
    if ((job_state == JOB_EDIT) & (job_kind == KIND_GROW))
      job_tag <= slot_tag[24*job_slot +: 24];

    if (job_state == JOB_SEARCH) begin
      occupied <= occupied_next;
      slot_free <= ~&slot_valid;
      free_slot <= lowest_free;
    end

    if (job_state == JOB_FIT)
      victim <= next_victim;

    if ((job_state == JOB_SCAN) & any_dirty)
      victim <= dirty_slot;

    if (evict_grant)
      evict_bank <= job_bank;
  end

  // Edit the working row
  // Each slot has its own decode, so no write lands at a computed bit offset.
  wire advance_pointer = ((job_state == JOB_VICTIM) & ~slot_dirty[victim])
                       | ((job_state == JOB_EVICT) & op_grant);

  generate
    for (s = 0; s < 4; s = s + 1) begin : g_edit
      localparam [1:0] SLOT = s;

      reg [31:0] word;

      wire load = job_state == JOB_CAPTURE;
      wire clear = (job_state == JOB_SCAN) & ~any_dirty;
      wire place = (job_state == JOB_FIT) & fit & (free_slot == SLOT);
      wire resize = (job_state == JOB_EDIT) & (job_kind == KIND_MERGE) & (job_slot == SLOT);
      wire regrow = (job_state == JOB_EDIT) & (job_kind == KIND_GROW) & (job_slot == SLOT);
      wire dropped = advance_pointer & (victim == SLOT);
      wire written_back = (job_state == JOB_FLUSH_EVICT) & op_grant & (victim == SLOT);

      always @(posedge clk) begin
        if (load)
          word <= read_data[32*s +: 32];
        else if (clear)
          word <= 32'd0;
        else if (place)
          word <= new_slot;
        else if (resize)
          word <= {1'b1, word[30], job_len, word[26:0]};
        else if (regrow | dropped)
          word[30] <= 1'b0;
        else if (written_back)
          word[31] <= 1'b0;
      end

      assign row[32*s +: 32] = word;
    end
  endgenerate

  // Advance the bank's victim pointer past the slot just taken
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_pointer
      localparam [1:0] BANK = s;

      reg [1:0] bank_pointer;

      always @(posedge clk) begin
        if (!rst_n)
          bank_pointer <= 2'd0;
        else if (advance_pointer & (job_bank == BANK))
          bank_pointer <= victim + 2'd1;
      end

      assign round_robin[2*s +: 2] = bank_pointer;
    end
  endgenerate

  // Set the operation fields
  always @(posedge clk) begin
    case (job_state)
      JOB_IDLE: begin
        op_read_q <= 1'b1;
        op_write_q <= 1'b0;
        op_lock_q <= ~merge_first & ~walk_step;
        op_release_q <= 1'b0;
        op_command_q <= 1'b0;
        op_evict_q <= 1'b0;
      end
      JOB_EDIT: begin
        op_read_q <= 1'b0;
        op_write_q <= 1'b1;
        op_lock_q <= 1'b0;
        op_release_q <= 1'b1;
        op_command_q <= 1'b0;
        op_evict_q <= 1'b0;
      end
      JOB_FIT: begin
        op_read_q <= 1'b0;
        op_write_q <= 1'b1;
        op_lock_q <= 1'b0;
        op_release_q <= (job_kind == KIND_GROW);
        op_command_q <= 1'b1;
        op_evict_q <= 1'b0;
        op_start_q <= run_start;
        op_len_q <= job_len;
      end
      JOB_VICTIM: begin
        op_read_q <= 1'b0;
        op_write_q <= 1'b0;
        op_lock_q <= 1'b0;
        op_release_q <= 1'b0;
        op_command_q <= 1'b1;
        op_evict_q <= 1'b1;
        op_start_q <= slot_start[3*victim +: 3];
        op_len_q <= slot_len[3*victim +: 3];
      end
      JOB_SCAN: begin
        op_read_q <= 1'b0;
        op_write_q <= ~any_dirty;
        op_lock_q <= 1'b0;
        op_release_q <= 1'b0;
        op_command_q <= any_dirty;
        op_evict_q <= any_dirty;
        op_start_q <= slot_start[3*dirty_slot +: 3];
        op_len_q <= slot_len[3*dirty_slot +: 3];
      end
      default: begin
      end
    endcase
  end

  // Run the mode changes
  always @(posedge clk) begin
    if (!rst_n) begin
      mode_state <= MODE_RUN;
      enabled_q <= 1'b0;
      flush_pending <= 1'b0;
      flush_explicit <= 1'b0;
      switch_off <= 1'b0;
      settle <= 2'd0;
      drained_q <= 1'b0;
      open_q <= 1'b0;
    end else begin
      drained_q <= drained & settled;
      open_q <= ~walk_active & (mode_state == MODE_RUN) & ~flush_pending & ~flush_start & (ctrl_enable == enabled_q);
      if (!settled)
        settle <= settle + 2'd1;

      case (mode_state)
        MODE_RUN: begin
          if (flush_pending | flush_start | (enabled_q & ~ctrl_enable)) begin
            mode_state <= MODE_DRAIN;
            flush_explicit <= flush_pending | flush_start;
            switch_off <= enabled_q & ~ctrl_enable;
            flush_pending <= 1'b0;
            settle <= 2'd0;
          end else if (!enabled_q & ctrl_enable) begin
            mode_state <= MODE_ENABLE;
            settle <= 2'd0;
          end
        end

        // Record a flush requested from the drain to the end, also during
        // the flush of a cleared enable. It is absorbed, because no request
        // enters meanwhile and the walk writes back every dirty sector.
        MODE_DRAIN: begin
          if (flush_start)
            flush_explicit <= 1'b1;
          if (walk_begin)
            mode_state <= MODE_WALK;
        end

        MODE_WALK: begin
          settle <= 2'd0;
          if (flush_start)
            flush_explicit <= 1'b1;
          if (walk_finished & (job_state == JOB_IDLE))
            mode_state <= MODE_END;
        end

        MODE_END: begin
          if (settled & evict_empty) begin
            mode_state <= MODE_RUN;
            enabled_q <= enabled_q & ~switch_off;
            flush_explicit <= 1'b0;
            switch_off <= 1'b0;
          end else if (flush_start) begin
            flush_explicit <= 1'b1;
          end
        end

        default: begin
          if (flush_start)
            flush_pending <= 1'b1;
          if (settled & drained_q & evict_empty) begin
            mode_state <= MODE_RUN;
            enabled_q <= 1'b1;
          end
        end
      endcase
    end
  end

  // Advance the flush walk
  always @(posedge clk) begin
    if (walk_begin)
      walk_set <= 11'd0;
    else if (walk_advance)
      walk_set <= walk_set + 11'd1;
  end

  // Outputs
  assign enabled = enabled_q;
  assign l2_open = open_q;
  assign flush_active = flush_pending | flush_start | (flush_explicit & (mode_state != MODE_RUN));
  assign mode_busy = (mode_state != MODE_RUN) | flush_pending | flush_start | (ctrl_enable != enabled_q);

  assign alloc_lock_valid = lock_q;
  assign alloc_lock_bank = job_bank;
  assign alloc_lock_frame = job_frame;

  assign result_select = (job_kind == KIND_GROW) ? (4'd1 << job_bank) : 4'd0;
  assign result_take = (final_grant & ((job_kind == KIND_MERGE) | (job_kind == KIND_GROW))) ? (4'd1 << job_bank) : 4'd0;

  assign fill_job_done = fill_done_q;
  assign retire_valid = final_grant & (job_kind == KIND_FILL);
  assign retire_entry = job_entry;

  assign op_valid = op_valid_q;
  assign op_read = op_read_q;
  assign op_write = op_write_q;
  assign op_lock = op_lock_q;
  assign op_release = op_release_q;
  assign op_bank = job_bank;
  assign op_frame = job_frame;
  assign op_row = row;
  assign op_command = op_command_q;
  assign op_command_op = op_evict_q ? OP_EVICT : OP_WRITE;
  assign op_command_tag = op_evict_q ? {2'b01, 6'd0, evict_free_index} : 10'd0;
  assign op_command_start = op_start_q;
  assign op_command_len = op_len_q;
  assign op_data = result_data | ({256{job_kind == KIND_FILL}} & fill_job_data);

  assign evict_reserve = op_grant & op_evict_q;
  assign evict_reserve_addr = {slot_tag[24*victim +: 24], job_frame, job_bank};

endmodule
