// Bolson-CLB reference model

package clb_ref_pkg;

  typedef bit [34:0] sector_t;
  typedef bit [255:0] sector_data_t;

  // Prefix codes
  localparam bit [2:0] PREFIX_ZERO = 3'd0;
  localparam bit [2:0] PREFIX_NIBBLE = 3'd1;
  localparam bit [2:0] PREFIX_BYTE = 3'd2;
  localparam bit [2:0] PREFIX_HALFWORD = 3'd3;
  localparam bit [2:0] PREFIX_HIGH_HALFWORD = 3'd4;
  localparam bit [2:0] PREFIX_TWO_BYTES = 3'd5;
  localparam bit [2:0] PREFIX_REPEATED = 3'd6;
  localparam bit [2:0] PREFIX_RAW = 3'd7;

  // Sector size limits
  localparam int HEADER_BITS = 24;
  localparam int SEGMENT_BITS = 32;
  localparam int SEGMENTS = 8;
  localparam int COMPRESSED_LIMIT_BITS = 224;

  // Register map
  localparam bit [7:0] REG_CTRL = 8'h00;
  localparam bit [7:0] REG_STATUS = 8'h04;
  localparam bit [7:0] REG_READ_HITS = 8'h10;
  localparam bit [7:0] REG_WRITE_HITS = 8'h14;
  localparam bit [7:0] REG_READ_MISSES = 8'h18;
  localparam bit [7:0] REG_WRITE_MISSES = 8'h1C;

  // Classify one word, lowest matching prefix first
  function automatic bit [2:0] word_prefix(bit [31:0] w);
    if (w == 32'h0)
      return PREFIX_ZERO;
    if (w[31:4] == {28{w[3]}})
      return PREFIX_NIBBLE;
    if (w[31:8] == {24{w[7]}})
      return PREFIX_BYTE;
    if (w[31:16] == {16{w[15]}})
      return PREFIX_HALFWORD;
    if (w[15:0] == 16'h0)
      return PREFIX_HIGH_HALFWORD;
    if (w[15:8] == {8{w[7]}} && w[31:24] == {8{w[23]}})
      return PREFIX_TWO_BYTES;
    if (w[31:24] == w[7:0] && w[23:16] == w[7:0] && w[15:8] == w[7:0])
      return PREFIX_REPEATED;
    return PREFIX_RAW;
  endfunction

  function automatic int field_width(bit [2:0] prefix);
    case (prefix)
      PREFIX_ZERO: return 0;
      PREFIX_NIBBLE: return 4;
      PREFIX_BYTE: return 8;
      PREFIX_HALFWORD: return 16;
      PREFIX_HIGH_HALFWORD: return 16;
      PREFIX_TWO_BYTES: return 16;
      PREFIX_REPEATED: return 8;
      default: return 32;
    endcase
  endfunction

  function automatic bit [31:0] sector_word(sector_data_t sector, int i);
    return sector[32 * i +: 32];
  endfunction

  // Length of the compressed string in bits, header included
  function automatic int sector_bits(sector_data_t sector);
    int total;
    total = HEADER_BITS;
    for (int i = 0; i < 8; i++)
      total += field_width(word_prefix(sector_word(sector, i)));
    return total;
  endfunction

  // Stored length in segments, 8 meaning raw
  function automatic int sector_segments(sector_data_t sector);
    int total;
    total = sector_bits(sector);
    if (total > COMPRESSED_LIMIT_BITS)
      return SEGMENTS;
    return (total + SEGMENT_BITS - 1) / SEGMENT_BITS;
  endfunction

  function automatic bit sector_is_raw(sector_data_t sector);
    return sector_bits(sector) > COMPRESSED_LIMIT_BITS;
  endfunction

  // Merge new bytes by byte mask
  function automatic sector_data_t merge_bytes(sector_data_t old_data, sector_data_t new_data, bit [31:0] mask);
    sector_data_t result;
    result = old_data;
    for (int i = 0; i < 32; i++)
      if (mask[i])
        result[8 * i +: 8] = new_data[8 * i +: 8];
    return result;
  endfunction

  // Address fields of a sector address A[39:5]
  function automatic bit [1:0] sector_bank(sector_t sector);
    return sector[1:0];
  endfunction

  function automatic bit [8:0] sector_frame(sector_t sector);
    return sector[10:2];
  endfunction

  function automatic bit [23:0] sector_tag(sector_t sector);
    return sector[34:11];
  endfunction

  function automatic sector_t make_sector(bit [23:0] tag, bit [8:0] frame, bit [1:0] bank);
    return {tag, frame, bank};
  endfunction

  // Set key: bank and frame
  function automatic bit [10:0] sector_set(sector_t sector);
    return sector[10:0];
  endfunction

  // One set: four slots over a frame of eight segments
  typedef struct {
    bit valid [4];
    bit dirty [4];
    int start [4];
    int length [4];
    sector_t sector [4];
  } set_state_t;

  function automatic set_state_t empty_set();
    set_state_t set;
    for (int slot = 0; slot < 4; slot++) begin
      set.valid[slot] = 1'b0;
      set.dirty[slot] = 1'b0;
      set.start[slot] = 0;
      set.length[slot] = 0;
      set.sector[slot] = '0;
    end
    return set;
  endfunction

  function automatic int lowest_free_slot(set_state_t set);
    for (int slot = 0; slot < 4; slot++)
      if (!set.valid[slot])
        return slot;
    return -1;
  endfunction

  // Lowest start of a free run of the given length, or -1
  function automatic int lowest_free_run(set_state_t set, int length);
    bit used [8];
    for (int segment = 0; segment < 8; segment++)
      used[segment] = 1'b0;
    for (int slot = 0; slot < 4; slot++)
      if (set.valid[slot])
        for (int segment = set.start[slot]; segment < set.start[slot] + set.length[slot]; segment++)
          used[segment] = 1'b1;
    for (int start = 0; start + length <= 8; start++) begin
      bit free;
      free = 1'b1;
      for (int segment = start; segment < start + length; segment++)
        if (used[segment])
          free = 1'b0;
      if (free)
        return start;
    end
    return -1;
  endfunction

  function automatic bit set_fits(set_state_t set, int length);
    return lowest_free_slot(set) >= 0 && lowest_free_run(set, length) >= 0;
  endfunction

  // First valid slot at or after the round-robin pointer
  function automatic int victim_slot(set_state_t set, int pointer);
    for (int step = 0; step < 4; step++)
      if (set.valid[(pointer + step) % 4])
        return (pointer + step) % 4;
    return -1;
  endfunction

  function automatic int slot_of(set_state_t set, sector_t sector);
    for (int slot = 0; slot < 4; slot++)
      if (set.valid[slot] && set.sector[slot] == sector)
        return slot;
    return -1;
  endfunction

  function automatic int valid_slots(set_state_t set);
    int count;
    count = 0;
    for (int slot = 0; slot < 4; slot++)
      if (set.valid[slot])
        count++;
    return count;
  endfunction

  // Stimulus random numbers (splitmix64), the same in every simulator
  function automatic bit [63:0] mix64(bit [63:0] state);
    bit [63:0] z;
    z = state + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  // Build a word of the given prefix from random bits
  function automatic bit [31:0] pattern_word(bit [2:0] prefix, bit [63:0] random_bits);
    bit [31:0] w;
    bit [7:0] low_byte;
    bit [7:0] high_byte;
    bit [15:0] half;
    case (prefix)
      PREFIX_ZERO:
        w = 32'h0;
      PREFIX_NIBBLE: begin
        w = {{28{random_bits[3]}}, random_bits[3:0]};
        if (w == 32'h0)
          w = 32'h5;
      end
      PREFIX_BYTE: begin
        low_byte = {random_bits[7], ~random_bits[7], random_bits[5:0]};
        w = {{24{low_byte[7]}}, low_byte};
      end
      PREFIX_HALFWORD: begin
        half = {random_bits[15], ~random_bits[15], random_bits[13:0]};
        w = {{16{half[15]}}, half};
      end
      PREFIX_HIGH_HALFWORD: begin
        half = random_bits[31:16];
        if (half == 16'h0)
          half = 16'h8001;
        w = {half, 16'h0};
      end
      PREFIX_TWO_BYTES: begin
        low_byte = random_bits[7:0];
        if (low_byte == 8'h0)
          low_byte = 8'h91;
        high_byte = random_bits[15:8];
        if (high_byte == 8'h00 || high_byte == 8'hFF)
          high_byte = 8'h3C;
        w = {{8{high_byte[7]}}, high_byte, {8{low_byte[7]}}, low_byte};
      end
      PREFIX_REPEATED: begin
        low_byte = random_bits[7:0];
        if (low_byte == 8'h00 || low_byte == 8'hFF)
          low_byte = 8'hA5;
        w = {4{low_byte}};
      end
      default: begin
        bit [63:0] state;
        state = random_bits;
        w = state[31:0];
        while (word_prefix(w) != PREFIX_RAW) begin
          state = mix64(state);
          w = state[31:0];
        end
      end
    endcase
    return w;
  endfunction

  // Boundary words of each prefix, as used by the format run
  function automatic bit [31:0] boundary_word(bit [2:0] prefix, int index);
    bit [31:0] values [4];
    case (prefix)
      PREFIX_ZERO: values = '{32'h00000000, 32'h00000000, 32'h00000000, 32'h00000000};
      PREFIX_NIBBLE: values = '{32'h00000007, 32'hFFFFFFF8, 32'h00000001, 32'hFFFFFFFF};
      PREFIX_BYTE: values = '{32'h00000008, 32'hFFFFFFF7, 32'h0000007F, 32'hFFFFFF80};
      PREFIX_HALFWORD: values = '{32'h00000080, 32'hFFFFFF7F, 32'h00007FFF, 32'hFFFF8000};
      PREFIX_HIGH_HALFWORD: values = '{32'h00010000, 32'hFFFF0000, 32'h80000000, 32'h7FFF0000};
      PREFIX_TWO_BYTES: values = '{32'h007FFF80, 32'hFF800001, 32'h0001007F, 32'hFF81FF81};
      PREFIX_REPEATED: values = '{32'h01010101, 32'hFEFEFEFE, 32'h80808080, 32'h7F7F7F7F};
      default: values = '{32'h00008000, 32'h12345678, 32'h7FFFFFFF, 32'h80000001};
    endcase
    return values[index % 4];
  endfunction

  // Sector of a given compressed length in bits (24 plus the field widths)
  function automatic sector_data_t sector_of_bits(int total_bits, bit [63:0] random_bits);
    sector_data_t sector;
    bit [2:0] prefixes [8];
    int remaining;
    int count;
    bit [63:0] state;
    state = random_bits;

    // Choose raw words, then at most one field each of 16, 8 and 4 bits
    remaining = total_bits - HEADER_BITS;
    count = 0;
    for (int i = 0; i < 8; i++)
      prefixes[i] = PREFIX_ZERO;
    while (remaining >= 32 && count < 8) begin
      prefixes[count] = PREFIX_RAW;
      remaining -= 32;
      count++;
    end
    if (remaining >= 16 && count < 8) begin
      prefixes[count] = (state[1:0] == 2'd0) ? PREFIX_HIGH_HALFWORD : (state[1:0] == 2'd1) ? PREFIX_TWO_BYTES : PREFIX_HALFWORD;
      remaining -= 16;
      count++;
    end
    if (remaining >= 8 && count < 8) begin
      prefixes[count] = state[2] ? PREFIX_REPEATED : PREFIX_BYTE;
      remaining -= 8;
      count++;
    end
    if (remaining >= 4 && count < 8) begin
      prefixes[count] = PREFIX_NIBBLE;
      count++;
    end

    // Shuffle the word positions
    for (int i = 7; i > 0; i--) begin
      int j;
      bit [2:0] swap;
      state = mix64(state);
      j = state % (i + 1);
      swap = prefixes[i];
      prefixes[i] = prefixes[j];
      prefixes[j] = swap;
    end

    // Draw the words
    for (int i = 0; i < 8; i++) begin
      state = mix64(state);
      sector[32 * i +: 32] = pattern_word(prefixes[i], state);
    end
    return sector;
  endfunction

  // Random sector with a chosen mix of word patterns
  function automatic sector_data_t random_sector(bit [63:0] random_bits, int raw_percent);
    sector_data_t sector;
    bit [63:0] state;
    state = random_bits;
    for (int i = 0; i < 8; i++) begin
      bit [2:0] prefix;
      state = mix64(state);
      if (state[63:57] % 100 < raw_percent)
        prefix = PREFIX_RAW;
      else
        prefix = state[10:8];
      sector[32 * i +: 32] = pattern_word(prefix, mix64(state ^ 64'h5bd1e995));
    end
    return sector;
  endfunction

  // Initial DRAM content of a sector
  function automatic sector_data_t dram_content(sector_t sector, bit [63:0] run_seed);
    bit [63:0] state;
    state = mix64(run_seed ^ {29'h0, sector});
    return random_sector(state, 10 + state[60:56]);
  endfunction

  // Bus latencies
  // The bus monitor of tb/run.sh writes these from inside the design. The
  // sign-off builds leave it out, because their bench must not reach into the
  // design, so the bench reads bus_monitor_bound before it judges them.
  localparam int BUS_L2_REQUEST = 0;
  localparam int BUS_L2_RESPONSE = 1;
  localparam int BUS_SCH_MISS = 2;
  localparam int BUS_SCH_FILL = 3;
  localparam int BUS_SCH_EVICT = 4;
  localparam int BUSES = 5;

  bit bus_monitor_bound = 1'b0;
  int bus_samples [BUSES] = '{default: 0};
  int bus_worst [BUSES] = '{default: -1};
  int bus_best [BUSES] = '{default: -1};
  int bus_bank_worst [4] = '{default: -1};
  string bus_errors [$];

  function automatic string bus_name(int bus);
    case (bus)
      BUS_L2_REQUEST: return "l2_request";
      BUS_L2_RESPONSE: return "l2_response";
      BUS_SCH_MISS: return "sch_miss";
      BUS_SCH_FILL: return "sch_fill";
      default: return "sch_evict";
    endcase
  endfunction

  function automatic void bus_sample(int bus, int cycles);
    bus_samples[bus]++;
    if (bus_worst[bus] < cycles)
      bus_worst[bus] = cycles;
    if (bus_best[bus] < 0 || bus_best[bus] > cycles)
      bus_best[bus] = cycles;
  endfunction

endpackage
