// Bolson-CLB top-level testbench

`timescale 1ns/1ps

module clb_tb;

  import clb_ref_pkg::*;

  // Run options
  string test_name = "";
  bit trace = 1'b0;
  int unsigned run_seed = 1;
  int max_cycles = 100000;
  real period_ns = 0.909;
  real high_ns = 0.454;
  real low_ns = 0.455;

  // Clocks and resets
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

  // L2 request
  logic l2_req_valid = 1'b0;
  wire l2_req_ready;
  logic l2_req_write = 1'b0;
  logic [7:0] l2_req_id = 8'h0;
  logic [39:0] l2_req_addr = 40'h0;
  logic [255:0] l2_req_data = 256'h0;
  logic [31:0] l2_req_mask = 32'h0;

  // L2 response
  wire l2_rsp_valid;
  logic l2_rsp_ready = 1'b0;
  wire [7:0] l2_rsp_id;
  wire [255:0] l2_rsp_data;

  // Scheduler miss
  wire sch_miss_valid;
  logic sch_miss_ready = 1'b0;
  wire [5:0] sch_miss_tag;
  wire [34:0] sch_miss_addr;

  // Scheduler fill
  logic sch_fill_valid = 1'b0;
  wire sch_fill_ready;
  logic [5:0] sch_fill_tag = 6'h0;
  logic [34:0] sch_fill_addr = 35'h0;
  logic [255:0] sch_fill_data = 256'h0;

  // Scheduler eviction
  wire sch_evict_valid;
  logic sch_evict_ready = 1'b0;
  wire [34:0] sch_evict_addr;
  wire [255:0] sch_evict_data;

  // Passing bus
  logic [543:0] pass_in = '0;
  wire [543:0] pass_out;

  // AXI4-Lite
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [7:0] s_axil_awaddr = 8'h0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  logic [31:0] s_axil_wdata = 32'h0;
  logic [3:0] s_axil_wstrb = 4'h0;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  wire [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  logic [7:0] s_axil_araddr = 8'h0;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;

  // Scan, held idle
  logic scan_en = 1'b0;
  logic [39:0] scan_in = 40'h0;
  wire [39:0] scan_out;

  clb_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_write(l2_req_write),
    .l2_req_id(l2_req_id),
    .l2_req_addr(l2_req_addr),
    .l2_req_data(l2_req_data),
    .l2_req_mask(l2_req_mask),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_ready(l2_rsp_ready),
    .l2_rsp_id(l2_rsp_id),
    .l2_rsp_data(l2_rsp_data),
    .sch_miss_valid(sch_miss_valid),
    .sch_miss_ready(sch_miss_ready),
    .sch_miss_tag(sch_miss_tag),
    .sch_miss_addr(sch_miss_addr),
    .sch_fill_valid(sch_fill_valid),
    .sch_fill_ready(sch_fill_ready),
    .sch_fill_tag(sch_fill_tag),
    .sch_fill_addr(sch_fill_addr),
    .sch_fill_data(sch_fill_data),
    .sch_evict_valid(sch_evict_valid),
    .sch_evict_ready(sch_evict_ready),
    .sch_evict_addr(sch_evict_addr),
    .sch_evict_data(sch_evict_data),
    .pass_in(pass_in),
    .pass_out(pass_out),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp)
  );

  // Generate both clocks
  // Set axil_clk before clk at every shared edge, so that the clk process sees it high exactly at its own rising edges.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    #(low_ns * 1ns);
    forever begin
      axil_clk = 1'b1;
      clk = 1'b1;
      #(high_ns * 1ns);
      clk = 1'b0;
      #(low_ns * 1ns);
      axil_clk = 1'b0;
      clk = 1'b1;
      #(high_ns * 1ns);
      clk = 1'b0;
      #(low_ns * 1ns);
    end
  end

  // Bench models, checks and runs
  class clb_bench;

    // Keep the next input values here and let the module drive them, because Verilator does not settle the logic
    // behind a signal that a class method writes.
    logic drive_rst_n = 1'b0;
    logic drive_axil_rst_n = 1'b0;
    logic drive_l2_req_valid = 1'b0;
    logic drive_l2_req_write = 1'b0;
    logic [7:0] drive_l2_req_id = 8'h0;
    logic [39:0] drive_l2_req_addr = 40'h0;
    logic [255:0] drive_l2_req_data = 256'h0;
    logic [31:0] drive_l2_req_mask = 32'h0;
    logic drive_l2_rsp_ready = 1'b0;
    logic drive_sch_miss_ready = 1'b0;
    logic drive_sch_fill_valid = 1'b0;
    logic [5:0] drive_sch_fill_tag = 6'h0;
    logic [34:0] drive_sch_fill_addr = 35'h0;
    logic [255:0] drive_sch_fill_data = 256'h0;
    logic drive_sch_evict_ready = 1'b0;
    logic [543:0] drive_pass_in = '0;
    logic drive_s_axil_awvalid = 1'b0;
    logic [7:0] drive_s_axil_awaddr = 8'h0;
    logic drive_s_axil_wvalid = 1'b0;
    logic [31:0] drive_s_axil_wdata = 32'h0;
    logic [3:0] drive_s_axil_wstrb = 4'h0;
    logic drive_s_axil_bready = 1'b0;
    logic drive_s_axil_arvalid = 1'b0;
    logic [7:0] drive_s_axil_araddr = 8'h0;
    logic drive_s_axil_rready = 1'b0;

    // Bench state
    int cycle = 0;
    int error_count = 0;
    bit [63:0] clock_random = 64'h0;
    bit [63:0] test_random = 64'h0;
    bit [63:0] memory_seed = 64'h0;

    // Memories
    sector_data_t reference_memory [sector_t];
    sector_data_t scheduler_memory [sector_t];
    sector_data_t projected_memory [sector_t];
    sector_data_t versions [sector_t][$];
    int version_floor [sector_t];

    // Requests
    typedef struct {
      bit write;
      bit [7:0] id;
      sector_t sector;
      bit [4:0] offset;
      sector_data_t data;
      bit [31:0] mask;
    } request_t;

    typedef struct {
      sector_t sector;
      sector_data_t expected;
      int accept_cycle;
    } read_t;

    typedef struct {
      bit write;
      bit [7:0] id;
      sector_t sector;
      int cycle;
    } accept_event_t;

    typedef struct {
      int offered;
      int refused;
      int taken;
    } access_t;

    request_t request_queue [$];
    request_t request_current;
    bit request_presented = 1'b0;
    bit id_busy [256];
    int next_id = 0;
    read_t outstanding_reads [int];
    bit [7:0] read_order [sector_t][$];
    int latency_of [int];
    accept_event_t accept_log [$];
    int request_gap_percent = 0;

    // Reads whose ids may repeat, matched by sector order and data
    typedef struct {
      bit [7:0] id;
      sector_data_t expected;
      int accept_cycle;
    } shared_read_t;

    bit shared_ids = 1'b0;
    shared_read_t shared_reads [sector_t][$];
    int shared_reads_open = 0;

    // Scheduler model
    typedef struct {
      bit [5:0] tag;
      sector_t sector;
      sector_data_t data;
      int due;
      int epoch;
    } fill_t;

    typedef struct {
      sector_t sector;
      bit [5:0] tag;
      sector_data_t data;
      int cycle;
    } port_event_t;

    fill_t fills_pending [$];
    fill_t fill_current;
    bit fill_presented = 1'b0;
    int fill_delay_min = 4;
    int fill_delay_max = 12;
    bit fill_reorder = 1'b0;
    bit fill_hold = 1'b0;
    bit stale_hold = 1'b0;
    bit stale_keep = 1'b0;
    int fill_gap_percent = 0;
    int miss_ready_percent = 100;
    bit miss_hold = 1'b0;
    int evict_ready_percent = 100;
    bit evict_hold = 1'b0;
    int response_ready_percent = 100;
    bit response_hold = 1'b0;
    int epoch = 0;
    port_event_t miss_log [$];
    port_event_t evict_log [$];
    port_event_t fill_log [$];

    // Counts since the last rst_n
    int reads_accepted = 0;
    int writes_accepted = 0;
    int misses_sent = 0;
    int responses_total = 0;

    // Reset tracking
    bit reset_seen = 1'b0;
    bit reset_low_previous = 1'b0;
    int reset_start_cycle = 0;
    int since_release = 0;
    bit ports_open = 1'b0;
    int ports_open_cycle = 0;
    bit closed_reported = 1'b0;
    int first_accept_cycle = 0;
    bit first_accept_pending = 1'b0;
    bit axil_reset_seen = 1'b0;
    bit axil_reset_low_previous = 1'b0;

    // Last output samples
    logic previous_rsp_valid = 1'b0;
    logic previous_rsp_ready = 1'b0;
    logic [7:0] previous_rsp_id = 8'h0;
    logic [255:0] previous_rsp_data = 256'h0;
    logic previous_miss_valid = 1'b0;
    logic previous_miss_ready = 1'b0;
    logic [5:0] previous_miss_tag = 6'h0;
    logic [34:0] previous_miss_addr = 35'h0;
    logic previous_evict_valid = 1'b0;
    logic previous_evict_ready = 1'b0;
    logic [34:0] previous_evict_addr = 35'h0;
    logic [255:0] previous_evict_data = 256'h0;
    int response_first_valid = 0;

    // Passing bus
    logic [543:0] pass_history [4];
    int pass_edges = 0;
    int pass_latency_seen = -1;

    // Register master
    typedef struct {
      bit write;
      bit [7:0] address;
      bit [31:0] data;
      bit [3:0] strobe;
      int address_delay;
      int data_delay;
      int serial;
    } axil_op_t;

    axil_op_t axil_queue [$];
    axil_op_t axil_op;
    bit axil_busy = 1'b0;
    bit axil_aw_done = 1'b0;
    bit axil_w_done = 1'b0;
    bit axil_ar_done = 1'b0;
    int axil_aw_wait = 0;
    int axil_w_wait = 0;
    int axil_serial = 0;
    bit [31:0] axil_result [int];
    bit axil_finished [int];
    bit axil_dropped [int];
    int axil_issue_cycle [int];
    int axil_address_cycle [int];
    int axil_ready_percent = 100;
    bit axil_response_hold = 1'b0;
    bit axil_previous_bvalid = 1'b0;
    bit axil_previous_bready = 1'b0;
    bit [1:0] axil_previous_bresp = 2'b0;
    bit axil_previous_rvalid = 1'b0;
    bit axil_previous_rready = 1'b0;
    bit [31:0] axil_previous_rdata = 32'h0;
    bit [1:0] axil_previous_rresp = 2'b0;
    bit enable_requested = 1'b0;

    // Add background traffic
    bit background_on = 1'b0;
    sector_t background_pool [$];
    int background_read_percent = 60;
    int background_gap_percent = 30;

    // Quiet detection
    int quiet_cycles = 0;

    // Planned edges of an uncontended read hit, from the request port register at 0 to the bank command register
    // at 5, and from the bank return register at 9 to the response port register at 12
    int planned_request_cycles = 5;
    int planned_response_cycles = 3;

    // Model of the directed runs
    set_state_t model_sets [bit [10:0]];
    int model_pointer [4];
    bit model_pointer_known [4];
    bit model_enabled = 1'b0;
    bit model_ambiguous = 1'b0;
    sector_t predicted_victims [$];
    int expected_read_hits = 0;
    int expected_write_hits = 0;
    int expected_read_misses = 0;
    int expected_write_misses = 0;

    // Report errors, draw numbers

    function void finish_fail();
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
      $error("bench failed");
      $finish;
    endfunction

    function void report_error(string message);
      error_count++;
      $display("ERROR cycle %0d: %s", cycle, message);
      if (error_count >= 10)
        finish_fail();
    endfunction

    function void fatal_error(string message);
      report_error(message);
      finish_fail();
    endfunction

    function void note(string message);
      $display("[%0d] %s", cycle, message);
    endfunction

    function bit [63:0] clock_rand();
      clock_random = mix64(clock_random);
      return clock_random;
    endfunction

    function bit clock_chance(int percent);
      return (clock_rand() % 100) < percent;
    endfunction

    function int clock_range(int low, int high);
      return low + int'(clock_rand() % (high - low + 1));
    endfunction

    function bit [63:0] test_rand();
      test_random = mix64(test_random);
      return test_random;
    endfunction

    function bit test_chance(int percent);
      return (test_rand() % 100) < percent;
    endfunction

    function int test_range(int low, int high);
      return low + int'(test_rand() % (high - low + 1));
    endfunction

    function sector_t sector_at(int bank, int frame, int tag);
      return make_sector(tag[23:0], frame[8:0], bank[1:0]);
    endfunction

    function string sector_name(sector_t sector);
      return $sformatf("%h (bank %0d frame %0d tag %h)", sector, sector_bank(sector), sector_frame(sector), sector_tag(sector));
    endfunction

    // Memories

    function void touch_sector(sector_t sector);
      if (!scheduler_memory.exists(sector))
        scheduler_memory[sector] = dram_content(sector, memory_seed);
      if (!reference_memory.exists(sector))
        reference_memory[sector] = scheduler_memory[sector];
      if (!projected_memory.exists(sector))
        projected_memory[sector] = reference_memory[sector];
      if (!versions.exists(sector)) begin
        versions[sector].push_back(reference_memory[sector]);
        version_floor[sector] = 0;
      end
    endfunction

    // Preload an untouched sector
    function void preload_sector(sector_t sector, sector_data_t data);
      if (scheduler_memory.exists(sector) || reference_memory.exists(sector))
        fatal_error($sformatf("bench: sector %s preloaded after use", sector_name(sector)));
      scheduler_memory[sector] = data;
      touch_sector(sector);
    endfunction

    function sector_data_t projected_data(sector_t sector);
      touch_sector(sector);
      return projected_memory[sector];
    endfunction

    // Model the buffer for directed runs

    function set_state_t model_set_of(sector_t sector);
      if (model_sets.exists(sector_set(sector)))
        return model_sets[sector_set(sector)];
      return empty_set();
    endfunction

    // Place a sector, evicting as needed
    function void model_place(sector_t sector, int length, bit dirty);
      set_state_t set;
      int bank;
      int slot;
      set = model_set_of(sector);
      bank = sector_bank(sector);

      // Evict until it fits
      // A raw sector clears the whole set, so an unknown pointer changes only the order of its victims.
      while (!set_fits(set, length)) begin
        if (!model_pointer_known[bank] && valid_slots(set) > 1 && length < SEGMENTS)
          model_ambiguous = 1'b1;
        slot = victim_slot(set, model_pointer[bank]);
        if (set.dirty[slot])
          predicted_victims.push_back(set.sector[slot]);
        set.valid[slot] = 1'b0;
        set.dirty[slot] = 1'b0;
        model_pointer[bank] = (slot + 1) % 4;
      end

      // Take the lowest free slot
      slot = lowest_free_slot(set);
      set.start[slot] = lowest_free_run(set, length);
      set.length[slot] = length;
      set.valid[slot] = 1'b1;
      set.dirty[slot] = dirty;
      set.sector[slot] = sector;
      model_sets[sector_set(sector)] = set;
    endfunction

    // Predict one request served alone
    function void model_request(bit write, sector_t sector, sector_data_t data, bit [31:0] mask);
      set_state_t set;
      int slot;
      sector_data_t result;
      result = merge_bytes(projected_data(sector), data, mask);
      if (!model_enabled) begin
        if (write) begin
          expected_write_misses++;
          predicted_victims.push_back(sector);
        end else begin
          expected_read_misses++;
        end
        return;
      end
      set = model_set_of(sector);
      slot = slot_of(set, sector);
      if (slot >= 0 && !write) begin
        expected_read_hits++;
      end else if (slot >= 0) begin
        expected_write_hits++;
        if (sector_segments(result) <= set.length[slot]) begin
          set.length[slot] = sector_segments(result);
          set.dirty[slot] = 1'b1;
          model_sets[sector_set(sector)] = set;
        end else begin
          set.valid[slot] = 1'b0;
          set.dirty[slot] = 1'b0;
          model_sets[sector_set(sector)] = set;
          model_place(sector, sector_segments(result), 1'b1);
        end
      end else if (write) begin
        expected_write_misses++;
        model_place(sector, sector_segments(result), 1'b1);
      end else begin
        expected_read_misses++;
        model_place(sector, sector_segments(result), 1'b0);
      end
    endfunction

    // Predict a flush
    function void model_flush();
      foreach (model_sets[key])
        for (int slot = 0; slot < 4; slot++)
          if (model_sets[key].valid[slot] && model_sets[key].dirty[slot])
            predicted_victims.push_back(model_sets[key].sector[slot]);
      model_sets.delete();
    endfunction

    function void model_reset();
      model_sets.delete();
      for (int bank = 0; bank < 4; bank++) begin
        model_pointer[bank] = 0;
        model_pointer_known[bank] = 1'b0;
      end
      model_enabled = 1'b0;
      model_ambiguous = 1'b0;
      predicted_victims.delete();
      expected_read_hits = 0;
      expected_write_hits = 0;
      expected_read_misses = 0;
      expected_write_misses = 0;
    endfunction

    // Learn the round-robin pointer
    function void model_learn_victim(sector_t victim);
      set_state_t set;
      int slot;
      set = model_set_of(victim);
      slot = slot_of(set, victim);
      if (slot < 0) begin
        report_error($sformatf("victim %s is not valid in the model's set", sector_name(victim)));
        return;
      end
      model_pointer[sector_bank(victim)] = slot;
      model_pointer_known[sector_bank(victim)] = 1'b1;
    endfunction

    // Allocate request ids

    function bit allocate_id(output bit [7:0] id);
      for (int step = 0; step < 256; step++) begin
        int candidate;
        candidate = (next_id + step) % 256;
        if (!id_busy[candidate]) begin
          id_busy[candidate] = 1'b1;
          next_id = (candidate + 1) % 256;
          id = candidate[7:0];
          return 1'b1;
        end
      end
      id = 8'h0;
      return 1'b0;
    endfunction

    function request_t random_request(sector_t sector, bit write, bit [63:0] first, bit [63:0] second);
      request_t request;
      int raw_percent;
      request.write = write;
      request.id = first[7:0];
      request.sector = sector;
      request.offset = first[12:8];
      case (first[15:14])
        2'd0: raw_percent = 0;
        2'd1: raw_percent = 10;
        2'd2: raw_percent = 40;
        default: raw_percent = 90;
      endcase
      request.data = random_sector(second, raw_percent);
      if (first[23:16] < 8'd38)
        request.data = '0;
      case (first[31:29])
        3'd0, 3'd1: request.mask = 32'hFFFF_FFFF;
        3'd2, 3'd3: request.mask = first[63:32];
        3'd4: request.mask = 32'hF << (4 * first[35:33]);
        3'd5: request.mask = 32'h1 << first[40:36];
        3'd6: request.mask = (first[41] ? 32'h0 : 32'hFF << (8 * first[43:42]));
        default: request.mask = first[63:32] & second[63:32];
      endcase
      return request;
    endfunction

    // Queue one background request
    function void queue_background_request();
      sector_t sector;
      bit [7:0] id;
      request_t request;
      bit write;
      sector = background_pool[clock_rand() % background_pool.size()];
      write = !clock_chance(background_read_percent);
      request = random_request(sector, write, clock_rand(), clock_rand());
      if (!write) begin
        if (!allocate_id(id))
          return;
        request.id = id;
      end
      if (write)
        projected_memory[sector] = merge_bytes(projected_data(sector), request.data, request.mask);
      request_queue.push_back(request);
    endfunction

    // Run the clocked models and checks

    function bit core_closed();
      return (rst_n !== 1'b1 && reset_low_previous) || (rst_n === 1'b1 && reset_seen && since_release >= 1 && since_release <= 255);
    endfunction

    function bit miss_outstanding(sector_t sector);
      foreach (fills_pending[i])
        if (fills_pending[i].epoch == epoch && fills_pending[i].sector == sector)
          return 1'b1;
      if (fill_presented && fill_current.epoch == epoch && fill_current.sector == sector)
        return 1'b1;
      return 1'b0;
    endfunction

    function bit tag_outstanding(bit [5:0] tag);
      foreach (fills_pending[i])
        if (fills_pending[i].epoch == epoch && fills_pending[i].tag == tag)
          return 1'b1;
      if (fill_presented && fill_current.epoch == epoch && fill_current.tag == tag)
        return 1'b1;
      return 1'b0;
    endfunction

    task check_passing_bus();
      for (int k = 3; k > 0; k--)
        pass_history[k] = pass_history[k - 1];
      pass_history[0] = pass_in;
      pass_edges++;

      // Compare with two edges before
      if (pass_edges > 3) begin
        int found;
        found = -1;
        for (int k = 3; k >= 0; k--)
          if (pass_out === pass_history[k])
            found = k;
        if (found != 2)
          report_error($sformatf("pass_out differs from pass_in of two edges before (matches a delay of %0d)", found));
        pass_latency_seen = found;
      end

      // Draw new input data
      for (int part = 0; part < 9; part++) begin
        bit [63:0] bits;
        bits = clock_rand();
        if (part < 8)
          drive_pass_in[64 * part +: 64] = bits;
        else
          drive_pass_in[543:512] = bits[31:0];
      end
    endtask

    task check_core_outputs();
      // Check closed ports during reset
      if (core_closed()) begin
        if (l2_req_ready !== 1'b0 || sch_fill_ready !== 1'b0 || l2_rsp_valid !== 1'b0 || sch_miss_valid !== 1'b0 || sch_evict_valid !== 1'b0)
          report_error($sformatf("port open during reset or tag walk (%0d cycles after release): l2_req_ready %b sch_fill_ready %b l2_rsp_valid %b sch_miss_valid %b sch_evict_valid %b",
            since_release, l2_req_ready, sch_fill_ready, l2_rsp_valid, sch_miss_valid, sch_evict_valid));
      end

      // Check ports open after walk
      if (rst_n === 1'b1 && reset_seen && l2_req_ready === 1'b1 && !ports_open) begin
        ports_open = 1'b1;
        ports_open_cycle = cycle;
      end
      if (rst_n === 1'b1 && reset_seen && !ports_open && since_release > 256 + 64 && !closed_reported) begin
        closed_reported = 1'b1;
        report_error("l2_req_ready still low 320 cycles after rst_n rose");
      end

      // Check for unknown values
      if (reset_seen) begin
        if ($isunknown({l2_req_ready, l2_rsp_valid, sch_miss_valid, sch_fill_ready, sch_evict_valid}))
          report_error("unknown value on a valid or ready output");
        if (l2_rsp_valid === 1'b1 && $isunknown({l2_rsp_id, l2_rsp_data}))
          report_error("unknown bits in the L2 response");
        if (sch_miss_valid === 1'b1 && $isunknown({sch_miss_tag, sch_miss_addr}))
          report_error("unknown bits in the miss request");
        if (sch_evict_valid === 1'b1 && $isunknown({sch_evict_addr, sch_evict_data}))
          report_error("unknown bits in the eviction");
      end

      // Check held valids and payloads
      if (reset_seen && !reset_low_previous) begin
        if (previous_rsp_valid === 1'b1 && previous_rsp_ready !== 1'b1) begin
          if (l2_rsp_valid !== 1'b1)
            report_error("l2_rsp_valid fell before the handshake");
          else if (l2_rsp_id !== previous_rsp_id || l2_rsp_data !== previous_rsp_data)
            report_error("L2 response payload changed while waiting for l2_rsp_ready");
        end
        if (previous_miss_valid === 1'b1 && previous_miss_ready !== 1'b1) begin
          if (sch_miss_valid !== 1'b1)
            report_error("sch_miss_valid fell before the handshake");
          else if (sch_miss_tag !== previous_miss_tag || sch_miss_addr !== previous_miss_addr)
            report_error("miss payload changed while waiting for sch_miss_ready");
        end
        if (previous_evict_valid === 1'b1 && previous_evict_ready !== 1'b1) begin
          if (sch_evict_valid !== 1'b1)
            report_error("sch_evict_valid fell before the handshake");
          else if (sch_evict_addr !== previous_evict_addr || sch_evict_data !== previous_evict_data)
            report_error("eviction payload changed while waiting for sch_evict_ready");
        end
      end

      // Check miss against waiting eviction
      if (reset_seen && sch_miss_valid === 1'b1 && sch_evict_valid === 1'b1 && sch_miss_addr === sch_evict_addr)
        report_error($sformatf("sch_miss for sector %s while its eviction waits on sch_evict", sector_name(sch_miss_addr)));

      // Note a new response
      if (l2_rsp_valid === 1'b1 && !(previous_rsp_valid === 1'b1 && previous_rsp_ready !== 1'b1))
        response_first_valid = cycle;
    endtask

    task take_eviction();
      sector_t sector;
      sector_data_t data;
      int found;
      if (!(sch_evict_valid === 1'b1 && sch_evict_ready === 1'b1))
        return;
      sector = sch_evict_addr;
      data = sch_evict_data;
      touch_sector(sector);

      // Match a write since the last eviction
      found = -1;
      for (int k = version_floor[sector]; k < versions[sector].size(); k++)
        if (versions[sector][k] == data) begin
          found = k;
          break;
        end
      if (found < 0)
        report_error($sformatf("eviction of sector %s carries data %h, which no write since its last eviction gave (latest %h)",
          sector_name(sector), data, reference_memory[sector]));
      else
        version_floor[sector] = found;
      if (miss_outstanding(sector))
        report_error($sformatf("eviction of sector %s while its miss is unanswered", sector_name(sector)));

      scheduler_memory[sector] = data;
      evict_log.push_back('{sector, 6'h0, data, cycle});
      if (trace)
        note($sformatf("sch_evict %s", sector_name(sector)));
    endtask

    task take_miss();
      sector_t sector;
      bit [5:0] tag;
      fill_t fill;
      if (!(sch_miss_valid === 1'b1 && sch_miss_ready === 1'b1))
        return;
      sector = sch_miss_addr;
      tag = sch_miss_tag;
      if (tag_outstanding(tag))
        report_error($sformatf("sch_miss reuses tag %h of an unanswered miss", tag));
      if (miss_outstanding(sector))
        report_error($sformatf("second sch_miss for sector %s while the first is unanswered", sector_name(sector)));

      // Read DRAM at the miss, after every earlier eviction
      touch_sector(sector);
      fill.tag = tag;
      fill.sector = sector;
      fill.data = scheduler_memory[sector];
      fill.due = cycle + clock_range(fill_delay_min, fill_delay_max);
      fill.epoch = epoch;
      fills_pending.push_back(fill);
      miss_log.push_back('{sector, tag, fill.data, cycle});
      misses_sent++;
      if (trace)
        note($sformatf("sch_miss %s tag %h", sector_name(sector), tag));
    endtask

    task take_fill();
      if (!(sch_fill_valid === 1'b1 && sch_fill_ready === 1'b1))
        return;
      fill_presented = 1'b0;
      fill_log.push_back('{fill_current.sector, fill_current.tag, fill_current.data, cycle});
      if (trace)
        note($sformatf("sch_fill %s tag %h", sector_name(fill_current.sector), fill_current.tag));
    endtask

    task take_request();
      request_t request;
      if (!(l2_req_valid === 1'b1 && l2_req_ready === 1'b1))
        return;
      request = request_current;
      request_presented = 1'b0;
      touch_sector(request.sector);
      if (request.write) begin
        reference_memory[request.sector] = merge_bytes(reference_memory[request.sector], request.data, request.mask);
        versions[request.sector].push_back(reference_memory[request.sector]);
        writes_accepted++;
      end else if (shared_ids) begin
        shared_reads[request.sector].push_back('{request.id, reference_memory[request.sector], cycle});
        shared_reads_open++;
        reads_accepted++;
      end else begin
        outstanding_reads[request.id] = '{request.sector, reference_memory[request.sector], cycle};
        read_order[request.sector].push_back(request.id);
        reads_accepted++;
      end
      accept_log.push_back('{request.write, request.id, request.sector, cycle});
      if (trace)
        note($sformatf("l2_req %0s id %0d %s address %h mask %h", request.write ? "write" : "read", request.id, sector_name(request.sector), l2_req_addr, request.mask));
      if (first_accept_pending) begin
        first_accept_pending = 1'b0;
        first_accept_cycle = cycle;
      end
    endtask

    task take_response();
      int id;
      read_t read;
      if (!(l2_rsp_valid === 1'b1 && l2_rsp_ready === 1'b1))
        return;
      responses_total++;
      id = l2_rsp_id;
      if (trace)
        note($sformatf("l2_rsp id %0d", id));
      if (shared_ids) begin
        take_shared_response(id[7:0], l2_rsp_data);
        return;
      end
      if (!outstanding_reads.exists(id)) begin
        report_error($sformatf("response with id %0d, which no outstanding read has", id));
        return;
      end
      read = outstanding_reads[id];

      // Check request order per sector
      if (read_order[read.sector].size() == 0 || read_order[read.sector][0] != id[7:0]) begin
        report_error($sformatf("response id %0d for sector %s overtakes an earlier read of that sector", id, sector_name(read.sector)));
        for (int k = 0; k < read_order[read.sector].size(); k++)
          if (read_order[read.sector][k] == id[7:0]) begin
            read_order[read.sector].delete(k);
            break;
          end
      end else begin
        void'(read_order[read.sector].pop_front());
      end

      if (l2_rsp_data !== read.expected)
        report_error($sformatf("read id %0d of sector %s returned %h, expected %h", id, sector_name(read.sector), l2_rsp_data, read.expected));
      latency_of[id] = response_first_valid - read.accept_cycle - 1;
      outstanding_reads.delete(id);
      id_busy[id] = 1'b0;
    endtask

    // Match a response to the oldest open read of its sector
    // Ids may repeat, so the data tells two reads of one sector apart. A response that only a later read of its
    // sector explains has overtaken the earlier ones.
    function void take_shared_response(bit [7:0] id, sector_data_t data);
      foreach (shared_reads[sector])
        if (shared_reads[sector].size() > 0 && shared_reads[sector][0].id == id && shared_reads[sector][0].expected == data) begin
          void'(shared_reads[sector].pop_front());
          shared_reads_open--;
          return;
        end

      // Find the later read it answers
      foreach (shared_reads[sector])
        for (int k = 1; k < shared_reads[sector].size(); k++)
          if (shared_reads[sector][k].id == id && shared_reads[sector][k].expected == data) begin
            report_error($sformatf("response id %0d answers the read of sector %s accepted at cycle %0d, ahead of its read accepted at cycle %0d (id %0d)",
              id, sector_name(sector), shared_reads[sector][k].accept_cycle, shared_reads[sector][0].accept_cycle, shared_reads[sector][0].id));
            shared_reads[sector].delete(k);
            shared_reads_open--;
            return;
          end

      // Report data that no read explains
      foreach (shared_reads[sector])
        if (shared_reads[sector].size() > 0 && shared_reads[sector][0].id == id) begin
          report_error($sformatf("read id %0d of sector %s returned %h, expected %h", id, sector_name(sector), data, shared_reads[sector][0].expected));
          void'(shared_reads[sector].pop_front());
          shared_reads_open--;
          return;
        end
      report_error($sformatf("response with id %0d, which no outstanding read has", id));
    endfunction

    // Drop what rst_n drops
    task apply_core_reset();
      fill_t kept [$];
      if (!reset_low_previous) begin
        epoch++;
        reset_start_cycle = cycle;
        note("rst_n asserted");
      end
      foreach (outstanding_reads[id])
        id_busy[id] = 1'b0;
      outstanding_reads.delete();
      read_order.delete();
      shared_reads.delete();
      shared_reads_open = 0;
      if (!stale_keep)
        fills_pending.delete();
      reference_memory = scheduler_memory;
      projected_memory = scheduler_memory;
      versions.delete();
      version_floor.delete();
      reads_accepted = 0;
      writes_accepted = 0;
      misses_sent = 0;
      ports_open = 1'b0;
      closed_reported = 1'b0;
      first_accept_pending = 1'b1;
      model_reset();
    endtask

    task run_axil_master();
      bit aw_handshake;
      bit w_handshake;
      bit b_handshake;
      bit ar_handshake;
      bit r_handshake;
      bit first_after_reset;

      // Reset the register master
      if (axil_rst_n !== 1'b1) begin
        if (axil_reset_low_previous && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_bvalid !== 1'b0 || s_axil_arready !== 1'b0 || s_axil_rvalid !== 1'b0))
          report_error("AXI4-Lite ready or valid high while axil_rst_n is low");
        if (axil_busy) begin
          axil_dropped[axil_op.serial] = 1'b1;
          axil_finished[axil_op.serial] = 1'b1;
          axil_busy = 1'b0;
          note($sformatf("AXI4-Lite %0s of offset %h dropped by axil_rst_n", axil_op.write ? "write" : "read", axil_op.address));
        end
        drive_s_axil_awvalid = 1'b0;
        drive_s_axil_wvalid = 1'b0;
        drive_s_axil_arvalid = 1'b0;
        drive_s_axil_bready = 1'b0;
        drive_s_axil_rready = 1'b0;
        axil_previous_bvalid = 1'b0;
        axil_previous_rvalid = 1'b0;
        axil_reset_low_previous = 1'b1;
        axil_reset_seen = 1'b1;
        return;
      end
      first_after_reset = axil_reset_low_previous;
      axil_reset_low_previous = 1'b0;

      // Check the slave outputs
      if (axil_reset_seen && !first_after_reset) begin
        if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid}))
          report_error("unknown value on an AXI4-Lite valid or ready");
        if (core_closed() && cycle - reset_start_cycle > 4 && (s_axil_awready === 1'b1 || s_axil_wready === 1'b1 || s_axil_arready === 1'b1))
          report_error("AXI4-Lite ready high during rst_n or the tag walk");
        if (axil_previous_bvalid && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== axil_previous_bresp))
          report_error("write response dropped or changed before its handshake");
        if (axil_previous_rvalid && (s_axil_rvalid !== 1'b1 || s_axil_rdata !== axil_previous_rdata || s_axil_rresp !== axil_previous_rresp))
          report_error("read response dropped or changed before its handshake");
        if (s_axil_bvalid === 1'b1 && !(axil_busy && axil_op.write && axil_aw_done && axil_w_done))
          report_error("s_axil_bvalid without a write in flight");
        if (s_axil_rvalid === 1'b1 && !(axil_busy && !axil_op.write && axil_ar_done))
          report_error("s_axil_rvalid without a read in flight");
        if (s_axil_rvalid === 1'b1 && $isunknown({s_axil_rdata, s_axil_rresp}))
          report_error("unknown bits in the AXI4-Lite read response");
      end

      // Take the handshakes
      aw_handshake = s_axil_awvalid && s_axil_awready === 1'b1;
      w_handshake = s_axil_wvalid && s_axil_wready === 1'b1;
      b_handshake = s_axil_bvalid === 1'b1 && s_axil_bready;
      ar_handshake = s_axil_arvalid && s_axil_arready === 1'b1;
      r_handshake = s_axil_rvalid === 1'b1 && s_axil_rready;
      if (aw_handshake && !w_handshake && !axil_w_done)
        report_error("write address accepted apart from its data");
      if (w_handshake && !aw_handshake && !axil_aw_done)
        report_error("write data accepted apart from its address");
      if (axil_busy && aw_handshake) begin
        axil_aw_done = 1'b1;
        axil_address_cycle[axil_op.serial] = cycle;
      end
      if (axil_busy && w_handshake)
        axil_w_done = 1'b1;
      if (axil_busy && ar_handshake) begin
        axil_ar_done = 1'b1;
        axil_address_cycle[axil_op.serial] = cycle;
      end
      if (axil_busy && axil_op.write && b_handshake && axil_aw_done && axil_w_done) begin
        if (s_axil_bresp !== 2'b00)
          report_error($sformatf("write response %b is not OKAY", s_axil_bresp));
        axil_finished[axil_op.serial] = 1'b1;
        axil_busy = 1'b0;
      end
      if (axil_busy && !axil_op.write && r_handshake && axil_ar_done) begin
        if (s_axil_rresp !== 2'b00)
          report_error($sformatf("read response %b is not OKAY", s_axil_rresp));
        axil_result[axil_op.serial] = s_axil_rdata;
        axil_finished[axil_op.serial] = 1'b1;
        axil_busy = 1'b0;
      end

      // Start the next transfer
      if (!axil_busy && axil_queue.size() > 0) begin
        axil_op = axil_queue.pop_front();
        axil_busy = 1'b1;
        axil_aw_done = 1'b0;
        axil_w_done = 1'b0;
        axil_ar_done = 1'b0;
        axil_aw_wait = axil_op.address_delay;
        axil_w_wait = axil_op.data_delay;
      end

      // Drive the channels
      if (axil_busy && axil_op.write) begin
        drive_s_axil_awvalid = !axil_aw_done && axil_aw_wait == 0;
        drive_s_axil_wvalid = !axil_w_done && axil_w_wait == 0;
        drive_s_axil_awaddr = axil_op.address;
        drive_s_axil_wdata = axil_op.data;
        drive_s_axil_wstrb = axil_op.strobe;
        drive_s_axil_arvalid = 1'b0;
        if (axil_aw_wait > 0)
          axil_aw_wait--;
        if (axil_w_wait > 0)
          axil_w_wait--;
      end else if (axil_busy) begin
        drive_s_axil_awvalid = 1'b0;
        drive_s_axil_wvalid = 1'b0;
        drive_s_axil_arvalid = !axil_ar_done && axil_aw_wait == 0;
        drive_s_axil_araddr = axil_op.address;
        if (axil_aw_wait > 0)
          axil_aw_wait--;
      end else begin
        drive_s_axil_awvalid = 1'b0;
        drive_s_axil_wvalid = 1'b0;
        drive_s_axil_arvalid = 1'b0;
      end
      axil_previous_bready = !axil_response_hold && clock_chance(axil_ready_percent);
      axil_previous_rready = !axil_response_hold && clock_chance(axil_ready_percent);
      drive_s_axil_bready = axil_previous_bready;
      drive_s_axil_rready = axil_previous_rready;
      axil_previous_bvalid = s_axil_bvalid === 1'b1 && !b_handshake;
      axil_previous_rvalid = s_axil_rvalid === 1'b1 && !r_handshake;
      axil_previous_bresp = s_axil_bresp;
      axil_previous_rdata = s_axil_rdata;
      axil_previous_rresp = s_axil_rresp;
    endtask

    task drive_fill();
      if (!fill_presented && !(fill_gap_percent > 0 && clock_chance(fill_gap_percent))) begin
        int chosen;
        int eligible;
        chosen = -1;
        eligible = 0;
        foreach (fills_pending[i]) begin
          bit allowed;
          allowed = fills_pending[i].due <= cycle && (fills_pending[i].epoch == epoch ? !fill_hold : !stale_hold);
          if (allowed) begin
            eligible++;
            if (!fill_reorder) begin
              chosen = i;
              break;
            end
            if (clock_rand() % eligible == 0)
              chosen = i;
          end
        end
        if (chosen >= 0) begin
          fill_current = fills_pending[chosen];
          fills_pending.delete(chosen);
          fill_presented = 1'b1;
        end
      end
      drive_sch_fill_valid = fill_presented;
      if (fill_presented) begin
        drive_sch_fill_tag = fill_current.tag;
        drive_sch_fill_addr = fill_current.sector;
        drive_sch_fill_data = fill_current.data;
      end
    endtask

    task drive_request();
      if (!request_presented && request_queue.size() > 0 && !(request_gap_percent > 0 && clock_chance(request_gap_percent))) begin
        request_current = request_queue.pop_front();
        request_presented = 1'b1;
      end
      drive_l2_req_valid = request_presented;
      if (request_presented) begin
        drive_l2_req_write = request_current.write;
        drive_l2_req_id = request_current.id;
        drive_l2_req_addr = {request_current.sector, request_current.offset};
        drive_l2_req_data = request_current.data;
        drive_l2_req_mask = request_current.mask;
      end
    endtask

    task save_samples();
      previous_rsp_valid = l2_rsp_valid;
      previous_rsp_ready = l2_rsp_ready;
      previous_rsp_id = l2_rsp_id;
      previous_rsp_data = l2_rsp_data;
      previous_miss_valid = sch_miss_valid;
      previous_miss_ready = sch_miss_ready;
      previous_miss_tag = sch_miss_tag;
      previous_miss_addr = sch_miss_addr;
      previous_evict_valid = sch_evict_valid;
      previous_evict_ready = sch_evict_ready;
      previous_evict_addr = sch_evict_addr;
      previous_evict_data = sch_evict_data;
    endtask

    function bit fills_waiting();
      foreach (fills_pending[i])
        if (fills_pending[i].epoch == epoch || !stale_hold)
          return 1'b1;
      return fill_presented;
    endfunction

    // Run one rising edge of clk
    task clock_edge();
      cycle++;
      if (cycle > max_cycles)
        fatal_error($sformatf("watchdog: run %s passed %0d cycles", test_name, max_cycles));

      // Count cycles since rst_n rose
      if (rst_n !== 1'b1)
        since_release = 0;
      else if (since_release < 1000000)
        since_release++;

      check_passing_bus();
      check_core_outputs();
      while (bus_errors.size() > 0)
        report_error(bus_errors.pop_front());

      // Take handshakes, evictions before misses
      if (rst_n === 1'b1) begin
        take_eviction();
        take_miss();
        take_fill();
        take_request();
        take_response();
      end else begin
        apply_core_reset();
      end
      if (axil_clk === 1'b1)
        run_axil_master();

      // Add background traffic
      if (background_on && background_pool.size() > 0 && request_queue.size() < 2 && !clock_chance(background_gap_percent))
        queue_background_request();

      // Track quiet ports
      if (request_queue.size() > 0 || request_presented || outstanding_reads.num() > 0 || shared_reads_open > 0 || fills_waiting() ||
          sch_miss_valid !== 1'b0 || sch_evict_valid !== 1'b0 || l2_rsp_valid !== 1'b0 || !ports_open)
        quiet_cycles = 0;
      else
        quiet_cycles++;

      // Choose the next inputs
      drive_request();
      drive_fill();
      drive_l2_rsp_ready = !response_hold && clock_chance(response_ready_percent);
      drive_sch_miss_ready = !miss_hold && clock_chance(miss_ready_percent);
      drive_sch_evict_ready = !evict_hold && clock_chance(evict_ready_percent);

      save_samples();
      if (rst_n !== 1'b1)
        reset_seen = 1'b1;
      reset_low_previous = rst_n !== 1'b1;
    endtask

    // Sequence helpers, all on the falling edge

    task step(int count = 1);
      repeat (count) @(negedge clk);
    endtask

    function void check_timeout(int start, int limit, string what);
      if (cycle - start > limit)
        fatal_error($sformatf("no %s within %0d cycles", what, limit));
    endfunction

    task push_read(sector_t sector, output bit [7:0] id);
      request_t request;
      int start;
      start = cycle;
      while (!allocate_id(id)) begin
        step();
        check_timeout(start, 5000, "free read id");
      end
      request = random_request(sector, 1'b0, test_rand(), test_rand());
      request.id = id;
      request_queue.push_back(request);
    endtask

    // Queue a read with a chosen id, which may repeat
    task push_shared_read(sector_t sector, bit [7:0] id);
      request_t request;
      request = random_request(sector, 1'b0, test_rand(), test_rand());
      request.id = id;
      request_queue.push_back(request);
    endtask

    task push_write(sector_t sector, sector_data_t data, bit [31:0] mask);
      request_t request;
      request.write = 1'b1;
      request.id = test_rand();
      request.sector = sector;
      request.offset = test_rand();
      request.data = data;
      request.mask = mask;
      projected_memory[sector] = merge_bytes(projected_data(sector), data, mask);
      request_queue.push_back(request);
    endtask

    // Issue requests the model predicts
    task issue_read(sector_t sector);
      bit [7:0] id;
      model_request(1'b0, sector, '0, 32'h0);
      push_read(sector, id);
    endtask

    task issue_write(sector_t sector, sector_data_t data, bit [31:0] mask);
      model_request(1'b1, sector, data, mask);
      push_write(sector, data, mask);
    endtask

    task wait_accepted(int limit = 20000);
      int start;
      start = cycle;
      while (request_queue.size() > 0 || request_presented) begin
        step();
        check_timeout(start, limit, "acceptance of the queued requests");
      end
    endtask

    task wait_responses(int limit = 20000);
      int start;
      start = cycle;
      while (request_queue.size() > 0 || request_presented || outstanding_reads.num() > 0 || shared_reads_open > 0) begin
        step();
        check_timeout(start, limit, "response to every read");
      end
    endtask

    task wait_quiet(int cycles = 40, int limit = 30000);
      int start;
      start = cycle;
      quiet_cycles = 0;
      while (quiet_cycles < cycles) begin
        step();
        check_timeout(start, limit, "quiet ports");
      end
    endtask

    task wait_ports_open(int limit = 1000);
      int start;
      start = cycle;
      while (!ports_open || rst_n !== 1'b1) begin
        step();
        check_timeout(start, limit, "open L2 request port after rst_n");
      end
    endtask

    task wait_misses(int count, int limit = 2000);
      int start;
      start = cycle;
      while (miss_log.size() < count) begin
        step();
        check_timeout(start, limit, $sformatf("%0d misses on sch_miss", count));
      end
    endtask

    task clear_logs();
      miss_log.delete();
      evict_log.delete();
      fill_log.delete();
      accept_log.delete();
    endtask

    task set_scheduler(int delay_min, int delay_max, bit reorder, int ready_percent, int gap_percent);
      fill_delay_min = delay_min;
      fill_delay_max = delay_max;
      fill_reorder = reorder;
      miss_ready_percent = ready_percent;
      evict_ready_percent = ready_percent;
      fill_gap_percent = gap_percent;
    endtask

    task set_quiet_ports();
      set_scheduler(4, 4, 1'b0, 100, 0);
      response_ready_percent = 100;
      request_gap_percent = 0;
      axil_ready_percent = 100;
    endtask

    // Run register transfers
    task axil_issue(bit write, bit [7:0] address, bit [31:0] data, bit [3:0] strobe, int address_delay, int data_delay, output int serial);
      axil_op_t op;
      serial = axil_serial;
      axil_serial++;
      op.write = write;
      op.address = address;
      op.data = data;
      op.strobe = strobe;
      op.address_delay = address_delay;
      op.data_delay = data_delay;
      op.serial = serial;
      axil_finished[serial] = 1'b0;
      axil_dropped[serial] = 1'b0;
      axil_issue_cycle[serial] = cycle;
      axil_queue.push_back(op);
    endtask

    task axil_wait(int serial, output bit [31:0] data, input int limit = 3000);
      int start;
      start = cycle;
      while (!axil_finished[serial]) begin
        step();
        check_timeout(start, limit, "AXI4-Lite response");
      end
      data = axil_result.exists(serial) ? axil_result[serial] : 32'h0;
    endtask

    task axil_write(bit [7:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
      int serial;
      bit [31:0] unused;
      axil_issue(1'b1, address, data, strobe, 0, 0, serial);
      axil_wait(serial, unused);
    endtask

    task axil_read(bit [7:0] address, output bit [31:0] data);
      int serial;
      axil_issue(1'b0, address, 32'h0, 4'h0, 0, 0, serial);
      axil_wait(serial, data);
    endtask

    task expect_register(bit [7:0] address, bit [31:0] expected, bit [31:0] mask, string what);
      bit [31:0] value;
      axil_read(address, value);
      if ((value & mask) !== (expected & mask))
        report_error($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
    endtask

    task read_counters(output int read_hits, output int write_hits, output int read_misses, output int write_misses);
      bit [31:0] value;
      axil_read(REG_READ_HITS, value);
      read_hits = value;
      axil_read(REG_WRITE_HITS, value);
      write_hits = value;
      axil_read(REG_READ_MISSES, value);
      read_misses = value;
      axil_read(REG_WRITE_MISSES, value);
      write_misses = value;
    endtask

    task check_counters(string what, int read_hits, int write_hits, int read_misses, int write_misses);
      int values [4];
      read_counters(values[0], values[1], values[2], values[3]);
      if (values[0] != read_hits || values[1] != write_hits || values[2] != read_misses || values[3] != write_misses)
        report_error($sformatf("%s: counters read hits %0d, write hits %0d, read misses %0d, write misses %0d; expected %0d %0d %0d %0d",
          what, values[0], values[1], values[2], values[3], read_hits, write_hits, read_misses, write_misses));
      else
        note($sformatf("%s: counters %0d %0d %0d %0d as expected", what, read_hits, write_hits, read_misses, write_misses));
    endtask

    task check_model_counters(string what);
      if (model_ambiguous)
        fatal_error($sformatf("bench: %s depends on an unknown round-robin pointer", what));
      check_counters(what, expected_read_hits, expected_write_hits, expected_read_misses, expected_write_misses);
    endtask

    // Check counter totals
    task check_counter_totals(string what);
      int values [4];
      read_counters(values[0], values[1], values[2], values[3]);
      if (values[0] + values[2] != reads_accepted || values[1] + values[3] != writes_accepted || values[2] + values[3] != misses_sent)
        report_error($sformatf("%s: counters %0d %0d %0d %0d against %0d reads, %0d writes and %0d misses sent",
          what, values[0], values[1], values[2], values[3], reads_accepted, writes_accepted, misses_sent));
      else
        note($sformatf("%s: %0d reads (%0d hits), %0d writes (%0d hits), %0d misses", what, reads_accepted, values[0], writes_accepted, values[1], misses_sent));
    endtask

    // Compare predicted and seen evictions
    task check_victims(string what, int first, bit in_order);
      sector_t observed [$];
      for (int i = first; i < evict_log.size(); i++)
        observed.push_back(evict_log[i].sector);
      if (observed.size() != predicted_victims.size()) begin
        report_error($sformatf("%s: %0d evictions, the model predicts %0d", what, observed.size(), predicted_victims.size()));
        foreach (observed[i])
          note($sformatf("  evicted %s", sector_name(observed[i])));
        foreach (predicted_victims[i])
          note($sformatf("  predicted %s", sector_name(predicted_victims[i])));
      end else if (in_order) begin
        foreach (observed[i])
          if (observed[i] != predicted_victims[i])
            report_error($sformatf("%s: eviction %0d is sector %s, the model predicts %s", what, i, sector_name(observed[i]), sector_name(predicted_victims[i])));
      end else begin
        foreach (predicted_victims[i]) begin
          int count;
          count = 0;
          foreach (observed[j])
            if (observed[j] == predicted_victims[i])
              count++;
          if (count != 1)
            report_error($sformatf("%s: sector %s evicted %0d times, the model predicts once", what, sector_name(predicted_victims[i]), count));
        end
      end
      note($sformatf("%s: %0d evictions as predicted", what, observed.size()));
      predicted_victims.delete();
    endtask

    // Pulse rst_n, wait for walk
    task pulse_core_reset(int low_cycles, bit wait_open);
      drive_rst_n = 1'b0;
      step(low_cycles);
      drive_rst_n = 1'b1;
      if (wait_open) begin
        wait_ports_open();
        note($sformatf("ports open %0d cycles after rst_n rose", since_release));
      end
    endtask

    task check_reset_registers(string what);
      expect_register(REG_CTRL, 32'h0, 32'h3, what);
      expect_register(REG_STATUS, 32'h0, 32'h3, what);
      check_counters(what, 0, 0, 0, 0);
    endtask

    task bring_up(bit enable);
      int taken;
      drive_rst_n = 1'b0;
      drive_axil_rst_n = 1'b0;
      step(6);
      drive_rst_n = 1'b1;
      drive_axil_rst_n = 1'b1;
      wait_ports_open();
      note("out of reset");
      check_reset_registers("after power-up reset");
      if (enable)
        set_enable(1'b1, 3000, taken);
    endtask

    // Change the mode, wait for STATUS
    task set_enable(bit value, int limit, output int taken);
      bit [31:0] status;
      int start;
      axil_write(REG_CTRL, {30'h0, 1'b0, value});
      enable_requested = value;
      start = cycle;
      forever begin
        axil_read(REG_STATUS, status);
        if (status[0] == value && !status[1])
          break;
        check_timeout(start, limit, value ? "STATUS.ENABLED after setting ENABLE" : "disabled mode after clearing ENABLE");
      end
      taken = cycle - start;
      if (!value)
        model_flush();
      model_enabled = value;
      note($sformatf("mode %0s after %0d cycles", value ? "enabled" : "disabled", taken));
    endtask

    task flush_buffer(bit check_model = 1'b0, int limit = 40000);
      bit [31:0] value;
      int start;
      int log_start;
      log_start = evict_log.size();
      axil_write(REG_CTRL, {30'h0, 1'b1, enable_requested});
      start = cycle;
      forever begin
        axil_read(REG_CTRL, value);
        if (!value[1])
          break;
        check_timeout(start, limit, "end of the flush");
      end
      expect_register(REG_STATUS, {31'h0, enable_requested}, 32'h3, "after the flush");
      note($sformatf("flush done in about %0d cycles", cycle - start));
      model_flush();
      if (check_model) begin
        wait_quiet();
        check_victims("flush", log_start, 1'b0);
      end else begin
        predicted_victims.delete();
      end
    endtask

    // Compare DRAM with the reference
    task final_compare(string what);
      int compared;
      compared = 0;
      foreach (reference_memory[sector]) begin
        touch_sector(sector);
        if (scheduler_memory[sector] !== reference_memory[sector])
          report_error($sformatf("%s: DRAM holds %h for sector %s, expected %h", what, scheduler_memory[sector], sector_name(sector), reference_memory[sector]));
        compared++;
      end
      note($sformatf("%s: DRAM matches the reference in all %0d sectors touched", what, compared));
    endtask

    // Report bus latencies
    // Each figure is the worst seen in the run, in clk edges:
    //   l2_request   edge accepting a request on l2_req (port register) to the edge loading its bank command register
    //   l2_response  edge loading a read's bank return register to the first edge that shows it on l2_rsp
    //   sch_miss     edge accepting a request on l2_req to the first edge that shows its miss on sch_miss
    //   sch_fill     edge accepting a fill on sch_fill to the edge loading the bank command register that writes it
    //   sch_evict    edge claiming an eviction buffer entry (the victim chosen, or a disabled write merged) to the
    //                first edge that shows the sector on sch_evict
    // The latency run has no contention, so its read hits must take exactly the planned edges.
    function int buses_expected();
      if (test_name == "workload")
        return (1 << BUSES) - 1 - (1 << BUS_SCH_EVICT);
      // Leave the directed order and register runs unmeasured
      if (test_name == "directed" || test_name == "order_fill" || test_name == "order_hit" || test_name == "flush_absorbed" ||
          test_name == "register_reset")
        return 0;
      return (1 << BUSES) - 1;
    endfunction

    task report_bus_latencies();
      if (buses_expected() == 0) begin
        note("bus latencies not reported: this run holds responses and fills on purpose");
        return;
      end
      if (!bus_monitor_bound) begin
        if ($test$plusargs("bus_monitor"))
          report_error("bus latencies asked for with +bus_monitor, but the bus monitor is not built in");
        else
          note("bus latencies not measured: this build has no bus monitor");
        return;
      end
      note($sformatf("l2_request worst by bank: %0d %0d %0d %0d", bus_bank_worst[0], bus_bank_worst[1], bus_bank_worst[2], bus_bank_worst[3]));
      for (int bus = 0; bus < BUSES; bus++) begin
        if (bus_samples[bus] == 0) begin
          if (buses_expected() & (1 << bus))
            report_error($sformatf("%s latency never measured", bus_name(bus)));
          continue;
        end
        note($sformatf("%s latency: %0d samples, %0d to %0d cycles", bus_name(bus), bus_samples[bus], bus_best[bus], bus_worst[bus]));
        $display("FIGURE %s_cycles %0d", bus_name(bus), bus_worst[bus]);
      end
      if (test_name == "latency") begin
        if (bus_best[BUS_L2_REQUEST] != planned_request_cycles || bus_worst[BUS_L2_REQUEST] != planned_request_cycles)
          report_error($sformatf("l2_request took %0d to %0d cycles without contention, planned %0d",
            bus_best[BUS_L2_REQUEST], bus_worst[BUS_L2_REQUEST], planned_request_cycles));
        if (bus_best[BUS_L2_RESPONSE] != planned_response_cycles || bus_worst[BUS_L2_RESPONSE] != planned_response_cycles)
          report_error($sformatf("l2_response took %0d to %0d cycles without contention, planned %0d",
            bus_best[BUS_L2_RESPONSE], bus_worst[BUS_L2_RESPONSE], planned_response_cycles));
      end
    endtask

    task finish_run();
      wait_responses();
      step(4);
      report_bus_latencies();
      if (error_count > 0)
        finish_fail();
      $display("BENCH PASS");
      $finish;
    endtask

    // Build sector pools

    task build_pool(int sets, int tags_per_set, int singles, int tag_base);
      background_pool.delete();
      for (int set = 0; set < sets; set++) begin
        int bank;
        int frame;
        bank = set % 4;
        frame = test_range(0, 511);
        for (int tag = 0; tag < tags_per_set; tag++)
          background_pool.push_back(sector_at(bank, frame, tag_base + 64 * set + tag));
      end
      for (int single = 0; single < singles; single++)
        background_pool.push_back(sector_at(test_range(0, 3), test_range(0, 511), tag_base + 4096 + single));
    endtask

    // Draw a sector of exact length
    task exact_sector(int bits, output sector_data_t data);
      data = sector_of_bits(bits, test_rand());
      if (sector_bits(data) != bits)
        fatal_error($sformatf("bench: sector of %0d bits came out with %0d", bits, sector_bits(data)));
    endtask

    // Run workload

    task run_workload();
      sector_t hot [64];
      int responses_start;
      int window_start;
      int pushed;
      int per_kcycle;
      int total;
      bit [7:0] id;

      per_kcycle = 0;
      bring_up(1'b1);
      set_quiet_ports();
      model_enabled = 1'b1;

      // Warm up 64 sectors
      note("workload: warming up 64 sectors");
      for (int i = 0; i < 64; i++) begin
        hot[i] = sector_at(i % 4, 8 * (i / 4) + 3, 24'h51000 + i);
        issue_read(hot[i]);
      end
      wait_responses();
      wait_quiet();

      // Stream hits across the banks
      note("workload: streaming read hits");
      total = 6000;
      pushed = 0;
      window_start = -1;
      responses_start = 0;
      while (pushed < total) begin
        while (request_queue.size() < 8 && pushed < total) begin
          model_request(1'b0, hot[pushed % 64], '0, 32'h0);
          push_read(hot[pushed % 64], id);
          pushed++;
        end
        if (window_start < 0 && pushed >= 500) begin
          window_start = cycle;
          responses_start = responses_total;
        end
        step();
        if (window_start >= 0 && cycle - window_start == 4000) begin
          per_kcycle = (responses_total - responses_start) / 4;
          note($sformatf("workload: %0d responses in 4000 cycles", responses_total - responses_start));
        end
      end
      wait_responses();
      wait_quiet();
      check_model_counters("workload");
      $display("FIGURE hit_sectors_per_kcycle %0d", per_kcycle);
    endtask

    // Run latency

    task run_latency();
      sector_t sector;
      int worst;
      int log_start;
      bit [7:0] id;

      bring_up(1'b1);
      set_quiet_ports();
      model_enabled = 1'b1;

      // Install one sector a bank
      for (int bank = 0; bank < 4; bank++)
        issue_read(sector_at(bank, 77, 24'h2A000 + bank));
      wait_responses();
      wait_quiet();

      // Time one hit a bank
      worst = 0;
      for (int bank = 0; bank < 4; bank++) begin
        sector = sector_at(bank, 77, 24'h2A000 + bank);
        model_request(1'b0, sector, '0, 32'h0);
        push_read(sector, id);
        wait_responses();
        note($sformatf("latency: bank %0d read hit took %0d cycles", bank, latency_of[id]));
        if (latency_of[id] > worst)
          worst = latency_of[id];
        wait_quiet(20);
      end

      // Time a hit after a merge
      sector = sector_at(2, 77, 24'h2A002);
      issue_write(sector, random_sector(test_rand(), 30), 32'h00FF_F00F);
      wait_quiet(20);
      model_request(1'b0, sector, '0, 32'h0);
      push_read(sector, id);
      wait_responses();
      note($sformatf("latency: read hit after a merge took %0d cycles", latency_of[id]));
      wait_quiet();

      // Evict the merged sector
      // A raw sector needs the whole frame, so its placement evicts every slot whatever the round-robin pointer.
      log_start = evict_log.size();
      sector = sector_at(2, 77, 24'h2A010);
      preload_sector(sector, random_sector(test_rand(), 100));
      issue_read(sector);
      wait_responses();
      wait_quiet();
      check_victims("latency eviction", log_start, 1'b1);
      check_model_counters("latency");
      $display("FIGURE hit_latency_cycles %0d", worst);
    endtask

    // Run passing

    task run_passing();
      bring_up(1'b1);
      set_scheduler(2, 30, 1'b1, 80, 10);
      response_ready_percent = 80;

      // Run light traffic beside it
      build_pool(4, 4, 8, 24'h3C000);
      background_read_percent = 70;
      background_on = 1'b1;
      step(600);

      // Pulse rst_n under the bus
      note("passing: rst_n pulse under traffic");
      background_on = 1'b0;
      pulse_core_reset(5, 1'b1);
      step(300);
      wait_quiet();
      if (pass_latency_seen != 2)
        report_error($sformatf("passing bus latency %0d", pass_latency_seen));
      note($sformatf("passing: pass_out checked against pass_in in %0d cycles", pass_edges - 3));
      $display("FIGURE pass_latency_cycles %0d", pass_latency_seen);
    endtask

    // Run random

    task check_counters_in_traffic(inout int previous_hits, input int serial);
      bit [31:0] value;
      axil_wait(serial, value);
      if (value < previous_hits || value > reads_accepted)
        report_error($sformatf("READ_HITS read %0d during traffic, outside %0d to %0d", value, previous_hits, reads_accepted));
      previous_hits = value;
    endtask

    // Drive dense traffic into bank row B
    // Requests come back to back into a few sets of banks 2 and 3, so merges,
    // fill placements and reads queue up behind each other in the banks and
    // the shared data register of the row changes while commands wait.
    task run_dense_row_b(int total);
      sector_t pool [$];
      int pushed;
      bit [7:0] id;
      note($sformatf("random: dense traffic on banks 2 and 3, %0d requests", total));
      for (int set = 0; set < 6; set++)
        for (int tag = 0; tag < 5; tag++)
          pool.push_back(sector_at(2 + set % 2, 300 + set, 24'h7C000 + 64 * set + tag));
      set_scheduler(1, 12, 1'b1, 100, 0);
      response_ready_percent = 100;
      request_gap_percent = 0;

      pushed = 0;
      while (pushed < total) begin
        while (request_queue.size() < 4 && pushed < total) begin
          sector_t sector;
          request_t request;
          sector = pool[test_rand() % pool.size()];
          if (test_chance(50)) begin
            push_read(sector, id);
          end else begin
            request = random_request(sector, 1'b1, test_rand(), test_rand());
            push_write(sector, request.data, request.mask);
          end
          pushed++;
        end
        step();
      end
      wait_responses();
      wait_quiet();
      check_counter_totals("random after the dense traffic");
    endtask

    task run_random(int mix);
      int total;
      int read_percent;
      int pushed;
      int previous_hits;
      int serial;
      bit counter_read_open;
      bit flush_started;
      int flush_serial;
      bit [7:0] id;

      bring_up(1'b1);

      // Choose the traffic mix
      if (mix == 1) begin
        build_pool(8, 6, 32, 24'h61000);
        set_scheduler(2, 60, 1'b1, 75, 20);
        response_ready_percent = 75;
        request_gap_percent = 20;
        read_percent = 55;
        total = 2600;
      end else begin
        build_pool(3, 12, 8, 24'h72000);
        set_scheduler(1, 120, 1'b1, 50, 30);
        response_ready_percent = 50;
        request_gap_percent = 10;
        read_percent = 40;
        total = 2400;
      end
      axil_ready_percent = 60;
      note($sformatf("random: mix %0d, %0d requests over %0d sectors", mix, total, background_pool.size()));

      pushed = 0;
      previous_hits = 0;
      counter_read_open = 1'b0;
      flush_started = 1'b0;
      while (pushed < total) begin
        // Keep a few requests queued
        while (request_queue.size() < 4 && pushed < total) begin
          sector_t sector;
          request_t request;
          sector = background_pool[test_rand() % background_pool.size()];
          if (test_chance(read_percent)) begin
            push_read(sector, id);
          end else begin
            request = random_request(sector, 1'b1, test_rand(), test_rand());
            push_write(sector, request.data, request.mask);
          end
          pushed++;
        end

        // Read counters during traffic
        if (!counter_read_open && pushed % 200 == 0) begin
          axil_issue(1'b0, REG_READ_HITS, 32'h0, 4'h0, 0, 0, serial);
          counter_read_open = 1'b1;
        end
        if (counter_read_open && axil_finished[serial]) begin
          check_counters_in_traffic(previous_hits, serial);
          counter_read_open = 1'b0;
        end

        // Flush in the second mix
        if (mix == 2 && !flush_started && pushed >= total / 2) begin
          note("random: flush during traffic");
          axil_issue(1'b1, REG_CTRL, 32'h3, 4'h1, 1, 0, flush_serial);
          flush_started = 1'b1;
        end
        step();
      end

      // Drain, flush and compare
      note("random: draining");
      wait_responses();
      wait_quiet();
      check_counter_totals("random before the flush");
      run_dense_row_b(1500);
      flush_buffer();
      wait_quiet();
      final_compare("random after the flush");

      // Check every slot invalid
      begin
        int counts [4];
        int count;
        read_counters(counts[0], counts[1], counts[2], counts[3]);
        count = 0;
        foreach (background_pool[i])
          if (i % 3 == 0) begin
            push_read(background_pool[i], id);
            count++;
          end
        wait_responses();
        wait_quiet();
        check_counters("random reads after the flush", counts[0], counts[1], counts[2] + count, counts[3]);
      end
    endtask

    // Run format

    task run_format();
      sector_t written [$];
      sector_t filled [$];
      sector_data_t data;
      sector_data_t first_data;
      sector_data_t second_data;
      int log_start;

      bring_up(1'b1);
      set_quiet_ports();
      model_enabled = 1'b1;

      // Write every prefix everywhere
      note("format: prefix patterns by write miss and read hit");
      for (int position = 0; position < 8; position++)
        for (int prefix = 0; prefix < 8; prefix++)
          for (int variant = 0; variant < 2; variant++) begin
            int n;
            bit [31:0] word;
            sector_t sector;
            n = (position * 8 + prefix) * 2 + variant;
            data = random_sector(test_rand(), 20);
            word = variant == 0 ? boundary_word(prefix[2:0], position) : pattern_word(prefix[2:0], test_rand());
            if (word_prefix(word) != prefix[2:0])
              fatal_error($sformatf("bench: word %h classifies as %0d, not %0d", word, word_prefix(word), prefix));
            data[32 * position +: 32] = word;
            sector = sector_at(n % 4, 1 + n / 4, 24'hA0000 + n);
            written.push_back(sector);
            issue_write(sector, data, 32'hFFFF_FFFF);
          end
      wait_quiet();
      foreach (written[i])
        issue_read(written[i]);
      wait_responses();
      wait_quiet();

      // Fill the same patterns
      note("format: prefix patterns by read miss and read hit");
      for (int position = 0; position < 8; position++)
        for (int prefix = 0; prefix < 8; prefix++) begin
          int n;
          sector_t sector;
          n = position * 8 + prefix;
          data = random_sector(test_rand(), 20);
          data[32 * position +: 32] = boundary_word(prefix[2:0], position + 1);
          sector = sector_at(n % 4, 40 + n / 4, 24'hB0000 + n);
          preload_sector(sector, data);
          filled.push_back(sector);
          issue_read(sector);
        end
      wait_responses();
      wait_quiet();
      foreach (filled[i])
        issue_read(filled[i]);
      wait_responses();
      wait_quiet();

      // Merge one word each
      note("format: merges of one word");
      foreach (written[i]) begin
        int position;
        int prefix;
        position = ((i / 16) + 3) % 8;
        prefix = ((i / 2) % 8 + 1 + 3 * (i % 2)) % 8;
        data = '0;
        data[32 * position +: 32] = pattern_word(prefix[2:0], test_rand());
        issue_write(written[i], data, 32'hF << (4 * position));
      end
      wait_quiet();
      foreach (written[i])
        issue_read(written[i]);
      wait_responses();
      wait_quiet();
      check_victims("format patterns", 0, 1'b1);
      check_model_counters("format patterns");

      // Pack pairs at every length
      note("format: frame packing at every length boundary");
      log_start = evict_log.size();
      for (int length = 1; length <= 7; length++) begin
        sector_t first;
        sector_t second;
        for (int overflow = 0; overflow < 2; overflow++) begin
          first = sector_at(length % 4, 100 + 2 * length + overflow, 24'hC0000 + 16 * length + overflow);
          second = sector_at(length % 4, 100 + 2 * length + overflow, 24'hC0800 + 16 * length + overflow);
          exact_sector(32 * length + 4 * overflow, first_data);
          exact_sector(32 * (8 - length), second_data);
          if (sector_segments(first_data) != length + overflow || sector_segments(second_data) != 8 - length)
            fatal_error("bench: boundary sectors have the wrong lengths");
          note($sformatf("format: %0d + %0d bits (%0d + %0d segments)%0s", 32 * length + 4 * overflow, 32 * (8 - length),
            sector_segments(first_data), sector_segments(second_data), sector_is_raw(first_data) ? ", first one raw" : ""));
          issue_write(first, first_data, 32'hFFFF_FFFF);
          wait_quiet();
          issue_write(second, second_data, 32'hFFFF_FFFF);
          wait_quiet();

          // Read both back
          issue_read(second);
          wait_quiet();
          issue_read(first);
          wait_quiet();
        end
      end
      check_victims("format length boundaries", log_start, 1'b1);
      check_model_counters("format length boundaries");

      // Rotate victims in one set
      note("format: round-robin victims");
      log_start = evict_log.size();
      begin
        sector_t round [3][4];
        for (int r = 0; r < 3; r++)
          for (int i = 0; i < 4; i++)
            round[r][i] = sector_at(2, 300, 24'hD0000 + 16 * r + i);
        for (int i = 0; i < 4; i++) begin
          exact_sector(64, data);
          issue_write(round[0][i], data, 32'hFFFF_FFFF);
          wait_quiet();
        end

        // Learn the pointer from the first victim, because its value after rst_n is not specified.
        exact_sector(64, data);
        push_write(round[1][0], data, 32'hFFFF_FFFF);
        wait_quiet();
        if (evict_log.size() != log_start + 1)
          fatal_error($sformatf("format: %0d evictions for a write into a full set, expected 1", evict_log.size() - log_start));
        model_learn_victim(evict_log[log_start].sector);
        model_request(1'b1, round[1][0], data, 32'hFFFF_FFFF);
        for (int i = 1; i < 4; i++) begin
          exact_sector(64, data);
          issue_write(round[1][i], data, 32'hFFFF_FFFF);
          wait_quiet();
        end

        // Compare the first round as a set, because the slot that a placement takes is not specified.
        check_victims("format round-robin, first round", log_start, 1'b0);
        log_start = evict_log.size();
        for (int i = 0; i < 4; i++) begin
          exact_sector(36, data);
          issue_write(round[2][i], data, 32'hFFFF_FFFF);
          wait_quiet();
        end
        check_victims("format round-robin, second round", log_start, 1'b1);
      end

      // Write frames one bit apart
      // Use raw sectors, which fill all four macros of a group, so that a macro that loses a row address bit
      // returns the data of the partner frame.
      note("format: raw sectors in frames one bit apart, in both groups of every bank");
      log_start = evict_log.size();
      begin
        sector_t aliased [$];
        for (int bank = 0; bank < 4; bank++)
          for (int group = 0; group < 2; group++)
            for (int bit_index = -1; bit_index < 8; bit_index++) begin
              int frame;
              frame = 256 * group + 195;
              if (bit_index >= 0)
                frame = frame ^ (1 << bit_index);
              aliased.push_back(sector_at(bank, frame, 24'hF0000 + aliased.size()));
            end
        foreach (aliased[i])
          issue_write(aliased[i], random_sector(test_rand(), 100), 32'hFFFF_FFFF);
        wait_quiet();
        foreach (aliased[i])
          issue_read(aliased[i]);
        wait_responses();
        wait_quiet();
        note($sformatf("format: %0d raw sectors read back from frames one bit apart", aliased.size()));
      end
      check_victims("format aliased frames", log_start, 1'b1);
      check_model_counters("format aliased frames");

      // Flush every dirty sector
      flush_buffer(1'b1);
      final_compare("format");
      check_model_counters("format after the flush");
    endtask

    // Run resets

    // Deliver fills from before a reset
    task deliver_stale_fills(string what, sector_t sectors [$]);
      sector_data_t data;
      int fills_taken;
      int stale;
      bit [7:0] id;

      // Change DRAM by disabled writes
      foreach (sectors[i]) begin
        data = random_sector(test_rand(), 40);
        push_write(sectors[i], data, 32'hFFFF_FFFF);
      end
      wait_quiet();

      // Hold new misses, send old fills
      fill_hold = 1'b1;
      foreach (sectors[i])
        push_read(sectors[i], id);
      wait_accepted();
      step(60);
      fills_taken = fill_log.size();
      stale = stale_fill_count();
      stale_hold = 1'b0;
      step(100);
      if (fill_log.size() - fills_taken != stale)
        report_error($sformatf("%s: %0d of %0d fills from before the reset taken", what, fill_log.size() - fills_taken, stale));
      else
        note($sformatf("%s: %0d fills from before the reset taken and dropped", what, stale));
      fill_hold = 1'b0;
      wait_responses();
      stale_keep = 1'b0;
      wait_quiet();
    endtask

    function int stale_fill_count();
      int count;
      count = 0;
      foreach (fills_pending[i])
        if (fills_pending[i].epoch != epoch)
          count++;
      if (fill_presented && fill_current.epoch != epoch)
        count++;
      return count;
    endfunction

    task collect_stale_sectors(output sector_t sectors [$]);
      sectors.delete();
      foreach (fills_pending[i])
        if (fills_pending[i].epoch != epoch && sectors.size() < 6)
          sectors.push_back(fills_pending[i].sector);
    endtask

    task run_resets();
      sector_t stale [$];
      bit [31:0] value;
      int errors_before;
      int serial;
      int responses_before;
      int accepted_before;
      int taken;
      int start;
      bit [7:0] id;

      bring_up(1'b1);
      set_scheduler(40, 120, 1'b1, 80, 10);
      response_ready_percent = 80;
      build_pool(6, 6, 24, 24'h81000);

      // Pulse rst_n under traffic
      note("resets: rst_n alone during traffic");
      errors_before = error_count;
      background_read_percent = 60;
      background_on = 1'b1;
      step(700);
      stale_keep = 1'b1;
      stale_hold = 1'b1;
      background_on = 1'b0;
      drive_rst_n = 1'b0;
      step(3);

      // Queue first accesses during reset
      push_read(background_pool[0], id);
      axil_issue(1'b0, REG_CTRL, 32'h0, 4'h0, 0, 0, serial);
      drive_rst_n = 1'b1;
      wait_ports_open();
      wait_accepted();
      if (first_accept_cycle != ports_open_cycle)
        report_error($sformatf("first request after the walk accepted at cycle %0d, ready rose at %0d", first_accept_cycle, ports_open_cycle));
      axil_wait(serial, value);
      if (axil_address_cycle[serial] > ports_open_cycle + 4)
        report_error("first AXI4-Lite read after rst_n not accepted when the walk ended");
      if (value[1:0] !== 2'b00)
        report_error($sformatf("CTRL reads %h after rst_n", value));
      wait_responses();
      collect_stale_sectors(stale);
      note($sformatf("resets: %0d misses were outstanding at the reset", stale.size()));
      if (stale.size() == 0)
        report_error("resets: no miss outstanding at the reset, the case tests nothing");
      deliver_stale_fills("resets after one pulse", stale);
      check_counter_totals("resets after one pulse");
      end_reset_case("rst_n alone in mid-traffic, a request and a register read offered during it", errors_before);

      // Pulse rst_n four times
      note("resets: four rst_n pulses 20 cycles apart with misses outstanding");
      errors_before = error_count;
      set_enable(1'b1, 3000, taken);
      set_scheduler(4, 8, 1'b0, 100, 0);
      fill_hold = 1'b1;
      clear_logs();
      for (int i = 0; i < 4; i++)
        push_read(background_pool[6 * i + 1], id);
      wait_misses(4);
      stale_keep = 1'b1;
      stale_hold = 1'b1;
      fill_hold = 1'b0;
      for (int pulse = 0; pulse < 4; pulse++) begin
        drive_rst_n = 1'b0;
        step(2);
        drive_rst_n = 1'b1;
        if (pulse < 3)
          step(18);
      end
      wait_ports_open();
      collect_stale_sectors(stale);
      deliver_stale_fills("resets after four pulses", stale);
      check_counter_totals("resets after four pulses");
      end_reset_case("four rst_n pulses with misses outstanding", errors_before);

      // Pulse axil_rst_n under traffic
      note("resets: axil_rst_n alone during traffic");
      errors_before = error_count;
      set_enable(1'b1, 3000, taken);
      set_scheduler(2, 40, 1'b1, 80, 10);
      background_on = 1'b1;
      step(200);

      // Drop a write response
      axil_response_hold = 1'b1;
      axil_issue(1'b1, 8'h40, 32'hDEAD_BEEF, 4'hF, 0, 0, serial);
      start = cycle;
      while (!(axil_aw_done && axil_w_done && s_axil_bvalid === 1'b1)) begin
        step();
        check_timeout(start, 200, "write response to hold");
      end
      responses_before = responses_total;
      accepted_before = accept_log.size();
      drive_axil_rst_n = 1'b0;
      step(60);
      if (responses_total == responses_before && accept_log.size() == accepted_before)
        report_error("L2 traffic stopped while axil_rst_n was low");
      axil_issue(1'b0, REG_CTRL, 32'h0, 4'h0, 0, 0, serial);
      axil_response_hold = 1'b0;
      drive_axil_rst_n = 1'b1;
      axil_wait(serial, value, 40);
      if (value[0] !== 1'b1)
        report_error($sformatf("CTRL reads %h after axil_rst_n, ENABLE lost", value));

      // Drop a read response
      axil_response_hold = 1'b1;
      axil_issue(1'b0, REG_STATUS, 32'h0, 4'h0, 0, 0, serial);
      start = cycle;
      while (!(axil_ar_done && s_axil_rvalid === 1'b1)) begin
        step();
        check_timeout(start, 200, "read response to hold");
      end
      drive_axil_rst_n = 1'b0;
      step(6);
      axil_response_hold = 1'b0;
      axil_issue(1'b0, REG_STATUS, 32'h0, 4'h0, 0, 0, serial);
      drive_axil_rst_n = 1'b1;
      axil_wait(serial, value, 40);
      if (value[1:0] !== 2'b01)
        report_error($sformatf("STATUS reads %h after axil_rst_n", value));

      // Check counters kept
      background_on = 1'b0;
      wait_responses();
      wait_quiet();
      check_counter_totals("resets after axil_rst_n");
      flush_buffer();
      wait_quiet();
      final_compare("resets");
      end_reset_case("axil_rst_n alone in mid-traffic, a write and a read response dropped", errors_before);

      // Pulse rst_n for one cycle behind read hits
      // Sweep the pulse across the pipeline of four read hits, one a bank, so that some pulse meets a result in
      // every bank's return register. A result that outlives a one-cycle reset would be queued as a response
      // that no read asked for.
      note("resets: one-cycle rst_n pulses behind read hits in every bank");
      errors_before = error_count;
      set_quiet_ports();
      begin
        sector_t hits [4];
        int accepted;
        for (int bank = 0; bank < 4; bank++)
          hits[bank] = sector_at(bank, 240, 24'h83000 + bank);
        for (int delay = 4; delay <= 14; delay++) begin
          set_enable(1'b1, 3000, taken);
          foreach (hits[bank])
            push_read(hits[bank], id);
          wait_responses(500);
          wait_quiet(20);

          // Send the hits, then pulse
          accepted = accept_log.size();
          foreach (hits[bank])
            push_read(hits[bank], id);
          start = cycle;
          while (accept_log.size() <= accepted) begin
            step();
            check_timeout(start, 200, "acceptance of the first read hit");
          end
          start = accept_log[accepted].cycle;
          while (cycle < start + delay - 2)
            step();
          drive_rst_n = 1'b0;
          step();
          drive_rst_n = 1'b1;
          note($sformatf("resets: rst_n sampled low %0d cycles after the first hit was accepted", cycle + 1 - start));
          wait_ports_open();
          step(20);
        end

        // Check the counts of fresh misses
        set_enable(1'b1, 3000, taken);
        foreach (hits[bank])
          push_read(hits[bank], id);
        wait_responses(500);
        wait_quiet();
        check_counter_totals("resets after one-cycle pulses");
      end
      end_reset_case("one-cycle rst_n pulses behind read hits", errors_before);
    endtask

    // Report one reset case
    task end_reset_case(string name, int errors_before);
      if (error_count == errors_before)
        note($sformatf("reset case %s: passed", name));
      else
        note($sformatf("reset case %s: FAILED with %0d errors", name, error_count - errors_before));
    endtask

    // Follow an offered transfer at each falling edge
    // The coming rising edge is cycle + 1. A transfer counts only at an edge that samples its port's reset high,
    // and a port closed by rst_n must not take one until the tag walk has ended.
    function void follow_access(inout access_t access, input string port, input logic valid, input logic ready, input bit edge_open,
                                input bit walk_closes);
      if (access.taken >= 0 || valid !== 1'b1 || !edge_open)
        return;
      if (access.offered < 0)
        access.offered = cycle + 1;
      if (ready !== 1'b1) begin
        access.refused++;
        return;
      end
      access.taken = cycle + 1;
      if (rst_n !== 1'b1)
        report_error($sformatf("%s took a transfer while rst_n was low", port));
      else if (walk_closes && since_release + 1 <= 255)
        report_error($sformatf("%s took a transfer %0d edges after rst_n rose, during the tag walk", port, since_release + 1));
    endfunction

    function bit fill_taken_at(int edge_cycle);
      foreach (fill_log[i])
        if (fill_log[i].cycle == edge_cycle)
          return 1'b1;
      return 1'b0;
    endfunction

    // Run reset edges

    task run_reset_edges();
      access_t request;
      access_t fill;
      access_t axil;
      int errors_before;
      int release_edge;
      int serial;
      int start;
      int taken;
      int responses_before;
      int accepted_before;
      bit [31:0] value;
      bit [7:0] id;

      bring_up(1'b1);

      // Run traffic, then hold the fills of a few new misses
      errors_before = error_count;
      note("reset edges: rst_n alone in mid-traffic, a fill offered during it, a request and a register read right after it");
      set_scheduler(20, 60, 1'b1, 80, 0);
      response_ready_percent = 80;
      build_pool(4, 4, 8, 24'h85000);
      background_read_percent = 60;
      background_on = 1'b1;
      step(200);
      background_on = 1'b0;
      wait_accepted();
      fill_hold = 1'b1;
      for (int bank = 0; bank < 4; bank++)
        push_read(sector_at(bank, 300 + bank, 24'h86000 + bank), id);
      wait_accepted();
      step(70);
      start = cycle;
      while (fill_presented) begin
        step();
        check_timeout(start, 500, "end of the offered fill");
      end

      // Offer a fill from before the reset while rst_n is low
      stale_keep = 1'b1;
      stale_hold = 1'b1;
      drive_rst_n = 1'b0;
      step(2);
      if (stale_fill_count() == 0)
        report_error("reset edges: no miss outstanding at rst_n, so no fill can be offered during it");
      stale_hold = 1'b0;
      fill_hold = 1'b0;
      request = '{-1, 0, -1};
      fill = '{-1, 0, -1};
      axil = '{-1, 0, -1};
      for (int low = 0; low < 4; low++) begin
        follow_access(fill, "sch_fill", sch_fill_valid, sch_fill_ready, 1'b1, 1'b1);
        step();
      end

      // Release rst_n with a read and a register read offered at the first edge that samples it high
      drive_rst_n = 1'b1;
      push_read(background_pool[1], id);
      axil_issue(1'b0, REG_CTRL, 32'h0, 4'h0, 0, 0, serial);
      release_edge = cycle + 2;
      start = cycle;
      while (request.taken < 0 || fill.taken < 0 || axil.taken < 0) begin
        step();
        follow_access(request, "l2_req", l2_req_valid, l2_req_ready, rst_n === 1'b1, 1'b1);
        follow_access(fill, "sch_fill", sch_fill_valid, sch_fill_ready, rst_n === 1'b1, 1'b1);
        follow_access(axil, "the AXI4-Lite read channel", s_axil_arvalid, s_axil_arready, axil_clk === 1'b0 && axil_rst_n === 1'b1, 1'b1);
        check_timeout(start, 400, "acceptance of the first accesses after rst_n");
      end
      step();
      note($sformatf("reset edges: after rst_n, l2_req offered at edge +%0d and taken at +%0d, sch_fill offered %0d edges before the release and taken at +%0d, AXI4-Lite read offered at +%0d and taken at +%0d",
        request.offered - release_edge, request.taken - release_edge, release_edge - fill.offered, fill.taken - release_edge,
        axil.offered - release_edge, axil.taken - release_edge));

      // Check the offers and the edges that took them
      if (fill.offered >= release_edge || fill.refused < 256)
        report_error($sformatf("reset edges: the fill was offered at edge %0d and refused %0d times, not through rst_n and the walk", fill.offered, fill.refused));
      if (request.offered != release_edge || axil.offered > release_edge + 2)
        report_error("reset edges: the first accesses were not offered in the first cycle after rst_n");
      if (request.taken != first_accept_cycle || request.taken != ports_open_cycle)
        report_error($sformatf("reset edges: first request taken at edge %0d, the bench saw it at %0d and l2_req_ready rise at %0d",
          request.taken, first_accept_cycle, ports_open_cycle));
      if (!fill_taken_at(fill.taken))
        report_error("reset edges: the fill offered during rst_n was not taken when sch_fill_ready rose");
      if (axil.taken > ports_open_cycle + 4 || axil_address_cycle[serial] != axil.taken)
        report_error($sformatf("reset edges: first register read taken at edge %0d, the ports opened at %0d", axil.taken, ports_open_cycle));
      axil_wait(serial, value);
      if (value[1:0] !== 2'b00)
        report_error($sformatf("reset edges: CTRL reads %h as the first access after rst_n", value));
      wait_responses();
      stale_keep = 1'b0;
      wait_quiet();
      check_counter_totals("reset edges after rst_n");
      end_reset_case("rst_n alone in mid-traffic, a fill offered during it, a request and a register read right after it", errors_before);

      // Offer a write whose ready is high at the edge that samples axil_rst_n low
      errors_before = error_count;
      note("reset edges: axil_rst_n alone in mid-traffic, a write at its first edge, a read right after it");
      set_enable(1'b1, 3000, taken);
      set_scheduler(2, 40, 1'b1, 80, 10);
      background_on = 1'b1;
      step(100);
      axil_issue(1'b1, REG_CTRL, 32'h3, 4'hF, 0, 0, serial);
      start = cycle;
      while (s_axil_awready !== 1'b1) begin
        step();
        check_timeout(start, 40, "write ready before axil_rst_n");
      end

      // Lower the reset so that the write's handshake edge samples it low
      // The ready shows before a clk edge that the slave does not sample, so the reset lands one clk edge ahead.
      if (axil_clk !== 1'b1)
        report_error("reset edges: the write ready showed just before an axil_clk edge");
      drive_axil_rst_n = 1'b0;
      responses_before = responses_total;
      accepted_before = accept_log.size();
      step();
      if (s_axil_awready !== 1'b1 || s_axil_awvalid !== 1'b1 || axil_rst_n !== 1'b0)
        report_error("reset edges: the write was not offered with its ready high at the edge that samples axil_rst_n low");
      step(40);
      if (responses_total == responses_before && accept_log.size() == accepted_before)
        report_error("reset edges: L2 traffic stopped while axil_rst_n was low");

      // Release it with a read offered in the first axil_clk cycle after it
      axil_issue(1'b0, REG_CTRL, 32'h0, 4'h0, 0, 0, serial);
      drive_axil_rst_n = 1'b1;
      release_edge = cycle + 1 + ((axil_clk === 1'b0) ? 2 : 1);
      axil = '{-1, 0, -1};
      start = cycle;
      while (axil.taken < 0) begin
        step();
        follow_access(axil, "the AXI4-Lite read channel", s_axil_arvalid, s_axil_arready, axil_clk === 1'b0 && axil_rst_n === 1'b1, 1'b0);
        check_timeout(start, 40, "acceptance of the first register read after axil_rst_n");
      end
      step();
      note($sformatf("reset edges: after axil_rst_n, the register read was offered at edge +%0d and taken at +%0d", axil.offered - release_edge, axil.taken - release_edge));
      if (axil.offered > release_edge + 2)
        report_error("reset edges: the register read was not offered in the first axil_clk cycle after axil_rst_n");
      if (axil.taken - axil.offered > 4 || axil_address_cycle[serial] != axil.taken)
        report_error($sformatf("reset edges: the first register read after axil_rst_n waited %0d edges", axil.taken - axil.offered));
      axil_wait(serial, value, 40);
      if (value[1:0] !== 2'b01)
        report_error($sformatf("reset edges: CTRL reads %h after axil_rst_n, so the write at its edge was taken or ENABLE lost", value));
      background_on = 1'b0;
      wait_responses();
      wait_quiet();
      expect_register(REG_STATUS, 32'h1, 32'h3, "after axil_rst_n dropped a write");
      check_counter_totals("reset edges after axil_rst_n");
      end_reset_case("axil_rst_n alone in mid-traffic, a write at its first edge, a read right after it", errors_before);
    endtask

    // Run modes

    // Clear ENABLE around write misses
    // The sweep moves the write across the cycle in which the mode change
    // starts its drain. The fill comes late, so a drain that misses the new
    // entry walks the sets without it and the dirty sector is left behind.
    task run_modes_write_miss_sweep();
      sector_t sector;
      sector_data_t data;
      int taken;
      int serial;
      bit [7:0] id;
      bit [31:0] value;
      note("modes: ENABLE cleared while a write miss enters the miss table");
      set_quiet_ports();
      fill_delay_min = 150;
      fill_delay_max = 150;
      for (int offset = 0; offset < 10; offset++) begin
        set_enable(1'b1, 2000, taken);
        sector = sector_at(offset % 4, 400 + offset, 24'h9F000 + offset);
        data = random_sector(test_rand(), 40);
        axil_issue(1'b1, REG_CTRL, 32'h0, 4'h1, 0, 0, serial);
        enable_requested = 1'b0;
        step(offset);
        push_write(sector, data, 32'hFFFF_FFFF);
        axil_wait(serial, value);

        // Wait for disabled mode, then read the sector back from the scheduler
        begin
          int start;
          start = cycle;
          forever begin
            axil_read(REG_STATUS, value);
            if (value[1:0] == 2'b00)
              break;
            check_timeout(start, 20000, "disabled mode after clearing ENABLE");
          end
        end
        push_read(sector, id);
        wait_responses();
        wait_quiet();
      end
      check_counter_totals("modes after the write miss sweep");
    endtask

    task run_modes();
      int taken;
      bit [31:0] value;
      int serial;

      bring_up(1'b0);
      set_scheduler(2, 50, 1'b1, 80, 10);
      response_ready_percent = 80;
      build_pool(4, 6, 16, 24'h91000);

      // Serve traffic while disabled
      note("modes: disabled-mode traffic");
      background_read_percent = 50;
      background_on = 1'b1;
      step(1200);
      background_on = 1'b0;
      wait_responses();
      wait_quiet();
      begin
        int values [4];
        read_counters(values[0], values[1], values[2], values[3]);
        if (values[0] != 0 || values[1] != 0 || values[2] != reads_accepted || values[3] != writes_accepted)
          report_error($sformatf("modes: disabled counters %0d %0d %0d %0d for %0d reads and %0d writes",
            values[0], values[1], values[2], values[3], reads_accepted, writes_accepted));
      end
      final_compare("modes disabled");

      // Set ENABLE under traffic
      note("modes: setting ENABLE under traffic");
      background_read_percent = 60;
      background_on = 1'b1;
      step(300);
      set_enable(1'b1, 2000, taken);
      step(1000);

      // Flush under traffic
      note("modes: flush under traffic");
      flush_buffer();
      step(800);

      // Clear ENABLE under traffic
      note("modes: clearing ENABLE under traffic");
      set_enable(1'b0, 20000, taken);
      step(600);

      // Queue a mode change behind a flush
      note("modes: ENABLE written during a flush");
      set_enable(1'b1, 2000, taken);
      step(600);
      axil_write(REG_CTRL, 32'h3);
      axil_write(REG_CTRL, 32'h0);
      expect_register(REG_STATUS, 32'h2, 32'h2, "mode change queued behind a flush");
      enable_requested = 1'b0;
      begin
        int start;
        start = cycle;
        forever begin
          axil_read(REG_STATUS, value);
          if (value[1:0] == 2'b00)
            break;
          check_timeout(start, 30000, "disabled mode after the flush");
        end
      end
      step(400);

      // Drain and compare
      background_on = 1'b0;
      wait_responses();
      wait_quiet();
      check_counter_totals("modes");
      run_modes_write_miss_sweep();
      final_compare("modes");
    endtask

    // Run registers

    task run_registers();
      bit [31:0] value;
      int serials [$];
      int serial;
      bit [7:0] unmapped [8];

      bring_up(1'b0);
      set_quiet_ports();
      unmapped = '{8'h08, 8'h0C, 8'h20, 8'h24, 8'h3C, 8'h40, 8'h80, 8'hFC};

      // Write and read unmapped offsets
      note("registers: unmapped offsets");
      foreach (unmapped[i])
        axil_write(unmapped[i], 32'hFFFF_FFFF);
      foreach (unmapped[i])
        expect_register(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped offset");

      // Write the read-only registers
      note("registers: read-only registers");
      for (int offset = 8'h04; offset <= 8'h1C; offset += 4)
        axil_write(offset[7:0], 32'hFFFF_FFFF);
      check_reset_registers("after writes to read-only registers");

      // Write CTRL with each strobe
      note("registers: write strobes");
      axil_write(REG_CTRL, 32'h1, 4'h0);
      axil_write(REG_CTRL, 32'hFFFF_FFFF, 4'hE);
      step(100);
      expect_register(REG_CTRL, 32'h0, 32'h3, "CTRL written without strobe 0");
      expect_register(REG_STATUS, 32'h0, 32'h3, "CTRL written without strobe 0");
      axil_write(REG_CTRL, 32'h1, 4'h1);
      expect_register(REG_CTRL, 32'h1, 32'h3, "CTRL after setting ENABLE");
      begin
        int start;
        start = cycle;
        forever begin
          axil_read(REG_STATUS, value);
          if (value[1:0] == 2'b01)
            break;
          check_timeout(start, 2000, "STATUS.ENABLED");
        end
      end
      enable_requested = 1'b1;
      model_enabled = 1'b1;

      // Count known hits and misses
      note("registers: counters");
      begin
        sector_t sectors [8];
        for (int i = 0; i < 8; i++)
          sectors[i] = sector_at(i % 4, 200 + i, 24'hE0000 + i);
        for (int i = 0; i < 5; i++)
          issue_read(sectors[i]);
        wait_quiet();
        for (int i = 0; i < 3; i++)
          issue_read(sectors[i]);
        issue_write(sectors[5], random_sector(test_rand(), 20), 32'h0000_FFFF);
        issue_write(sectors[6], random_sector(test_rand(), 20), 32'hFFFF_FFFF);
        wait_quiet();
        for (int i = 0; i < 4; i++)
          issue_write(sectors[i], random_sector(test_rand(), 0), 32'h0F0F_0F0F);
        wait_quiet();
        check_model_counters("registers counters");
      end

      // Read FLUSH while it runs
      note("registers: FLUSH bit");
      axil_write(REG_CTRL, 32'h1);
      step(20);
      expect_register(REG_STATUS, 32'h1, 32'h3, "CTRL written with FLUSH 0");
      axil_write(REG_CTRL, 32'h3);
      expect_register(REG_CTRL, 32'h3, 32'h3, "CTRL right after starting a flush");
      expect_register(REG_STATUS, 32'h3, 32'h3, "STATUS right after starting a flush");
      begin
        int start;
        start = cycle;
        forever begin
          axil_read(REG_CTRL, value);
          if (!value[1])
            break;
          check_timeout(start, 40000, "end of the flush");
        end
      end
      expect_register(REG_CTRL, 32'h1, 32'h3, "CTRL after the flush");
      expect_register(REG_STATUS, 32'h1, 32'h3, "STATUS after the flush");
      model_flush();
      predicted_victims.delete();

      // Run transfers back to back
      note("registers: back-to-back transfers under back-pressure");
      axil_ready_percent = 35;
      for (int i = 0; i < 6; i++) begin
        axil_issue(1'b1, unmapped[i], test_rand(), 4'hF, i % 3, (i + 1) % 3, serial);
        serials.push_back(serial);
        axil_issue(1'b0, REG_READ_HITS + 4 * (i % 4), 32'h0, 4'h0, 0, 0, serial);
        serials.push_back(serial);
      end
      foreach (serials[i])
        axil_wait(serials[i], value);
      axil_ready_percent = 100;
      check_model_counters("registers after back-to-back transfers");

      // Read counters under traffic
      note("registers: counters during traffic");
      build_pool(2, 4, 8, 24'hE1000);
      background_read_percent = 80;
      background_on = 1'b1;
      begin
        int previous_hits;
        previous_hits = 0;
        for (int i = 0; i < 20; i++) begin
          axil_issue(1'b0, REG_READ_HITS, 32'h0, 4'h0, 0, 0, serial);
          check_counters_in_traffic(previous_hits, serial);
          step(test_range(5, 40));
        end
      end
      background_on = 1'b0;
      wait_responses();
      wait_quiet();
      check_counter_totals("registers");
    endtask

    // Run ordering

    function int misses_of(sector_t sector);
      int count;
      count = 0;
      foreach (miss_log[i])
        if (miss_log[i].sector == sector)
          count++;
      return count;
    endfunction

    function int evictions_of(sector_t sector);
      int count;
      count = 0;
      foreach (evict_log[i])
        if (evict_log[i].sector == sector)
          count++;
      return count;
    endfunction

    function bit request_accepted(sector_t sector);
      foreach (accept_log[i])
        if (accept_log[i].sector == sector)
          return 1'b1;
      return 1'b0;
    endfunction

    task start_case(string name);
      note($sformatf("case %s", name));
      clear_logs();
      set_quiet_ports();
    endtask

    task case_r1();
      sector_t x;
      sector_data_t data;
      start_case("R1: read and write miss to one sector, back to back");
      x = sector_at(0, 10, 24'h11100);
      fill_delay_min = 20;
      fill_delay_max = 20;
      data = random_sector(test_rand(), 30);
      issue_read(x);
      issue_write(x, data, 32'h00FF_00F0);
      wait_quiet();
      if (accept_log.size() != 2 || accept_log[1].cycle != accept_log[0].cycle + 1)
        note("R1: the two requests were not accepted on consecutive cycles");
      if (misses_of(x) != 1)
        report_error($sformatf("R1: sector fetched %0d times", misses_of(x)));
      issue_read(x);
      wait_quiet();
      check_model_counters("R1");
    endtask

    task case_r2();
      sector_t x;
      sector_t y;
      int start;
      start_case("R2: dirty eviction held by sch_evict_ready, then a read of it");
      x = sector_at(1, 20, 24'h12100);
      y = sector_at(1, 20, 24'h12101);
      issue_write(x, random_sector(test_rand(), 100), 32'hFFFF_FFFF);
      wait_quiet();
      evict_hold = 1'b1;
      issue_read(y);
      start = cycle;
      while (!(sch_evict_valid === 1'b1 && sch_evict_addr === x)) begin
        step();
        check_timeout(start, 500, "eviction of the dirty sector");
      end
      issue_read(x);
      step(200);
      if (misses_of(x) != 1)
        report_error("R2: the read missed before the eviction was taken");
      evict_hold = 1'b0;
      wait_quiet();
      if (evictions_of(x) != 1 || misses_of(x) != 2)
        report_error($sformatf("R2: %0d evictions and %0d misses of the sector", evictions_of(x), misses_of(x)));
      else if (miss_log[miss_log.size() - 1].cycle <= evict_log[0].cycle)
        report_error("R2: the second miss left before the eviction handshake");
      check_victims("R2", 0, 1'b1);
      check_model_counters("R2");
    endtask

    task case_r3();
      sector_t hits [8];
      sector_t grow;
      sector_t dirty;
      sector_t fill;
      sector_data_t data;
      start_case("R3: growing write into a bank busy with read hits, while a fill evicts there");
      for (int i = 0; i < 8; i++) begin
        hits[i] = sector_at(2, 30 + i, 24'h13100 + i);
        issue_read(hits[i]);
      end
      grow = sector_at(2, 40, 24'h13200);
      dirty = sector_at(2, 41, 24'h13300);
      fill = sector_at(2, 41, 24'h13301);
      exact_sector(32, data);
      issue_write(grow, data, 32'hFFFF_FFFF);
      issue_write(dirty, random_sector(test_rand(), 100), 32'hFFFF_FFFF);
      wait_quiet();
      response_ready_percent = 50;
      for (int i = 0; i < 40; i++)
        issue_read(hits[i % 8]);
      issue_write(grow, random_sector(test_rand(), 100), 32'hFFFF_FFFF);
      for (int i = 0; i < 10; i++)
        issue_read(hits[i % 8]);
      issue_read(fill);
      for (int i = 0; i < 60; i++)
        issue_read(hits[i % 8]);
      wait_responses(3000);
      wait_quiet();
      check_victims("R3", 0, 1'b1);
      check_model_counters("R3");
    endtask

    task case_r4();
      sector_t x;
      sector_t y;
      sector_data_t data;
      start_case("R4: raw sector overwritten with zeros, then a read and a fill in its set");
      x = sector_at(3, 40, 24'h14100);
      y = sector_at(3, 40, 24'h14101);
      exact_sector(224, data);
      preload_sector(y, data);
      issue_write(x, random_sector(test_rand(), 100), 32'hFFFF_FFFF);
      wait_quiet();
      fill_delay_min = 1;
      fill_delay_max = 1;
      issue_write(x, '0, 32'hFFFF_FFFF);
      issue_read(x);
      issue_read(y);
      wait_quiet();
      check_victims("R4", 0, 1'b1);
      check_model_counters("R4");
    endtask

    task case_r5();
      sector_t dirty [4];
      sector_t missing [4];
      int taken;
      int log_start;
      start_case("R5: ENABLE cleared with dirty sectors and misses outstanding");
      for (int i = 0; i < 4; i++) begin
        dirty[i] = sector_at(1, 120 + i, 24'h15100 + i);
        missing[i] = sector_at(i, 130, 24'h15200 + i);
        issue_write(dirty[i], random_sector(test_rand(), 30), 32'hFFFF_FFFF);
      end
      wait_quiet();
      fill_delay_min = 150;
      fill_delay_max = 150;
      log_start = miss_log.size();
      for (int i = 0; i < 4; i++)
        issue_read(missing[i]);
      wait_misses(log_start + 4);
      log_start = evict_log.size();
      set_enable(1'b0, 20000, taken);
      wait_quiet();
      check_victims("R5 clearing ENABLE", log_start, 1'b0);

      // Read while disabled, then enable
      for (int i = 0; i < 4; i++)
        issue_read(dirty[i]);
      wait_quiet();
      set_enable(1'b1, 2000, taken);
      for (int i = 0; i < 4; i++)
        issue_read(dirty[i]);
      wait_quiet();
      for (int i = 0; i < 4; i++)
        issue_read(dirty[i]);
      wait_quiet();
      check_model_counters("R5");
    endtask

    task case_r6();
      sector_t sectors [$];
      bit [7:0] id;
      start_case("R6: rst_n with misses outstanding, fills delivered after it");
      fill_hold = 1'b1;
      for (int i = 0; i < 3; i++) begin
        sectors.push_back(sector_at(i, 140, 24'h16100 + i));
        push_read(sectors[i], id);
      end
      wait_misses(3);
      stale_keep = 1'b1;
      stale_hold = 1'b1;
      fill_hold = 1'b0;
      pulse_core_reset(3, 1'b1);
      deliver_stale_fills("R6", sectors);
      check_counter_totals("R6");
    endtask

    task case_r7();
      sector_t x;
      sector_t z;
      bit [31:0] value;
      int start;
      int log_start;
      start_case("R7: flush with a write miss outstanding");
      x = sector_at(0, 70, 24'h17100);
      z = sector_at(0, 71, 24'h17101);
      fill_hold = 1'b1;
      issue_write(x, random_sector(test_rand(), 20), 32'h0F0F_F0F0);
      wait_misses(1);
      log_start = evict_log.size();
      axil_write(REG_CTRL, 32'h3);
      step(50);
      issue_read(z);
      step(200);
      expect_register(REG_CTRL, 32'h3, 32'h3, "R7 flush waiting for the fill");
      if (request_accepted(z))
        report_error("R7: a request was accepted while the flush waited");
      fill_hold = 1'b0;
      start = cycle;
      forever begin
        axil_read(REG_CTRL, value);
        if (!value[1])
          break;
        check_timeout(start, 40000, "end of the flush");
      end
      model_flush();
      if (evictions_of(x) != 1)
        report_error($sformatf("R7: write miss evicted %0d times by the flush", evictions_of(x)));
      predicted_victims.delete();
      wait_quiet();
      issue_read(x);
      wait_quiet();
      check_model_counters("R7");
    endtask

    task case_r8();
      sector_t x;
      sector_t z;
      sector_data_t data;
      int taken;
      int log_start;
      start_case("R8: partial write miss, and a partial write in disabled mode");
      x = sector_at(1, 80, 24'h18100);
      z = sector_at(1, 81, 24'h18101);
      issue_write(x, random_sector(test_rand(), 50), 32'h0F0F_00FF);
      wait_quiet();
      issue_read(x);
      wait_quiet();
      log_start = evict_log.size();
      set_enable(1'b0, 20000, taken);
      wait_quiet();
      check_victims("R8 clearing ENABLE", log_start, 1'b0);
      log_start = evict_log.size();
      data = random_sector(test_rand(), 50);
      issue_write(z, data, 32'hF0F0_F0F0);
      wait_quiet();
      if (evict_log.size() != log_start + 1 || evict_log[log_start].sector != z)
        report_error("R8: disabled-mode partial write did not leave as one eviction");
      else if (evict_log[log_start].data !== reference_memory[z])
        report_error("R8: disabled-mode partial write left with unmerged data");
      predicted_victims.delete();
      issue_read(z);
      wait_quiet();
      set_enable(1'b1, 2000, taken);
      check_model_counters("R8");
    endtask

    task case_s1();
      sector_t victim;
      sector_t other;
      sector_t hit;
      sector_t missing [17];
      int first;
      start_case("S1: held read hit of a sector that a fill evicts meanwhile");
      victim = sector_at(2, 90, 24'h19100);
      other = sector_at(2, 90, 24'h19101);
      preload_sector(victim, random_sector(test_rand(), 100));
      issue_read(victim);
      wait_quiet();
      response_hold = 1'b1;
      issue_read(victim);
      step(30);
      issue_read(other);
      step(80);
      response_hold = 1'b0;
      wait_quiet();
      check_victims("S1", 0, 1'b1);

      // Queue a hit behind a full miss table
      note("case S1: read hit behind a full miss table");
      hit = sector_at(3, 91, 24'h19200);
      issue_read(hit);
      wait_quiet();
      clear_logs();
      fill_hold = 1'b1;
      for (int i = 0; i < 17; i++) begin
        missing[i] = sector_at(i % 4, 150 + i, 24'h19300 + i);
        issue_read(missing[i]);
      end
      issue_read(hit);
      step(150);
      if (miss_log.size() != 16)
        report_error($sformatf("S1: %0d misses outstanding with fills held, expected 16", miss_log.size()));
      fill_hold = 1'b0;
      wait_quiet();
      first = 0;
      foreach (miss_log[i])
        if (miss_log[i].sector != missing[i])
          first++;
      if (first != 0 || miss_log.size() != 17)
        report_error("S1: misses did not leave in acceptance order");
      check_model_counters("S1");
    endtask

    task case_s2();
      sector_t grow [3];
      sector_t dirty;
      sector_data_t data;
      int lengths [3];
      start_case("S2: three growing write hits in one bank, the first needing a dirty victim");
      lengths = '{2, 3, 8};
      dirty = sector_at(3, 100, 24'h1A100);
      for (int i = 0; i < 3; i++) begin
        grow[i] = sector_at(3, 100 + i, 24'h1A200 + i);
        exact_sector(32, data);
        issue_write(grow[i], data, 32'hFFFF_FFFF);
        wait_quiet();
      end
      exact_sector(224, data);
      issue_write(dirty, data, 32'hFFFF_FFFF);
      wait_quiet();
      evict_hold = 1'b1;
      for (int i = 0; i < 3; i++) begin
        exact_sector(lengths[i] == 8 ? 256 : 32 * lengths[i], data);
        issue_write(grow[i], data, 32'hFFFF_FFFF);
      end
      step(100);
      evict_hold = 1'b0;
      wait_quiet();
      for (int i = 0; i < 3; i++)
        issue_read(grow[i]);
      issue_read(dirty);
      wait_quiet();
      check_victims("S2", 0, 1'b1);
      check_model_counters("S2");
    endtask

    task case_s3(bit with_flush);
      sector_t x;
      sector_t y;
      sector_data_t data;
      int start;
      bit [31:0] value;
      bit [7:0] id;
      if (with_flush)
        start_case("S3: fill arriving while a growing write holds the set, with a flush");
      else
        start_case("S3: fill arriving while a growing write holds the set");
      x = sector_at(0, 110 + with_flush, 24'h1B100);
      y = sector_at(0, 110 + with_flush, 24'h1B101);
      exact_sector(32, data);
      issue_write(x, data, 32'hFFFF_FFFF);
      wait_quiet();

      // Predict the fill after the growing write, because the fill waits for the lock of its set.
      fill_hold = 1'b1;
      push_read(y, id);
      wait_misses(miss_log.size() + 1);
      issue_write(x, random_sector(test_rand(), 100), 32'hFFFF_FFFF);
      model_request(1'b0, y, '0, 32'h0);
      start = cycle;
      while (!request_accepted(x) || accept_log[accept_log.size() - 1].sector != x) begin
        step();
        check_timeout(start, 500, "acceptance of the growing write");
      end
      step(5);
      fill_hold = 1'b0;
      if (with_flush) begin
        axil_write(REG_CTRL, 32'h3);
        start = cycle;
        forever begin
          axil_read(REG_CTRL, value);
          if (!value[1])
            break;
          check_timeout(start, 40000, "end of the flush");
        end
        model_flush();
      end
      wait_quiet();
      if (with_flush)
        check_victims("S3 with a flush", 0, 1'b0);
      else
        check_victims("S3", 0, 1'b0);
      if (with_flush) begin
        issue_read(x);
        issue_read(y);
        wait_quiet();
      end
      check_model_counters("S3");
    endtask

    task case_s4();
      sector_t a;
      sector_t b;
      sector_t stale [$];
      bit [5:0] old_tag;
      bit [7:0] id;
      start_case("S4: stale fill after rst_n pulses, with a new miss on the same tag");
      a = sector_at(1, 160, 24'h1C100);
      b = sector_at(1, 161, 24'h1C101);

      // Pulse inside one walk, then with full walks that bring the generation back.
      for (int variant = 0; variant < 2; variant++) begin
        pulse_core_reset(2, 1'b1);
        clear_logs();
        fill_hold = 1'b1;
        push_read(a, id);
        wait_misses(1);
        old_tag = miss_log[0].tag;
        stale_keep = 1'b1;
        stale_hold = 1'b1;
        fill_hold = 1'b0;
        for (int pulse = 0; pulse < 4; pulse++) begin
          drive_rst_n = 1'b0;
          step(2);
          drive_rst_n = 1'b1;
          if (variant == 0 && pulse < 3)
            step(18);
          else
            wait_ports_open();
        end
        wait_ports_open();
        clear_logs();
        fill_hold = 1'b1;
        push_read(b, id);
        wait_misses(1);
        note($sformatf("S4: old tag %h, new miss tag %h%0s", old_tag, miss_log[0].tag, old_tag == miss_log[0].tag ? " (same)" : ""));
        stale_hold = 1'b0;
        step(60);
        if (fill_log.size() != 1)
          report_error("S4: the stale fill was not taken and dropped");
        fill_hold = 1'b0;
        wait_responses();
        stale_keep = 1'b0;
        wait_quiet();
      end
      check_counter_totals("S4");
    endtask

    task case_s5();
      sector_t sectors [8];
      int start;
      int serial;
      int requested;
      bit [31:0] value;
      bit enabled;
      bit [7:0] id;
      start_case("S5: ENABLE set while L2 reads every 20 cycles and fills take 100");
      pulse_core_reset(2, 1'b1);
      fill_delay_min = 100;
      fill_delay_max = 100;
      for (int i = 0; i < 8; i++)
        sectors[i] = sector_at(i % 4, 170 + i, 24'h1D100 + i);

      // Set ENABLE among steady reads
      for (int i = 0; i < 10; i++) begin
        push_read(sectors[i % 8], id);
        step(20);
      end
      axil_write(REG_CTRL, 32'h1);
      requested = cycle;
      enabled = 1'b0;
      while (!enabled) begin
        axil_issue(1'b0, REG_STATUS, 32'h0, 4'h0, 0, 0, serial);
        push_read(sectors[test_range(0, 7)], id);
        step(20);
        axil_wait(serial, value);
        enabled = value[1:0] == 2'b01;
        check_timeout(requested, 2000, "STATUS.ENABLED under steady reads (bound 2000 cycles)");
      end
      note($sformatf("S5: enabled %0d cycles after the register write", cycle - requested));
      enable_requested = 1'b1;

      // Read the sectors again
      for (int i = 0; i < 24; i++) begin
        push_read(sectors[i % 8], id);
        step(20);
      end
      wait_responses();
      wait_quiet();
      begin
        int values [4];
        read_counters(values[0], values[1], values[2], values[3]);
        if (values[0] < 8)
          report_error($sformatf("S5: only %0d read hits after enabling", values[0]));
      end
      check_counter_totals("S5");
    endtask

    task case_s6();
      sector_t full [4];
      sector_t incoming;
      sector_data_t data;
      start_case("S6: raw fill into a full set right after a write hit in slot 3");
      for (int i = 0; i < 4; i++) begin
        full[i] = sector_at(3, 180, 24'h1E100 + i);
        exact_sector(64, data);
        issue_write(full[i], data, 32'hFFFF_FFFF);
        wait_quiet();
      end

      // Rewrite the slot-3 sector in place
      exact_sector(64, data);
      issue_write(full[3], data, 32'hFFFF_FFFF);
      wait_quiet();

      // Fill a raw sector, which must evict all four
      incoming = sector_at(3, 180, 24'h1E104);
      preload_sector(incoming, random_sector(test_rand(), 100));
      issue_read(incoming);
      wait_quiet();
      check_victims("S6", 0, 1'b0);

      // Read the four back from DRAM
      for (int i = 0; i < 4; i++) begin
        issue_read(full[i]);
        wait_quiet();
      end
      check_model_counters("S6");
    endtask

    task case_s7();
      sector_t held [4];
      sector_t held_reads [4];
      sector_t first_grow;
      sector_t first_victim;
      sector_t second_grow;
      sector_t second_victim;
      sector_t fill_victim;
      sector_t fill_sector;
      sector_data_t data;
      int start;
      bit [7:0] id;
      start_case("S7: merge result and fill waiting together behind a full eviction buffer");

      // Place a dirty raw sector in five sets
      for (int i = 0; i < 4; i++) begin
        held[i] = sector_at(3, 190 + i, 24'h1F100 + i);
        held_reads[i] = sector_at(3, 190 + i, 24'h1F110 + i);
        issue_write(held[i], random_sector(test_rand(), 100), 32'hFFFF_FFFF);
      end
      fill_victim = sector_at(2, 190, 24'h1F140);
      fill_sector = sector_at(2, 190, 24'h1F141);
      issue_write(fill_victim, random_sector(test_rand(), 100), 32'hFFFF_FFFF);

      // Pair a one-segment sector with a dirty seven-segment one in banks 0 and 1
      first_grow = sector_at(0, 190, 24'h1F120);
      first_victim = sector_at(0, 190, 24'h1F121);
      second_grow = sector_at(1, 190, 24'h1F130);
      second_victim = sector_at(1, 190, 24'h1F131);
      exact_sector(32, data);
      issue_write(first_grow, data, 32'hFFFF_FFFF);
      exact_sector(32, data);
      issue_write(second_grow, data, 32'hFFFF_FFFF);
      wait_quiet();
      exact_sector(224, data);
      issue_write(first_victim, data, 32'hFFFF_FFFF);
      exact_sector(224, data);
      issue_write(second_victim, data, 32'hFFFF_FFFF);
      wait_quiet();

      // Fill the eviction buffer and hold it
      evict_hold = 1'b1;
      for (int i = 0; i < 4; i++)
        issue_read(held_reads[i]);
      wait_responses(500);
      step(40);

      // Grow in bank 0, which waits for a free entry
      issue_write(first_grow, random_sector(test_rand(), 100), 32'hFFFF_FFFF);
      wait_accepted(500);
      step(40);

      // Queue a growing write in bank 1 and a read miss in bank 2 behind it
      // The model takes the fill first, because a fill that waited through a merge job gets the next turn.
      data = random_sector(test_rand(), 100);
      model_request(1'b0, fill_sector, '0, 32'h0);
      model_request(1'b1, second_grow, data, 32'hFFFF_FFFF);
      push_write(second_grow, data, 32'hFFFF_FFFF);
      push_read(fill_sector, id);
      wait_responses(500);
      step(40);
      if (evict_log.size() != 0)
        report_error($sformatf("S7: %0d evictions taken while sch_evict_ready was held low", evict_log.size()));

      // Release the buffer and compare the victim order
      evict_hold = 1'b0;
      wait_quiet();
      check_victims("S7", 0, 1'b1);
      issue_read(first_grow);
      issue_read(second_grow);
      issue_read(fill_sector);
      wait_quiet();
      check_model_counters("S7");
    endtask

    task case_s8();
      sector_t written;
      sector_t filled;
      sector_data_t data;
      int misses_before;
      bit [7:0] id;
      start_case("S8: fill of a raw sector chosen while a write hit takes the lock of its set");

      // Sweep the write against the fill, because their meeting cycle is not visible at the ports
      for (int offset = -4; offset < 12; offset++) begin
        written = sector_at(1, 200 + offset + 4, 24'h20100 + offset + 4);
        filled = sector_at(1, 200 + offset + 4, 24'h20180 + offset + 4);
        preload_sector(written, random_sector(test_rand(), 100));
        preload_sector(filled, random_sector(test_rand(), 100));
        issue_read(written);
        wait_quiet();

        // Hold the fill of the other raw sector, then release it around the write
        fill_hold = 1'b1;
        push_read(filled, id);
        wait_misses(miss_log.size() + 1);
        misses_before = misses_of(written);
        data = random_sector(test_rand(), 100);
        if (offset < 0) begin
          push_write(written, data, 32'hFFFF_FFFF);
          step(-offset);
          fill_hold = 1'b0;
        end else begin
          fill_hold = 1'b0;
          step(offset);
          push_write(written, data, 32'hFFFF_FFFF);
        end
        wait_quiet();

        // Predict in the order the ports showed: a second miss of the written sector means the fill went first
        if (misses_of(written) > misses_before) begin
          model_request(1'b0, filled, '0, 32'h0);
          model_request(1'b1, written, data, 32'hFFFF_FFFF);
        end else begin
          model_request(1'b1, written, data, 32'hFFFF_FFFF);
          model_request(1'b0, filled, '0, 32'h0);
        end
        issue_read(written);
        wait_quiet();
        issue_read(filled);
        wait_quiet();
        check_victims($sformatf("S8 offset %0d", offset), 0, 1'b1);
        clear_logs();
      end
      check_model_counters("S8");
    endtask

    task case_s9();
      sector_t filled;
      sector_t hits [4];
      start_case("S9: hits to one bank released together by a fill placed in that bank");

      // Put the write hit at each place of the burst, behind a read miss and a write miss
      for (int variant = 0; variant < 8; variant++) begin
        int frame;
        int place;
        bit write_miss;
        frame = 220 + 5 * variant;
        place = variant % 4;
        write_miss = variant >= 4;
        filled = sector_at(2, frame, 24'h21100 + 16 * variant);
        for (int i = 0; i < 4; i++) begin
          hits[i] = sector_at(2, frame + 1 + i, 24'h21101 + 16 * variant + i);
          issue_read(hits[i]);
        end
        wait_quiet();

        // Hold the fill of a sector in the same bank
        fill_hold = 1'b1;
        if (write_miss)
          issue_write(filled, random_sector(test_rand(), 30), 32'h00FF_F00F);
        else
          issue_read(filled);
        wait_misses(miss_log.size() + 1);
        step(10);

        // Queue a read of the missing sector, then four hits to its bank
        // The read waits for the fill's tag row write and the hits queue behind it, so all
        // five reach the tag stage back to back, right behind the fill's bank write. That
        // write keeps the bank busy for eight cycles, long enough to fill its command queue.
        issue_read(filled);
        for (int i = 0; i < 4; i++)
          if (i == place)
            issue_write(hits[i], random_sector(test_rand(), 30), 32'h0FF0_F00F);
          else
            issue_read(hits[i]);
        step(40);

        // Release the fill and expect every response in order
        fill_hold = 1'b0;
        wait_responses(2000);
        wait_quiet();
        check_victims($sformatf("S9 variant %0d", variant), 0, 1'b1);
        clear_logs();
      end

      // Read every sector back
      for (int variant = 0; variant < 8; variant++) begin
        issue_read(sector_at(2, 220 + 5 * variant, 24'h21100 + 16 * variant));
        for (int i = 0; i < 4; i++)
          issue_read(sector_at(2, 220 + 5 * variant + 1 + i, 24'h21101 + 16 * variant + i));
      end
      wait_quiet();
      check_model_counters("S9");
    endtask

    task run_ordering();
      bring_up(1'b1);
      model_enabled = 1'b1;
      case_r1();
      case_r2();
      case_r3();
      case_r4();
      case_r7();
      case_r8();
      case_s1();
      case_s2();
      case_s3(1'b0);
      case_s3(1'b1);
      case_s6();
      case_s7();
      case_s8();
      case_s9();
      case_r5();
      final_compare("ordering before resets");
      case_r6();
      case_s4();
      case_s5();
      final_compare("ordering");
    endtask

    // Report one directed case or run
    task end_case(string name, int errors_before);
      if (error_count == errors_before)
        note($sformatf("%s: passed", name));
      else
        note($sformatf("%s: FAILED with %0d errors", name, error_count - errors_before));
    endtask

    // Wait for the queued requests, without failing the run
    task wait_accepted_within(int limit);
      int start;
      start = cycle;
      while ((request_queue.size() > 0 || request_presented) && cycle - start < limit)
        step();
    endtask

    // Run order_fill

    // A read miss of sector S queues behind four fill responses while L2 holds l2_rsp_ready low, and a write and
    // a second read of S with the same id follow it. The second read can hit only once the fill is installed, and
    // its data then waits in a bank response queue, which must not let it leave ahead of the first read's response
    // from the fill.
    task run_order_fill();
      sector_t sector;
      sector_t others [4];
      sector_data_t data;
      int errors_before;
      string name;

      bring_up(1'b1);
      set_quiet_ports();
      shared_ids = 1'b1;

      // Move S through the four banks
      for (int bank = 0; bank < 4; bank++) begin
        name = $sformatf("order_fill, sector in bank %0d", bank);
        start_case(name);
        errors_before = error_count;
        sector = sector_at(bank, 60 + bank, 24'h3B000 + 16 * bank);
        for (int i = 0; i < 4; i++)
          others[i] = sector_at(i, 70 + 4 * bank + i, 24'h3B100 + 16 * bank + i);
        do
          data = random_sector(test_rand(), 30);
        while (merge_bytes(projected_data(sector), data, 32'h0000_FFFF) == projected_data(sector));

        // Hold responses, then queue four misses, a miss of S, a write of S and a read of S
        response_hold = 1'b1;
        step(2);
        for (int i = 0; i < 4; i++)
          push_shared_read(others[i], 8'h10 + i);
        push_shared_read(sector, 8'h21);
        push_write(sector, data, 32'h0000_FFFF);
        push_shared_read(sector, 8'h21);
        step(400);

        // Release responses and compare the order
        response_hold = 1'b0;
        wait_responses(2000);
        wait_quiet();
        if (misses_of(sector) != 1)
          report_error($sformatf("%s: sector fetched %0d times, the write and second read should hit", name, misses_of(sector)));
        end_case({"case ", name}, errors_before);
      end
      check_counter_totals("order_fill");
    endtask

    // Run order_hit

    // A read hit of sector S waits in its bank response queue behind four other hits while L2 holds l2_rsp_ready
    // low. A write hit makes S dirty, then S leaves the buffer, and a read of S with the same id misses and is
    // answered from its fill.
    task order_hit_case(int variant);
      sector_t sector;
      sector_t raw_sector;
      sector_t others [4];
      sector_data_t data;
      int start;
      int errors_before;
      string name;

      case (variant)
        0: name = "order_hit, sector evicted by a raw write miss in its set";
        1: name = "order_hit, sector evicted by a software flush";
        default: name = "order_hit, sector evicted by clearing ENABLE";
      endcase
      start_case(name);
      errors_before = error_count;
      sector = sector_at(1, 80 + variant, 24'h3C000 + 16 * variant);
      raw_sector = sector_at(1, 80 + variant, 24'h3C008 + 16 * variant);
      for (int i = 0; i < 4; i++)
        others[i] = sector_at(i, 90 + 4 * variant + i, 24'h3C100 + 16 * variant + i);

      // Install S in one segment and four sectors in other sets
      preload_sector(sector, '0);
      push_shared_read(sector, 8'h21);
      for (int i = 0; i < 4; i++)
        push_shared_read(others[i], 8'h10 + i);
      wait_responses(2000);
      wait_quiet();
      clear_logs();

      // Hold responses, then queue four hits, a hit of S and a one-byte write of S
      response_hold = 1'b1;
      step(2);
      start = cycle;
      for (int i = 0; i < 4; i++)
        push_shared_read(others[i], 8'h10 + i);
      push_shared_read(sector, 8'h21);
      data = '0;
      data[7:0] = 8'h01 + test_range(0, 126);
      push_write(sector, data, 32'h0000_00FF);
      while (cycle < start + 45)
        step();

      // Move S out of the buffer
      case (variant)
        0: begin
          data = random_sector(test_rand(), 100);
          if (sector_segments(data) != SEGMENTS)
            fatal_error("bench: the raw write does not need all eight segments");
          push_write(raw_sector, data, 32'hFFFF_FFFF);
          while (cycle < start + 345)
            step();
        end
        1: axil_write(REG_CTRL, 32'h3);
        default: begin
          axil_write(REG_CTRL, 32'h0);
          enable_requested = 1'b0;
        end
      endcase

      // Read S again, then release responses
      push_shared_read(sector, 8'h21);
      wait_accepted_within(20000);
      step(300);
      response_hold = 1'b0;
      wait_responses(2000);
      wait_quiet();
      if (evictions_of(sector) != 1 || misses_of(sector) != 1)
        report_error($sformatf("%s: sector evicted %0d times and fetched %0d times, expected once each", name, evictions_of(sector), misses_of(sector)));
      end_case({"case ", name}, errors_before);
    endtask

    task run_order_hit();
      bring_up(1'b1);
      set_quiet_ports();
      shared_ids = 1'b1;
      for (int variant = 0; variant < 3; variant++)
        order_hit_case(variant);
      check_counter_totals("order_hit");
    endtask

    // Run flush_absorbed

    task run_flush_absorbed();
      sector_t dirty [64];
      bit [31:0] ctrl;
      bit [31:0] status;
      int log_start;
      int start;
      int left;
      int errors_before;
      bit flush_fell_early;
      bit busy_fell_early;
      string name;

      bring_up(1'b1);
      set_quiet_ports();
      model_enabled = 1'b1;
      name = "flush_absorbed, FLUSH written during the flush of an enable clear";
      start_case(name);
      errors_before = error_count;

      // Dirty 64 sectors, one a set, spread over the frames
      for (int i = 0; i < 64; i++) begin
        dirty[i] = sector_at(i % 4, (8 * i + 3) % 512, 24'h3D000 + i);
        issue_write(dirty[i], random_sector(test_rand(), 30), 32'hFFFF_FFFF);
      end
      wait_quiet();
      log_start = evict_log.size();

      // Clear ENABLE, then request a flush 200 cycles later
      axil_write(REG_CTRL, 32'h0);
      enable_requested = 1'b0;
      start = cycle;
      step(200);
      axil_write(REG_CTRL, 32'h2);
      axil_read(REG_CTRL, ctrl);
      axil_read(REG_STATUS, status);
      left = 64 - (evict_log.size() - log_start);
      note($sformatf("%s: CTRL %h and STATUS %h right after the request, %0d dirty sectors still to leave", name, ctrl, status, left));
      if (left == 0)
        report_error($sformatf("%s: every dirty sector left before the request, so the case tests nothing", name));
      if (ctrl[1:0] !== 2'b10)
        report_error($sformatf("%s: CTRL reads %h with %0d dirty sectors still to leave, expected FLUSH 1 and ENABLE 0", name, ctrl, left));
      if (status[1] !== 1'b1)
        report_error($sformatf("%s: STATUS reads %h with %0d dirty sectors still to leave, expected BUSY", name, status, left));

      // Poll both registers until the buffer is disabled
      // Each register is judged against the evictions seen when its read response arrives, because the value is
      // sampled before that.
      flush_fell_early = 1'b0;
      busy_fell_early = 1'b0;
      forever begin
        axil_read(REG_CTRL, ctrl);
        left = 64 - (evict_log.size() - log_start);
        if (!ctrl[1] && left > 0 && !flush_fell_early) begin
          flush_fell_early = 1'b1;
          report_error($sformatf("%s: CTRL.FLUSH reads 0 with %0d dirty sectors still to leave", name, left));
        end
        axil_read(REG_STATUS, status);
        left = 64 - (evict_log.size() - log_start);
        if (!status[1] && left > 0 && !busy_fell_early) begin
          busy_fell_early = 1'b1;
          report_error($sformatf("%s: STATUS reads %h with %0d dirty sectors still to leave", name, status, left));
        end
        if (status[1:0] == 2'b00)
          break;
        check_timeout(start, 25000, "disabled mode after clearing ENABLE");
      end
      note($sformatf("%s: disabled %0d cycles after clearing ENABLE", name, cycle - start));
      expect_register(REG_CTRL, 32'h0, 32'h3, "CTRL after the mode change");

      // Compare the evictions and DRAM
      model_flush();
      model_enabled = 1'b0;
      wait_quiet();
      check_victims(name, log_start, 1'b0);
      final_compare(name);
      end_case({"case ", name}, errors_before);
    endtask

    // Run register_reset

    function string edge_name(int edge_cycle, int reset_edge);
      if (edge_cycle >= reset_edge)
        return $sformatf("E0+%0d", edge_cycle - reset_edge);
      return $sformatf("E0-%0d", reset_edge - edge_cycle);
    endfunction

    // Offer one register access around a core reset
    // E0 is the first clk edge that samples rst_n low and A0 the first axil_clk edge at or after it. The slave
    // first sees the access at A0, or one axil_clk cycle earlier when early is set, so that its ready may be loaded
    // at the last axil_clk edge before A0. No handshake may follow A0 until the tag walk has ended.
    task register_reset_case(bit write, bit aligned, int low_cycles, bit early);
      int serial;
      int offer_edge;
      int reset_edge;
      int first_axil_edge;
      int taken;
      int start;
      int errors_before;
      bit enabled_before;
      bit [31:0] value;
      string name;

      name = $sformatf("register_reset, %0s, E0 %0s, rst_n low %0s, access seen %0s",
        write ? "write of CTRL = 1" : "read of CTRL", aligned ? "on an axil_clk edge" : "between axil_clk edges",
        low_cycles == 1 ? "1 cycle" : $sformatf("%0d cycles", low_cycles), early ? "one axil_clk cycle before A0" : "first at A0");
      start_case(name);
      errors_before = error_count;
      enabled_before = enable_requested;

      // Queue the access just before an axil_clk edge, which drives it
      while (axil_clk !== 1'b0)
        step();
      offer_edge = cycle + 1;
      axil_issue(write, REG_CTRL, 32'h1, 4'hF, 0, 0, serial);

      // Place E0 against the offer
      step((aligned ? 1 : 0) + (early ? 2 : 0));
      drive_rst_n = 1'b0;
      reset_edge = cycle + 2;
      first_axil_edge = aligned ? reset_edge : reset_edge + 1;
      if ((axil_clk === 1'b1) != aligned)
        fatal_error("bench: E0 is not where the case puts it");
      step(low_cycles);
      drive_rst_n = 1'b1;
      wait_ports_open();
      axil_wait(serial, value);
      if (reset_start_cycle != reset_edge)
        report_error($sformatf("%s: bench placed E0 at %0d, rst_n was sampled low first at %0d", name, reset_edge, reset_start_cycle));

      // Check the handshake edge
      taken = axil_address_cycle[serial];
      note($sformatf("%s: offered from %s, taken at %s, ports open at %s",
        name, edge_name(offer_edge + 1, reset_edge), edge_name(taken, reset_edge), edge_name(ports_open_cycle, reset_edge)));
      if (taken > first_axil_edge && taken < ports_open_cycle)
        report_error($sformatf("%s: AXI4-Lite %0s taken at %s, after A0 (%s) and before the tag walk ended (%s)",
          name, write ? "write" : "read", edge_name(taken, reset_edge), edge_name(first_axil_edge, reset_edge), edge_name(ports_open_cycle, reset_edge)));
      if (taken > ports_open_cycle + 4)
        report_error($sformatf("%s: access taken %0d edges after the ports opened", name, taken - ports_open_cycle));

      // Check the outcome
      // A write taken at A0 is dropped and one taken after the walk is applied. Nothing is expected of a transfer
      // taken in between, which is already an error.
      if (write) begin
        axil_read(REG_CTRL, value);
        if (taken >= ports_open_cycle && value[1:0] !== 2'b01)
          report_error($sformatf("%s: CTRL reads %h after a write taken after the walk, expected 1", name, value));
        if (taken <= first_axil_edge && value[1:0] !== 2'b00)
          report_error($sformatf("%s: CTRL reads %h after a write taken at A0, expected it dropped", name, value));
        enable_requested = value[0];
        if (value[0]) begin
          start = cycle;
          forever begin
            axil_read(REG_STATUS, value);
            if (value[1:0] == 2'b01)
              break;
            check_timeout(start, 2000, "STATUS.ENABLED after the write");
          end
        end
      end else begin
        if (taken >= ports_open_cycle && value[1:0] !== 2'b00)
          report_error($sformatf("%s: CTRL reads %h after the walk, expected the reset value", name, value));
        if (taken <= first_axil_edge && value[1:0] !== 2'b00 && value[1:0] !== {1'b0, enabled_before})
          report_error($sformatf("%s: CTRL reads %h when taken at A0, expected the reset value or the value before rst_n", name, value));
        enable_requested = 1'b0;
      end
      end_case({"case ", name}, errors_before);
    endtask

    task run_register_reset();
      bring_up(1'b0);
      set_quiet_ports();
      enable_requested = 1'b0;

      // Sweep the reset against a write, then a read that finds the write's effect
      for (int aligned = 1; aligned >= 0; aligned--)
        for (int low = 1; low <= 4; low++) begin
          register_reset_case(1'b1, aligned, low, 1'b0);
          register_reset_case(1'b0, aligned, low, 1'b0);
        end

      // Offer at the last axil_clk edge before A0
      for (int aligned = 1; aligned >= 0; aligned--) begin
        register_reset_case(1'b1, aligned, 1, 1'b1);
        register_reset_case(1'b0, aligned, 1, 1'b1);
      end
    endtask

    // Run directed
    // The sign-off bench takes twelve runs at most, so the four directed runs share one. Each starts from its own
    // power-up reset.
    task run_directed();
      int errors_before;
      errors_before = error_count;
      run_order_fill();
      end_case("directed run order_fill", errors_before);
      shared_ids = 1'b0;
      errors_before = error_count;
      run_order_hit();
      end_case("directed run order_hit", errors_before);
      shared_ids = 1'b0;
      errors_before = error_count;
      run_flush_absorbed();
      end_case("directed run flush_absorbed", errors_before);
      errors_before = error_count;
      run_register_reset();
      end_case("directed run register_reset", errors_before);
    endtask

    // Select and start the run
    task run();
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", run_seed))
        run_seed = 1;
      trace = $test$plusargs("trace");
      void'($value$plusargs("planned_request_cycles=%d", planned_request_cycles));
      void'($value$plusargs("planned_response_cycles=%d", planned_response_cycles));
      case (test_name)
        "workload": max_cycles = 30000;
        "latency": max_cycles = 8000;
        "passing": max_cycles = 8000;
        "random": max_cycles = 100000;
        "format": max_cycles = 60000;
        "resets": max_cycles = 80000;
        "reset_edges": max_cycles = 8000;
        "modes": max_cycles = 320000;
        "registers": max_cycles = 60000;
        "ordering": max_cycles = 150000;
        "order_fill": max_cycles = 10000;
        "order_hit": max_cycles = 50000;
        "flush_absorbed": max_cycles = 30000;
        "register_reset": max_cycles = 20000;
        "directed": max_cycles = 110000;
        default: max_cycles = 1000;
      endcase
      clock_random = mix64(64'hC1B0_0000 + run_seed);
      test_random = mix64(64'h7E57_0000 + run_seed);
      memory_seed = mix64(64'hD7A3_0000 + run_seed);
      for (int i = 0; i < 256; i++)
        id_busy[i] = 1'b0;
      for (int k = 0; k < 4; k++)
        pass_history[k] = '0;
      model_reset();
      $display("run %s, seed %0d, clock period %0.3f ns", test_name, run_seed, period_ns);

      case (test_name)
        "workload": run_workload();
        "latency": run_latency();
        "passing": run_passing();
        "random": run_random(run_seed == 1 ? 1 : 2);
        "format": run_format();
        "resets": run_resets();
        "reset_edges": run_reset_edges();
        "modes": run_modes();
        "registers": run_registers();
        "ordering": run_ordering();
        "order_fill": run_order_fill();
        "order_hit": run_order_hit();
        "flush_absorbed": run_flush_absorbed();
        "register_reset": run_register_reset();
        "directed": run_directed();
        default: fatal_error($sformatf("unknown run %s", test_name));
      endcase
      finish_run();
    endtask

  endclass

  clb_bench bench = new();

  // Run the bench, drive the inputs
  always @(posedge clk) begin
    bench.clock_edge();
    rst_n <= bench.drive_rst_n;
    axil_rst_n <= bench.drive_axil_rst_n;
    l2_req_valid <= bench.drive_l2_req_valid;
    l2_req_write <= bench.drive_l2_req_write;
    l2_req_id <= bench.drive_l2_req_id;
    l2_req_addr <= bench.drive_l2_req_addr;
    l2_req_data <= bench.drive_l2_req_data;
    l2_req_mask <= bench.drive_l2_req_mask;
    l2_rsp_ready <= bench.drive_l2_rsp_ready;
    sch_miss_ready <= bench.drive_sch_miss_ready;
    sch_fill_valid <= bench.drive_sch_fill_valid;
    sch_fill_tag <= bench.drive_sch_fill_tag;
    sch_fill_addr <= bench.drive_sch_fill_addr;
    sch_fill_data <= bench.drive_sch_fill_data;
    sch_evict_ready <= bench.drive_sch_evict_ready;
    pass_in <= bench.drive_pass_in;
    s_axil_awvalid <= bench.drive_s_axil_awvalid;
    s_axil_awaddr <= bench.drive_s_axil_awaddr;
    s_axil_wvalid <= bench.drive_s_axil_wvalid;
    s_axil_wdata <= bench.drive_s_axil_wdata;
    s_axil_wstrb <= bench.drive_s_axil_wstrb;
    s_axil_bready <= bench.drive_s_axil_bready;
    s_axil_arvalid <= bench.drive_s_axil_arvalid;
    s_axil_araddr <= bench.drive_s_axil_araddr;
    s_axil_rready <= bench.drive_s_axil_rready;
  end

  initial
    bench.run();

endmodule
