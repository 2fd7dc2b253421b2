// Bank command control

module bank_ctrl #(
  parameter DECODE_WORDS = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         cmd_valid,
  input  wire [1:0]   cmd_op,
  input  wire [9:0]   cmd_tag,
  input  wire [8:0]   cmd_frame,
  input  wire [2:0]   cmd_start,
  input  wire [2:0]   cmd_len,
  input  wire [255:0] cmd_data,
  input  wire [31:0]  cmd_mask,
  output reg          cmd_credit,

  output wire         array_access,
  output wire         array_write,
  output wire [8:0]   array_frame,

  output wire [2:0]   read_start,
  output wire         load_rotated,
  output wire         load_decoder,
  output wire         decode_raw,
  output wire         decode_pass,
  output wire         load_result_first,
  output wire         load_result_second,
  output wire [255:0] merge_data,
  output wire [31:0]  merge_mask,

  output wire         load_prefixes,
  output wire         load_offsets,
  output wire         load_stream,
  output wire         encode_pass,
  input  wire [2:0]   encode_length_minus_one,

  output wire [2:0]   write_start,
  output wire [2:0]   write_last,

  output reg          ret_valid,
  output reg  [1:0]   ret_kind,
  output reg  [9:0]   ret_tag,
  output reg  [2:0]   ret_len
);

  // Steps count cycles after the edge at which the SRAMs take the read address
  localparam PASSES        = (DECODE_WORDS >= 8) ? 1 : 2;
  localparam READ_DONE     = 1 + PASSES;
  localparam CLASSIFY_STEP = 2 + PASSES;
  localparam OFFSET_STEP   = 3 + PASSES;
  localparam STREAM_STEP   = 4 + PASSES;
  localparam WRITE_STEP    = 4 + 2 * PASSES;

  localparam CONTROL_BITS = 27;
  localparam PAYLOAD_BITS = 288;

  // Command queue
  reg  [1:0] head;
  reg  [1:0] tail;
  reg  [2:0] count;

  wire queue_empty = (count == 3'd0);
  wire push;

  wire [CONTROL_BITS-1:0]   incoming_control = {cmd_op, cmd_tag, cmd_frame, cmd_start, cmd_len};
  wire [PAYLOAD_BITS-1:0]   incoming_payload = {cmd_mask, cmd_data};
  wire [4*CONTROL_BITS-1:0] queue_control;
  wire [4*PAYLOAD_BITS-1:0] queue_payload;

  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : entries
      localparam [1:0] SLOT = index;

      wire                    write_slot = push & (tail == SLOT);
      wire                    control_clk;
      wire                    payload_clk;
      reg  [CONTROL_BITS-1:0] control;
      reg  [PAYLOAD_BITS-1:0] payload;

      clb_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (write_slot),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
      );

      // Reads carry no payload, so skip its load
      clb_clock_gate u_payload_gate (
        .clk         (clk),
        .enable      (write_slot & cmd_op[1]),
        .test_enable (scan_en),
        .gated_clk   (payload_clk)
      );

      always @(posedge control_clk)
        control <= incoming_control;

      always @(posedge payload_clk)
        payload <= incoming_payload;

      assign queue_control[CONTROL_BITS*index +: CONTROL_BITS] = control;
      assign queue_payload[PAYLOAD_BITS*index +: PAYLOAD_BITS] = payload;
    end
  endgenerate

  // Pick the next command, straight from the inputs when the queue is empty
  wire [CONTROL_BITS-1:0] head_control = queue_control[CONTROL_BITS*head +: CONTROL_BITS];
  wire [PAYLOAD_BITS-1:0] head_payload = queue_payload[PAYLOAD_BITS*head +: PAYLOAD_BITS];
  wire [CONTROL_BITS-1:0] start_control = queue_empty ? incoming_control : head_control;
  wire [PAYLOAD_BITS-1:0] start_payload = queue_empty ? incoming_payload : head_payload;

  wire [1:0] start_op    = start_control[26:25];
  wire [9:0] start_tag   = start_control[24:15];
  wire [8:0] start_frame = start_control[14:6];
  wire [2:0] start_start = start_control[5:3];
  wire [2:0] start_len   = start_control[2:0];

  // Issue
  reg  [READ_DONE:0]  pipe_read;
  reg  [WRITE_STEP:0] pipe_rmw;

  wire [READ_DONE:0] pipe_any = pipe_read | pipe_rmw[READ_DONE:0];
  wire               rmw_busy = |pipe_rmw;
  wire               spacing_busy;

  wire issue      = (cmd_valid | ~queue_empty) & ~rmw_busy & ~spacing_busy;
  wire issue_rmw  = issue & start_op[1];
  wire issue_read = issue & ~start_op[1];
  wire pop        = issue & ~queue_empty;

  assign push = cmd_valid & ~(issue & queue_empty);

  always @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
      pipe_read <= {(READ_DONE+1){1'b0}};
      pipe_rmw <= {(WRITE_STEP+1){1'b0}};
      cmd_credit <= 1'b0;
    end else begin
      if (push)
        tail <= tail + 2'd1;
      if (pop)
        head <= head + 2'd1;
      count <= count + {2'd0, push} - {2'd0, pop};
      pipe_read <= {pipe_read[READ_DONE-1:0], issue_read};
      pipe_rmw <= {pipe_rmw[WRITE_STEP-1:0], issue_rmw};
      cmd_credit <= issue;
    end
  end

  // Start, length and tag of the commands in flight
  reg [2:0]                info_start;
  reg [2:0]                info_len;
  reg [2:0]                decode_len;
  reg [10*READ_DONE+9:0]   info_tags;

  always @(posedge clk) begin
    info_start <= start_start;
    info_len <= start_len;
    decode_len <= info_len;
    info_tags <= {info_tags[10*READ_DONE-1:0], start_tag};
  end

  wire [9:0] done_tag = info_tags[10*READ_DONE +: 10];

  // Merge and write command register
  wire         rmw_clk;
  reg          rmw_write;
  reg  [9:0]   rmw_tag;
  reg  [8:0]   rmw_frame;
  reg  [2:0]   rmw_start;
  reg  [2:0]   rmw_len;
  reg  [255:0] rmw_data;
  reg  [31:0]  rmw_mask;

  clb_clock_gate u_rmw_gate (
    .clk         (clk),
    .enable      (issue_rmw),
    .test_enable (scan_en),
    .gated_clk   (rmw_clk)
  );

  // A write is a merge with every byte new
  always @(posedge rmw_clk) begin
    rmw_write <= start_op[0];
    rmw_tag <= start_tag;
    rmw_frame <= start_frame;
    rmw_start <= start_start;
    rmw_len <= start_len;
    rmw_data <= start_payload[255:0];
    rmw_mask <= start_op[0] ? 32'hffffffff : start_payload[287:256];
  end

  // Datapath steps
  wire merging;

  generate
    if (PASSES > 1) begin : two_passes
      assign spacing_busy = pipe_any[0];
      assign load_result_second = pipe_any[3];
      assign decode_pass = pipe_any[3];
      assign merging = pipe_rmw[2] | pipe_rmw[3];
      assign load_stream = pipe_rmw[STREAM_STEP] | pipe_rmw[STREAM_STEP+1];
      assign encode_pass = pipe_rmw[STREAM_STEP+1];
    end else begin : one_pass
      assign spacing_busy = 1'b0;
      assign load_result_second = 1'b0;
      assign decode_pass = 1'b0;
      assign merging = pipe_rmw[2];
      assign load_stream = pipe_rmw[STREAM_STEP];
      assign encode_pass = 1'b0;
    end
  endgenerate

  assign read_start = info_start;
  assign load_rotated = pipe_any[0];
  assign load_decoder = pipe_any[1];
  assign decode_raw = (decode_len == 3'd7);
  assign load_result_first = pipe_any[2];
  assign merge_data = rmw_data;
  assign merge_mask = merging ? rmw_mask : 32'd0;
  assign load_prefixes = pipe_rmw[CLASSIFY_STEP];
  assign load_offsets = pipe_rmw[OFFSET_STEP];

  // Write back in place unless the merged sector grew
  wire read_done  = pipe_read[READ_DONE];
  wire write_step = pipe_rmw[WRITE_STEP];
  wire grow       = ~rmw_write & (encode_length_minus_one > rmw_len);

  assign array_access = write_step ? ~grow : issue;
  assign array_write = write_step;
  assign array_frame = write_step ? rmw_frame : start_frame;
  assign write_start = rmw_start;
  assign write_last = rmw_write ? rmw_len : encode_length_minus_one;

  // Results
  always @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      ret_kind <= 2'd0;
      ret_tag <= 10'd0;
      ret_len <= 3'd0;
    end else begin
      ret_valid <= read_done | write_step;
      if (read_done) begin
        ret_kind <= 2'd0;
        ret_tag <= done_tag;
        ret_len <= 3'd0;
      end else if (write_step) begin
        ret_kind <= rmw_write ? 2'd3 : (grow ? 2'd2 : 2'd1);
        ret_tag <= rmw_tag;
        ret_len <= rmw_write ? 3'd0 : encode_length_minus_one;
      end
    end
  end

endmodule
