// Top-level smoke test

module tb_top_smoke;
  localparam longint WATCHDOG_CYCLES = 200000;
  localparam int FILL_DELAY = 12;
  localparam int SPREAD_SECTORS = 32;
  localparam int STREAM_READS = 256;
  localparam int RANDOM_REQUESTS = 3000;

  // Clocks: axil_clk is clk divided by two, rising edges aligned
  logic clk = 1'b0;
  logic axil_clk = 1'b0;

  initial begin
    forever begin
      #5;
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #5;
      clk = 1'b0;
    end
  end

  // Device ports
  logic         rst_n = 1'b0;
  logic         axil_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = 40'd0;
  wire  [39:0]  scan_out;
  logic         l2_req_valid = 1'b0;
  wire          l2_req_ready;
  logic         l2_req_write = 1'b0;
  logic [7:0]   l2_req_id = 8'd0;
  logic [39:0]  l2_req_addr = 40'd0;
  logic [255:0] l2_req_data = 256'd0;
  logic [31:0]  l2_req_mask = 32'd0;
  wire          l2_rsp_valid;
  logic         l2_rsp_ready = 1'b1;
  wire  [7:0]   l2_rsp_id;
  wire  [255:0] l2_rsp_data;
  wire          sch_miss_valid;
  logic         sch_miss_ready = 1'b1;
  wire  [5:0]   sch_miss_tag;
  wire  [34:0]  sch_miss_addr;
  logic         sch_fill_valid = 1'b0;
  wire          sch_fill_ready;
  logic [5:0]   sch_fill_tag = 6'd0;
  logic [34:0]  sch_fill_addr = 35'd0;
  logic [255:0] sch_fill_data = 256'd0;
  wire          sch_evict_valid;
  logic         sch_evict_ready = 1'b1;
  wire  [34:0]  sch_evict_addr;
  wire  [255:0] sch_evict_data;
  logic [543:0] pass_in = 544'd0;
  wire  [543:0] pass_out;
  logic         s_axil_awvalid = 1'b0;
  wire          s_axil_awready;
  logic [7:0]   s_axil_awaddr = 8'd0;
  logic         s_axil_wvalid = 1'b0;
  wire          s_axil_wready;
  logic [31:0]  s_axil_wdata = 32'd0;
  logic [3:0]   s_axil_wstrb = 4'd0;
  wire          s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  wire  [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  logic [7:0]   s_axil_araddr = 8'd0;
  wire          s_axil_rvalid;
  logic         s_axil_rready = 1'b1;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;

  clb_top dut (.*);

  // The generation register has no reset and starts unknown in a
  // four-state run, so give it a value before the first reset.
  initial dut.u_miss_table.generation = 2'd0;

  // Bookkeeping
  longint cycle = 0;
  int     errors = 0;
  int     requests = 0;
  int     reads_open = 0;
  int     evictions = 0;
  int     misses_sent = 0;
  longint last_miss_cycle = 0;
  logic [34:0] last_miss_addr = 35'd0;

  logic [255:0] model [logic [34:0]];
  logic [255:0] dram [logic [34:0]];
  logic [255:0] expect_data [int];
  logic [34:0]  expect_sector [int];
  longint       accept_cycle [int];
  longint       answer_cycle [int];
  int           next_id = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  // Initial DRAM contents: compressible for even tags, raw for odd ones
  function automatic logic [255:0] initial_data(logic [34:0] sector);
    logic [255:0] value;
    for (int w = 0; w < 8; w++) begin
      if (sector[11])
        value[32*w +: 32] = {sector[15:0], 16'h8000} ^ (32'h9e3779b9 * (w + 1)) ^ {sector[34:19], sector[18:3]};
      else
        value[32*w +: 32] = (sector[3:0] + w) & 32'h7;
    end
    return value;
  endfunction

  function automatic logic [255:0] dram_value(logic [34:0] sector);
    if (!dram.exists(sector))
      dram[sector] = initial_data(sector);
    return dram[sector];
  endfunction

  function automatic logic [255:0] model_value(logic [34:0] sector);
    if (!model.exists(sector))
      model[sector] = dram_value(sector);
    return model[sector];
  endfunction

  function automatic logic [255:0] merge(logic [255:0] old_data, logic [255:0] new_data, logic [31:0] mask);
    logic [255:0] result = old_data;
    for (int i = 0; i < 32; i++)
      if (mask[i])
        result[8*i +: 8] = new_data[8*i +: 8];
    return result;
  endfunction

  function automatic logic [255:0] raw_data(int seed);
    logic [255:0] value;
    for (int w = 0; w < 8; w++)
      value[32*w +: 32] = 32'h8000_0001 + 32'h01234567 * (seed * 8 + w + 3);
    return value;
  endfunction

  // Random sector with a mix of word patterns
  function automatic logic [255:0] random_data();
    logic [255:0] value;
    int style;
    style = $urandom % 4;
    for (int w = 0; w < 8; w++) begin
      logic [31:0] word;
      logic [7:0] low;
      low = $urandom;
      case (style == 3 ? $urandom % 8 : (style == 0 ? 7 : (style == 1 ? 1 : 0)))
        0: word = 32'd0;
        1: word = {{28{low[3]}}, low[3:0]};
        2: word = {{24{low[7]}}, low};
        3: word = {{16{low[7]}}, low, 8'h5a};
        4: word = {low, 8'h33, 16'd0};
        5: word = {{8{low[7]}}, low, {8{low[0]}}, low ^ 8'h81};
        6: word = {4{low}};
        default: word = $urandom;
      endcase
      value[32*w +: 32] = word;
    end
    return value;
  endfunction

  function automatic logic [39:0] address_of(logic [23:0] tag, logic [8:0] frame, logic [1:0] bank);
    return {tag, frame, bank, 5'd0};
  endfunction

  // Step to just after the next edge
  // Inputs change 1 ns after an edge and outputs are read at the falling
  // edge, so no simulator can order them against the edge itself.
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  // Request driver
  // The request is taken at the first edge with l2_req_ready high. A read's
  // expected data is the model's value at that edge.
  task automatic l2_request(input logic write, input logic [39:0] addr, input logic [255:0] data, input logic [31:0] mask, output int id);
    logic [34:0] sector;
    longint edge_number;
    sector = addr[39:5];
    id = next_id;
    next_id = (next_id + 1) % 256;
    if (!write && expect_data.exists(id))
      fail($sformatf("id %0d reused while its read is open", id));
    l2_req_valid = 1'b1;
    l2_req_write = write;
    l2_req_id = id[7:0];
    l2_req_addr = addr;
    l2_req_data = data;
    l2_req_mask = mask;
    @(negedge clk);
    while (!l2_req_ready)
      @(negedge clk);
    edge_number = cycle;
    tick();
    requests++;
    if (write) begin
      model[sector] = merge(model_value(sector), data, mask);
    end else begin
      expect_data[id] = model_value(sector);
      expect_sector[id] = sector;
      accept_cycle[id] = edge_number;
      reads_open++;
    end
  endtask

  task automatic l2_stop();
    l2_req_valid = 1'b0;
  endtask

  task automatic read_sector(input logic [39:0] addr, output int id);
    l2_request(1'b0, addr, 256'd0, 32'd0, id);
    l2_stop();
  endtask

  task automatic write_sector(input logic [39:0] addr, input logic [255:0] data, input logic [31:0] mask);
    int id;
    l2_request(1'b1, addr, data, mask, id);
    l2_stop();
  endtask

  task automatic wait_reads(input int limit);
    int waited = 0;
    while (reads_open != 0 && waited < limit) begin
      tick();
      waited++;
    end
    if (reads_open != 0)
      fail($sformatf("%0d reads still open after %0d cycles", reads_open, limit));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) tick();
  endtask

  // Response checker
  always @(posedge clk) begin
    if (!rst_n) begin
      expect_data.delete();
      reads_open = 0;
    end
    if (rst_n && l2_rsp_valid && l2_rsp_ready) begin
      int id;
      id = l2_rsp_id;
      if (!expect_data.exists(id)) begin
        fail($sformatf("response with id %0d that no read is waiting for", id));
      end else begin
        if (l2_rsp_data !== expect_data[id])
          fail($sformatf("read id %0d of sector %h returned %h, expected %h", id, expect_sector[id], l2_rsp_data, expect_data[id]));
        answer_cycle[id] = cycle;
        expect_data.delete(id);
        reads_open--;
      end
    end
  end

  // Port stalls, random only in the random phase
  bit random_mode = 0;
  bit evict_hold = 0;

  always @(posedge clk) begin
    l2_rsp_ready <= !random_mode || ($urandom % 4 != 0);
    sch_miss_ready <= !random_mode || ($urandom % 3 != 0);
    sch_evict_ready <= !evict_hold && (!random_mode || ($urandom % 3 != 0));
  end

  // Scheduler: misses are served after a delay, in order or, in the random
  // phase, in any order. Misses sent before a reset are still served after it.
  logic [40:0] miss_queue [$];
  longint      miss_due [$];

  always @(posedge clk) begin
    if (rst_n && sch_miss_valid && sch_miss_ready) begin
      miss_queue.push_back({sch_miss_tag, sch_miss_addr});
      miss_due.push_back(cycle + (random_mode ? 4 + $urandom % 40 : FILL_DELAY));
      misses_sent++;
      last_miss_addr = sch_miss_addr;
      last_miss_cycle = cycle;
    end
  end

  always @(posedge clk) begin
    int pick;
    pick = -1;
    if (!sch_fill_valid || sch_fill_ready) begin
      for (int i = 0; i < miss_queue.size(); i++)
        if (miss_due[i] <= cycle && (pick < 0 || (random_mode && $urandom % 2 == 0)))
          pick = i;
    end
    if (pick >= 0) begin
      sch_fill_valid <= 1'b1;
      sch_fill_tag <= miss_queue[pick][40:35];
      sch_fill_addr <= miss_queue[pick][34:0];
      sch_fill_data <= dram_value(miss_queue[pick][34:0]);
      miss_queue.delete(pick);
      miss_due.delete(pick);
    end else if (sch_fill_valid && sch_fill_ready) begin
      sch_fill_valid <= 1'b0;
    end
  end

  // Scheduler: evictions go straight to DRAM
  always @(posedge clk) begin
    if (rst_n && sch_evict_valid && sch_evict_ready) begin
      dram[sch_evict_addr] = sch_evict_data;
      evictions++;
    end
  end

  // Passing bus: pass_out follows pass_in by exactly two edges
  logic [543:0] pass_history [0:1];
  int           pass_checked = 0;
  int           pass_errors = 0;

  always @(posedge clk) begin
    pass_in <= {17{cycle[31:0] ^ 32'h5a5a_0000}};
    pass_history[0] <= pass_in;
    pass_history[1] <= pass_history[0];
    if (cycle > 4) begin
      pass_checked++;
      if (pass_out !== pass_history[1])
        pass_errors++;
    end
  end

  // Results seen at the bank ports
  int merges_done = 0;
  int merges_grown = 0;
  int evict_reads = 0;
  int frame_writes = 0;

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rst_n && dut.ret_valid[b]) begin
        case (dut.ret_kind[2*b +: 2])
          2'd0: evict_reads += dut.ret_tag[10*b+8];
          2'd1: merges_done++;
          2'd2: merges_grown++;
          default: frame_writes++;
        endcase
      end
    end
  end

  // Register port
  task automatic axil_tick();
    @(posedge axil_clk);
    #1;
  endtask

  task automatic axil_write(input logic [7:0] addr, input logic [31:0] data);
    axil_tick();
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = addr;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    do
      @(negedge axil_clk);
    while (!(s_axil_awready && s_axil_wready));
    axil_tick();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    do
      @(negedge axil_clk);
    while (!s_axil_bvalid);
    if (s_axil_bresp != 2'b00)
      fail("write response not OKAY");
    axil_tick();
  endtask

  task automatic axil_read(input logic [7:0] addr, output logic [31:0] data);
    axil_tick();
    s_axil_arvalid = 1'b1;
    s_axil_araddr = addr;
    do
      @(negedge axil_clk);
    while (!s_axil_arready);
    axil_tick();
    s_axil_arvalid = 1'b0;
    do
      @(negedge axil_clk);
    while (!s_axil_rvalid);
    data = s_axil_rdata;
    axil_tick();
  endtask

  // Wait until STATUS shows the mode and no operation
  task automatic wait_mode(input logic enabled, input int limit);
    logic [31:0] status;
    int polls = 0;
    do begin
      axil_read(8'h04, status);
      polls++;
    end while ((status[1] || status[0] != enabled) && polls < limit);
    if (status[1] || status[0] != enabled)
      fail($sformatf("STATUS %h after %0d polls, expected ENABLED %0d and not BUSY", status, polls, enabled));
  endtask

  // Every touched sector in DRAM must equal the model after a flush
  task automatic check_written_back(input string when);
    int mismatches = 0;
    foreach (model[sector]) begin
      if (dram_value(sector) !== model[sector]) begin
        if (mismatches < 4)
          fail($sformatf("%s: DRAM sector %h is %h, expected %h", when, sector, dram[sector], model[sector]));
        mismatches++;
      end
    end
    $display("check: %s, %0d sectors compared, %0d differ", when, model.size(), mismatches);
  endtask

  // Watchdog
  initial begin
    wait (cycle == WATCHDOG_CYCLES);
    $display("ERROR watchdog: %0d cycles", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // Test sequence
  int           id;
  int           first_id;
  logic [31:0]  value;
  logic [39:0]  base;
  logic [39:0]  victim_addr;
  logic [39:0]  other_addr;
  longint       start_cycle;
  longint       first_answer;
  longint       last_answer;
  longint       latency;
  int           ready_during_walk;
  int           hits_before;
  bit           mode_test_done = 0;
  logic [31:0]  counters [4];

  initial begin
    $display("phase: reset");
    wait_cycles(4);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;

    // The tag walk keeps the ports closed for 256 cycles
    ready_during_walk = 0;
    repeat (256) begin
      @(negedge clk);
      if (l2_req_ready || sch_fill_ready || s_axil_awready || s_axil_arready)
        ready_during_walk++;
    end
    if (ready_during_walk != 0)
      fail($sformatf("a ready was high in %0d cycles of the reset walk", ready_during_walk));
    while (!l2_req_ready)
      tick();
    $display("phase: walk done at cycle %0d", cycle);

    $display("phase: enable");
    axil_write(8'h00, 32'h1);
    wait_mode(1'b1, 100);

    // Miss, fill and response
    $display("phase: read miss");
    base = address_of(24'h000123, 9'h011, 2'd1);
    read_sector(base, id);
    wait_reads(200);

    // Hit latency
    $display("phase: read hit");
    wait_cycles(20);
    read_sector(base, id);
    wait_reads(100);
    latency = answer_cycle[id] - 1 - accept_cycle[id];
    $display("measure: hit latency %0d edges", latency);
    if (latency != 12)
      fail($sformatf("hit latency %0d edges, expected 12", latency));

    // Write hits: same length, shrink, grow
    $display("phase: write hits");
    write_sector(base, 256'h5, 32'h0000000f);
    read_sector(base, id);
    write_sector(base, 256'd0, 32'hffffffff);
    read_sector(base, id);
    write_sector(base, raw_data(1), 32'hffffffff);
    read_sector(base, id);
    wait_reads(300);

    // Partial write miss
    $display("phase: write miss");
    other_addr = address_of(24'h000456, 9'h022, 2'd2);
    write_sector(other_addr, {8{32'hcafe_f00d}}, 32'h0000_f0f0);
    read_sector(other_addr, id);
    wait_reads(300);

    // Back-to-back read and write misses to one sector
    $display("phase: back-to-back misses");
    other_addr = address_of(24'h000457, 9'h023, 2'd3);
    l2_request(1'b0, other_addr, 256'd0, 32'd0, id);
    l2_request(1'b1, other_addr, {8{32'h0102_0304}}, 32'h00ff_0000, id);
    l2_request(1'b0, other_addr, 256'd0, 32'd0, id);
    l2_stop();
    wait_reads(400);

    // Dirty eviction held by the scheduler, then a read of the victim
    $display("phase: dirty eviction");
    victim_addr = address_of(24'h000801, 9'h033, 2'd1);
    write_sector(victim_addr, raw_data(7), 32'hffffffff);
    wait_cycles(60);
    evict_hold = 1'b1;
    other_addr = address_of(24'h000803, 9'h033, 2'd1);
    read_sector(other_addr, id);
    wait_reads(300);
    wait_cycles(40);
    if (!sch_evict_valid)
      fail("no eviction waiting after a raw sector displaced a dirty raw sector");
    misses_sent = 0;
    read_sector(victim_addr, id);
    wait_cycles(60);
    if (reads_open == 0)
      fail("the read of a sector waiting in the eviction buffer was answered");
    if (misses_sent != 0 && last_miss_addr == victim_addr[39:5])
      fail("the victim's miss overtook its eviction");
    evict_hold = 1'b0;
    wait_reads(300);
    if (dram_value(victim_addr[39:5]) !== raw_data(7))
      fail("the evicted sector did not reach DRAM");

    // Sustained hits across banks
    $display("phase: hit stream");
    for (int i = 0; i < SPREAD_SECTORS; i++) begin
      read_sector(address_of(24'h000200, i[10:2] + 9'h100, i[1:0]), id);
    end
    wait_reads(500);

    // Let alloc install the last fills, which take pipeline slots
    wait_cycles(100);
    first_id = next_id;
    for (int i = 0; i < STREAM_READS; i++) begin
      int j;
      j = i % SPREAD_SECTORS;
      l2_request(1'b0, address_of(24'h000200, j[10:2] + 9'h100, j[1:0]), 256'd0, 32'd0, id);
    end
    l2_stop();
    wait_reads(2000);
    first_answer = answer_cycle[first_id];
    last_answer = answer_cycle[id];
    $display("measure: %0d hit responses in %0d cycles, %0d sectors per 1000 cycles",
             STREAM_READS, last_answer - first_answer + 1, (1000 * STREAM_READS) / (last_answer - first_answer + 1));
    if (last_answer - first_answer + 1 != STREAM_READS)
      fail("hits across banks were not answered at one sector per cycle");

    // Flush with dirty sectors
    $display("phase: flush");
    write_sector(address_of(24'h000200, 9'h100, 2'd0), raw_data(3), 32'hff00ff00);
    write_sector(address_of(24'h000200, 9'h101, 2'd1), 256'd0, 32'h0000ffff);
    wait_cycles(40);
    axil_write(8'h00, 32'h3);
    start_cycle = cycle;
    do
      axil_read(8'h00, value);
    while (value[1] && cycle - start_cycle < 40000);
    $display("phase: flush done after %0d cycles", cycle - start_cycle);
    if (value[1])
      fail("flush did not end");
    wait_mode(1'b1, 10);
    check_written_back("after flush");
    axil_read(8'h10, counters[0]);
    hits_before = counters[0];
    read_sector(base, id);
    wait_reads(200);
    axil_read(8'h10, counters[0]);
    if (counters[0] != hits_before)
      fail("a read hit after the flush");

    // Disable with a dirty sector, work disabled, enable again
    $display("phase: disable");
    write_sector(base, raw_data(5), 32'h0f0f0f0f);
    read_sector(base, id);
    wait_reads(200);
    axil_write(8'h00, 32'h0);
    wait_mode(1'b0, 20000);
    check_written_back("after disable");
    $display("phase: disabled traffic");
    read_sector(base, id);
    write_sector(base, {8{32'h7777_0000}}, 32'h000000ff);
    read_sector(base, id);
    write_sector(other_addr, {8{32'h1111_2222}}, 32'hffff0000);
    wait_reads(400);
    wait_cycles(40);
    check_written_back("disabled writes");
    $display("phase: enable again");
    axil_write(8'h00, 32'h1);
    wait_mode(1'b1, 200);
    read_sector(base, id);
    read_sector(other_addr, id);
    wait_reads(400);

    // Every request is counted once
    axil_read(8'h10, counters[0]);
    axil_read(8'h14, counters[1]);
    axil_read(8'h18, counters[2]);
    axil_read(8'h1c, counters[3]);
    $display("counters: read hits %0d, write hits %0d, read misses %0d, write misses %0d",
             counters[0], counters[1], counters[2], counters[3]);
    if (counters[0] + counters[1] + counters[2] + counters[3] != requests)
      fail($sformatf("counters sum to %0d, %0d requests were accepted", counters[0] + counters[1] + counters[2] + counters[3], requests));

    // Random traffic over eight sets of four banks, six tags a set
    $display("phase: random traffic, with mode changes and a flush");
    random_mode = 1;
    fork
      begin
        wait_cycles(2000);
        $display("phase: clear ENABLE in traffic");
        axil_write(8'h00, 32'h0);
        wait_mode(1'b0, 20000);
        wait_cycles(1500);
        $display("phase: set ENABLE in traffic");
        axil_write(8'h00, 32'h1);
        wait_mode(1'b1, 20000);
        wait_cycles(1000);
        $display("phase: flush in traffic");
        axil_write(8'h00, 32'h3);
        wait_mode(1'b1, 20000);
        mode_test_done = 1;
      end
    join_none
    for (int i = 0; i < RANDOM_REQUESTS; i++) begin
      logic [23:0] tag;
      logic [8:0]  frame;
      logic [1:0]  bank;
      logic [31:0] mask;
      tag = 24'h000300 + $urandom % 6;
      frame = 9'h040 + $urandom % 2;
      bank = $urandom % 4;
      case ($urandom % 4)
        0: mask = 32'hffffffff;
        1: mask = 32'h0000ffff << (4 * ($urandom % 5));
        2: mask = $urandom;
        default: mask = 32'h1 << ($urandom % 32);
      endcase
      if ($urandom % 5 < 2) begin
        l2_request(1'b1, address_of(tag, frame, bank), random_data(), mask, id);
      end else begin
        if (reads_open > 40)
          wait_reads(2000);
        l2_request(1'b0, address_of(tag, frame, bank), 256'd0, 32'd0, id);
      end
      if ($urandom % 8 == 0) begin
        l2_stop();
        wait_cycles($urandom % 6);
      end
    end
    l2_stop();
    wait_reads(5000);
    while (!mode_test_done)
      tick();
    random_mode = 0;
    wait_cycles(200);
    axil_write(8'h00, 32'h3);
    start_cycle = cycle;
    do
      axil_read(8'h00, value);
    while (value[1] && cycle - start_cycle < 40000);
    check_written_back("random traffic, after flush");

    // Reset with misses outstanding, whose fills come after the walk
    $display("phase: reset in traffic");
    for (int i = 0; i < 6; i++) begin
      l2_request(i % 2, address_of(24'h000500 + i, 9'h050, i[1:0]), random_data(), 32'h00ff00ff, id);
    end
    l2_stop();
    wait_cycles(6);
    rst_n = 1'b0;
    wait_cycles(3);
    model.delete();
    rst_n = 1'b1;
    while (!l2_req_ready)
      tick();
    if (miss_queue.size() == 0)
      fail("no fill of a miss from before the reset was left to deliver");
    axil_write(8'h00, 32'h1);
    wait_mode(1'b1, 200);
    wait_cycles(60);
    for (int i = 0; i < 6; i++) begin
      read_sector(address_of(24'h000500 + i, 9'h050, i[1:0]), id);
    end
    wait_reads(500);

    $display("measure: passing bus, %0d cycles compared at a latency of 2, %0d differ", pass_checked, pass_errors);
    if (pass_errors != 0)
      fail("pass_out did not follow pass_in by two cycles");
    $display("coverage: %0d merges in place, %0d grown, %0d evict reads, %0d frame writes",
             merges_done, merges_grown, evict_reads, frame_writes);
    if (merges_done == 0 || merges_grown == 0 || evict_reads == 0)
      fail("a merge in place, a grown merge and an evict read must each occur");
    $display("summary: %0d requests, %0d misses sent, %0d evictions, %0d errors", requests, misses_sent, evictions, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
