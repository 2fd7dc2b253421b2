// Bolson-CLB top level

module clb_top (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         axil_clk,
  input  wire         axil_rst_n,
  input  wire         scan_en,
  input  wire [39:0]  scan_in,
  output wire [39:0]  scan_out,

  input  wire         l2_req_valid,
  output wire         l2_req_ready,
  input  wire         l2_req_write,
  input  wire [7:0]   l2_req_id,
  input  wire [39:0]  l2_req_addr,
  input  wire [255:0] l2_req_data,
  input  wire [31:0]  l2_req_mask,
  output wire         l2_rsp_valid,
  input  wire         l2_rsp_ready,
  output wire [7:0]   l2_rsp_id,
  output wire [255:0] l2_rsp_data,

  output wire         sch_miss_valid,
  input  wire         sch_miss_ready,
  output wire [5:0]   sch_miss_tag,
  output wire [34:0]  sch_miss_addr,
  input  wire         sch_fill_valid,
  output wire         sch_fill_ready,
  input  wire [5:0]   sch_fill_tag,
  input  wire [34:0]  sch_fill_addr,
  input  wire [255:0] sch_fill_data,
  output wire         sch_evict_valid,
  input  wire         sch_evict_ready,
  output wire [34:0]  sch_evict_addr,
  output wire [255:0] sch_evict_data,

  input  wire [543:0] pass_in,
  output wire [543:0] pass_out,

  input  wire         s_axil_awvalid,
  output wire         s_axil_awready,
  input  wire [7:0]   s_axil_awaddr,
  input  wire         s_axil_wvalid,
  output wire         s_axil_wready,
  input  wire [31:0]  s_axil_wdata,
  input  wire [3:0]   s_axil_wstrb,
  output wire         s_axil_bvalid,
  input  wire         s_axil_bready,
  output wire [1:0]   s_axil_bresp,
  input  wire         s_axil_arvalid,
  output wire         s_axil_arready,
  input  wire [7:0]   s_axil_araddr,
  output wire         s_axil_rvalid,
  input  wire         s_axil_rready,
  output wire [31:0]  s_axil_rdata,
  output wire [1:0]   s_axil_rresp
);

  // Register the core reset
  // The port units mask their readies and valids with copies of their own,
  // so the ports close at the first edge that samples rst_n low. The register
  // port's readies are axil_clk registers, so it is closed by the reset port
  // itself and held closed by this register until the walk flag rises, which
  // covers an rst_n that is low only at a clk edge between two axil_clk edges.
  reg core_reset_n;

  always @(posedge clk)
    core_reset_n <= rst_n;

  // Tie off the top's own chains, which layout stitches
  assign scan_out[7:0] = 8'd0;

  // Retime the bank chains at the west edge
  // Chains 8 to 39 run up to 325 um between the west-edge ports and the
  // banks, so each gets one plain flop on the way in and one on the way out.
  // Layout keeps these flops out of the top's own chains.
  reg  [31:0] bank_scan_in_q;
  reg  [31:0] bank_scan_out_q;
  wire [31:0] bank_scan_out;

  always @(posedge clk)
    bank_scan_in_q <= scan_in[39:8];

  always @(posedge clk)
    bank_scan_out_q <= bank_scan_out;

  assign scan_out[39:8] = bank_scan_out_q;

  // Request and response port
  wire         l2_open;
  wire         req_push;
  wire         req_write;
  wire [7:0]   req_id;
  wire [39:0]  req_addr;
  wire [255:0] req_data;
  wire [31:0]  req_mask;
  wire         stage_space;
  wire         req_idle;
  wire         rsp_push;
  wire [7:0]   rsp_push_id;
  wire [255:0] rsp_push_data;
  wire         rsp_space;

  l2_port u_l2_port (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .port_rst_n    (rst_n),
    .scan_en       (scan_en),
    .open          (l2_open),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_write  (l2_req_write),
    .l2_req_id     (l2_req_id),
    .l2_req_addr   (l2_req_addr),
    .l2_req_data   (l2_req_data),
    .l2_req_mask   (l2_req_mask),
    .req_push      (req_push),
    .req_write     (req_write),
    .req_id        (req_id),
    .req_addr      (req_addr),
    .req_data      (req_data),
    .req_mask      (req_mask),
    .stage_space   (stage_space),
    .req_idle      (req_idle),
    .rsp_push      (rsp_push),
    .rsp_push_id   (rsp_push_id),
    .rsp_push_data (rsp_push_data),
    .rsp_space     (rsp_space),
    .l2_rsp_valid  (l2_rsp_valid),
    .l2_rsp_ready  (l2_rsp_ready),
    .l2_rsp_id     (l2_rsp_id),
    .l2_rsp_data   (l2_rsp_data)
  );

  // Tag pipeline
  wire          enabled;
  wire          op_valid;
  wire          op_read;
  wire          op_write;
  wire          op_lock;
  wire          op_release;
  wire [1:0]    op_bank;
  wire [8:0]    op_frame;
  wire [127:0]  op_row;
  wire          op_command;
  wire [1:0]    op_command_op;
  wire [9:0]    op_command_tag;
  wire [2:0]    op_command_start;
  wire [2:0]    op_command_len;
  wire [255:0]  op_data;
  wire          op_grant;
  wire          alloc_lock_valid;
  wire [1:0]    alloc_lock_bank;
  wire [8:0]    alloc_lock_frame;
  wire          access_enable;
  wire          access_write;
  wire [2:0]    access_index;
  wire [7:0]    access_row;
  wire [127:0]  access_data;
  wire [127:0]  read_data;
  wire [34:0]   probe_addr;
  wire          probe_hit;
  wire          insert_valid;
  wire          insert_write;
  wire [7:0]    insert_id;
  wire [34:0]   insert_addr;
  wire [255:0]  insert_data;
  wire [31:0]   insert_mask;
  wire          retire_valid;
  wire          retire_write;
  wire [3:0]    evict_entry_valid;
  wire [139:0]  evict_entry_addr;
  wire [3:0]    rsp_release;
  wire [11:0]   hits_in_flight;
  wire [3:0]    cmd_valid;
  wire [7:0]    cmd_op;
  wire [39:0]   cmd_tag;
  wire [35:0]   cmd_frame;
  wire [11:0]   cmd_start;
  wire [11:0]   cmd_len;
  wire [1023:0] cmd_data;
  wire [127:0]  cmd_mask;
  wire [3:0]    cmd_credit;
  wire [3:0]    lock_valid;
  wire [35:0]   lock_frame;
  wire          pipe_idle;
  wire          count_read_hit;
  wire          count_write_hit;
  wire          count_read_miss;
  wire          count_write_miss;

  tag_pipe u_tag_pipe (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .enabled          (enabled),
    .req_push         (req_push),
    .req_write        (req_write),
    .req_id           (req_id),
    .req_addr         (req_addr),
    .req_data         (req_data),
    .req_mask         (req_mask),
    .stage_space      (stage_space),
    .op_valid         (op_valid),
    .op_read          (op_read),
    .op_write         (op_write),
    .op_lock          (op_lock),
    .op_release       (op_release),
    .op_bank          (op_bank),
    .op_frame         (op_frame),
    .op_row           (op_row),
    .op_command       (op_command),
    .op_command_op    (op_command_op),
    .op_command_tag   (op_command_tag),
    .op_command_start (op_command_start),
    .op_command_len   (op_command_len),
    .op_data          (op_data),
    .op_grant         (op_grant),
    .alloc_lock_valid (alloc_lock_valid),
    .alloc_lock_bank  (alloc_lock_bank),
    .alloc_lock_frame (alloc_lock_frame),
    .access_enable    (access_enable),
    .access_write     (access_write),
    .access_index     (access_index),
    .access_row       (access_row),
    .access_data      (access_data),
    .read_data        (read_data),
    .probe_addr       (probe_addr),
    .probe_hit        (probe_hit),
    .insert_valid     (insert_valid),
    .insert_write     (insert_write),
    .insert_id        (insert_id),
    .insert_addr      (insert_addr),
    .insert_data      (insert_data),
    .insert_mask      (insert_mask),
    .retire_valid     (retire_valid),
    .retire_write     (retire_write),
    .evict_entry_valid(evict_entry_valid),
    .evict_entry_addr (evict_entry_addr),
    .rsp_release      (rsp_release),
    .hits_in_flight   (hits_in_flight),
    .cmd_valid        (cmd_valid),
    .cmd_op           (cmd_op),
    .cmd_tag          (cmd_tag),
    .cmd_frame        (cmd_frame),
    .cmd_start        (cmd_start),
    .cmd_len          (cmd_len),
    .cmd_data         (cmd_data),
    .cmd_mask         (cmd_mask),
    .cmd_credit       (cmd_credit),
    .lock_valid       (lock_valid),
    .lock_frame       (lock_frame),
    .pipe_idle        (pipe_idle),
    .count_read_hit   (count_read_hit),
    .count_write_hit  (count_write_hit),
    .count_read_miss  (count_read_miss),
    .count_write_miss (count_write_miss)
  );

  // Tag SRAMs
  wire walk_active;
  wire walk_done;

  tag_array u_tag_array (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .access_enable (access_enable),
    .access_write  (access_write),
    .access_index  (access_index),
    .access_row    (access_row),
    .access_data   (access_data),
    .read_data     (read_data),
    .walk_active   (walk_active),
    .walk_done     (walk_done)
  );

  // Allocation and mode control
  wire         ctrl_enable;
  wire         flush_start;
  wire         flush_active;
  wire         mode_busy;
  wire         miss_empty;
  wire         evict_empty;
  wire [3:0]   result_valid;
  wire [3:0]   result_grow;
  wire [7:0]   result_slot;
  wire [11:0]  result_len;
  wire [255:0] result_data;
  wire [3:0]   result_select;
  wire [3:0]   result_take;
  wire         fill_job_valid;
  wire [3:0]   fill_job_entry;
  wire [34:0]  fill_job_addr;
  wire [255:0] fill_job_data;
  wire [2:0]   fill_job_len;
  wire         fill_job_dirty;
  wire         fill_job_done;
  wire         alloc_retire;
  wire [3:0]   alloc_retire_entry;
  wire         evict_free;
  wire [1:0]   evict_free_index;
  wire         evict_reserve;
  wire [34:0]  evict_reserve_addr;
  wire         evict_data_valid;
  wire [1:0]   evict_data_index;
  wire [255:0] evict_data;

  alloc u_alloc (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .ctrl_enable        (ctrl_enable),
    .flush_start        (flush_start),
    .walk_active        (walk_active),
    .req_idle           (req_idle),
    .pipe_idle          (pipe_idle),
    .miss_empty         (miss_empty),
    .evict_empty        (evict_empty),
    .enabled            (enabled),
    .l2_open            (l2_open),
    .flush_active       (flush_active),
    .mode_busy          (mode_busy),
    .lock_valid         (lock_valid),
    .lock_frame         (lock_frame),
    .alloc_lock_valid   (alloc_lock_valid),
    .alloc_lock_bank    (alloc_lock_bank),
    .alloc_lock_frame   (alloc_lock_frame),
    .result_valid       (result_valid),
    .result_grow        (result_grow),
    .result_slot        (result_slot),
    .result_len         (result_len),
    .result_data        (result_data),
    .result_select      (result_select),
    .result_take        (result_take),
    .fill_job_valid     (fill_job_valid),
    .fill_job_entry     (fill_job_entry),
    .fill_job_addr      (fill_job_addr),
    .fill_job_data      (fill_job_data),
    .fill_job_len       (fill_job_len),
    .fill_job_dirty     (fill_job_dirty),
    .fill_job_done      (fill_job_done),
    .retire_valid       (alloc_retire),
    .retire_entry       (alloc_retire_entry),
    .op_valid           (op_valid),
    .op_read            (op_read),
    .op_write           (op_write),
    .op_lock            (op_lock),
    .op_release         (op_release),
    .op_bank            (op_bank),
    .op_frame           (op_frame),
    .op_row             (op_row),
    .op_command         (op_command),
    .op_command_op      (op_command_op),
    .op_command_tag     (op_command_tag),
    .op_command_start   (op_command_start),
    .op_command_len     (op_command_len),
    .op_data            (op_data),
    .op_grant           (op_grant),
    .read_data          (read_data),
    .evict_free         (evict_free),
    .evict_free_index   (evict_free_index),
    .evict_reserve      (evict_reserve),
    .evict_reserve_addr (evict_reserve_addr),
    .evict_data_valid   (evict_data_valid)
  );

  // Miss table
  wire         miss_push;
  wire [5:0]   miss_push_tag;
  wire [34:0]  miss_push_addr;
  wire         miss_space;
  wire         match_request;
  wire [5:0]   match_tag;
  wire [34:0]  match_addr;
  wire         match_done;
  wire         match_hit;
  wire         match_write;
  wire [7:0]   match_id;
  wire [3:0]   match_entry;
  wire [255:0] buffer_data;
  wire [31:0]  buffer_mask;
  wire         fill_retire;
  wire [3:0]   fill_retire_entry;

  miss_table u_miss_table (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .walk_done          (walk_done),
    .insert_valid       (insert_valid),
    .insert_write       (insert_write),
    .insert_id          (insert_id),
    .insert_addr        (insert_addr),
    .insert_data        (insert_data),
    .insert_mask        (insert_mask),
    .probe_addr         (probe_addr),
    .probe_hit          (probe_hit),
    .miss_push          (miss_push),
    .miss_push_tag      (miss_push_tag),
    .miss_push_addr     (miss_push_addr),
    .miss_space         (miss_space),
    .match_request      (match_request),
    .match_tag          (match_tag),
    .match_addr         (match_addr),
    .match_done         (match_done),
    .match_hit          (match_hit),
    .match_write        (match_write),
    .match_id           (match_id),
    .match_entry        (match_entry),
    .buffer_data        (buffer_data),
    .buffer_mask        (buffer_mask),
    .alloc_retire       (alloc_retire),
    .alloc_retire_entry (alloc_retire_entry),
    .fill_retire        (fill_retire),
    .fill_retire_entry  (fill_retire_entry),
    .retire_valid       (retire_valid),
    .retire_write       (retire_write),
    .miss_empty         (miss_empty)
  );

  // Fill merge
  wire         fill_valid;
  wire [5:0]   fill_tag;
  wire [34:0]  fill_addr;
  wire [255:0] fill_data;
  wire         fill_take;
  wire         fill_rsp_push;
  wire [7:0]   fill_rsp_id;
  wire [255:0] fill_rsp_data;
  wire         fill_rsp_space;
  wire         evict_direct;
  wire [34:0]  evict_direct_addr;
  wire [255:0] evict_direct_data;
  wire         evict_direct_space;

  fill_merge u_fill_merge (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .enabled            (enabled),
    .fill_valid         (fill_valid),
    .fill_tag           (fill_tag),
    .fill_addr          (fill_addr),
    .fill_data          (fill_data),
    .fill_take          (fill_take),
    .match_request      (match_request),
    .match_tag          (match_tag),
    .match_addr         (match_addr),
    .match_done         (match_done),
    .match_hit          (match_hit),
    .match_write        (match_write),
    .match_id           (match_id),
    .match_entry        (match_entry),
    .buffer_data        (buffer_data),
    .buffer_mask        (buffer_mask),
    .fill_rsp_push      (fill_rsp_push),
    .fill_rsp_id        (fill_rsp_id),
    .fill_rsp_data      (fill_rsp_data),
    .fill_rsp_space     (fill_rsp_space),
    .hits_in_flight     (hits_in_flight),
    .rsp_release        (rsp_release),
    .fill_job_valid     (fill_job_valid),
    .fill_job_entry     (fill_job_entry),
    .fill_job_addr      (fill_job_addr),
    .fill_job_data      (fill_job_data),
    .fill_job_len       (fill_job_len),
    .fill_job_dirty     (fill_job_dirty),
    .fill_job_done      (fill_job_done),
    .evict_direct       (evict_direct),
    .evict_direct_addr  (evict_direct_addr),
    .evict_direct_data  (evict_direct_data),
    .evict_direct_space (evict_direct_space),
    .fill_retire        (fill_retire),
    .fill_retire_entry  (fill_retire_entry)
  );

  // Return arbiter
  wire [3:0]    ret_valid;
  wire [7:0]    ret_kind;
  wire [39:0]   ret_tag;
  wire [11:0]   ret_len;
  wire [1023:0] ret_data;

  ret_arb u_ret_arb (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .ret_valid        (ret_valid),
    .ret_kind         (ret_kind),
    .ret_tag          (ret_tag),
    .ret_len          (ret_len),
    .ret_data         (ret_data),
    .rsp_push         (rsp_push),
    .rsp_push_id      (rsp_push_id),
    .rsp_push_data    (rsp_push_data),
    .rsp_space        (rsp_space),
    .rsp_release      (rsp_release),
    .fill_rsp_push    (fill_rsp_push),
    .fill_rsp_id      (fill_rsp_id),
    .fill_rsp_data    (fill_rsp_data),
    .fill_rsp_space   (fill_rsp_space),
    .result_valid     (result_valid),
    .result_grow      (result_grow),
    .result_slot      (result_slot),
    .result_len       (result_len),
    .result_select    (result_select),
    .result_data      (result_data),
    .result_take      (result_take),
    .evict_data_valid (evict_data_valid),
    .evict_data_index (evict_data_index),
    .evict_data       (evict_data)
  );

  // Eviction table beside the tag stage
  wire         load_valid;
  wire [1:0]   load_index;
  wire [34:0]  load_addr;
  wire [255:0] load_data;
  wire         evict_taken;

  evict_table u_evict_table (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .evict_reserve      (evict_reserve),
    .evict_reserve_addr (evict_reserve_addr),
    .evict_direct       (evict_direct),
    .evict_direct_addr  (evict_direct_addr),
    .evict_direct_data  (evict_direct_data),
    .evict_data_valid   (evict_data_valid),
    .evict_data_index   (evict_data_index),
    .evict_data         (evict_data),
    .evict_taken        (evict_taken),
    .evict_free         (evict_free),
    .evict_free_index   (evict_free_index),
    .evict_direct_space (evict_direct_space),
    .evict_empty        (evict_empty),
    .entry_valid        (evict_entry_valid),
    .entry_addr         (evict_entry_addr),
    .load_valid         (load_valid),
    .load_index         (load_index),
    .load_addr          (load_addr),
    .load_data          (load_data)
  );

  // Scheduler port
  sch_port u_sch_port (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .port_rst_n         (rst_n),
    .scan_en            (scan_en),
    .open               (~walk_active),
    .miss_push          (miss_push),
    .miss_push_tag      (miss_push_tag),
    .miss_push_addr     (miss_push_addr),
    .miss_space         (miss_space),
    .sch_miss_valid     (sch_miss_valid),
    .sch_miss_ready     (sch_miss_ready),
    .sch_miss_tag       (sch_miss_tag),
    .sch_miss_addr      (sch_miss_addr),
    .sch_fill_valid     (sch_fill_valid),
    .sch_fill_ready     (sch_fill_ready),
    .sch_fill_tag       (sch_fill_tag),
    .sch_fill_addr      (sch_fill_addr),
    .sch_fill_data      (sch_fill_data),
    .fill_valid         (fill_valid),
    .fill_tag           (fill_tag),
    .fill_addr          (fill_addr),
    .fill_data          (fill_data),
    .fill_take          (fill_take),
    .load_valid         (load_valid),
    .load_index         (load_index),
    .load_addr          (load_addr),
    .load_data          (load_data),
    .evict_taken        (evict_taken),
    .sch_evict_valid    (sch_evict_valid),
    .sch_evict_ready    (sch_evict_ready),
    .sch_evict_addr     (sch_evict_addr),
    .sch_evict_data     (sch_evict_data)
  );

  // Register port
  axil_regs u_axil_regs (
    .axil_clk         (axil_clk),
    .axil_rst_n       (axil_rst_n),
    .clk              (clk),
    .rst_n            (core_reset_n),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .regs_open        (rst_n & core_reset_n & ~walk_active),
    .ctrl_enable      (ctrl_enable),
    .flush_start      (flush_start),
    .flush_active     (flush_active),
    .mode_enabled     (enabled),
    .mode_busy        (mode_busy),
    .count_read_hit   (count_read_hit),
    .count_write_hit  (count_write_hit),
    .count_read_miss  (count_read_miss),
    .count_write_miss (count_write_miss)
  );

  // Passing bus, south station first
  wire [543:0] pass_middle;

  pass_station u_pass_south (
    .clk     (clk),
    .bus_in  (pass_in),
    .bus_out (pass_middle)
  );

  pass_station u_pass_north (
    .clk     (clk),
    .bus_in  (pass_middle),
    .bus_out (pass_out)
  );

  // Banks
  clb_bank u_bank0 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .scan_in    (bank_scan_in_q[7:0]),
    .scan_out   (bank_scan_out[7:0]),
    .cmd_valid  (cmd_valid[0]),
    .cmd_op     (cmd_op[1:0]),
    .cmd_tag    (cmd_tag[9:0]),
    .cmd_frame  (cmd_frame[8:0]),
    .cmd_start  (cmd_start[2:0]),
    .cmd_len    (cmd_len[2:0]),
    .cmd_data   (cmd_data[255:0]),
    .cmd_mask   (cmd_mask[31:0]),
    .cmd_credit (cmd_credit[0]),
    .ret_valid  (ret_valid[0]),
    .ret_kind   (ret_kind[1:0]),
    .ret_tag    (ret_tag[9:0]),
    .ret_len    (ret_len[2:0]),
    .ret_data   (ret_data[255:0])
  );

  clb_bank u_bank1 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .scan_in    (bank_scan_in_q[15:8]),
    .scan_out   (bank_scan_out[15:8]),
    .cmd_valid  (cmd_valid[1]),
    .cmd_op     (cmd_op[3:2]),
    .cmd_tag    (cmd_tag[19:10]),
    .cmd_frame  (cmd_frame[17:9]),
    .cmd_start  (cmd_start[5:3]),
    .cmd_len    (cmd_len[5:3]),
    .cmd_data   (cmd_data[511:256]),
    .cmd_mask   (cmd_mask[63:32]),
    .cmd_credit (cmd_credit[1]),
    .ret_valid  (ret_valid[1]),
    .ret_kind   (ret_kind[3:2]),
    .ret_tag    (ret_tag[19:10]),
    .ret_len    (ret_len[5:3]),
    .ret_data   (ret_data[511:256])
  );

  clb_bank u_bank2 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .scan_in    (bank_scan_in_q[23:16]),
    .scan_out   (bank_scan_out[23:16]),
    .cmd_valid  (cmd_valid[2]),
    .cmd_op     (cmd_op[5:4]),
    .cmd_tag    (cmd_tag[29:20]),
    .cmd_frame  (cmd_frame[26:18]),
    .cmd_start  (cmd_start[8:6]),
    .cmd_len    (cmd_len[8:6]),
    .cmd_data   (cmd_data[767:512]),
    .cmd_mask   (cmd_mask[95:64]),
    .cmd_credit (cmd_credit[2]),
    .ret_valid  (ret_valid[2]),
    .ret_kind   (ret_kind[5:4]),
    .ret_tag    (ret_tag[29:20]),
    .ret_len    (ret_len[8:6]),
    .ret_data   (ret_data[767:512])
  );

  clb_bank u_bank3 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .scan_in    (bank_scan_in_q[31:24]),
    .scan_out   (bank_scan_out[31:24]),
    .cmd_valid  (cmd_valid[3]),
    .cmd_op     (cmd_op[7:6]),
    .cmd_tag    (cmd_tag[39:30]),
    .cmd_frame  (cmd_frame[35:27]),
    .cmd_start  (cmd_start[11:9]),
    .cmd_len    (cmd_len[11:9]),
    .cmd_data   (cmd_data[1023:768]),
    .cmd_mask   (cmd_mask[127:96]),
    .cmd_credit (cmd_credit[3]),
    .ret_valid  (ret_valid[3]),
    .ret_kind   (ret_kind[7:6]),
    .ret_tag    (ret_tag[39:30]),
    .ret_len    (ret_len[11:9]),
    .ret_data   (ret_data[1023:768])
  );

endmodule
