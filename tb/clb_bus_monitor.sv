// Bus latency monitor

module clb_bus_monitor
  import clb_ref_pkg::*;
(
  input wire          clk,
  input wire          rst_n,
  input wire          l2_req_valid,
  input wire          l2_req_ready,
  input wire          l2_req_write,
  input wire [7:0]    l2_req_id,
  input wire [39:0]   l2_req_addr,
  input wire          l2_rsp_valid,
  input wire          l2_rsp_ready,
  input wire [7:0]    l2_rsp_id,
  input wire          sch_miss_valid,
  input wire          sch_miss_ready,
  input wire [5:0]    sch_miss_tag,
  input wire [34:0]   sch_miss_addr,
  input wire          sch_fill_valid,
  input wire          sch_fill_ready,
  input wire [5:0]    sch_fill_tag,
  input wire [34:0]   sch_fill_addr,
  input wire          sch_evict_valid,
  input wire          sch_evict_ready,
  input wire [34:0]   sch_evict_addr,
  input wire          count_read_hit,
  input wire          count_write_hit,
  input wire          count_read_miss,
  input wire          count_write_miss,
  input wire [3:0]    cmd_valid,
  input wire [7:0]    cmd_op,
  input wire [39:0]   cmd_tag,
  input wire [35:0]   cmd_frame,
  input wire [1023:0] cmd_data,
  input wire [3:0]    ret_valid,
  input wire [7:0]    ret_kind,
  input wire [39:0]   ret_tag,
  input wire          fill_job_valid,
  input wire [3:0]    fill_job_entry,
  input wire [34:0]   fill_job_addr,
  input wire [255:0]  fill_job_data,
  input wire          evict_reserve,
  input wire [34:0]   evict_reserve_addr,
  input wire          evict_direct,
  input wire [34:0]   evict_direct_addr
);

  // Every sample is taken at a rising edge of clk, before the edge's own
  // updates, so a register seen at edge n was loaded at edge n - 1.

  typedef struct {
    int cycle;
    bit write;
    bit [7:0] id;
    sector_t sector;
  } request_t;

  typedef struct {
    int cycle;
    sector_t sector;
  } event_t;

  typedef struct {
    int cycle;
    sector_t sector;
    bit placed;
    sector_data_t data;
  } fill_t;

  int cycle = 0;
  int settle = 0;
  request_t lookups [$];
  request_t commands [4][$];
  event_t misses [$];
  event_t claims [$];
  int returned [int];
  sector_t misses_sent [int];
  fill_t fills [int];
  bit rsp_held = 1'b0;
  bit miss_held = 1'b0;
  bit evict_held = 1'b0;
  bit job_seen = 1'b0;
  bit trace = 1'b0;

  initial begin
    bus_monitor_bound = 1'b1;
    trace = $test$plusargs("trace");
  end

  function automatic void take(int bus, int start, string what);
    bus_sample(bus, cycle - 1 - start);
    if (trace)
      $display("[%0d] bus monitor: %s %0d cycles, %s", cycle, bus_name(bus), cycle - 1 - start, what);
  endfunction

  function automatic void fail(string message);
    bus_errors.push_back($sformatf("bus monitor: %s", message));
  endfunction

  function automatic void clear();
    lookups.delete();
    foreach (commands[bank])
      commands[bank].delete();
    misses.delete();
    claims.delete();
    returned.delete();
    misses_sent.delete();
    fills.delete();
    rsp_held = 1'b0;
    miss_held = 1'b0;
    evict_held = 1'b0;
    job_seen = 1'b0;
  endfunction

  always @(posedge clk) begin
    cycle++;

    // Forget what rst_n drops
    // The units take the reset one edge after the port, so results of the
    // last cycle before it can still show for two edges after rst_n rises.
    if (rst_n !== 1'b1)
      settle = 3;
    else if (settle > 0)
      settle--;
    if (settle > 0) begin
      clear();
    end else begin
      sample_request_side();
      sample_scheduler_side();
    end
  end

  task automatic sample_request_side();
    int bank;
    request_t request;

    // Queue each request at the edge that accepts it, which loads its port register
    if (l2_req_valid === 1'b1 && l2_req_ready === 1'b1)
      lookups.push_back('{cycle, l2_req_write, l2_req_id, l2_req_addr[39:5]});

    // Take each lookup in request order
    if (count_read_hit || count_write_hit || count_read_miss || count_write_miss) begin
      if (lookups.size() == 0) begin
        fail("lookup counted with no request accepted");
      end else begin
        request = lookups.pop_front();
        if (request.write != (count_write_hit || count_write_miss))
          fail($sformatf("lookup of a %0s counted for the %0s of sector %h", count_write_hit || count_write_miss ? "write" : "read",
            request.write ? "write" : "read", request.sector));
        if (count_read_miss || count_write_miss)
          misses.push_back('{request.cycle, request.sector});
        else
          commands[request.sector[1:0]].push_back(request);
      end
    end

    // Time each hit to the bank command register that carries it
    for (bank = 0; bank < 4; bank++)
      if (cmd_valid[bank] && cmd_op[2 * bank +: 2] inside {2'd0, 2'd2}) begin
        if (commands[bank].size() == 0) begin
          fail($sformatf("bank %0d command with no hit looked up", bank));
        end else begin
          request = commands[bank].pop_front();
          if (request.write != (cmd_op[2 * bank +: 2] == 2'd2) ||
              (!request.write && cmd_tag[10 * bank +: 10] != {2'b00, request.id}))
            fail($sformatf("bank %0d command tag %h for request id %0d", bank, cmd_tag[10 * bank +: 10], request.id));
          take(BUS_L2_REQUEST, request.cycle, $sformatf("bank %0d, sector %h", bank, request.sector));
          if (bus_bank_worst[bank] < cycle - 1 - request.cycle)
            bus_bank_worst[bank] = cycle - 1 - request.cycle;
        end
      end

    // Note read data leaving the bank return register
    for (bank = 0; bank < 4; bank++)
      if (ret_valid[bank] && ret_kind[2 * bank +: 2] == 2'd0 && ret_tag[10 * bank + 8 +: 2] == 2'b00)
        returned[ret_tag[10 * bank +: 8]] = cycle - 1;

    // Time each read from its bank return register to the first edge that shows it on l2_rsp
    if (l2_rsp_valid === 1'b1 && !rsp_held && returned.exists(l2_rsp_id)) begin
      take(BUS_L2_RESPONSE, returned[l2_rsp_id], $sformatf("id %0d", l2_rsp_id));
      returned.delete(l2_rsp_id);
    end
    rsp_held = l2_rsp_valid === 1'b1 && l2_rsp_ready !== 1'b1;
  endtask

  task automatic sample_scheduler_side();
    int bank;
    event_t miss;
    event_t claim;
    sector_t address;

    // Time each miss from its request's acceptance to the first edge that shows it on sch_miss
    if (sch_miss_valid === 1'b1 && !miss_held) begin
      if (misses.size() == 0) begin
        fail($sformatf("sch_miss for sector %h with no miss looked up", sch_miss_addr));
      end else begin
        miss = misses.pop_front();
        if (miss.sector != sch_miss_addr)
          fail($sformatf("sch_miss for sector %h, the oldest miss looked up is %h", sch_miss_addr, miss.sector));
        take(BUS_SCH_MISS, miss.cycle, $sformatf("sector %h", miss.sector));
      end
    end
    miss_held = sch_miss_valid === 1'b1 && sch_miss_ready !== 1'b1;
    if (sch_miss_valid === 1'b1 && sch_miss_ready === 1'b1 && !$isunknown(sch_miss_tag))
      misses_sent[sch_miss_tag] = sch_miss_addr;

    // Keep the fills that answer a miss sent since the last reset
    if (sch_fill_valid === 1'b1 && sch_fill_ready === 1'b1 && misses_sent.exists(sch_fill_tag) &&
        misses_sent[sch_fill_tag] == sch_fill_addr) begin
      fills[sch_fill_tag[3:0]] = '{cycle, sch_fill_addr, 1'b0, '0};
      misses_sent.delete(sch_fill_tag);
    end

    // Note the sector that the fill's placement will write
    if (fill_job_valid && !job_seen && fills.exists(fill_job_entry) && fills[fill_job_entry].sector == fill_job_addr) begin
      fills[fill_job_entry].placed = 1'b1;
      fills[fill_job_entry].data = fill_job_data;
    end
    job_seen = fill_job_valid;

    // Time the fill to the bank command register that writes its sector
    for (bank = 0; bank < 4; bank++)
      if (cmd_valid[bank] && cmd_op[2 * bank +: 2] == 2'd3)
        foreach (fills[entry])
          if (fills[entry].placed && fills[entry].sector[1:0] == bank && fills[entry].sector[10:2] == cmd_frame[9 * bank +: 9] &&
              fills[entry].data == cmd_data[256 * bank +: 256]) begin
            take(BUS_SCH_FILL, fills[entry].cycle, $sformatf("sector %h", fills[entry].sector));
            fills.delete(entry);
            break;
          end

    // Note each eviction buffer entry as it is claimed, which is when its victim is chosen
    if (evict_reserve || evict_direct) begin
      address = evict_reserve ? evict_reserve_addr : evict_direct_addr;
      claims.push_back('{cycle, address});
    end

    // Time each eviction to the first edge that shows it on sch_evict
    if (sch_evict_valid === 1'b1 && !evict_held) begin
      if (claims.size() == 0) begin
        fail($sformatf("sch_evict for sector %h with no eviction buffer entry claimed", sch_evict_addr));
      end else begin
        claim = claims.pop_front();
        if (claim.sector != sch_evict_addr)
          fail($sformatf("sch_evict for sector %h, the oldest claim is %h", sch_evict_addr, claim.sector));
        take(BUS_SCH_EVICT, claim.cycle, $sformatf("sector %h", claim.sector));
      end
    end
    evict_held = sch_evict_valid === 1'b1 && sch_evict_ready !== 1'b1;
  endtask

endmodule

bind clb_top clb_bus_monitor bus_monitor (
  .clk                (clk),
  .rst_n              (rst_n),
  .l2_req_valid       (l2_req_valid),
  .l2_req_ready       (l2_req_ready),
  .l2_req_write       (l2_req_write),
  .l2_req_id          (l2_req_id),
  .l2_req_addr        (l2_req_addr),
  .l2_rsp_valid       (l2_rsp_valid),
  .l2_rsp_ready       (l2_rsp_ready),
  .l2_rsp_id          (l2_rsp_id),
  .sch_miss_valid     (sch_miss_valid),
  .sch_miss_ready     (sch_miss_ready),
  .sch_miss_tag       (sch_miss_tag),
  .sch_miss_addr      (sch_miss_addr),
  .sch_fill_valid     (sch_fill_valid),
  .sch_fill_ready     (sch_fill_ready),
  .sch_fill_tag       (sch_fill_tag),
  .sch_fill_addr      (sch_fill_addr),
  .sch_evict_valid    (sch_evict_valid),
  .sch_evict_ready    (sch_evict_ready),
  .sch_evict_addr     (sch_evict_addr),
  .count_read_hit     (count_read_hit),
  .count_write_hit    (count_write_hit),
  .count_read_miss    (count_read_miss),
  .count_write_miss   (count_write_miss),
  .cmd_valid          (cmd_valid),
  .cmd_op             (cmd_op),
  .cmd_tag            (cmd_tag),
  .cmd_frame          (cmd_frame),
  .cmd_data           (cmd_data),
  .ret_valid          (ret_valid),
  .ret_kind           (ret_kind),
  .ret_tag            (ret_tag),
  .fill_job_valid     (fill_job_valid),
  .fill_job_entry     (fill_job_entry),
  .fill_job_addr      (fill_job_addr),
  .fill_job_data      (fill_job_data),
  .evict_reserve      (evict_reserve),
  .evict_reserve_addr (evict_reserve_addr),
  .evict_direct       (evict_direct),
  .evict_direct_addr  (evict_direct_addr)
);
