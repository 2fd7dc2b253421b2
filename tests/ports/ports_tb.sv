// Port units testbench

module ports_tb;

  localparam int SKID_WIDTH = 16;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int WALK_CYCLES = 20;

  localparam int NONE = 0;
  localparam int SKID = 1;
  localparam int L2 = 2;
  localparam int SCH = 3;
  localparam int AXIL = 4;
  localparam int PASS = 5;
  localparam int SRAM = 6;

  // Clocks
  // axil_clk toggles on every rising edge of clk, so its rising edges fall on
  // every second rising edge of clk, as in the block.
  logic clk = 1'b0;
  logic axil_clk = 1'b0;

  initial begin
    forever begin
      #455;
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #454;
      clk = 1'b0;
    end
  end

  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

  // Register the core reset as the top does
  // The port units take rst_n itself for their own copies, so they close at
  // the first edge that samples rst_n low and reset one edge later.
  logic core_reset_n = 1'b0;

  always @(posedge clk)
    core_reset_n <= rst_n;

  int     running = NONE;
  bit     stream_seeded [1:6];
  bit     checking = 1'b0;
  int     errors = 0;
  int     seed = 1;
  string  test = "all";
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Reporting and random stimulus
  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic logic [255:0] random_sector();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  // Start a section in reset, so that its models begin from the reset state
  task automatic start_section(input int section);
    @(negedge clk);
    rst_n = 1'b0;
    checking = 1'b0;
    running = section;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Each stimulus process draws from its own generator, seeded from +seed
  function automatic void seed_process(input int stream);
    void'($urandom(seed * 16 + stream));
  endfunction

  function automatic logic [7:0] counter_offset();
    return 8'h10 + 8'(4 * $urandom_range(3));
  endfunction

  task automatic pulse_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Skid buffer
  logic                  skid_open = 1'b0;
  logic                  skid_in_valid = 1'b0;
  wire                   skid_in_ready;
  logic [SKID_WIDTH-1:0] skid_in_data = '0;
  wire                   skid_out_valid;
  logic                  skid_out_ready = 1'b0;
  wire  [SKID_WIDTH-1:0] skid_out_data;

  clb_skid_buffer #(
    .WIDTH (SKID_WIDTH)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .open      (skid_open),
    .in_valid  (skid_in_valid),
    .in_ready  (skid_in_ready),
    .in_data   (skid_in_data),
    .out_valid (skid_out_valid),
    .out_ready (skid_out_ready),
    .out_data  (skid_out_data)
  );

  int                    skid_in_percent = 0;
  int                    skid_out_percent = 0;
  int                    skid_open_percent = 100;
  int                    skid_moves = 0;
  logic [SKID_WIDTH-1:0] skid_queue [$];
  logic [SKID_WIDTH-1:0] skid_next = '0;
  bit                    skid_ready_model = 1'b0;
  bit                    skid_stalled = 1'b0;
  logic [SKID_WIDTH-1:0] skid_stalled_data;

  always @(posedge clk) begin
    if (!stream_seeded[1]) begin
      seed_process(1);
      stream_seeded[1] = 1'b1;
    end

    if (running == SKID && checking) begin

      // Check the outputs
      if (skid_in_ready !== skid_ready_model)
        fail($sformatf("skid: in_ready %b, expected %b", skid_in_ready, skid_ready_model));
      if (skid_out_valid !== (skid_queue.size() > 0))
        fail($sformatf("skid: out_valid %b with %0d entries", skid_out_valid, skid_queue.size()));
      if (skid_stalled && skid_out_data !== skid_stalled_data)
        fail("skid: out_data changed while stalled");
    end

    if (running == SKID) begin

      // Follow the handshakes
      if (!rst_n) begin
        skid_queue.delete();
      end else begin
        if (skid_out_valid && skid_out_ready && skid_queue.size() > 0) begin
          if (skid_out_data !== skid_queue[0])
            fail($sformatf("skid: out_data %h, expected %h", skid_out_data, skid_queue[0]));
          skid_queue.delete(0);
          skid_moves++;
        end
        if (skid_in_valid && skid_in_ready)
          skid_queue.push_back(skid_in_data);
      end
      skid_stalled = rst_n && skid_out_valid && !skid_out_ready;
      skid_stalled_data = skid_out_data;
      skid_ready_model = rst_n && skid_open && skid_queue.size() < 2;

      // Drive the next cycle
      if (!skid_in_valid || skid_in_ready) begin
        skid_in_valid <= chance(skid_in_percent);
        skid_in_data <= skid_next;
        skid_next = skid_next + 1'b1;
      end
      skid_out_ready <= chance(skid_out_percent);
      skid_open <= chance(skid_open_percent);
      checking = 1'b1;
    end
  end

  task automatic skid_phase(input string name, input int in_percent, input int out_percent,
                            input int open_percent, input int cycles);
    int moves_before;
    @(negedge clk);
    skid_in_percent = in_percent;
    skid_out_percent = out_percent;
    skid_open_percent = open_percent;
    moves_before = skid_moves;
    repeat (cycles) @(negedge clk);
    $display("skid: %s, %0d transfers in %0d cycles", name, skid_moves - moves_before, cycles);
  endtask

  task automatic run_skid();
    int moves_before;
    $display("skid: start");
    start_section(SKID);

    skid_phase("balanced", 50, 50, 100, 2000);
    skid_phase("slow sink", 90, 30, 100, 2000);
    skid_phase("slow source", 30, 90, 100, 2000);

    moves_before = skid_moves;
    skid_phase("streaming", 100, 100, 100, 1000);
    if (skid_moves - moves_before < 997)
      fail($sformatf("skid: only %0d transfers in 1000 streaming cycles", skid_moves - moves_before));

    skid_phase("open toggling", 70, 70, 70, 2000);
    skid_phase("before reset", 80, 40, 100, 300);
    pulse_reset(2);
    skid_phase("after reset", 80, 40, 100, 300);
    pulse_reset(1);
    skid_phase("drain", 0, 100, 100, 10);
    if (skid_queue.size() != 0)
      fail("skid: buffer not drained");

    @(negedge clk);
    running = NONE;
    $display("skid: done");
  endtask

  // L2 port
  localparam int REQUEST_BITS = 1 + 8 + 35 + 256 + 32;

  logic         l2_open = 1'b0;
  logic         l2_req_valid = 1'b0;
  wire          l2_req_ready;
  logic         l2_req_write = 1'b0;
  logic [7:0]   l2_req_id = '0;
  logic [39:0]  l2_req_addr = '0;
  logic [255:0] l2_req_data = '0;
  logic [31:0]  l2_req_mask = '0;
  wire          req_push;
  wire          req_write;
  wire  [7:0]   req_id;
  wire  [39:0]  req_addr;
  wire  [255:0] req_data;
  wire  [31:0]  req_mask;
  logic         stage_space = 1'b0;
  wire          req_idle;
  logic         rsp_want = 1'b0;
  wire          rsp_push;
  logic [7:0]   rsp_push_id = '0;
  logic [255:0] rsp_push_data = '0;
  wire          rsp_space;
  wire          l2_rsp_valid;
  logic         l2_rsp_ready = 1'b0;
  wire  [7:0]   l2_rsp_id;
  wire  [255:0] l2_rsp_data;

  // The band pushes a response only into announced space
  assign rsp_push = rsp_want & rsp_space;

  l2_port u_l2 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .port_rst_n    (rst_n),
    .scan_en       (1'b0),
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

  int                      l2_req_percent = 0;
  int                      l2_stage_percent = 0;
  int                      l2_open_percent = 100;
  int                      l2_rsp_percent = 0;
  int                      l2_ready_percent = 0;
  int                      l2_pushes = 0;
  int                      l2_responses = 0;
  logic [REQUEST_BITS-1:0] l2_request_queue [$];
  logic [263:0]            l2_response_queue [$];
  bit                      l2_port_open = 1'b0;
  bit                      l2_ready_model = 1'b0;
  bit                      l2_idle_model = 1'b1;
  bit                      l2_space_model = 1'b0;
  bit                      l2_stalled = 1'b0;
  logic [263:0]            l2_stalled_payload;

  always @(posedge clk) begin
    int held;
    logic [REQUEST_BITS-1:0] head;

    if (!stream_seeded[2]) begin
      seed_process(2);
      stream_seeded[2] = 1'b1;
    end

    held = l2_request_queue.size();

    if (running == L2 && checking) begin

      // Check the ports against the reset copy
      if (!l2_port_open && (l2_req_ready || l2_rsp_valid))
        fail($sformatf("l2: port open after the edge that sampled rst_n low (l2_req_ready %b, l2_rsp_valid %b)",
                       l2_req_ready, l2_rsp_valid));

      // Check the request side
      if (l2_req_ready !== l2_ready_model)
        fail($sformatf("l2: l2_req_ready %b, expected %b", l2_req_ready, l2_ready_model));
      if (req_push !== (held > 0 && stage_space))
        fail($sformatf("l2: req_push %b with %0d held, stage_space %b", req_push, held, stage_space));
      if (req_idle !== l2_idle_model)
        fail($sformatf("l2: req_idle %b, expected %b", req_idle, l2_idle_model));
      if (req_idle && (held > 0 || l2_req_ready))
        fail("l2: req_idle high while the port holds or takes a request");

      // Check the response side
      if (rsp_space !== l2_space_model)
        fail($sformatf("l2: rsp_space %b, expected %b", rsp_space, l2_space_model));
      if (l2_rsp_valid !== (l2_port_open && l2_response_queue.size() > 0))
        fail($sformatf("l2: l2_rsp_valid %b with %0d held", l2_rsp_valid, l2_response_queue.size()));
      if (l2_stalled && {l2_rsp_id, l2_rsp_data} !== l2_stalled_payload)
        fail("l2: response changed while stalled");
    end

    if (running == L2) begin

      // Follow the handshakes, with the unit reset one edge after rst_n
      if (!core_reset_n || !checking) begin
        l2_request_queue.delete();
        l2_response_queue.delete();
      end else begin
        if (req_push && held > 0) begin
          head = l2_request_queue[0];
          if ({req_write, req_id, req_addr[39:5], req_data, req_mask} !== head)
            fail($sformatf("l2: request id %h addr %h, expected id %h", req_id, req_addr, head[330:323]));
          if (req_addr[4:0] !== 5'd0)
            fail("l2: req_addr bits 4 to 0 not zero");
          l2_request_queue.delete(0);
          l2_pushes++;
        end
        if (l2_req_valid && l2_req_ready)
          l2_request_queue.push_back({l2_req_write, l2_req_id, l2_req_addr[39:5], l2_req_data, l2_req_mask});
        if (l2_rsp_valid && l2_rsp_ready && l2_response_queue.size() > 0) begin
          if ({l2_rsp_id, l2_rsp_data} !== l2_response_queue[0])
            fail($sformatf("l2: response id %h, expected %h", l2_rsp_id, l2_response_queue[0][263:256]));
          l2_response_queue.delete(0);
          l2_responses++;
        end
        if (rsp_push)
          l2_response_queue.push_back({rsp_push_id, rsp_push_data});
      end
      l2_port_open = rst_n;
      l2_ready_model = rst_n && core_reset_n && l2_open && l2_request_queue.size() < 2;
      l2_idle_model = !core_reset_n || (held == 0 && !l2_req_ready && !l2_open);
      l2_space_model = core_reset_n && l2_response_queue.size() < 2;
      l2_stalled = rst_n && l2_rsp_valid && !l2_rsp_ready;
      l2_stalled_payload = {l2_rsp_id, l2_rsp_data};

      // Drive the next cycle
      if (!l2_req_valid || l2_req_ready) begin
        l2_req_valid <= chance(l2_req_percent);
        l2_req_write <= 1'($urandom_range(1));
        l2_req_id <= 8'($urandom);
        l2_req_addr <= 40'({$urandom, $urandom});
        l2_req_data <= random_sector();
        l2_req_mask <= $urandom;
      end
      stage_space <= chance(l2_stage_percent);
      l2_open <= chance(l2_open_percent);
      rsp_want <= chance(l2_rsp_percent);
      rsp_push_id <= 8'($urandom);
      rsp_push_data <= random_sector();
      l2_rsp_ready <= chance(l2_ready_percent);

      // Start checking once the unit has seen its reset
      if (!core_reset_n)
        checking = 1'b1;
    end
  end

  task automatic l2_phase(input string name, input int request_percent, input int stage_percent,
                          input int open_percent, input int response_percent, input int ready_percent,
                          input int cycles);
    int pushes_before;
    int responses_before;
    @(negedge clk);
    l2_req_percent = request_percent;
    l2_stage_percent = stage_percent;
    l2_open_percent = open_percent;
    l2_rsp_percent = response_percent;
    l2_ready_percent = ready_percent;
    pushes_before = l2_pushes;
    responses_before = l2_responses;
    repeat (cycles) @(negedge clk);
    $display("l2: %s, %0d requests and %0d responses in %0d cycles", name,
             l2_pushes - pushes_before, l2_responses - responses_before, cycles);
  endtask

  task automatic run_l2();
    int pushes_before;
    int responses_before;
    $display("l2: start");
    start_section(L2);

    l2_phase("balanced", 60, 60, 100, 60, 60, 2000);

    pushes_before = l2_pushes;
    responses_before = l2_responses;
    l2_phase("streaming", 100, 100, 100, 100, 100, 1000);
    if (l2_pushes - pushes_before < 997)
      fail($sformatf("l2: only %0d requests in 1000 streaming cycles", l2_pushes - pushes_before));
    if (l2_responses - responses_before < 997)
      fail($sformatf("l2: only %0d responses in 1000 streaming cycles", l2_responses - responses_before));

    l2_phase("back pressure", 80, 20, 100, 80, 20, 1000);
    l2_phase("open toggling", 70, 60, 60, 60, 60, 2000);

    // Close the port as a flush does
    l2_phase("closing", 100, 100, 0, 50, 50, 20);
    if (req_idle !== 1'b1)
      fail("l2: req_idle low after the port closed and drained");

    l2_phase("before reset", 90, 30, 100, 90, 30, 300);
    pulse_reset(3);
    l2_phase("after reset", 90, 30, 100, 90, 30, 300);
    pulse_reset(1);
    l2_phase("drain", 0, 100, 100, 0, 100, 10);

    @(negedge clk);
    running = NONE;
    $display("l2: done");
  endtask

  // Scheduler port and eviction table
  logic         sch_open = 1'b0;
  logic         miss_want = 1'b0;
  wire          miss_push;
  logic [5:0]   miss_push_tag = '0;
  logic [34:0]  miss_push_addr = '0;
  wire          miss_space;
  wire          sch_miss_valid;
  logic         sch_miss_ready = 1'b0;
  wire  [5:0]   sch_miss_tag;
  wire  [34:0]  sch_miss_addr;
  logic         sch_fill_valid = 1'b0;
  wire          sch_fill_ready;
  logic [5:0]   sch_fill_tag = '0;
  logic [34:0]  sch_fill_addr = '0;
  logic [255:0] sch_fill_data = '0;
  wire          fill_valid;
  wire  [5:0]   fill_tag;
  wire  [34:0]  fill_addr;
  wire  [255:0] fill_data;
  logic         fill_want = 1'b0;
  wire          fill_take;
  wire          evict_free;
  wire  [1:0]   evict_free_index;
  logic         reserve_want = 1'b0;
  wire          evict_reserve;
  logic [34:0]  evict_reserve_addr = '0;
  logic         evict_data_valid = 1'b0;
  logic [1:0]   evict_data_index = '0;
  logic [255:0] evict_data = '0;
  logic         direct_want = 1'b0;
  wire          evict_direct;
  logic [34:0]  evict_direct_addr = '0;
  logic [255:0] evict_direct_data = '0;
  wire          evict_direct_space;
  wire  [3:0]   evict_entry_valid;
  wire  [139:0] evict_entry_addr;
  wire          evict_empty;
  wire          load_valid;
  wire  [1:0]   load_index;
  wire  [34:0]  load_addr;
  wire  [255:0] load_data;
  wire          evict_taken;
  wire          sch_evict_valid;
  logic         sch_evict_ready = 1'b0;
  wire  [34:0]  sch_evict_addr;
  wire  [255:0] sch_evict_data;

  // Callers push only into announced space
  assign miss_push = miss_want & miss_space;
  assign fill_take = fill_want & fill_valid;
  assign evict_reserve = reserve_want & evict_free;
  assign evict_direct = direct_want & evict_direct_space;

  evict_table u_evict_table (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (1'b0),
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

  sch_port u_sch (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .port_rst_n      (rst_n),
    .scan_en         (1'b0),
    .open            (sch_open),
    .miss_push       (miss_push),
    .miss_push_tag   (miss_push_tag),
    .miss_push_addr  (miss_push_addr),
    .miss_space      (miss_space),
    .sch_miss_valid  (sch_miss_valid),
    .sch_miss_ready  (sch_miss_ready),
    .sch_miss_tag    (sch_miss_tag),
    .sch_miss_addr   (sch_miss_addr),
    .sch_fill_valid  (sch_fill_valid),
    .sch_fill_ready  (sch_fill_ready),
    .sch_fill_tag    (sch_fill_tag),
    .sch_fill_addr   (sch_fill_addr),
    .sch_fill_data   (sch_fill_data),
    .fill_valid      (fill_valid),
    .fill_tag        (fill_tag),
    .fill_addr       (fill_addr),
    .fill_data       (fill_data),
    .fill_take       (fill_take),
    .load_valid      (load_valid),
    .load_index      (load_index),
    .load_addr       (load_addr),
    .load_data       (load_data),
    .evict_taken     (evict_taken),
    .sch_evict_valid (sch_evict_valid),
    .sch_evict_ready (sch_evict_ready),
    .sch_evict_addr  (sch_evict_addr),
    .sch_evict_data  (sch_evict_data)
  );

  // Traffic mix
  int sch_miss_percent = 0;
  int sch_miss_ready_percent = 0;
  int sch_fill_percent = 0;
  int sch_take_percent = 0;
  int sch_open_percent = 100;
  int sch_reserve_percent = 0;
  int sch_direct_percent = 0;
  int sch_data_percent = 0;
  int sch_evict_ready_percent = 0;

  // Miss and fill models
  logic [40:0]  miss_queue [$];
  logic [296:0] fill_queue [$];
  bit           sch_port_open = 1'b0;
  bit           miss_space_model = 1'b0;
  bit           fill_ready_model = 1'b0;
  bit           miss_stalled = 1'b0;
  logic [40:0]  miss_stalled_payload;
  int           miss_moves = 0;
  int           fill_moves = 0;

  // Band copy of the eviction buffer
  bit   [3:0]   table_valid = '0;
  logic [34:0]  table_addr [4];
  bit   [1:0]   tail_model = '0;
  bit   [1:0]   head_model = '0;
  bit           free_model = 1'b0;
  bit           empty_model = 1'b1;
  bit           taken_model = 1'b0;
  int           retired_entry = -1;

  // Load bus, south entries and eviction port register
  bit           load_valid_model = 1'b0;
  bit   [1:0]   load_index_model = '0;
  logic [34:0]  load_addr_model;
  logic [255:0] load_data_model;
  bit   [3:0]   south_loaded = '0;
  logic [34:0]  south_addr [4];
  logic [255:0] south_data [4];
  bit   [1:0]   issue_model = '0;
  bit           port_valid_model = 1'b0;
  logic [34:0]  port_addr_model;
  logic [255:0] port_data_model;

  // Expected evictions in claim order, with the data each entry will carry
  logic [34:0]  claim_addr [4];
  logic [255:0] claim_data [4];
  int           claim_order [$];
  int           data_pending [$];
  bit   [3:0]   awaiting_data = '0;
  bit           evict_stalled = 1'b0;
  logic [290:0] evict_stalled_payload;
  int           evictions = 0;
  int           reservations = 0;
  int           direct_pushes = 0;
  int           hazard_checks = 0;
  int           out_of_order = 0;

  always @(posedge clk) begin
    int  pick;
    int  draw;
    bit  take;
    bit  port_load;
    bit  claim;
    bit  direct_next;

    if (!stream_seeded[3]) begin
      seed_process(3);
      stream_seeded[3] = 1'b1;
    end

    if (running == SCH && checking) begin

      // Check the ports against the reset copy
      if (!sch_port_open && (sch_miss_valid || sch_fill_ready || sch_evict_valid))
        fail($sformatf("sch: port open after the edge that sampled rst_n low (miss %b, fill %b, evict %b)",
                       sch_miss_valid, sch_fill_ready, sch_evict_valid));

      // Check the miss and fill sides
      if (miss_space !== miss_space_model)
        fail($sformatf("sch: miss_space %b, expected %b", miss_space, miss_space_model));
      if (sch_miss_valid !== (sch_port_open && miss_queue.size() > 0))
        fail($sformatf("sch: sch_miss_valid %b with %0d held", sch_miss_valid, miss_queue.size()));
      if (miss_stalled && {sch_miss_tag, sch_miss_addr} !== miss_stalled_payload)
        fail("sch: miss changed while stalled");
      if (sch_fill_ready !== fill_ready_model)
        fail($sformatf("sch: sch_fill_ready %b, expected %b", sch_fill_ready, fill_ready_model));
      if (fill_valid !== (fill_queue.size() > 0))
        fail($sformatf("sch: fill_valid %b with %0d held", fill_valid, fill_queue.size()));

      // Check the band copy
      if (evict_entry_valid !== table_valid)
        fail($sformatf("sch: evict_entry_valid %b, expected %b", evict_entry_valid, table_valid));
      for (int e = 0; e < 4; e++)
        if (table_valid[e] && evict_entry_addr[35*e +: 35] !== table_addr[e])
          fail($sformatf("sch: entry %0d address %h, expected %h", e, evict_entry_addr[35*e +: 35], table_addr[e]));
      if (evict_free !== free_model || evict_direct_space !== free_model)
        fail($sformatf("sch: evict_free %b, evict_direct_space %b, expected %b", evict_free, evict_direct_space, free_model));
      if (evict_free_index !== tail_model)
        fail($sformatf("sch: evict_free_index %0d, expected %0d", evict_free_index, tail_model));
      if (evict_empty !== empty_model)
        fail($sformatf("sch: evict_empty %b, expected %b", evict_empty, empty_model));

      // The hazard copy of a sector stays one cycle past its handshake
      if (retired_entry >= 0) begin
        if (evict_taken !== 1'b1)
          fail("sch: evict_taken low in the cycle after a handshake");
        if (evict_entry_valid[retired_entry] !== 1'b1)
          fail($sformatf("sch: entry %0d left the hazard copy at its handshake", retired_entry));
        hazard_checks++;
      end else if (evict_taken !== 1'b0) begin
        fail("sch: evict_taken high without a handshake");
      end

      // Check the load bus
      if (load_valid !== load_valid_model || load_index !== load_index_model)
        fail($sformatf("sch: load_valid %b index %0d, expected %b index %0d", load_valid, load_index,
                       load_valid_model, load_index_model));
      if (load_valid_model && {load_addr, load_data} !== {load_addr_model, load_data_model})
        fail($sformatf("sch: load of %h, expected %h", load_addr, load_addr_model));

      // Check the eviction port
      if (sch_evict_valid !== (sch_port_open && port_valid_model))
        fail($sformatf("sch: sch_evict_valid %b, expected %b", sch_evict_valid, sch_port_open && port_valid_model));
      if (sch_evict_valid && {sch_evict_addr, sch_evict_data} !== {port_addr_model, port_data_model})
        fail($sformatf("sch: eviction of %h, expected %h", sch_evict_addr, port_addr_model));
      if (evict_stalled && {sch_evict_addr, sch_evict_data} !== evict_stalled_payload)
        fail("sch: eviction changed while stalled");
    end

    if (running == SCH) begin

      // Follow the handshakes, with the units reset one edge after rst_n
      if (!core_reset_n || !checking) begin
        miss_queue.delete();
        fill_queue.delete();
        claim_order.delete();
        data_pending.delete();
        awaiting_data = '0;
        table_valid = '0;
        tail_model = '0;
        head_model = '0;
        taken_model = 1'b0;
        load_valid_model = 1'b0;
        load_index_model = '0;
        south_loaded = '0;
        issue_model = '0;
        port_valid_model = 1'b0;
        retired_entry = -1;
      end else begin
        if (sch_miss_valid && sch_miss_ready && miss_queue.size() > 0) begin
          if ({sch_miss_tag, sch_miss_addr} !== miss_queue[0])
            fail($sformatf("sch: miss %h, expected %h", {sch_miss_tag, sch_miss_addr}, miss_queue[0]));
          miss_queue.delete(0);
          miss_moves++;
        end
        if (miss_push)
          miss_queue.push_back({miss_push_tag, miss_push_addr});

        if (fill_take && fill_queue.size() > 0) begin
          if ({fill_tag, fill_addr, fill_data} !== fill_queue[0])
            fail($sformatf("sch: fill tag %h addr %h, expected %h", fill_tag, fill_addr, fill_queue[0][296:256]));
          fill_queue.delete(0);
          fill_moves++;
        end
        if (sch_fill_valid && sch_fill_ready)
          fill_queue.push_back({sch_fill_tag, sch_fill_addr, sch_fill_data});

        // Evictions leave in claim order
        take = port_valid_model && sch_evict_ready;
        if (take) begin
          if (claim_order.size() == 0)
            fail("sch: eviction taken with no claim outstanding");
          else if ({sch_evict_addr, sch_evict_data} !== {claim_addr[claim_order[0]], claim_data[claim_order[0]]})
            fail($sformatf("sch: eviction of %h, expected entry %0d with %h", sch_evict_addr, claim_order[0],
                           claim_addr[claim_order[0]]));
          if (claim_order.size() > 0)
            claim_order.delete(0);
          evictions++;
        end

        // Move the port register and the south entries
        port_load = (!port_valid_model || take) && south_loaded[issue_model];
        if (port_load) begin
          port_addr_model = south_addr[issue_model];
          port_data_model = south_data[issue_model];
          south_loaded[issue_model] = 1'b0;
          issue_model = issue_model + 1'b1;
        end
        port_valid_model = port_load || (port_valid_model && !take);
        if (load_valid_model) begin
          south_loaded[load_index_model] = 1'b1;
          south_addr[load_index_model] = load_addr_model;
          south_data[load_index_model] = load_data_model;
        end

        // Retire the head a cycle after its handshake
        if (taken_model) begin
          table_valid[head_model] = 1'b0;
          head_model = head_model + 1'b1;
        end
        retired_entry = take ? int'(head_model) : -1;
        taken_model = take;

        // Drive the load bus from evict data or a direct push
        if (evict_data_valid && evict_direct)
          fail("sch: bench sent evict data beside a direct push");
        if (evict_data_valid) begin
          if (!table_valid[evict_data_index] || !awaiting_data[evict_data_index])
            fail("sch: bench sent data to an entry that is not waiting");
          awaiting_data[evict_data_index] = 1'b0;
          load_addr_model = table_addr[evict_data_index];
          load_data_model = evict_data;
          load_index_model = evict_data_index;
          claim_data[evict_data_index] = evict_data;
        end else if (evict_direct) begin
          load_addr_model = evict_direct_addr;
          load_data_model = evict_direct_data;
          load_index_model = tail_model;
        end
        load_valid_model = evict_data_valid || evict_direct;

        // Claim the tail
        claim = evict_reserve || evict_direct;
        if (claim) begin
          table_valid[tail_model] = 1'b1;
          table_addr[tail_model] = evict_direct ? evict_direct_addr : evict_reserve_addr;
          claim_addr[tail_model] = table_addr[tail_model];
          claim_order.push_back(int'(tail_model));
          if (evict_direct) begin
            claim_data[tail_model] = evict_direct_data;
            direct_pushes++;
          end else begin
            data_pending.push_back(int'(tail_model));
            awaiting_data[tail_model] = 1'b1;
            reservations++;
          end
          tail_model = tail_model + 1'b1;
        end
      end

      // Expected outputs after this edge
      sch_port_open = rst_n;
      miss_space_model = core_reset_n && miss_queue.size() < 2;
      fill_ready_model = rst_n && core_reset_n && sch_open && fill_queue.size() < 2;
      miss_stalled = rst_n && sch_miss_valid && !sch_miss_ready;
      miss_stalled_payload = {sch_miss_tag, sch_miss_addr};
      free_model = core_reset_n && table_valid != 4'b1111;
      empty_model = !core_reset_n || table_valid == 4'b0000;
      evict_stalled = rst_n && sch_evict_valid && !sch_evict_ready;
      evict_stalled_payload = {sch_evict_addr, sch_evict_data};

      // Drive the next cycle
      miss_want <= chance(sch_miss_percent);
      miss_push_tag <= 6'($urandom);
      miss_push_addr <= 35'({$urandom, $urandom});
      sch_miss_ready <= chance(sch_miss_ready_percent);
      if (!sch_fill_valid || sch_fill_ready) begin
        sch_fill_valid <= chance(sch_fill_percent);
        sch_fill_tag <= 6'($urandom);
        sch_fill_addr <= 35'({$urandom, $urandom});
        sch_fill_data <= random_sector();
      end
      fill_want <= chance(sch_take_percent);
      sch_open <= chance(sch_open_percent);

      // Reservations and direct pushes never share a cycle
      draw = $urandom_range(99);
      direct_next = draw >= sch_reserve_percent && draw < sch_reserve_percent + sch_direct_percent;
      reserve_want <= draw < sch_reserve_percent;
      direct_want <= direct_next;
      evict_reserve_addr <= 35'({$urandom, $urandom});
      evict_direct_addr <= 35'({$urandom, $urandom});
      evict_direct_data <= random_sector();

      // Send evict data in any order, but never beside a direct push
      // The table loads the south bus from one register, and the band sends
      // direct pushes only when no evict read is in flight.
      if (rst_n && data_pending.size() > 0 && !direct_next && chance(sch_data_percent)) begin
        pick = $urandom_range(data_pending.size() - 1);
        if (pick != 0)
          out_of_order++;
        evict_data_valid <= 1'b1;
        evict_data_index <= 2'(data_pending[pick]);
        evict_data <= random_sector();
        data_pending.delete(pick);
      end else begin
        evict_data_valid <= 1'b0;
        evict_data_index <= 2'($urandom);
      end
      sch_evict_ready <= chance(sch_evict_ready_percent);

      // Start checking once the units have seen their reset
      if (!core_reset_n)
        checking = 1'b1;
    end
  end

  task automatic sch_phase(input string name, input int miss_percent, input int fill_percent,
                           input int open_percent, input int reserve_percent, input int direct_percent,
                           input int data_percent, input int ready_percent, input int cycles);
    int misses_before;
    int fills_before;
    int evictions_before;
    @(negedge clk);
    sch_miss_percent = miss_percent;
    sch_miss_ready_percent = ready_percent;
    sch_fill_percent = fill_percent;
    sch_take_percent = ready_percent;
    sch_open_percent = open_percent;
    sch_reserve_percent = reserve_percent;
    sch_direct_percent = direct_percent;
    sch_data_percent = data_percent;
    sch_evict_ready_percent = ready_percent;
    misses_before = miss_moves;
    fills_before = fill_moves;
    evictions_before = evictions;
    repeat (cycles) @(negedge clk);
    $display("sch: %s, %0d misses, %0d fills, %0d evictions in %0d cycles", name,
             miss_moves - misses_before, fill_moves - fills_before, evictions - evictions_before, cycles);
  endtask

  task automatic run_sch();
    int evictions_at_start;
    $display("sch: start");
    start_section(SCH);

    sch_phase("balanced", 50, 50, 100, 30, 10, 40, 60, 2000);

    // Let the evict data in before direct pushes, as the band does on a mode change
    sch_phase("data drain", 0, 0, 100, 0, 0, 100, 100, 40);

    // Each entry stays claimed for five edges, from its claim to the retire
    // one cycle after the registered handshake, so four entries carry four
    // evictions in five cycles.
    evictions_at_start = evictions;
    sch_phase("direct streaming", 100, 100, 100, 0, 100, 0, 100, 1000);
    if (evictions - evictions_at_start < 795)
      fail($sformatf("sch: only %0d direct evictions in 1000 cycles", evictions - evictions_at_start));

    sch_phase("late data", 30, 30, 100, 60, 0, 10, 80, 2000);
    sch_phase("mixed claims", 30, 30, 100, 45, 45, 50, 70, 2000);
    sch_phase("stalled port", 60, 60, 100, 40, 20, 60, 5, 1000);
    sch_phase("open toggling", 60, 60, 50, 30, 10, 40, 60, 1000);

    // Drain every claim through the port
    sch_phase("drain", 0, 0, 100, 0, 0, 100, 100, 40);
    if (evict_empty !== 1'b1 || evict_entry_valid !== 4'b0000 || claim_order.size() != 0)
      fail($sformatf("sch: eviction buffer not drained, %0d claims left", claim_order.size()));

    sch_phase("before reset", 70, 70, 100, 40, 20, 30, 30, 300);
    pulse_reset(2);
    sch_phase("after reset", 70, 70, 100, 40, 20, 30, 30, 300);
    pulse_reset(1);
    sch_phase("after short reset", 70, 70, 100, 40, 20, 30, 30, 300);
    sch_phase("final drain", 0, 0, 100, 0, 0, 100, 100, 40);
    if (evict_empty !== 1'b1 || claim_order.size() != 0)
      fail("sch: eviction buffer not drained after reset");

    $display("sch: %0d reservations, %0d direct pushes, %0d evict data out of order, %0d handshakes with the hazard copy checked",
             reservations, direct_pushes, out_of_order, hazard_checks);
    if (hazard_checks == 0 || out_of_order == 0)
      fail("sch: no handshake reached the hazard copy check or no evict data came out of order");

    @(negedge clk);
    running = NONE;
    $display("sch: done");
  endtask

  // AXI4-Lite registers
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [7:0]  s_axil_awaddr = '0;
  logic        s_axil_wvalid = 1'b0;
  wire         s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  wire         s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  wire  [1:0]  s_axil_bresp;
  logic        s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  logic [7:0]  s_axil_araddr = '0;
  wire         s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  logic        regs_open = 1'b0;
  wire         ctrl_enable;
  wire         flush_start;
  logic        flush_active = 1'b0;
  logic        mode_enabled = 1'b0;
  logic        mode_busy = 1'b0;
  logic        count_read_hit = 1'b0;
  logic        count_write_hit = 1'b0;
  logic        count_read_miss = 1'b0;
  logic        count_write_miss = 1'b0;

  axil_regs u_axil (
    .axil_clk         (axil_clk),
    .axil_rst_n       (axil_rst_n),
    .clk              (clk),
    .rst_n            (rst_n),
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
    .regs_open        (regs_open),
    .ctrl_enable      (ctrl_enable),
    .flush_start      (flush_start),
    .flush_active     (flush_active),
    .mode_enabled     (mode_enabled),
    .mode_busy        (mode_busy),
    .count_read_hit   (count_read_hit),
    .count_write_hit  (count_write_hit),
    .count_read_miss  (count_read_miss),
    .count_write_miss (count_write_miss)
  );

  int              count_percent = 0;
  int              pulse_budget [4] = '{default: 32'h4000_0000};
  logic [3:0][31:0] count_model = '0;
  int              flush_pulses = 0;
  logic            flush_seen = 1'b0;
  int              walk_count = 0;
  logic            enable_model = 1'b0;
  int              writes_done = 0;
  int              reads_done = 0;

  function automatic bit count_pulse(input int counter);
    if (pulse_budget[counter] > 0 && chance(count_percent)) begin
      pulse_budget[counter]--;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Band model: the port opens after a short walk
  always @(posedge clk) begin
    if (!rst_n) begin
      walk_count <= 0;
      regs_open <= 1'b0;
    end else begin
      if (walk_count < WALK_CYCLES)
        walk_count <= walk_count + 1;
      regs_open <= walk_count == WALK_CYCLES;
    end
  end

  // Count pulses and flush pulses
  always @(posedge clk) begin
    if (!stream_seeded[4]) begin
      seed_process(4);
      stream_seeded[4] = 1'b1;
    end

    if (running == AXIL) begin
      if (!rst_n) begin
        count_model <= '0;
      end else begin
        if (count_read_hit)
          count_model[0] <= count_model[0] + 1;
        if (count_write_hit)
          count_model[1] <= count_model[1] + 1;
        if (count_read_miss)
          count_model[2] <= count_model[2] + 1;
        if (count_write_miss)
          count_model[3] <= count_model[3] + 1;
      end

      if (flush_start)
        flush_pulses <= flush_pulses + 1;
      if (flush_start && flush_seen)
        fail("axil: flush_start high for two cycles");
      flush_seen <= flush_start;

      count_read_hit <= count_pulse(0);
      count_write_hit <= count_pulse(1);
      count_read_miss <= count_pulse(2);
      count_write_miss <= count_pulse(3);
    end
  end

  // Protocol checks on the register port
  logic axil_rst_n_seen = 1'b0;
  logic regs_open_seen = 1'b0;
  bit   b_stalled = 1'b0;
  bit   r_stalled = 1'b0;
  logic [31:0] r_stalled_data;

  always @(posedge axil_clk) begin
    if (running == AXIL) begin
      if (s_axil_awready !== s_axil_wready)
        fail("axil: awready and wready differ");
      if ((s_axil_awready || s_axil_arready) && !(axil_rst_n_seen && regs_open_seen))
        fail("axil: ready high while the port is closed");
      if (s_axil_awready && (s_axil_awvalid !== s_axil_wvalid))
        fail("axil: write address and data not taken together");
      if ((s_axil_bvalid || s_axil_rvalid) && !axil_rst_n_seen)
        fail("axil: response valid during axil_rst_n");
      if (s_axil_bvalid && s_axil_bresp !== 2'b00)
        fail("axil: bresp not OKAY");
      if (s_axil_rvalid && s_axil_rresp !== 2'b00)
        fail("axil: rresp not OKAY");
      if (b_stalled && axil_rst_n_seen && !s_axil_bvalid)
        fail("axil: bvalid fell before its handshake");
      if (r_stalled && axil_rst_n_seen && (!s_axil_rvalid || s_axil_rdata !== r_stalled_data))
        fail("axil: read response changed before its handshake");
      b_stalled = s_axil_bvalid && !s_axil_bready;
      r_stalled = s_axil_rvalid && !s_axil_rready;
      r_stalled_data = s_axil_rdata;
      axil_rst_n_seen = axil_rst_n;
      regs_open_seen = regs_open;
    end
  end

  // Write one register and check when the write takes effect
  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input bit check_effect);
    logic expected;
    int   flushes_before;
    bit   is_ctrl;

    is_ctrl = address[7:2] == 6'd0 && strobe[0];
    expected = is_ctrl ? data[0] : enable_model;
    flushes_before = flush_pulses;

    @(negedge clk);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    do @(posedge axil_clk); while (!s_axil_awready);
    @(negedge clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;

    // Now one clk edge after the handshake
    fork
      begin
        // Applied within two clk cycles of the handshake
        repeat (2) @(negedge clk);
        if (check_effect && ctrl_enable !== expected)
          fail($sformatf("axil: ctrl_enable %b two clk cycles after a write, expected %b", ctrl_enable, expected));
      end
      begin
        while (!s_axil_bvalid)
          @(negedge clk);
        if (check_effect && ctrl_enable !== expected)
          fail("axil: bvalid before the write took effect");
        repeat ($urandom_range(2)) @(posedge axil_clk);
        @(negedge clk);
        s_axil_bready = 1'b1;
        @(posedge axil_clk);
        @(negedge clk);
        s_axil_bready = 1'b0;
      end
    join

    if (check_effect) begin
      enable_model = expected;
      if (flush_pulses - flushes_before !== (is_ctrl && data[1] ? 1 : 0))
        fail($sformatf("axil: %0d flush pulses after writing %h with strobe %b", flush_pulses - flushes_before, data, strobe));
    end
    writes_done++;
  endtask

  // Read one register, with the counts around the read
  task automatic axil_read(input logic [7:0] address, output logic [31:0] data,
                           output logic [3:0][31:0] counts_before, output logic [3:0][31:0] counts_after);
    @(negedge clk);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    do @(posedge axil_clk); while (!s_axil_arready);
    counts_before = count_model;
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    do @(posedge axil_clk); while (!s_axil_rvalid);
    repeat ($urandom_range(2)) @(posedge axil_clk);
    @(negedge clk);
    s_axil_rready = 1'b1;
    @(posedge axil_clk);
    data = s_axil_rdata;
    counts_after = count_model;
    @(negedge clk);
    s_axil_rready = 1'b0;
    reads_done++;
  endtask

  // Read one register and compare it with the model
  task automatic axil_check(input logic [7:0] address);
    logic [31:0] data;
    logic [3:0][31:0] low;
    logic [3:0][31:0] high;
    int index;

    axil_read(address, data, low, high);
    if ($isunknown(data))
      fail($sformatf("axil: offset %h reads %h", address, data));
    case (address)
      8'h00: begin
        if (data !== {30'd0, flush_active, enable_model})
          fail($sformatf("axil: CTRL reads %h, expected %h", data, {30'd0, flush_active, enable_model}));
      end
      8'h04: begin
        if (data !== {30'd0, mode_busy, mode_enabled})
          fail($sformatf("axil: STATUS reads %h", data));
      end
      8'h10, 8'h14, 8'h18, 8'h1C: begin
        index = int'(address[3:2]);
        if (data < low[index] || data > high[index])
          fail($sformatf("axil: counter at %h reads %0d, expected %0d to %0d", address, data, low[index], high[index]));
      end
      default: begin
        if (data !== 32'd0)
          fail($sformatf("axil: unmapped offset %h reads %h", address, data));
      end
    endcase
  endtask

  task automatic wait_open();
    while (!regs_open)
      @(posedge clk);
    @(posedge axil_clk);
  endtask

  // A write with rst_n low from a chosen clk edge around its handshake
  // Offset 0 puts rst_n low at the clk edge before the handshake, 1 at the
  // handshake, 2 and 3 during the strobe and 4 after the write is applied.
  task automatic write_across_core_reset(input int offset, input int length);
    fork
      axil_write(8'h00, 32'h0000_0003, 4'h1, 1'b0);
      begin
        do @(negedge clk); while (!s_axil_awready);
        repeat (offset) @(negedge clk);
        rst_n = 1'b0;
        repeat (length) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    wait_open();
    enable_model = 1'b0;
    if (ctrl_enable !== 1'b0)
      fail($sformatf("axil: write kept across rst_n (offset %0d, length %0d)", offset, length));
    axil_check(8'h00);
  endtask

  // A read with rst_n low while it crosses
  task automatic read_across_core_reset(input int offset);
    logic [31:0] data;
    logic [3:0][31:0] low;
    logic [3:0][31:0] high;
    logic [31:0] old_count;

    old_count = count_model[0];
    fork
      axil_read(8'h10, data, low, high);
      begin
        do @(negedge clk); while (!s_axil_arready);
        repeat (offset) @(negedge clk);
        rst_n = 1'b0;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    if (data !== 32'd0 && data !== old_count)
      fail($sformatf("axil: read across rst_n returned %0d, expected 0 or %0d", data, old_count));
    wait_open();
  endtask

  // An access with axil_rst_n low at a chosen stage
  task automatic write_across_port_reset(input int stage);
    logic old_enable;
    old_enable = ctrl_enable;

    @(negedge clk);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = 8'h00;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = {31'd0, ~old_enable};
    s_axil_wstrb = 4'h1;

    // Stage 0 resets at the handshake edge, stage 1 during the strobe, stage 2 while B waits
    if (stage == 0) begin
      do @(negedge clk); while (!s_axil_awready);
    end else begin
      do @(posedge axil_clk); while (!s_axil_awready);
      if (stage == 2)
        repeat (2) @(posedge axil_clk);
      @(negedge clk);
    end
    axil_rst_n = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    repeat (2) @(posedge axil_clk);
    @(negedge clk);
    axil_rst_n = 1'b1;

    repeat (4) begin
      @(posedge axil_clk);
      if (s_axil_bvalid !== 1'b0)
        fail($sformatf("axil: write response after axil_rst_n (stage %0d)", stage));
    end
    if (ctrl_enable !== old_enable && ctrl_enable !== ~old_enable)
      fail("axil: ctrl_enable unknown after axil_rst_n");
    enable_model = ctrl_enable;
  endtask

  task automatic read_across_port_reset(input int stage);
    @(negedge clk);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = 8'h10;
    if (stage == 0) begin
      do @(negedge clk); while (!s_axil_arready);
    end else begin
      do @(posedge axil_clk); while (!s_axil_arready);
      if (stage == 2)
        repeat (2) @(posedge axil_clk);
      @(negedge clk);
    end
    axil_rst_n = 1'b0;
    s_axil_arvalid = 1'b0;
    @(posedge axil_clk);
    @(negedge clk);
    axil_rst_n = 1'b1;

    repeat (4) begin
      @(posedge axil_clk);
      if (s_axil_rvalid !== 1'b0)
        fail($sformatf("axil: read response after axil_rst_n (stage %0d)", stage));
    end
  endtask

  task automatic run_axil();
    logic [31:0] data;
    logic [3:0][31:0] low;
    logic [3:0][31:0] high;
    logic [7:0] offsets [12] = '{8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h14, 8'h18, 8'h1C, 8'h20, 8'h40, 8'h80, 8'hFC};
    logic [31:0] count_targets [4] = '{32'h0000_FFFE, 32'h0000_FFFF, 32'h0001_0000, 32'h0001_0001};

    $display("axil: start");
    start_section(AXIL);

    // Leave both resets, with a read waiting on the closed port
    fork
      axil_check(8'h10);
      begin
        repeat (4) @(posedge axil_clk);
        @(negedge clk);
        axil_rst_n = 1'b1;
      end
    join
    $display("axil: first read after both resets, served at cycle %0d", cycle);

    // Register map after reset
    foreach (offsets[i])
      axil_check(offsets[i]);
    mode_enabled = 1'b1;
    mode_busy = 1'b0;
    flush_active = 1'b1;
    axil_check(8'h00);
    axil_check(8'h04);
    mode_enabled = 1'b0;
    mode_busy = 1'b1;
    flush_active = 1'b0;
    axil_check(8'h04);
    $display("axil: register map read");

    // Writes and strobes
    axil_write(8'h00, 32'h0000_0001, 4'h1, 1'b1);
    axil_check(8'h00);
    axil_write(8'h00, 32'h0000_0000, 4'hE, 1'b1);
    axil_check(8'h00);
    axil_write(8'h00, 32'hFFFF_FFFC, 4'hF, 1'b1);
    axil_check(8'h00);
    axil_write(8'h00, 32'h0000_0003, 4'h1, 1'b1);
    axil_write(8'h00, 32'h0000_0002, 4'hE, 1'b1);
    axil_write(8'h00, 32'h0000_0001, 4'h1, 1'b1);
    axil_write(8'h04, 32'h0000_0000, 4'hF, 1'b1);
    axil_write(8'h10, 32'h1234_5678, 4'hF, 1'b1);
    axil_write(8'h40, 32'h0000_0003, 4'hF, 1'b1);
    axil_check(8'h00);
    axil_check(8'h10);
    $display("axil: writes, strobes and flush pulses checked, flush pulses %0d", flush_pulses);

    // Counters under traffic
    count_percent = 40;
    repeat (40) axil_check(counter_offset());
    count_percent = 0;
    repeat (4) @(posedge axil_clk);
    axil_check(8'h10);
    axil_check(8'h14);
    axil_check(8'h18);
    axil_check(8'h1C);
    $display("axil: counters at %0d %0d %0d %0d", count_model[0], count_model[1], count_model[2], count_model[3]);

    // Counters stopped exactly around the carry into bit 16
    foreach (count_targets[step]) begin
      for (int i = 0; i < 4; i++)
        pulse_budget[i] = count_targets[step] - count_model[i];
      count_percent = 100;
      repeat (3) @(posedge clk);
      while (count_model !== {4{count_targets[step]}})
        @(posedge clk);
      for (int i = 0; i < 4; i++)
        axil_check(8'h10 + 8'(4 * i));
    end
    count_percent = 0;
    foreach (pulse_budget[i])
      pulse_budget[i] = 32'h4000_0000;

    // Counters read while the carry passes
    count_percent = 30;
    repeat (40) axil_check(counter_offset());
    count_percent = 0;
    $display("axil: counters carried into bit 16, now at %0d", count_model[0]);

    // Back-to-back accesses on both channels
    count_percent = 20;
    fork
      repeat (20) axil_write(8'h00, {30'd0, 1'b0, $urandom_range(1) == 1}, 4'h1, 1'b1);
      repeat (20) axil_check(counter_offset());
    join
    $display("axil: back-to-back, %0d writes and %0d reads so far", writes_done, reads_done);

    // Address and data arriving apart
    @(negedge clk);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = 8'h00;
    repeat (3) begin
      @(posedge axil_clk);
      if (s_axil_awready)
        fail("axil: address taken without data");
    end
    axil_write(8'h00, 32'h0000_0001, 4'h1, 1'b1);
    @(negedge clk);
    s_axil_wvalid = 1'b1;
    s_axil_wdata = 32'h0000_0000;
    s_axil_wstrb = 4'h1;
    repeat (3) begin
      @(posedge axil_clk);
      if (s_axil_wready)
        fail("axil: data taken without address");
    end
    axil_write(8'h00, 32'h0000_0000, 4'h1, 1'b1);
    axil_check(8'h00);

    // rst_n alone during a write and a read
    count_percent = 30;
    for (int offset = 0; offset < 5; offset++)
      for (int length = 1; length < 3; length++)
        write_across_core_reset(offset, length);
    $display("axil: writes across rst_n checked");
    for (int offset = 0; offset < 4; offset++) begin
      count_percent = 30;
      repeat (20) @(posedge clk);
      count_percent = 0;
      repeat (4) @(posedge clk);
      read_across_core_reset(offset);
    end
    axil_check(8'h10);
    $display("axil: reads across rst_n checked");

    // Counters cleared by rst_n
    count_percent = 0;
    repeat (4) @(posedge clk);
    pulse_reset(1);
    wait_open();
    axil_check(8'h10);
    axil_check(8'h14);
    axil_check(8'h18);
    axil_check(8'h1C);
    if (count_model !== '0)
      fail("axil: counter model not cleared by rst_n");

    // First access as the port opens after rst_n
    pulse_reset(2);
    enable_model = 1'b0;
    axil_write(8'h00, 32'h0000_0001, 4'h1, 1'b1);
    axil_check(8'h00);
    $display("axil: first write after rst_n served");

    // axil_rst_n alone during a write and a read
    count_percent = 30;
    for (int stage = 0; stage < 3; stage++) begin
      write_across_port_reset(stage);
      axil_write(8'h00, {31'd0, ~enable_model}, 4'h1, 1'b1);
      axil_check(8'h00);
      read_across_port_reset(stage);
      axil_check(counter_offset());
    end
    $display("axil: accesses across axil_rst_n checked");

    count_percent = 0;
    @(negedge clk);
    running = NONE;
    $display("axil: done, %0d writes and %0d reads", writes_done, reads_done);
  endtask

  // Passing bus stations and tag SRAM wrapper
  logic [543:0] pass_in = '0;
  wire  [543:0] pass_middle;
  wire  [543:0] pass_out;
  logic [543:0] pass_history [$];
  int           pass_checked = 0;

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

  // pass_out after edge n is pass_in as sampled at edge n-1
  always @(posedge clk) begin
    if (!stream_seeded[5]) begin
      seed_process(5);
      stream_seeded[5] = 1'b1;
    end

    if (running == PASS) begin
      if (pass_history.size() == 2) begin
        if (pass_out !== pass_history[0])
          fail("pass: pass_out is not pass_in of two edges before");
        pass_checked++;
        pass_history.delete(0);
      end
      pass_history.push_back(pass_in);
      pass_in <= {random_sector(), random_sector(), 32'($urandom)};
    end
  end

  logic         sram_chip_enable = 1'b0;
  logic         sram_write_enable = 1'b0;
  logic [7:0]   sram_address = '0;
  logic [127:0] sram_write_data = '0;
  wire  [127:0] sram_read_data;
  logic [127:0] sram_model [0:255];
  logic [7:0]   sram_recent = '0;
  logic [127:0] sram_expected;
  bit           sram_known = 1'b0;
  logic         unknown_probe = 1'bx;
  bit           four_state;
  int           sram_reads = 0;

  clb_sram_256x128 u_sram (
    .clk          (clk),
    .chip_enable  (sram_chip_enable),
    .write_enable (sram_write_enable),
    .address      (sram_address),
    .write_data   (sram_write_data),
    .read_data    (sram_read_data)
  );

  // A read gives the old word, and an edge without chip enable leaves the output unknown
  always @(posedge clk) begin
    if (!stream_seeded[6]) begin
      seed_process(6);
      stream_seeded[6] = 1'b1;
    end

    if (running == SRAM) begin
      if (sram_known && sram_read_data !== sram_expected)
        fail($sformatf("sram: read %h, expected %h", sram_read_data, sram_expected));
      if (four_state && !sram_known && checking && sram_read_data !== 128'bx)
        fail("sram: output known after an edge without chip enable");

      sram_known = sram_chip_enable && sram_model[sram_address] !== 128'bx;
      sram_expected = sram_model[sram_address];
      if (sram_known)
        sram_reads++;
      if (sram_chip_enable && sram_write_enable) begin
        sram_model[sram_address] = sram_write_data;
        sram_recent = sram_address;
      end
      checking = 1'b1;

      // Revisit the last written row half of the time
      sram_chip_enable <= chance(80);
      sram_write_enable <= chance(40);
      sram_address <= chance(50) ? sram_recent : 8'($urandom_range(255));
      sram_write_data <= 128'(random_sector());
    end
  end

  task automatic run_pass();
    $display("pass: start");
    start_section(PASS);
    repeat (1000) @(negedge clk);
    if (pass_checked < 990)
      fail($sformatf("pass: only %0d cycles checked", pass_checked));
    $display("pass: %0d cycles checked", pass_checked);
    running = NONE;
    $display("pass: done");
  endtask

  task automatic run_sram();
    $display("sram: start");
    four_state = $isunknown(unknown_probe);
    if (!four_state)
      $display("sram: two-state simulator, so unknown outputs are not checked");
    for (int i = 0; i < 256; i++)
      sram_model[i] = 128'bx;
    sram_known = 1'b0;
    start_section(SRAM);
    repeat (3000) @(negedge clk);
    if (sram_reads < 1000)
      fail($sformatf("sram: only %0d reads of written words", sram_reads));
    $display("sram: %0d reads of written words checked", sram_reads);
    running = NONE;
    $display("sram: done");
  endtask

  // Sequence
  initial begin
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test))
      test = "all";
    $display("test %s", test);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    if (test == "skid" || test == "all")
      run_skid();
    if (test == "l2" || test == "all")
      run_l2();
    if (test == "sch" || test == "all")
      run_sch();
    if (test == "axil" || test == "all")
      run_axil();
    if (test == "pass" || test == "all")
      run_pass();
    if (test == "sram" || test == "all")
      run_sram();
    if (!(test inside {"all", "skid", "l2", "sch", "axil", "pass", "sram"}))
      fail($sformatf("no section is called %s", test));

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("ERROR watchdog: no end after %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
