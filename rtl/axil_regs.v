// AXI4-Lite register slave

module axil_regs (
  input  wire        axil_clk,
  input  wire        axil_rst_n,
  input  wire        clk,
  input  wire        rst_n,
  input  wire        s_axil_awvalid,
  output wire        s_axil_awready,
  input  wire [7:0]  s_axil_awaddr,
  input  wire        s_axil_wvalid,
  output wire        s_axil_wready,
  input  wire [31:0] s_axil_wdata,
  input  wire [3:0]  s_axil_wstrb,
  output wire        s_axil_bvalid,
  input  wire        s_axil_bready,
  output wire [1:0]  s_axil_bresp,
  input  wire        s_axil_arvalid,
  output wire        s_axil_arready,
  input  wire [7:0]  s_axil_araddr,
  output wire        s_axil_rvalid,
  input  wire        s_axil_rready,
  output wire [31:0] s_axil_rdata,
  output wire [1:0]  s_axil_rresp,
  input  wire        regs_open,
  output wire        ctrl_enable,
  output wire        flush_start,
  input  wire        flush_active,
  input  wire        mode_enabled,
  input  wire        mode_busy,
  input  wire        count_read_hit,
  input  wire        count_write_hit,
  input  wire        count_read_miss,
  input  wire        count_write_miss
);

  localparam [5:0] OFFSET_CTRL = 6'h00;
  localparam [5:0] OFFSET_STATUS = 6'h01;
  localparam [5:0] OFFSET_READ_HITS = 6'h04;
  localparam [5:0] OFFSET_WRITE_HITS = 6'h05;
  localparam [5:0] OFFSET_READ_MISSES = 6'h06;
  localparam [5:0] OFFSET_WRITE_MISSES = 6'h07;

  // Register port state, axil_clk
  reg        write_ready;
  reg        write_strobe;
  reg        write_ctrl;
  reg        write_enable_bit;
  reg        write_flush_bit;
  reg        write_response;
  reg        read_ready;
  reg        read_sample;
  reg [5:0]  read_offset;
  reg        read_response;
  reg [31:0] read_data;

  // Register state, clk
  reg        write_seen;
  reg        enable_q;
  reg        flush_q;
  reg [3:0]  count_pulses;

  wire         write_idle;
  wire         read_idle;
  wire         write_apply;
  wire [127:0] counts;
  reg  [31:0]  read_value;

  // Write channel
  // Raise both readies for one cycle once both valids are seen, so that
  // address and data are always taken together.
  assign write_idle = ~write_ready & ~write_strobe & ~write_response;

  always @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      write_ready <= 1'b0;
      write_strobe <= 1'b0;
      write_response <= 1'b0;
    end else begin
      write_ready <= write_idle & regs_open & s_axil_awvalid & s_axil_wvalid;
      write_strobe <= write_ready;
      write_response <= write_strobe | (write_response & ~s_axil_bready);
    end
  end

  // Hold the decoded write during the strobe
  always @(posedge axil_clk) begin
    if (write_ready) begin
      write_ctrl <= (s_axil_awaddr[7:2] == OFFSET_CTRL) & s_axil_wstrb[0];
      write_enable_bit <= s_axil_wdata[0];
      write_flush_bit <= s_axil_wdata[1];
    end
  end

  // Apply writes in the clk domain
  // The strobe lasts two clk cycles, so only its rising edge is applied. No
  // strobe is applied while regs_open is low, and write_seen is set in reset
  // so that a strobe spanning its end is not applied late. A write taken at
  // the axil_clk edge that closes the readies after rst_n is therefore
  // dropped.
  assign write_apply = write_strobe & ~write_seen & regs_open;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_seen <= 1'b1;
      enable_q <= 1'b0;
      flush_q <= 1'b0;
    end else begin
      write_seen <= write_strobe;
      flush_q <= write_apply & write_ctrl & write_flush_bit;
      if (write_apply & write_ctrl)
        enable_q <= write_enable_bit;
    end
  end

  // Register the count pulses
  // They come from the corridor, and the increment needs most of the cycle.
  always @(posedge clk) begin
    if (!rst_n)
      count_pulses <= 4'b0000;
    else
      count_pulses <= {count_write_miss, count_read_miss, count_write_hit, count_read_hit};
  end

  // Count lookups
  // Each counter is kept as two halves, with the carry into the upper half
  // prepared one pulse ahead, so that no increment is wider than 16 bits.
  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_counter
      reg [15:0] low;
      reg [15:0] high;
      reg        low_full;

      always @(posedge clk) begin
        if (!rst_n) begin
          low <= 16'd0;
          high <= 16'd0;
          low_full <= 1'b0;
        end else if (count_pulses[c]) begin
          low <= low + 16'd1;
          low_full <= low == 16'hFFFE;
          if (low_full)
            high <= high + 16'd1;
        end
      end

      assign counts[32*c+31:32*c] = {high, low};
    end
  endgenerate

  // Select the register to read
  always @(*) begin
    case (read_offset)
      OFFSET_CTRL:         read_value = {30'd0, flush_active, enable_q};
      OFFSET_STATUS:       read_value = {30'd0, mode_busy, mode_enabled};
      OFFSET_READ_HITS:    read_value = counts[31:0];
      OFFSET_WRITE_HITS:   read_value = counts[63:32];
      OFFSET_READ_MISSES:  read_value = counts[95:64];
      OFFSET_WRITE_MISSES: read_value = counts[127:96];
      default:             read_value = 32'd0;
    endcase
  end

  // Read channel
  assign read_idle = ~read_ready & ~read_sample & ~read_response;

  always @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      read_ready <= 1'b0;
      read_sample <= 1'b0;
      read_response <= 1'b0;
    end else begin
      read_ready <= read_idle & regs_open & s_axil_arvalid;
      read_sample <= read_ready;
      read_response <= read_sample | (read_response & ~s_axil_rready);
    end
  end

  // Hold the offset of the read
  always @(posedge axil_clk) begin
    if (read_ready)
      read_offset <= s_axil_araddr[7:2];
  end

  // Sample the clk-domain registers one axil_clk cycle after the address
  // No synchronizer is needed, because the two clocks are timed together.
  always @(posedge axil_clk) begin
    if (read_sample)
      read_data <= read_value;
  end

  // Outputs
  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;
  assign s_axil_bvalid = write_response;
  assign s_axil_bresp = 2'b00;
  assign s_axil_arready = read_ready;
  assign s_axil_rvalid = read_response;
  assign s_axil_rdata = read_data;
  assign s_axil_rresp = 2'b00;
  assign ctrl_enable = enable_q;
  assign flush_start = flush_q;

endmodule
