// Four-state check of the top's outputs

`timescale 1ps/1ps

module four_state_tb;
  localparam int CLK_LOW = 455;
  localparam int CLK_HIGH = 454;
  localparam int DRIVE_DELAY = 100;
  localparam int REPORT_LIMIT = 40;
  localparam int STOP_LIMIT = 500;
  localparam int WAIT_LIMIT = 30000;
  localparam longint WATCHDOG_CYCLES = 150000;

  // Clocks, axil_clk at half the rate with rising edges aligned
  logic clk = 1'b0;
  logic axil_clk = 1'b0;

  initial begin
    forever begin
      #CLK_LOW;
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #CLK_HIGH;
      clk = 1'b0;
    end
  end

  // Device ports, every input known from time 0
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

  // Give the miss tag generation a random known value
  // The register counts reset walks and has no reset by design, so its
  // power-up value is arbitrary. Left unknown, it would make every miss tag
  // and every fill match unknown for the whole run. It is the only register
  // that the testbench sets; all others start unknown.
  logic [1:0] generation_start;

  initial begin
    generation_start = $urandom_range(3, 0);
    dut.u_miss_table.generation = generation_start;
  end

  // Bookkeeping
  longint cycle = 0;
  int     errors = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  // Confirm the unknown start
  // A run whose registers start known would pass every check below without
  // proving anything, so the bench refuses it.
  initial begin
    #1;
    if (dut.core_reset_n !== 1'bx || dut.u_tag_array.walk_q !== 1'bx || dut.u_axil_regs.read_ready !== 1'bx)
      fail("the registers did not start unknown, so the run is not four-state");
    else
      $display("start: registers unknown at time 0, generation set to %0d", generation_start);
  end

  // Output check
  // Outputs are read at the falling edge of clk, half a cycle after the
  // registers change and before the inputs move. The check starts after the
  // first edge, which samples both resets low and so closes every port.
  bit     checking = 0;
  longint cycles_checked = 0;
  int     violations = 0;
  int     port_violations [string];
  int     data_checks [string];
  int     data_idle_unknown [string];

  function automatic string show(logic [543:0] value, int width);
    string bits = "";
    int unknown = 0;
    if (width <= 8) begin
      for (int i = width - 1; i >= 0; i--)
        bits = {bits, $sformatf("%b", value[i])};
      return $sformatf("%0d'b%s", width, bits);
    end
    for (int i = 0; i < width; i++)
      if ($isunknown(value[i]))
        unknown++;
    return $sformatf("%0d of %0d bits unknown", unknown, width);
  endfunction

  // Narrower values arrive zero-extended, so the upper bits never count
  function automatic void check_known(string port, logic [543:0] value, int width);
    if (!$isunknown(value))
      return;
    violations++;
    if (!port_violations.exists(port))
      port_violations[port] = 0;
    port_violations[port]++;
    if (violations <= REPORT_LIMIT)
      $display("violation: time %0t ps, cycle %0d, %s = %s", $time, cycle, port, show(value, width));
    if (violations == REPORT_LIMIT)
      $display("violation: later ones are counted, not printed");
  endfunction

  function automatic void check_data(string port, logic valid, logic [543:0] value, int width);
    if (valid !== 1'b1) begin
      if ($isunknown(value))
        data_idle_unknown[port] = data_idle_unknown.exists(port) ? data_idle_unknown[port] + 1 : 1;
      return;
    end
    if (!data_checks.exists(port))
      data_checks[port] = 0;
    data_checks[port]++;
    check_known(port, value, width);
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      cycles_checked++;

      check_known("l2_req_ready", l2_req_ready, 1);
      check_known("l2_rsp_valid", l2_rsp_valid, 1);
      check_known("sch_miss_valid", sch_miss_valid, 1);
      check_known("sch_fill_ready", sch_fill_ready, 1);
      check_known("sch_evict_valid", sch_evict_valid, 1);
      check_known("s_axil_awready", s_axil_awready, 1);
      check_known("s_axil_wready", s_axil_wready, 1);
      check_known("s_axil_bvalid", s_axil_bvalid, 1);
      check_known("s_axil_bresp", s_axil_bresp, 2);
      check_known("s_axil_arready", s_axil_arready, 1);
      check_known("s_axil_rvalid", s_axil_rvalid, 1);
      check_known("s_axil_rresp", s_axil_rresp, 2);

      check_data("l2_rsp_id", l2_rsp_valid, l2_rsp_id, 8);
      check_data("l2_rsp_data", l2_rsp_valid, l2_rsp_data, 256);
      check_data("sch_miss_tag", sch_miss_valid, sch_miss_tag, 6);
      check_data("sch_miss_addr", sch_miss_valid, sch_miss_addr, 35);
      check_data("sch_evict_addr", sch_evict_valid, sch_evict_addr, 35);
      check_data("sch_evict_data", sch_evict_valid, sch_evict_data, 256);
      check_data("s_axil_rdata", s_axil_rvalid, s_axil_rdata, 32);

      // The passing bus has no valid and no reset, but pass_in is known from
      // time 0, so pass_out must be known two edges later.
      check_data("pass_out", cycle >= 2, pass_out, 544);

      if (violations >= STOP_LIMIT) begin
        $display("stop: %0d violations, the run ends early", violations);
        finish_run();
      end
    end
  end

  // Sector data held by the scheduler
  // Odd tags are stored raw, so one sector fills a frame and the next
  // sector of the set evicts it. Even tags compress to a few segments.
  logic [255:0] dram [logic [34:0]];

  function automatic logic [255:0] dram_value(logic [34:0] sector);
    logic [255:0] value;
    if (dram.exists(sector))
      return dram[sector];
    for (int w = 0; w < 8; w++) begin
      if (sector[11])
        value[32*w +: 32] = 32'h8000_0001 ^ (32'h9e37_79b9 * (w + 1)) ^ {sector[31:0]};
      else
        value[32*w +: 32] = (sector[3:0] + w) & 32'h7;
    end
    return value;
  endfunction

  function automatic logic [39:0] address_of(logic [23:0] tag, logic [8:0] frame, logic [1:0] bank);
    return {tag, frame, bank, 5'd0};
  endfunction

  // Random sector with a mix of word patterns
  function automatic logic [255:0] random_data();
    logic [255:0] value;
    int style;
    style = $urandom_range(3, 0);
    for (int w = 0; w < 8; w++) begin
      logic [31:0] word;
      logic [7:0]  low;
      low = $urandom;
      case (style == 3 ? $urandom_range(7, 0) : (style == 0 ? 7 : style - 1))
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

  function automatic logic [31:0] random_mask();
    case ($urandom_range(3, 0))
      0: return 32'hffff_ffff;
      1: return 32'h0000_ffff << (4 * $urandom_range(4, 0));
      2: return $urandom;
      default: return 32'h1 << $urandom_range(31, 0);
    endcase
  endfunction

  // Port stalls, random only while stall_mode is set
  bit stall_mode = 0;
  bit evict_hold = 0;

  always @(posedge clk) begin
    l2_rsp_ready <= !stall_mode || $urandom_range(3, 0) != 0;
    sch_miss_ready <= !stall_mode || $urandom_range(2, 0) != 0;
    sch_evict_ready <= !evict_hold && (!stall_mode || $urandom_range(2, 0) != 0);
    s_axil_bready <= !stall_mode || $urandom_range(1, 0) != 0;
    s_axil_rready <= !stall_mode || $urandom_range(1, 0) != 0;
  end

  // Passing bus pattern
  always @(posedge clk)
    pass_in <= {17{cycle[31:0] ^ 32'h5a5a_0000}};

  // Handshake counts
  int l2_reads = 0;
  int l2_writes = 0;
  int reads_open = 0;
  int responses = 0;
  int misses = 0;
  int fills = 0;
  int stale_fills = 0;
  int evictions = 0;
  int axil_writes = 0;
  int axil_reads = 0;
  int axil_dropped = 0;
  int core_resets = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reads_open = 0;
    end else begin
      if (l2_req_valid && l2_req_ready === 1'b1) begin
        if (l2_req_write)
          l2_writes++;
        else begin
          l2_reads++;
          reads_open++;
        end
      end
      if (l2_rsp_valid === 1'b1 && l2_rsp_ready) begin
        responses++;
        if (reads_open == 0)
          fail($sformatf("response with id %h and no read open", l2_rsp_id));
        else
          reads_open--;
      end
      if (sch_evict_valid === 1'b1 && sch_evict_ready) begin
        dram[sch_evict_addr] = sch_evict_data;
        evictions++;
      end
    end
  end

  // Scheduler: every miss is answered after a random delay of up to 60
  // cycles, in any order. Misses sent before a core reset are still answered
  // after it, as the scheduler does not see that reset.
  logic [40:0] miss_queue [$];
  longint      miss_due [$];
  int          miss_reset [$];
  bit          fill_stale = 0;

  always @(posedge clk) begin
    if (rst_n && sch_miss_valid === 1'b1 && sch_miss_ready) begin
      miss_queue.push_back({sch_miss_tag, sch_miss_addr});
      miss_due.push_back(cycle + $urandom_range(60, 4));
      miss_reset.push_back(core_resets);
      misses++;
    end
  end

  always @(posedge clk) begin
    int pick;
    pick = -1;
    if (rst_n && sch_fill_valid && sch_fill_ready === 1'b1) begin
      fills++;
      if (fill_stale)
        stale_fills++;
    end
    if (!sch_fill_valid || (rst_n && sch_fill_ready === 1'b1)) begin
      for (int i = 0; i < miss_queue.size(); i++)
        if (miss_due[i] <= cycle && (pick < 0 || $urandom_range(1, 0) == 0))
          pick = i;
    end
    if (pick >= 0) begin
      sch_fill_valid <= 1'b1;
      sch_fill_tag <= miss_queue[pick][40:35];
      sch_fill_addr <= miss_queue[pick][34:0];
      sch_fill_data <= dram_value(miss_queue[pick][34:0]);
      fill_stale <= miss_reset[pick] != core_resets;
      miss_queue.delete(pick);
      miss_due.delete(pick);
      miss_reset.delete(pick);
    end else if (sch_fill_valid && rst_n && sch_fill_ready === 1'b1) begin
      sch_fill_valid <= 1'b0;
    end
  end

  // Step to just after the next clk edge
  task automatic tick();
    @(posedge clk);
    #DRIVE_DELAY;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) tick();
  endtask

  // L2 request driver
  // The request is taken at the edge after a falling edge that shows
  // l2_req_ready high with rst_n high, so a reset at that edge drops nothing.
  int next_id = 0;

  task automatic l2_send(input logic write, input logic [39:0] addr, input logic [255:0] data, input logic [31:0] mask);
    int waited = 0;
    l2_req_valid = 1'b1;
    l2_req_write = write;
    l2_req_id = next_id[7:0];
    l2_req_addr = addr;
    l2_req_data = data;
    l2_req_mask = mask;
    next_id = (next_id + 1) % 256;
    @(negedge clk);
    while (!(l2_req_ready === 1'b1 && rst_n) && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= WAIT_LIMIT)
      fail($sformatf("l2_req_ready stayed low for %0d cycles", waited));
    tick();
    l2_req_valid = 1'b0;
  endtask

  task automatic read_sector(input logic [39:0] addr);
    l2_send(1'b0, addr, 256'd0, 32'd0);
  endtask

  task automatic write_sector(input logic [39:0] addr, input logic [255:0] data, input logic [31:0] mask);
    l2_send(1'b1, addr, data, mask);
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

  // Random requests over eight sets of four banks, six tags a set
  task automatic random_traffic(input int count);
    for (int i = 0; i < count; i++) begin
      logic [39:0] addr;
      addr = address_of(24'h000300 + $urandom_range(5, 0), 9'h040 + $urandom_range(1, 0), $urandom_range(3, 0));
      if ($urandom_range(4, 0) < 2)
        write_sector(addr, random_data(), random_mask());
      else
        read_sector(addr);
      if ($urandom_range(7, 0) == 0)
        wait_cycles($urandom_range(6, 0));
    end
  endtask

  // Register port master
  // Each access samples at the falling clk edge before an axil_clk edge. A
  // register-port reset abandons the access in flight, as a master in the
  // same reset domain would.
  int axil_resets = 0;

  task automatic axil_sample();
    @(negedge clk);
    while (axil_clk !== 1'b0)
      @(negedge clk);
  endtask

  task automatic axil_step();
    @(posedge axil_clk);
    #DRIVE_DELAY;
  endtask

  task automatic axil_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strobe);
    int waited = 0;
    int resets;
    resets = axil_resets;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = addr;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    do begin
      axil_sample();
      waited++;
    end while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1 && axil_rst_n) && axil_resets == resets && waited < WAIT_LIMIT);
    if (axil_resets != resets) begin
      axil_dropped++;
      return;
    end
    axil_step();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    do begin
      axil_sample();
      waited++;
    end while (!(s_axil_bvalid === 1'b1 && s_axil_bready && axil_rst_n) && axil_resets == resets && waited < WAIT_LIMIT);
    if (axil_resets != resets) begin
      axil_dropped++;
      return;
    end
    if (waited >= WAIT_LIMIT) begin
      fail($sformatf("register write to %h not finished after %0d axil_clk cycles", addr, waited));
      return;
    end
    if (s_axil_bresp !== 2'b00)
      fail($sformatf("register write to %h answered %b", addr, s_axil_bresp));
    axil_step();
    axil_writes++;
  endtask

  task automatic axil_read(input logic [7:0] addr, output logic [31:0] data);
    int waited = 0;
    int resets;
    resets = axil_resets;
    data = 32'd0;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = addr;
    do begin
      axil_sample();
      waited++;
    end while (!(s_axil_arready === 1'b1 && axil_rst_n) && axil_resets == resets && waited < WAIT_LIMIT);
    if (axil_resets != resets) begin
      axil_dropped++;
      return;
    end
    axil_step();
    s_axil_arvalid = 1'b0;
    do begin
      axil_sample();
      waited++;
    end while (!(s_axil_rvalid === 1'b1 && s_axil_rready && axil_rst_n) && axil_resets == resets && waited < WAIT_LIMIT);
    if (axil_resets != resets) begin
      axil_dropped++;
      return;
    end
    if (waited >= WAIT_LIMIT) begin
      fail($sformatf("register read of %h not finished after %0d axil_clk cycles", addr, waited));
      return;
    end
    if (s_axil_rresp !== 2'b00)
      fail($sformatf("register read of %h answered %b", addr, s_axil_rresp));
    data = s_axil_rdata;
    axil_step();
    axil_reads++;
  endtask

  // Poll STATUS until the mode is in force and nothing runs
  task automatic wait_mode(input logic enabled);
    logic [31:0] status;
    int polls = 0;
    do begin
      axil_read(8'h04, status);
      polls++;
    end while ((status[1] !== 1'b0 || status[0] !== enabled) && polls < WAIT_LIMIT / 8);
    if (status[1] !== 1'b0 || status[0] !== enabled)
      fail($sformatf("STATUS %h after %0d polls, expected ENABLED %0d and not BUSY", status, polls, enabled));
  endtask

  // Read the four counters and add them to the totals
  int count_totals [4] = '{0, 0, 0, 0};

  task automatic read_counters(input string when, input bit add);
    logic [31:0] value [4];
    for (int c = 0; c < 4; c++) begin
      axil_read(8'h10 + 8'(4 * c), value[c]);
      if (add)
        count_totals[c] += value[c];
    end
    $display("counters: %s, read hits %0d, write hits %0d, read misses %0d, write misses %0d",
             when, value[0], value[1], value[2], value[3]);
  endtask

  // Time the tag walk from each rise of rst_n to the first l2_req_ready
  longint release_cycle = 0;
  bit     walk_watch = 0;

  always @(negedge clk) begin
    if (walk_watch && l2_req_ready === 1'b1) begin
      walk_watch = 0;
      $display("walk: l2_req_ready high %0d cycles after rst_n rose", cycle - release_cycle);
      if (cycle - release_cycle < 256)
        fail("l2_req_ready rose before the tag walk ended");
    end
  end

  task automatic release_core_reset();
    rst_n = 1'b1;
    release_cycle = cycle;
    walk_watch = 1;
  endtask

  task automatic wait_walk();
    int waited = 0;
    while (walk_watch && waited < 1000) begin
      tick();
      waited++;
    end
    if (walk_watch)
      fail("l2_req_ready still low 1000 cycles after the core reset");
  endtask

  // Resets in traffic, driven after an edge of their own clock
  task automatic pulse_core_reset(input int length);
    tick();
    rst_n = 1'b0;
    core_resets++;
    wait_cycles(length);
    release_core_reset();
  endtask

  task automatic wait_accept(input bit read);
    int waited = 0;
    do begin
      axil_sample();
      waited++;
    end while (!(read ? (s_axil_arvalid && s_axil_arready === 1'b1) : (s_axil_awvalid && s_axil_awready === 1'b1))
               && waited < WAIT_LIMIT);
  endtask

  task automatic pulse_register_reset(input int length);
    axil_step();
    axil_rst_n = 1'b0;
    axil_resets++;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    repeat (length) axil_step();
    axil_rst_n = 1'b1;
  endtask

  task automatic wait_miss();
    int sent;
    int waited = 0;
    sent = misses;
    while (misses == sent && waited < 1000) begin
      tick();
      waited++;
    end
    if (misses == sent)
      fail("no miss sent in 1000 cycles of traffic");
  endtask

  // Let every miss, fill and eviction finish
  task automatic drain();
    int waited = 0;
    wait_reads(3000);
    while ((miss_queue.size() != 0 || sch_fill_valid || sch_evict_valid !== 1'b0) && waited < 3000) begin
      tick();
      waited++;
    end
    if (miss_queue.size() != 0 || sch_fill_valid)
      fail($sformatf("%0d fills still waiting after %0d cycles", miss_queue.size(), waited));
    wait_cycles(50);
  endtask

  // Watchdog
  initial begin
    wait (cycle == WATCHDOG_CYCLES);
    fail($sformatf("watchdog at %0d cycles", cycle));
    finish_run();
  end

  // Summary
  function automatic void finish_run();
    $display("traffic: %0d reads, %0d writes, %0d responses, %0d misses, %0d fills (%0d from before a core reset), %0d evictions",
             l2_reads, l2_writes, responses, misses, fills, stale_fills, evictions);
    $display("traffic: %0d register writes, %0d register reads, %0d dropped by a register-port reset",
             axil_writes, axil_reads, axil_dropped);
    $display("traffic: counters summed over the run, read hits %0d, write hits %0d, read misses %0d, write misses %0d",
             count_totals[0], count_totals[1], count_totals[2], count_totals[3]);
    foreach (data_checks[port])
      $display("data: %s checked in %0d cycles with its valid high, unknown in %0d cycles with it low",
               port, data_checks[port], data_idle_unknown.exists(port) ? data_idle_unknown[port] : 0);
    foreach (port_violations[port])
      $display("ports: %s unknown in %0d cycles", port, port_violations[port]);
    $display("summary: %0d cycles checked, %0d violations, %0d errors, generation start %0d",
             cycles_checked, violations, errors, generation_start);
    if (violations == 0 && errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d unknown outputs, %0d errors", violations, errors);
    end
  endfunction

  // Every check must have run at least once
  task automatic check_coverage();
    string data_ports [8] = '{"l2_rsp_id", "l2_rsp_data", "sch_miss_tag", "sch_miss_addr",
                             "sch_evict_addr", "sch_evict_data", "s_axil_rdata", "pass_out"};
    foreach (data_ports[i])
      if (!data_checks.exists(data_ports[i]))
        fail($sformatf("%s was never valid, so its data check did not run", data_ports[i]));
    if (count_totals[0] == 0 || count_totals[1] == 0 || count_totals[2] == 0 || count_totals[3] == 0)
      fail("a counter stayed 0, so read and write hits and misses were not all seen");
    if (stale_fills == 0)
      fail("no fill of a miss from before a core reset was offered");
    if (axil_dropped == 0)
      fail("the register-port reset dropped no access in flight");
  endtask

  // Test sequence
  logic [31:0] value;
  logic [39:0] base;
  longint      start_cycle;
  bit          traffic_done;

  initial begin
    $display("phase: both resets");
    tick();
    checking = 1;
    wait_cycles(8);
    release_core_reset();
    axil_rst_n = 1'b1;
    wait_walk();

    $display("phase: registers after reset");
    axil_read(8'h00, value);
    if (value !== 32'd0)
      fail($sformatf("CTRL reads %h after reset", value));
    axil_read(8'h04, value);
    if (value !== 32'd0)
      fail($sformatf("STATUS reads %h after reset", value));
    axil_read(8'h08, value);
    axil_write(8'h20, 32'hffff_ffff, 4'hf);
    axil_write(8'h00, 32'h1, 4'he);
    axil_read(8'h00, value);
    if (value !== 32'd0)
      fail($sformatf("CTRL reads %h after a write without strobe 0", value));
    read_counters("after reset", 0);

    $display("phase: disabled requests");
    read_sector(address_of(24'h000100, 9'h010, 2'd0));
    write_sector(address_of(24'h000101, 9'h010, 2'd1), random_data(), 32'h0f0f_0f0f);
    wait_reads(500);
    drain();

    $display("phase: enable");
    axil_write(8'h00, 32'h1, 4'hf);
    wait_mode(1'b1);

    $display("phase: read misses and hits");
    for (int i = 0; i < 8; i++)
      read_sector(address_of(24'h000200 + i[23:0], 9'h020, i[1:0]));
    wait_reads(800);
    wait_cycles(60);
    for (int i = 0; i < 8; i++)
      read_sector(address_of(24'h000200 + i[23:0], 9'h020, i[1:0]));
    wait_reads(800);

    $display("phase: write hits and misses");
    base = address_of(24'h000200, 9'h020, 2'd0);
    write_sector(base, 256'h5, 32'h0000_000f);
    write_sector(base, 256'd0, 32'hffff_ffff);
    write_sector(base, random_data(), 32'hffff_ffff);
    read_sector(base);
    write_sector(address_of(24'h000400, 9'h021, 2'd2), {8{32'hcafe_f00d}}, 32'h0000_f0f0);
    write_sector(address_of(24'h000402, 9'h021, 2'd3), 256'd0, 32'hffff_ffff);
    read_sector(address_of(24'h000400, 9'h021, 2'd2));
    wait_reads(800);
    drain();

    // Raw sectors fill a frame, so each read of an odd tag evicts the
    // dirty raw sector written before it in the same set
    $display("phase: dirty evictions");
    for (int i = 0; i < 4; i++) begin
      write_sector(address_of(24'h000801 + 2 * i, 9'h033, i[1:0]), random_data() | {8{32'h8000_0000}}, 32'hffff_ffff);
      wait_cycles(40);
    end
    evict_hold = 1'b1;
    for (int i = 0; i < 4; i++)
      read_sector(address_of(24'h000811 + 2 * i, 9'h033, i[1:0]));
    wait_cycles(80);
    evict_hold = 1'b0;
    wait_reads(800);
    drain();

    $display("phase: random traffic with register reads");
    stall_mode = 1;
    traffic_done = 0;
    fork
      begin
        random_traffic(400);
        traffic_done = 1;
      end
      begin
        while (!traffic_done) begin
          axil_read(8'h04, value);
          axil_read(8'h10 + 8'(4 * $urandom_range(3, 0)), value);
        end
      end
    join
    stall_mode = 0;
    drain();
    read_counters("after random traffic", 0);

    $display("phase: flush");
    write_sector(address_of(24'h000200, 9'h020, 2'd1), random_data(), 32'hff00_ff00);
    wait_cycles(40);
    axil_write(8'h00, 32'h3, 4'hf);
    start_cycle = cycle;
    do
      axil_read(8'h00, value);
    while (value[1] !== 1'b0 && cycle - start_cycle < 40000);
    wait_mode(1'b1);
    $display("phase: flush done after %0d cycles", cycle - start_cycle);

    $display("phase: disable with dirty sectors");
    write_sector(address_of(24'h000202, 9'h020, 2'd2), random_data(), 32'hffff_ffff);
    write_sector(address_of(24'h000203, 9'h020, 2'd3), random_data(), 32'h0000_00ff);
    wait_cycles(40);
    start_cycle = cycle;
    axil_write(8'h00, 32'h0, 4'hf);
    wait_mode(1'b0);
    $display("phase: disabled after %0d cycles", cycle - start_cycle);
    stall_mode = 1;
    random_traffic(60);
    stall_mode = 0;
    drain();
    axil_write(8'h00, 32'h1, 4'hf);
    wait_mode(1'b1);

    // The reset follows a miss handshake, so that miss is answered only
    // after the walk. A register read is started one cycle ahead of it, so
    // the read is accepted before the readies close or waits for the walk.
    $display("phase: core reset in traffic");
    read_counters("before the core reset", 1);
    stall_mode = 1;
    traffic_done = 0;
    fork
      begin
        random_traffic(150);
        traffic_done = 1;
      end
      begin
        wait_cycles(300);
        wait_miss();
        fork
          axil_read(8'h10, value);
          pulse_core_reset(3);
        join
        wait_walk();
        axil_write(8'h00, 32'h1, 4'hf);
        wait_mode(1'b1);
        while (!traffic_done)
          axil_read(8'h18, value);
      end
    join
    drain();

    // The first reset falls just after a write is accepted and the second
    // just after a read is accepted, so each drops a response
    $display("phase: register-port reset in traffic");
    traffic_done = 0;
    fork
      begin
        random_traffic(150);
        traffic_done = 1;
      end
      begin
        int round = 0;
        while (!traffic_done) begin
          fork
            begin
              if (round == 3 || round == 7) begin
                wait_accept(round == 7);
                pulse_register_reset(2);
              end
            end
            begin
              axil_write(8'h00, 32'h1, 4'hf);
              axil_read(8'h14, value);
            end
          join
          round++;
        end
      end
    join
    stall_mode = 0;
    drain();
    read_counters("at the end", 1);

    check_coverage();
    finish_run();
  end

endmodule
