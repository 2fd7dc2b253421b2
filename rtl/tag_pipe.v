// Tag pipeline

module tag_pipe (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire          enabled,

  input  wire          req_push,
  input  wire          req_write,
  input  wire [7:0]    req_id,
  input  wire [39:0]   req_addr,
  input  wire [255:0]  req_data,
  input  wire [31:0]   req_mask,
  output wire          stage_space,

  input  wire          op_valid,
  input  wire          op_read,
  input  wire          op_write,
  input  wire          op_lock,
  input  wire          op_release,
  input  wire [1:0]    op_bank,
  input  wire [8:0]    op_frame,
  input  wire [127:0]  op_row,
  input  wire          op_command,
  input  wire [1:0]    op_command_op,
  input  wire [9:0]    op_command_tag,
  input  wire [2:0]    op_command_start,
  input  wire [2:0]    op_command_len,
  input  wire [255:0]  op_data,
  output wire          op_grant,
  input  wire          alloc_lock_valid,
  input  wire [1:0]    alloc_lock_bank,
  input  wire [8:0]    alloc_lock_frame,

  output wire          access_enable,
  output wire          access_write,
  output wire [2:0]    access_index,
  output wire [7:0]    access_row,
  output wire [127:0]  access_data,
  input  wire [127:0]  read_data,

  output wire [34:0]   probe_addr,
  input  wire          probe_hit,
  output wire          insert_valid,
  output wire          insert_write,
  output wire [7:0]    insert_id,
  output wire [34:0]   insert_addr,
  output wire [255:0]  insert_data,
  output wire [31:0]   insert_mask,
  input  wire          retire_valid,
  input  wire          retire_write,

  input  wire [3:0]    evict_entry_valid,
  input  wire [139:0]  evict_entry_addr,

  input  wire [3:0]    rsp_release,
  output wire [11:0]   hits_in_flight,

  output wire [3:0]    cmd_valid,
  output wire [7:0]    cmd_op,
  output wire [39:0]   cmd_tag,
  output wire [35:0]   cmd_frame,
  output wire [11:0]   cmd_start,
  output wire [11:0]   cmd_len,
  output wire [1023:0] cmd_data,
  output wire [127:0]  cmd_mask,
  input  wire [3:0]    cmd_credit,

  output wire [3:0]    lock_valid,
  output wire [35:0]   lock_frame,
  output wire          pipe_idle,
  output wire          count_read_hit,
  output wire          count_write_hit,
  output wire          count_read_miss,
  output wire          count_write_miss
);

  localparam [1:0] OP_READ  = 2'd0;
  localparam [1:0] OP_MERGE = 2'd2;

  // Hold two requests at the tag stage
  // The stage keeps a second copy of the sector for the hazard compares, so
  // that layout can place it with the compares while the first copy drives
  // the tag SRAM address and edge 2.
  wire         head_valid;
  wire [366:0] head;
  wire         pass;

  clb_skid_buffer #(
    .WIDTH (367)
  ) u_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .open      (1'b1),
    .in_valid  (req_push),
    .in_ready  (stage_space),
    .in_data   ({req_addr[39:5], req_write, req_id, req_addr[39:5], req_data, req_mask}),
    .out_valid (head_valid),
    .out_ready (pass),
    .out_data  (head)
  );

  wire [34:0]  compare_sector = head[366:332];
  wire         head_write = head[331];
  wire [7:0]   head_id = head[330:323];
  wire [34:0]  head_sector = head[322:288];
  wire [255:0] head_data = head[287:32];
  wire [31:0]  head_mask = head[31:0];
  wire [1:0]   head_bank = compare_sector[1:0];
  wire [8:0]   head_frame = compare_sector[10:2];

  // Pipeline registers
  reg         s2_valid;
  reg         s2_alloc;
  reg         s2_command;
  reg         s2_write;
  reg [7:0]   s2_id;
  reg [34:0]  s2_sector;
  reg [1:0]   s2_command_op;
  reg [9:0]   s2_command_tag;
  reg [2:0]   s2_command_start;
  reg [2:0]   s2_command_len;
  reg [255:0] s2_data;
  reg [31:0]  s2_mask;

  reg         s3_valid;
  reg         s3_alloc;
  reg         s3_command;
  reg         s3_write;
  reg [7:0]   s3_id;
  reg [34:0]  s3_sector;
  reg [1:0]   s3_command_op;
  reg [9:0]   s3_command_tag;
  reg [2:0]   s3_command_start;
  reg [2:0]   s3_command_len;
  reg [255:0] s3_data;
  reg [31:0]  s3_mask;

  reg         s4_valid;
  reg         s4_alloc;
  reg         s4_command;
  reg         s4_hit;
  reg         s4_write;
  reg [7:0]   s4_id;
  reg [34:0]  s4_sector;
  reg [1:0]   s4_slot;
  reg [1:0]   s4_command_op;
  reg [9:0]   s4_command_tag;
  reg [2:0]   s4_start;
  reg [2:0]   s4_len;
  reg [255:0] s4_data;
  reg [31:0]  s4_mask;

  wire [1:0] s4_bank = s4_sector[1:0];

  // Reservations and locks
  reg [11:0] cmd_count;
  reg [11:0] rsp_count;
  reg [4:0]  entry_count;
  reg [2:0]  buffer_count;
  reg [3:0]  lock_q;
  reg [35:0] lock_frame_q;
  reg [11:0] hit_count;

  // Flags of the counts, registered beside them
  reg [3:0] cmd_three;
  reg [3:0] cmd_two;
  reg [3:0] cmd_one;
  reg [3:0] rsp_two;
  reg [3:0] rsp_one;
  reg       entry_two;
  reg       entry_one;
  reg       buffer_two;
  reg       buffer_one;

  wire [8:0] head_lock_frame = lock_frame_q[9*head_bank +: 9];
  wire [8:0] op_lock_frame = lock_frame_q[9*op_bank +: 9];

  // Decode the takes of the operation at edge 2
  // The counts and locks take what passed a cycle later, from the edge 2
  // registers, so the late pass drives only the stage and edge 2. The checks
  // below add that take back, which keeps the reservations exact.
  wire [1:0] s2_bank = s2_sector[1:0];
  wire [8:0] s2_frame = s2_sector[10:2];
  wire       s2_request = s2_valid & ~s2_alloc;
  wire       s2_lock = s2_request & s2_write;
  wire [3:0] s2_bank_select = 4'd1 << s2_bank;
  wire [3:0] take_cmd = (s2_valid & (~s2_alloc | s2_command)) ? s2_bank_select : 4'd0;
  wire [3:0] take_rsp = (s2_request & ~s2_write) ? s2_bank_select : 4'd0;
  wire [3:0] lock_set = s2_lock ? s2_bank_select : 4'd0;

  // Check the head's hazards
  wire s2_match = s2_valid & ~s2_alloc & (s2_sector == compare_sector);
  wire s3_match = s3_valid & ~s3_alloc & (s3_sector == compare_sector);
  wire s4_match = s4_valid & ~s4_alloc & (s4_sector == compare_sector);

  wire [3:0] evict_match;

  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : g_evict
      assign evict_match[e] = evict_entry_valid[e] & (evict_entry_addr[35*e +: 35] == compare_sector);
    end
  endgenerate

  wire lock_held = lock_q[head_bank] & (head_write | (head_lock_frame == head_frame));
  wire lock_taken = s2_lock & (s2_bank == head_bank) & (head_write | (s2_frame == head_frame));
  wire set_locked = lock_held | lock_taken;
  wire alloc_locked = alloc_lock_valid & (alloc_lock_bank == head_bank) & (alloc_lock_frame == head_frame);

  wire cmd_free = take_cmd[head_bank] ? cmd_three[head_bank] : cmd_two[head_bank];
  wire rsp_free = take_rsp[head_bank] ? rsp_two[head_bank] : rsp_one[head_bank];
  wire entry_free = s2_request ? entry_two : entry_one;
  wire buffer_free = s2_lock ? buffer_two : buffer_one;

  wire reserved = cmd_free
                & (head_write | rsp_free)
                & entry_free
                & (~head_write | buffer_free);

  assign pass = head_valid & ~op_valid & ~s2_match & ~s3_match & ~s4_match & ~probe_hit & ~|evict_match
              & ~set_locked & ~alloc_locked & reserved;

  // Grant the alloc operation
  // Only a fill's tag read checks the lock, and a read that is refused does
  // no harm, so the SRAM enables wait for the credit alone.
  wire op_lock_held = lock_q[op_bank] & (op_lock_frame == op_frame);
  wire op_lock_taken = s2_lock & (s2_bank == op_bank) & (s2_frame == op_frame);
  wire op_set_locked = op_lock_held | op_lock_taken;
  wire op_credit = ~op_command | (take_cmd[op_bank] ? cmd_two[op_bank] : cmd_one[op_bank]);

  assign op_grant = op_valid & op_credit & (~op_lock | ~op_set_locked);

  // Tag SRAM access
  // The head's row is read every cycle that nothing else needs the macros, so
  // the read at the pass edge is the lookup.
  assign access_write = op_valid & op_write & op_credit;
  assign access_enable = op_valid ? (op_read | access_write) : head_valid;
  assign access_index = op_valid ? {op_bank, op_frame[8]} : {head_sector[1:0], head_sector[10]};
  assign access_row = op_valid ? op_frame[7:0] : head_sector[9:2];
  assign access_data = op_row;

  // Load edge 2
  wire s2_load = pass | op_grant;
  wire s2_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_alloc <= 1'b0;
      s2_command <= 1'b0;
    end else begin
      s2_valid <= s2_load;
      s2_alloc <= op_grant;
      s2_command <= op_grant & op_command;
    end
  end

  clb_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s2_load),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always @(posedge s2_clk) begin
    s2_write <= ~op_valid & head_write;
    s2_id <= head_id;
    s2_sector <= op_valid ? {24'd0, op_frame, op_bank} : head_sector;
    s2_command_op <= op_command_op;
    s2_command_tag <= op_command_tag;
    s2_command_start <= op_command_start;
    s2_command_len <= op_command_len;
    s2_data <= op_valid ? op_data : head_data;
    s2_mask <= head_mask;
  end

  // Load edge 3 while the tag array registers the row
  wire s3_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_alloc <= 1'b0;
      s3_command <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_alloc <= s2_valid & s2_alloc;
      s3_command <= s2_valid & s2_command;
    end
  end

  clb_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always @(posedge s3_clk) begin
    s3_write <= s2_write;
    s3_id <= s2_id;
    s3_sector <= s2_sector;
    s3_command_op <= s2_command_op;
    s3_command_tag <= s2_command_tag;
    s3_command_start <= s2_command_start;
    s3_command_len <= s2_command_len;
    s3_data <= s2_data;
    s3_mask <= s2_mask;
  end

  // Compare the tags
  wire [3:0] slot_hit;

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slot
      assign slot_hit[s] = read_data[32*s+30] & (read_data[32*s +: 24] == s3_sector[34:11]);
    end
  endgenerate

  wire       lookup_hit = enabled & ~s3_alloc & |slot_hit;
  wire [1:0] lookup_slot = {slot_hit[3] | slot_hit[2], slot_hit[3] | slot_hit[1]};
  wire [2:0] lookup_start = ({3{slot_hit[0]}} & read_data[26:24])
                          | ({3{slot_hit[1]}} & read_data[58:56])
                          | ({3{slot_hit[2]}} & read_data[90:88])
                          | ({3{slot_hit[3]}} & read_data[122:120]);
  wire [2:0] lookup_len = ({3{slot_hit[0]}} & read_data[29:27])
                        | ({3{slot_hit[1]}} & read_data[61:59])
                        | ({3{slot_hit[2]}} & read_data[93:91])
                        | ({3{slot_hit[3]}} & read_data[125:123]);

  // Load edge 4
  wire s4_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_alloc <= 1'b0;
      s4_command <= 1'b0;
      s4_hit <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_alloc <= s3_valid & s3_alloc;
      s4_command <= s3_valid & s3_command;
      s4_hit <= s3_valid & lookup_hit;
    end
  end

  clb_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always @(posedge s4_clk) begin
    s4_write <= s3_write;
    s4_id <= s3_id;
    s4_sector <= s3_sector;
    s4_slot <= lookup_slot;
    s4_command_op <= s3_command_op;
    s4_command_tag <= s3_command_tag;
    s4_start <= s3_alloc ? s3_command_start : lookup_start;
    s4_len <= s3_alloc ? s3_command_len : lookup_len;
    s4_data <= s3_data;
    s4_mask <= s3_mask;
  end

  // Issue bank commands at edge 5
  wire       s4_request = s4_valid & ~s4_alloc;
  wire       s4_miss = s4_request & ~s4_hit;
  wire       command_next = s4_alloc ? s4_command : s4_request & s4_hit;
  wire [1:0] command_op = s4_alloc ? s4_command_op : (s4_write ? OP_MERGE : OP_READ);
  wire [9:0] command_tag = s4_alloc ? s4_command_tag : (s4_write ? {8'd0, s4_slot} : {2'b00, s4_id});

  reg  [3:0]   cmd_valid_q;
  wire [511:0] row_data;
  wire [63:0]  row_mask;

  always @(posedge clk) begin
    if (!rst_n)
      cmd_valid_q <= 4'd0;
    else
      cmd_valid_q <= command_next ? (4'd1 << s4_bank) : 4'd0;
  end

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      localparam [1:0] BANK = b;

      reg [1:0] op;
      reg [9:0] tag;
      reg [8:0] frame;
      reg [2:0] start;
      reg [2:0] len;
      wire      bank_clk;

      clb_clock_gate u_gate (
        .clk         (clk),
        .enable      (command_next & (s4_bank == BANK)),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
      );

      always @(posedge bank_clk) begin
        op <= command_op;
        tag <= command_tag;
        frame <= s4_sector[10:2];
        start <= s4_start;
        len <= s4_len;
      end

      assign cmd_op[2*b +: 2] = op;
      assign cmd_tag[10*b +: 10] = tag;
      assign cmd_frame[9*b +: 9] = frame;
      assign cmd_start[3*b +: 3] = start;
      assign cmd_len[3*b +: 3] = len;
      assign cmd_data[256*b +: 256] = row_data[256*(b/2) +: 256];
      assign cmd_mask[32*b +: 32] = row_mask[32*(b/2) +: 32];
    end
  endgenerate

  // Hold the command data once for each bank row
  // A bank takes the data only in the cycle of its cmd_valid, so the two
  // banks of a row share the data and mask. The control fields stay per
  // bank, because an idle bank sends the frame straight to its SRAM address.
  // One register for all four banks cannot reach the pins of both rows
  // within the banks' input budget.
  genvar r;
  generate
    for (r = 0; r < 2; r = r + 1) begin : g_row
      localparam [0:0] ROW = r;

      reg [255:0] data;
      reg [31:0]  mask;
      wire        row_clk;

      clb_clock_gate u_gate (
        .clk         (clk),
        .enable      (command_next & (s4_alloc | s4_write) & (s4_bank[1] == ROW)),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always @(posedge row_clk) begin
        data <= s4_data;
        mask <= s4_mask;
      end

      assign row_data[256*r +: 256] = data;
      assign row_mask[32*r +: 32] = mask;
    end
  endgenerate

  // Count the reservations
  wire [3:0] miss_bank = s4_miss ? (4'd1 << s4_bank) : 4'd0;
  wire [3:0] lock_clear = ((s4_miss & s4_write) ? (4'd1 << s4_bank) : 4'd0)
                        | ((op_grant & op_release) ? (4'd1 << op_bank) : 4'd0);

  wire [11:0] cmd_next;
  wire [11:0] rsp_next;
  wire [11:0] hit_next;

  // A read hit is in flight from its bank command until its response leaves
  // the bank's queue
  wire [3:0] read_issue = (s4_request & s4_hit & ~s4_write) ? (4'd1 << s4_bank) : 4'd0;

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_credit
      assign cmd_next[3*b +: 3] = cmd_count[3*b +: 3] + {2'd0, cmd_credit[b]} + {2'd0, miss_bank[b]} - {2'd0, take_cmd[b]};
      assign rsp_next[3*b +: 3] = rsp_count[3*b +: 3] + {2'd0, miss_bank[b] & ~s4_write} + {2'd0, rsp_release[b]} - {2'd0, take_rsp[b]};
      assign hit_next[3*b +: 3] = hit_count[3*b +: 3] + {2'd0, read_issue[b]} - {2'd0, rsp_release[b]};
    end
  endgenerate

  wire [4:0] entry_next = entry_count + {4'd0, s4_request & s4_hit} + {4'd0, retire_valid} - {4'd0, s2_request};
  wire [2:0] buffer_next = buffer_count + {2'd0, s4_request & s4_hit & s4_write} + {2'd0, retire_valid & retire_write} - {2'd0, s2_lock};

  integer k;

  always @(posedge clk) begin
    if (!rst_n) begin
      cmd_count <= {4{3'd4}};
      rsp_count <= {4{3'd4}};
      hit_count <= 12'd0;
      entry_count <= 5'd16;
      buffer_count <= 3'd4;
      cmd_three <= 4'hf;
      cmd_two <= 4'hf;
      cmd_one <= 4'hf;
      rsp_two <= 4'hf;
      rsp_one <= 4'hf;
      entry_two <= 1'b1;
      entry_one <= 1'b1;
      buffer_two <= 1'b1;
      buffer_one <= 1'b1;
      lock_q <= 4'd0;
    end else begin
      cmd_count <= cmd_next;
      rsp_count <= rsp_next;
      hit_count <= hit_next;
      entry_count <= entry_next;
      buffer_count <= buffer_next;
      for (k = 0; k < 4; k = k + 1) begin
        cmd_three[k] <= (cmd_next[3*k +: 3] >= 3'd3);
        cmd_two[k] <= (cmd_next[3*k +: 3] >= 3'd2);
        cmd_one[k] <= (cmd_next[3*k +: 3] != 3'd0);
        rsp_two[k] <= (rsp_next[3*k +: 3] >= 3'd2);
        rsp_one[k] <= (rsp_next[3*k +: 3] != 3'd0);
      end
      entry_two <= (entry_next >= 5'd2);
      entry_one <= (entry_next != 5'd0);
      buffer_two <= (buffer_next >= 3'd2);
      buffer_one <= (buffer_next != 3'd0);
      lock_q <= (lock_q & ~lock_clear) | lock_set;
    end
  end

  always @(posedge clk) begin
    for (k = 0; k < 4; k = k + 1)
      if (lock_set[k])
        lock_frame_q[9*k +: 9] <= s2_frame;
  end

  // Pulse the lookup counters
  reg [3:0] count_q;

  always @(posedge clk) begin
    if (!rst_n)
      count_q <= 4'd0;
    else
      count_q <= {s4_miss & s4_write, s4_miss & ~s4_write, s4_request & s4_hit & s4_write, s4_request & s4_hit & ~s4_write};
  end

  // Outputs
  assign probe_addr = compare_sector;
  assign insert_valid = s4_miss;
  assign insert_write = s4_write;
  assign insert_id = s4_id;
  assign insert_addr = s4_sector;
  assign insert_data = s4_data;
  assign insert_mask = s4_mask;
  assign hits_in_flight = hit_count;
  assign cmd_valid = cmd_valid_q;
  assign lock_valid = lock_q;
  assign lock_frame = lock_frame_q;
  assign pipe_idle = ~head_valid & ~s2_valid & ~s3_valid & ~s4_valid;
  assign count_read_hit = count_q[0];
  assign count_write_hit = count_q[1];
  assign count_read_miss = count_q[2];
  assign count_write_miss = count_q[3];

endmodule
