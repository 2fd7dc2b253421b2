// Bank partition testbench

`timescale 1ns/1ps

module tb_clb_bank;

  // Other decoder widths come in by a define, so that the default build leaves the design's parameters alone
`ifdef BANK_DECODE_WORDS
  localparam int DECODE_WORDS = `BANK_DECODE_WORDS;
`else
  localparam int DECODE_WORDS = 8;
`endif

  localparam int PASSES        = (DECODE_WORDS >= 8) ? 1 : 2;
  localparam int LATENCY       = 4 + PASSES;
  localparam int READ_INTERVAL = PASSES;
  localparam int VECTOR_FIELDS = 5;
  localparam int MERGE_FIELDS  = 7;
  localparam int VECTOR_LIMIT  = 2048;
  localparam int MERGE_LIMIT   = 2048;
  localparam int POOL_FRAMES   = 32;
  localparam int RESULT_TIMEOUT = 100;
  localparam int CREDIT_DELAY  = 2;
  localparam int ERROR_LIMIT   = 20;
  localparam longint WATCHDOG_CYCLES = 500000;

  localparam int KIND_READ  = 0;
  localparam int KIND_DONE  = 1;
  localparam int KIND_GROW  = 2;
  localparam int KIND_WRITE = 3;

  localparam logic [1:0] OP_READ  = 2'd0;
  localparam logic [1:0] OP_EVICT = 2'd1;
  localparam logic [1:0] OP_MERGE = 2'd2;
  localparam logic [1:0] OP_WRITE = 2'd3;

  // Clock and device
  logic clk = 1'b0;
  real  period_ns = 0.909;
  real  high_ns = 0.454;
  real  low_ns = 0.455;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns * 1ns);
      clk = 1'b1;
      #(high_ns * 1ns);
      clk = 1'b0;
    end
  end

  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  wire  [7:0]   scan_out;
  logic         cmd_valid = 1'b0;
  logic [1:0]   cmd_op = 2'd0;
  logic [9:0]   cmd_tag = 10'd0;
  logic [8:0]   cmd_frame = 9'd0;
  logic [2:0]   cmd_start = 3'd0;
  logic [2:0]   cmd_len = 3'd0;
  logic [255:0] cmd_data = 256'd0;
  logic [31:0]  cmd_mask = 32'd0;
  wire          cmd_credit;
  wire          ret_valid;
  wire  [1:0]   ret_kind;
  wire  [9:0]   ret_tag;
  wire  [2:0]   ret_len;
  wire  [255:0] ret_data;

`ifdef BANK_DECODE_WORDS
  clb_bank #(
    .DECODE_WORDS (DECODE_WORDS)
  ) dut (
`else
  clb_bank dut (
`endif
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .cmd_valid  (cmd_valid),
    .cmd_op     (cmd_op),
    .cmd_tag    (cmd_tag),
    .cmd_frame  (cmd_frame),
    .cmd_start  (cmd_start),
    .cmd_len    (cmd_len),
    .cmd_data   (cmd_data),
    .cmd_mask   (cmd_mask),
    .cmd_credit (cmd_credit),
    .ret_valid  (ret_valid),
    .ret_kind   (ret_kind),
    .ret_tag    (ret_tag),
    .ret_len    (ret_len),
    .ret_data   (ret_data)
  );

  // Vectors from the reference model
  logic [255:0] vector_words [0:VECTOR_FIELDS*VECTOR_LIMIT];
  logic [255:0] merge_words [0:MERGE_FIELDS*MERGE_LIMIT];
  int           vector_count;
  int           merge_count;

  function automatic logic [255:0] vector_field(int index, int field);
    return vector_words[1 + VECTOR_FIELDS * index + field];
  endfunction

  function automatic logic [255:0] merge_field(int index, int field);
    return merge_words[1 + MERGE_FIELDS * index + field];
  endfunction

  // Error reporting
  int     errors = 0;
  int     checks = 0;
  longint cycle = 0;

  function automatic void finish_bench();
    $display("bank bench: %0d passed, %0d failed", checks - errors, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "bank bench failed with %0d errors", errors);
    end
  endfunction

  // Stop early once the errors pile up, because a broken design floods the log
  function automatic void fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT)
      finish_bench();
  endfunction

  // Frame model: slots by start segment, and the stored image of live segments
  logic [255:0] slot_sector [512][8];
  int           slot_length [512][8];
  int           slot_merge  [512][8];
  logic [255:0] frame_image [512];
  int           pool [POOL_FRAMES];

  function automatic bit run_free(int frame, int start, int length);
    for (int other = 0; other < 8; other++) begin
      if (slot_length[frame][other] != 0 && other < start + length && start < other + slot_length[frame][other])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void clear_model();
    for (int frame = 0; frame < 512; frame++) begin
      for (int start = 0; start < 8; start++)
        slot_length[frame][start] = 0;
    end
  endfunction

  // Commands waiting to be sent and results expected, both in command order
  typedef struct {
    logic [1:0]   op;
    logic [9:0]   tag;
    logic [8:0]   frame;
    logic [2:0]   start;
    logic [2:0]   len;
    logic [255:0] data;
    logic [31:0]  mask;
    int           gap;
  } command_t;

  typedef struct {
    int           kind;
    logic [9:0]   tag;
    int           len;
    logic [255:0] data;
    logic [255:0] care;
    int           image_frame;
  } result_t;

  command_t pending[$];
  result_t  expected[$];
  longint   sent_cycles[$];
  longint   result_cycles[$];
  logic [9:0] next_tag = 10'd0;
  int       gap_percent = 30;

  // Coverage counters
  int         placed [8][8] = '{default: '{default: 0}};
  int         read_at [8][8] = '{default: '{default: 0}};
  int         kinds [4] = '{default: 0};
  logic [9:0] tag_high [4] = '{default: 10'd0};
  logic [9:0] tag_low [4] = '{default: 10'd0};
  int         shrink_count = 0;
  int         keep_count = 0;
  int         grow_count = 0;
  int         evict_count = 0;
  int         threshold_224 = 0;
  int         threshold_228 = 0;
  int         group_reads [2] = '{default: 0};
  int         read_after_write = 0;
  int         image_reads = 0;
  int         image_segments = 0;
  int         last_latency = 0;

  function automatic int pick_gap();
    int roll = $urandom_range(99);
    if (roll >= gap_percent)
      return 0;
    return $urandom_range(1, 3);
  endfunction

  function automatic void queue_command(logic [1:0] op, int frame, int start, int length,
                                        logic [255:0] data, logic [31:0] mask,
                                        int kind, int result_length, logic [255:0] result_data,
                                        logic [255:0] care = '1, int image_frame = -1);
    command_t command;
    result_t  result;
    command.op = op;
    command.tag = next_tag;
    command.frame = frame[8:0];
    command.start = start[2:0];
    command.len = 3'(length - 1);
    command.data = data;
    command.mask = mask;
    command.gap = pick_gap();
    pending.push_back(command);
    result.kind = kind;
    result.tag = next_tag;
    result.len = result_length;
    result.data = result_data;
    result.care = care;
    result.image_frame = image_frame;
    expected.push_back(result);
    next_tag = next_tag + 10'd1;
  endfunction

  function automatic logic [255:0] junk();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic void send_read(int frame, int start, logic [1:0] op);
    int length = slot_length[frame][start];
    queue_command(op, frame, start, length, junk(), $urandom, KIND_READ, 0, slot_sector[frame][start]);
    read_at[length-1][start]++;
    group_reads[frame / 256]++;
  endfunction

  // Read the whole frame as a raw sector, so that the live segments show the stored encoding
  function automatic void send_image_read(int frame);
    logic [255:0] care = '0;
    for (int start = 0; start < 8; start++) begin
      for (int segment = start; segment < start + slot_length[frame][start]; segment++) begin
        care[32*segment +: 32] = '1;
        image_segments++;
      end
    end
    queue_command(OP_READ, frame, 0, 8, junk(), $urandom, KIND_READ, 0, frame_image[frame], care, frame);
    image_reads++;
  endfunction

  // Evict the slots in the way (an evict read each), then place the sector
  function automatic void send_write(int frame, int start, logic [255:0] sector, int length,
                                     logic [255:0] stored, int next_merge);
    for (int other = 0; other < 8; other++) begin
      if (slot_length[frame][other] != 0 && other < start + length && start < other + slot_length[frame][other]) begin
        send_read(frame, other, OP_EVICT);
        evict_count++;
        slot_length[frame][other] = 0;
      end
    end
    queue_command(OP_WRITE, frame, start, length, sector, $urandom, KIND_WRITE, 0, sector);
    slot_length[frame][start] = length;
    slot_sector[frame][start] = sector;
    slot_merge[frame][start] = next_merge;
    for (int segment = 0; segment < length; segment++)
      frame_image[frame][32*(start+segment) +: 32] = stored[32*segment +: 32];
    placed[length-1][start]++;
  endfunction

  function automatic void write_vector(int frame, int start, int index);
    int bits = int'(vector_field(index, 3));
    send_write(frame, start, vector_field(index, 0), int'(vector_field(index, 1)) + 1,
               vector_field(index, 2), int'(vector_field(index, 4)));
    if (bits == 224)
      threshold_224++;
    if (bits == 228)
      threshold_228++;
  endfunction

  // Find a free run in the frame pool, or a start whose slots will be evicted
  function automatic void allocate(int length, output int frame, output int start);
    int starts[$];
    for (int attempt = 0; attempt < 8; attempt++) begin
      frame = pool[$urandom_range(POOL_FRAMES - 1)];
      starts.delete();
      for (int candidate = 0; candidate + length <= 8; candidate++) begin
        if (run_free(frame, candidate, length))
          starts.push_back(candidate);
      end
      if (starts.size() > 0) begin
        start = starts[$urandom_range(starts.size() - 1)];
        return;
      end
    end
    start = $urandom_range(8 - length);
  endfunction

  // Merge by the slot's next merge vector, and place a grown sector again as the top does
  function automatic void send_merge(inout int frame, inout int start);
    int           index = slot_merge[frame][start] - 1;
    int           old_length = slot_length[frame][start];
    int           new_length = int'(merge_field(index, 4)) + 1;
    logic [255:0] merged = merge_field(index, 3);
    int           next_merge = int'(merge_field(index, 6));
    int           grow_frame;
    int           grow_start;

    if (merge_field(index, 0) !== slot_sector[frame][start])
      fail($sformatf("bench: merge %0d does not start from the sector in frame %0d", index, frame));

    if (new_length <= old_length) begin
      queue_command(OP_MERGE, frame, start, old_length, merge_field(index, 1), merge_field(index, 2)[31:0],
                    KIND_DONE, new_length - 1, merged);
      slot_length[frame][start] = new_length;
      slot_sector[frame][start] = merged;
      slot_merge[frame][start] = next_merge;
      for (int segment = 0; segment < new_length; segment++)
        frame_image[frame][32*(start+segment) +: 32] = merge_field(index, 5)[32*segment +: 32];
      if (new_length < old_length)
        shrink_count++;
      else
        keep_count++;
    end else begin
      queue_command(OP_MERGE, frame, start, old_length, merge_field(index, 1), merge_field(index, 2)[31:0],
                    KIND_GROW, new_length - 1, merged);
      grow_count++;
      slot_length[frame][start] = 0;
      allocate(new_length, grow_frame, grow_start);
      send_write(grow_frame, grow_start, merged, new_length, merge_field(index, 5), next_merge);
      frame = grow_frame;
      start = grow_start;
    end
  endfunction

  // Driver and checker, acting as the top's command register and credit counter
  int     credits = 4;
  int     idle_left = 0;
  int     reset_request = 6;
  bit     reset_dropped = 1'b0;
  bit     reset_was_low = 1'b0;
  bit     started = 1'b0;
  longint credits_returned = 0;
  longint commands_sent = 0;
  longint last_sent_cycle = 0;
  longint last_credit_cycle = 0;
  command_t command;

  always @(posedge clk) begin
    cycle++;

    // Outputs stay low from the edge after a reset edge
    if (reset_was_low) begin
      checks++;
      if (ret_valid !== 1'b0 || cmd_credit !== 1'b0)
        fail($sformatf("ret_valid %b, cmd_credit %b after a reset edge", ret_valid, cmd_credit));
    end
    if (started && rst_n && $isunknown({ret_valid, cmd_credit, ret_kind, ret_tag, ret_len})) begin
      checks++;
      fail("unknown control output");
    end
    reset_was_low = !rst_n;

    // Drop everything in flight at the first reset edge
    if (reset_request > 0) begin
      if (rst_n) begin
        pending.delete();
        expected.delete();
        sent_cycles.delete();
        credits_returned = 0;
        commands_sent = 0;
        reset_dropped = 1'b1;
      end
      rst_n <= 1'b0;
      cmd_valid <= 1'b0;
      credits = 4;
      idle_left = 0;
      reset_request--;
    end else begin
      rst_n <= 1'b1;
      started = 1'b1;

      if (rst_n) begin
        // Every credit pulse must belong to a command that the bank still holds
        if (cmd_credit) begin
          checks++;
          if (credits_returned >= commands_sent)
            fail($sformatf("cmd_credit pulsed with no command left in the bank, %0d credits for %0d commands",
                           credits_returned + 1, commands_sent));
          credits++;
          credits_returned++;
          last_credit_cycle = cycle;
        end
        if (ret_valid)
          check_result();
        if (sent_cycles.size() > 0 && cycle - sent_cycles[0] > longint'(RESULT_TIMEOUT))
          fail("no result within the time limit");
      end

      // Send the next command when a credit is free
      if (idle_left > 0) begin
        idle_left--;
        cmd_valid <= 1'b0;
      end else if (pending.size() > 0 && credits > 0) begin
        command = pending.pop_front();
        cmd_valid <= 1'b1;
        cmd_op <= command.op;
        cmd_tag <= command.tag;
        cmd_frame <= command.frame;
        cmd_start <= command.start;
        cmd_len <= command.len;
        cmd_data <= command.data;
        cmd_mask <= command.mask;
        credits--;
        commands_sent++;
        last_sent_cycle = cycle;
        sent_cycles.push_back(cycle);
        idle_left = command.gap;
      end else begin
        cmd_valid <= 1'b0;
      end
    end

    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog expired");
      finish_bench();
    end
  end

  task automatic check_result();
    result_t result;
    checks++;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected result, tag %h", ret_tag));
      return;
    end
    result = expected.pop_front();
    last_latency = int'(cycle - sent_cycles.pop_front());
    result_cycles.push_back(cycle);
    if (!$isunknown(ret_kind)) begin
      kinds[ret_kind]++;
      tag_high[ret_kind] |= ret_tag;
      tag_low[ret_kind] |= ~ret_tag;
    end
    if (ret_kind !== 2'(result.kind) || ret_tag !== result.tag || ret_len !== 3'(result.len))
      fail($sformatf("result tag %h kind %0d len %0d, expected tag %h kind %0d len %0d",
                     ret_tag, ret_kind, ret_len, result.tag, result.kind, result.len));
    else if (result.image_frame >= 0 && (ret_data & result.care) !== (result.data & result.care))
      fail($sformatf("frame %0d stored image, live segments only\n  got      %h\n  expected %h",
                     result.image_frame, ret_data & result.care, result.data & result.care));
    else if (result.image_frame < 0 && ret_data !== result.data)
      fail($sformatf("result tag %h kind %0d data\n  got      %h\n  expected %h",
                     ret_tag, ret_kind, ret_data, result.data));
  endtask

  // Stored image check by raw reads of every frame with a live slot
  task automatic check_frames();
    int frames = 0;
    int segments = image_segments;
    for (int frame = 0; frame < 512; frame++) begin
      for (int start = 0; start < 8; start++) begin
        if (slot_length[frame][start] != 0) begin
          send_image_read(frame);
          frames++;
          break;
        end
      end
      drain_some();
    end
    drain();
    $display("  stored image: %0d frames read raw, %0d live segments compared", frames, image_segments - segments);
  endtask

  task automatic drain();
    while (pending.size() != 0 || expected.size() != 0)
      @(posedge clk);
    repeat (4) @(posedge clk);
  endtask

  // Phases
  task automatic phase_latency();
    $display("phase: latency of one read, expecting %0d edges", LATENCY);
    write_vector(pool[0], 0, 0);
    drain();
    gap_percent = 0;
    send_read(pool[0], 0, OP_READ);
    drain();
    checks++;
    if (last_latency != LATENCY)
      fail($sformatf("read latency %0d edges, expected %0d", last_latency, LATENCY));
    checks++;
    if (last_credit_cycle - last_sent_cycle != longint'(CREDIT_DELAY))
      fail($sformatf("credit %0d edges after the command, expected %0d", last_credit_cycle - last_sent_cycle, CREDIT_DELAY));
    slot_length[pool[0]][0] = 0;
  endtask

  task automatic phase_vectors();
    $display("phase: every vector written, read back and merged along its chain (%0d vectors)", vector_count);
    gap_percent = 20;
    for (int index = 0; index < vector_count; index++) begin
      int frame = (index * 97 + 3) % 512;
      int chain_frame;
      int chain_start;
      int length = int'(vector_field(index, 1)) + 1;
      int start = (length == 8) ? 0 : index % (9 - length);
      write_vector(frame, start, index);
      send_read(frame, start, OP_READ);
      read_after_write++;
      chain_frame = frame;
      chain_start = start;
      while (slot_merge[chain_frame][chain_start] != 0) begin
        send_merge(chain_frame, chain_start);
        send_read(chain_frame, chain_start, OP_READ);
      end
      if (index % 100 == 99)
        $display("  %0d vectors queued, %0d results checked", index + 1, kinds[0] + kinds[1] + kinds[2] + kinds[3]);
      drain_some();
    end
    drain();
    check_frames();
  endtask

  // Keep the command list short so that checks follow the traffic closely
  task automatic drain_some();
    while (pending.size() > 16)
      @(posedge clk);
  endtask

  task automatic phase_burst();
    int frames[$];
    int starts[$];
    longint expected_span;
    $display("phase: back-to-back reads across frames and groups");
    for (int frame = 0; frame < 512 && frames.size() < 64; frame += 7) begin
      for (int start = 0; start < 8; start++) begin
        if (slot_length[frame][start] != 0 && frames.size() < 64) begin
          frames.push_back(frame);
          starts.push_back(start);
        end
      end
    end
    drain();
    gap_percent = 0;
    result_cycles.delete();
    for (int index = 0; index < frames.size(); index++)
      send_read(frames[index], starts[index], (index % 5 == 4) ? OP_EVICT : OP_READ);
    drain();
    expected_span = (longint'(frames.size()) - 1) * READ_INTERVAL;
    checks++;
    if (result_cycles.size() != frames.size() || result_cycles[$] - result_cycles[0] != expected_span)
      fail($sformatf("%0d reads took %0d cycles, expected %0d", frames.size(),
                     result_cycles[$] - result_cycles[0], expected_span));
    else
      $display("  %0d reads returned in %0d cycles", frames.size(), expected_span + 1);
  endtask

  function automatic void random_live(output int frame, output int start);
    int frames[$];
    int starts[$];
    for (int index = 0; index < POOL_FRAMES; index++) begin
      for (int candidate = 0; candidate < 8; candidate++) begin
        if (slot_length[pool[index]][candidate] != 0) begin
          frames.push_back(pool[index]);
          starts.push_back(candidate);
        end
      end
    end
    if (frames.size() == 0) begin
      frame = -1;
      start = 0;
    end else begin
      int pick = $urandom_range(frames.size() - 1);
      frame = frames[pick];
      start = starts[pick];
    end
  endfunction

  task automatic phase_random(int count);
    int frame;
    int start;
    int roll;
    $display("phase: %0d random commands over %0d frames", count, POOL_FRAMES);
    gap_percent = 30;
    for (int index = 0; index < count; index++) begin
      roll = $urandom_range(99);
      random_live(frame, start);
      if (frame >= 0 && roll < 4) begin
        send_image_read(frame);
      end else if (frame < 0 || roll >= 65) begin
        int vector = $urandom_range(vector_count - 1);
        int length = int'(vector_field(vector, 1)) + 1;
        allocate(length, frame, start);
        write_vector(frame, start, vector);
        if ($urandom_range(2) == 0) begin
          send_read(frame, start, OP_READ);
          read_after_write++;
        end
      end else if (roll >= 40 && slot_merge[frame][start] != 0) begin
        send_merge(frame, start);
      end else begin
        send_read(frame, start, ($urandom_range(9) == 0) ? OP_EVICT : OP_READ);
      end
      if (index % 1000 == 999)
        $display("  %0d commands queued, %0d results checked", index + 1, kinds[0] + kinds[1] + kinds[2] + kinds[3]);
      drain_some();
    end
    drain();
    check_frames();
  endtask

  task automatic phase_reset();
    int frame;
    int start;
    $display("phase: reset in mid-traffic, then a write in the first cycle after it");
    gap_percent = 0;
    for (int index = 0; index < 12; index++) begin
      random_live(frame, start);
      if (frame >= 0 && slot_merge[frame][start] != 0)
        send_merge(frame, start);
      else if (frame >= 0)
        send_read(frame, start, OP_READ);
    end
    repeat (6) @(posedge clk);
    reset_dropped = 1'b0;
    reset_request = 3;
    while (!reset_dropped)
      @(posedge clk);

    // The top's tag walk forgets every slot after a reset
    clear_model();
    write_vector(pool[1], 2, 0);
    send_read(pool[1], 2, OP_READ);
    drain();
    checks++;
    if (credits != 4)
      fail($sformatf("%0d credits after the reset traffic, expected 4", credits));
  endtask

  // Coverage holes fail the bench
  function automatic void check_coverage();
    for (int length = 1; length <= 8; length++) begin
      for (int start = 0; start + length <= 8; start++) begin
        if (length == 8 && start > 0)
          continue;
        checks++;
        if (placed[length-1][start] == 0 || read_at[length-1][start] == 0)
          fail($sformatf("coverage: length %0d at start %0d not written and read", length, start));
      end
    end
    for (int kind = 0; kind < 4; kind++) begin
      checks++;
      if (kinds[kind] == 0)
        fail($sformatf("coverage: no result of kind %0d", kind));
    end
    for (int kind = 0; kind < 4; kind++) begin
      checks++;
      if (tag_high[kind] !== 10'h3ff || tag_low[kind] !== 10'h3ff)
        fail($sformatf("coverage: ret_tag bits of kind %0d not seen both ways, high %b, low %b",
                       kind, tag_high[kind], tag_low[kind]));
    end
    checks++;
    if (shrink_count == 0 || keep_count == 0 || grow_count == 0 || evict_count == 0)
      fail("coverage: a merge outcome or an evict read is missing");
    checks++;
    if (threshold_224 == 0 || threshold_228 == 0 || group_reads[0] == 0 || group_reads[1] == 0)
      fail("coverage: threshold vectors or a data SRAM group missing");
    $display("coverage: results %0d read, %0d done, %0d grow, %0d write; merges %0d shrink, %0d keep, %0d grow",
             kinds[0], kinds[1], kinds[2], kinds[3], shrink_count, keep_count, grow_count);
    $display("coverage: %0d evict reads, %0d reads right after a write, vectors of 224 and 228 bits written %0d and %0d times",
             evict_count, read_after_write, threshold_224, threshold_228);
    $display("coverage: %0d raw frame reads comparing %0d live segments", image_reads, image_segments);
  endfunction

  initial begin
    string cases;
    int    seed;
    int    random_commands;

    cases = "tests/cases";
    seed = 1;
    random_commands = 6000;
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("commands=%d", random_commands));
    void'($urandom(seed));
    $display("bank bench: DECODE_WORDS %0d, seed %0d, %0d random commands, clock period %0.3f ns, vectors from %s",
             DECODE_WORDS, seed, random_commands, period_ns, cases);

    // Load the vectors
    vector_words[0] = 'x;
    merge_words[0] = 'x;
    $readmemh({cases, "/fpc_vectors.hex"}, vector_words);
    $readmemh({cases, "/fpc_merges.hex"}, merge_words);
    vector_count = int'(vector_words[0]);
    merge_count = int'(merge_words[0]);
    if ($isunknown(vector_words[0]) || $isunknown(merge_words[0]) || vector_count < 1 || merge_count < 1 ||
        vector_count > VECTOR_LIMIT || merge_count > MERGE_LIMIT) begin
      checks++;
      fail("vector files missing or of the wrong size");
      finish_bench();
    end
    $display("loaded %0d vectors and %0d merges", vector_count, merge_count);

    // Pick a frame pool from both groups
    for (int index = 0; index < POOL_FRAMES; index++)
      pool[index] = (index % 2) * 256 + ((index * 37 + seed * 11) % 256);
    clear_model();

    while (reset_request > 0)
      @(posedge clk);
    repeat (2) @(posedge clk);

    phase_latency();
    phase_vectors();
    phase_burst();
    phase_random(random_commands);
    phase_reset();
    phase_random(random_commands / 4);

    checks++;
    if (credits_returned != commands_sent)
      fail($sformatf("%0d credits returned for %0d commands", credits_returned, commands_sent));
    check_coverage();
    $display("%0d commands since the last reset, %0d cycles in all", commands_sent, cycle);
    finish_bench();
  end

endmodule
