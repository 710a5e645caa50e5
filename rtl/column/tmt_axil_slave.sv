// AXI4-Lite slave and column registers

module tmt_axil_slave (
  input  logic clk,
  input  logic rst_n,
  input  logic pll_rst_n,
  input  logic [15:0] s_axil_awaddr,
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  output logic [1:0] s_axil_bresp,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,
  output logic s_axil_irq,
  input  logic lock,
  input  logic core_in_reset,
  input  logic [7:0] pll_cfg,
  input  logic [7:0] tile_irq,
  input  logic quiesce,
  input  logic stream_idle,
  output logic relock_request,
  output logic [7:0] relock_value,
  output logic quiesced,
  output logic tile_start,
  output logic [2:0] tile_index,
  output logic tile_we,
  output logic [6:0] tile_address,
  output logic [31:0] tile_wdata,
  input  logic tile_busy,
  input  logic tile_done,
  input  logic [31:0] tile_rdata,
  input  logic tile_error
);

  localparam logic [31:0] ID_VALUE = 32'h544D_5401;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    TILE_PENDING,
    TILE_ISSUE,
    TILE_WAIT,
    RELOCK,
    RESPOND
  } state_t;

  state_t state;
  logic write;
  logic [11:2] address;
  logic [31:0] wdata;
  logic error;
  logic [31:0] rdata;
  logic [7:0] irq_enable;
  logic irq;
  logic lock_sync;
  logic write_full;
  logic write_tile;
  logic write_pll;
  logic write_irq_enable;
  logic legal_factor;
  logic read_tile;
  logic read_mapped;
  logic [31:0] read_value;
  logic write_handshake;
  logic read_handshake;

  // Gate every handshake and the interrupt with the domain reset, which can be asserted
  // asynchronously by the PLL controller while axil_clk is stopped.
  assign s_axil_awready = rst_n & (state == WRITE_ACCEPT);
  assign s_axil_wready = rst_n & (state == WRITE_ACCEPT);
  assign s_axil_arready = rst_n & (state == READ_ACCEPT);
  assign s_axil_bvalid = rst_n & (state == RESPOND) & write;
  assign s_axil_rvalid = rst_n & (state == RESPOND) & !write;
  assign s_axil_bresp = {error, 1'b0};
  assign s_axil_rresp = {error, 1'b0};
  assign s_axil_rdata = rdata;
  assign s_axil_irq = rst_n & irq;

  // Hand the held access to the configuration bridge. The start is gated with the reset too, since the state keeps
  // its power-up value until the first axil_clk edge, and the core domain can leave reset one core cycle earlier.
  assign tile_start = rst_n & (state == TILE_ISSUE);
  assign tile_index = address[11:9];
  assign tile_address = address[8:2];
  assign tile_we = write;
  assign tile_wdata = wdata;

  tmt_sync u_lock_sync (
    .clk     (clk),
    .async_in(lock),
    .sync_out(lock_sync)
  );

  // An access is taken only at the edge at which its handshake happens. The slave raises AWREADY and WREADY
  // together, so a write is transferred with both valids high at that edge; valids that a master in reset has
  // dropped transfer nothing, and the slave returns to IDLE.
  assign write_handshake = s_axil_awready & s_axil_awvalid & s_axil_wvalid;
  assign read_handshake = s_axil_arready & s_axil_arvalid;

  // decode a write
  assign write_full = s_axil_wstrb == 4'b1111;
  assign write_tile = s_axil_awaddr[15:12] == 4'h1;
  assign write_pll = s_axil_awaddr[15:2] == 14'h0002;
  assign write_irq_enable = s_axil_awaddr[15:2] == 14'h0004;
  assign legal_factor = (s_axil_wdata[7:0] >= 8'd5) && (s_axil_wdata[7:0] <= 8'd10);

  // decode a read
  assign read_tile = s_axil_araddr[15:12] == 4'h1;
  assign read_mapped = s_axil_araddr[15:5] == 11'h000 && s_axil_araddr[4:2] <= 3'd4;

  always_comb begin
    case (s_axil_araddr[4:2])
      3'd0: read_value = ID_VALUE;
      3'd1: read_value = {30'd0, core_in_reset, lock_sync};
      3'd2: read_value = {24'd0, pll_cfg};
      3'd3: read_value = {24'd0, tile_irq};
      3'd4: read_value = {24'd0, irq_enable};
      default: read_value = '0;
    endcase
  end

  // serve one access at a time, a write before a read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      irq_enable <= '0;
    end else begin
      case (state)
        IDLE: begin
          // Take nothing while a relock is requested or under way, so that the factor and PLL_CFG stay still
          // until the relock's reset.
          if (!quiesce && !relock_request) begin
            if (s_axil_awvalid && s_axil_wvalid) begin
              state <= WRITE_ACCEPT;
            end else if (s_axil_arvalid) begin
              state <= READ_ACCEPT;
            end
          end
        end
        WRITE_ACCEPT: begin
          if (!write_handshake) begin
            state <= IDLE;
          end else if (!write_full) begin
            state <= RESPOND;
          end else if (write_tile) begin
            state <= TILE_PENDING;
          end else if (write_pll && legal_factor) begin
            state <= RELOCK;
          end else begin
            state <= RESPOND;
            if (write_irq_enable) begin
              irq_enable <= s_axil_wdata[7:0];
            end
          end
        end
        READ_ACCEPT: begin
          if (!read_handshake) begin
            state <= IDLE;
          end else if (read_tile) begin
            state <= TILE_PENDING;
          end else begin
            state <= RESPOND;
          end
        end
        TILE_PENDING: begin
          if (!tile_busy) begin
            state <= TILE_ISSUE;
          end
        end
        TILE_ISSUE: begin
          state <= TILE_WAIT;
        end
        TILE_WAIT: begin
          if (tile_done || !tile_busy) begin
            state <= RESPOND;
          end
        end
        RELOCK: begin
          if (quiesce) begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (write ? s_axil_bready : s_axil_rready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Request a relock on a transferred legal PLL_CFG write, with its factor in a register of its own. The
  // AXI4-Lite reset leaves both alone: only the quiesce request, which tells that the controller has taken the
  // factor, or the PLL-derived reset, which a relock or a loss of lock asserts, clears the request.
  always_ff @(posedge clk) begin
    if (!pll_rst_n) begin
      relock_request <= 1'b0;
    end else if (quiesce) begin
      relock_request <= 1'b0;
    end else if (state == WRITE_ACCEPT && write_handshake && write_full && write_pll && legal_factor) begin
      relock_request <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == WRITE_ACCEPT && write_handshake && write_full && write_pll && legal_factor) begin
      relock_value <= s_axil_wdata[7:0];
    end
  end

  // capture the access and its answer
  always_ff @(posedge clk) begin
    if (state == WRITE_ACCEPT && write_handshake) begin
      write <= 1'b1;
      address <= s_axil_awaddr[11:2];
      wdata <= s_axil_wdata;
    end else if (state == READ_ACCEPT && read_handshake) begin
      write <= 1'b0;
      address <= s_axil_araddr[11:2];
      rdata <= read_mapped ? read_value : '0;
    end else if (state == TILE_WAIT) begin
      rdata <= tile_done ? tile_rdata : '0;
    end
  end

  // choose the response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 1'b0;
    end else if (state == WRITE_ACCEPT && write_handshake) begin
      error <= !write_full || !(write_tile || write_irq_enable || (write_pll && legal_factor));
    end else if (state == READ_ACCEPT && read_handshake) begin
      error <= !(read_tile || read_mapped);
    end else if (state == TILE_WAIT) begin
      // A tile access that the bridge dropped, because the core domain was reset, ends with SLVERR.
      error <= tile_done ? tile_error : 1'b1;
    end
  end

  // Report the slave stopped, with no tile access open and the streams at rest, to the PLL
  // controller.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiesced <= 1'b0;
    end else begin
      quiesced <= quiesce & (state == IDLE) & !tile_busy & stream_idle;
    end
  end

  // register the interrupt
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(tile_irq & irq_enable);
    end
  end

endmodule
