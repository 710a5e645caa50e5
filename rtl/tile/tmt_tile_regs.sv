// Tile configuration registers

module tmt_tile_regs (
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_req,
  input  logic cfg_we,
  input  logic [6:0] cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic cfg_err,
  input  logic stream_set,
  input  logic [1:0] stream_state,
  input  logic [1:0] compute_state,
  input  logic [1:0] results_valid,
  input  logic flush_pending,
  input  logic product_done,
  input  logic drain_done,
  input  logic fill_error,
  output tmt_tile_pkg::set_config_t armed_config,
  output logic armed,
  output logic arm_request,
  output logic flush_request,
  output logic irq
);

  localparam logic [6:0] ADDR_CTRL = 7'h00;
  localparam logic [6:0] ADDR_STATUS = 7'h01;
  localparam logic [6:0] ADDR_IRQ = 7'h02;
  localparam logic [6:0] ADDR_IRQ_EN = 7'h03;
  localparam logic [6:0] ADDR_PRODUCTS = 7'h04;
  localparam logic [6:0] ADDR_WR_BASE = 7'h08;
  localparam logic [6:0] ADDR_WR_BOUND0 = 7'h09;
  localparam logic [6:0] ADDR_WR_BOUND1 = 7'h0A;
  localparam logic [6:0] ADDR_WR_BOUND2 = 7'h0B;
  localparam logic [6:0] ADDR_WR_BOUND3 = 7'h0C;
  localparam logic [6:0] ADDR_WR_STRIDE0 = 7'h0D;
  localparam logic [6:0] ADDR_WR_STRIDE1 = 7'h0E;
  localparam logic [6:0] ADDR_WR_STRIDE2 = 7'h0F;
  localparam logic [6:0] ADDR_WR_STRIDE3 = 7'h10;
  localparam logic [6:0] ADDR_RD_A_BASE = 7'h11;
  localparam logic [6:0] ADDR_RD_W_BASE = 7'h12;
  localparam logic [6:0] ADDR_RD_BOUND1 = 7'h13;
  localparam logic [6:0] ADDR_RD_BOUND2 = 7'h14;
  localparam logic [6:0] ADDR_RD_BOUND3 = 7'h15;
  localparam logic [6:0] ADDR_RD_A_STRIDE1 = 7'h16;
  localparam logic [6:0] ADDR_RD_A_STRIDE2 = 7'h17;
  localparam logic [6:0] ADDR_RD_A_STRIDE3 = 7'h18;
  localparam logic [6:0] ADDR_RD_W_STRIDE1 = 7'h19;
  localparam logic [6:0] ADDR_RD_W_STRIDE2 = 7'h1A;
  localparam logic [6:0] ADDR_RD_W_STRIDE3 = 7'h1B;
  localparam logic [6:0] ADDR_RQ_SCALE = 7'h1C;
  localparam logic [6:0] ADDR_RQ_SHIFT = 7'h1D;
  localparam logic [6:0] ADDR_RES_BASE = 7'h1E;
  localparam logic [6:0] ADDR_RES_STRIDE = 7'h1F;

  logic request_valid;
  logic acknowledge;
  logic request_write;
  logic [6:0] request_address;
  logic [15:0] request_data;
  logic config_address;
  logic readable;
  logic writable;
  logic ctrl_write;
  logic arm_illegal;
  logic access_error;
  logic config_write;
  logic irq_write;
  logic [31:0] read_value;
  logic [3:0] wr_bound_legal;
  logic wr_bound_even;
  logic [2:0] rd_bound_legal;
  logic config_legal;
  tmt_tile_pkg::set_config_t staged;
  logic [2:0] irq_status;
  logic [2:0] irq_enable;
  logic [15:0] products;

  // register the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_req) begin
      request_write <= cfg_we;
      request_address <= cfg_addr;
      request_data <= cfg_wdata[15:0];
    end
  end

  // decode the address
  assign config_address = (request_address[6:5] == 2'b00) & (request_address[4:3] != 2'b00);
  assign readable = config_address | (request_address <= ADDR_PRODUCTS);
  assign writable = config_address
                  | (request_address == ADDR_CTRL)
                  | (request_address == ADDR_IRQ)
                  | (request_address == ADDR_IRQ_EN);

  // check the staged copy before arming it
  for (genvar level = 0; level < 4; level++) begin : g_wr_bound
    assign wr_bound_legal[level] = (staged.wr_bound[level] != 10'd0)
                                 & (staged.wr_bound[level] <= 10'd512);
  end

  for (genvar level = 0; level < 3; level++) begin : g_rd_bound
    assign rd_bound_legal[level] = (staged.rd_bound[level] != 9'd0)
                                 & (staged.rd_bound[level] <= 9'd256);
  end

  // A product of bounds is even when one bound is. RD_BOUND2 is a multiple of 4, so the block count
  // is a multiple of 8 unless RD_BOUND2 is an odd multiple of 4 and RD_BOUND3 is odd.
  assign wr_bound_even = ~&{staged.wr_bound[3][0], staged.wr_bound[2][0],
                            staged.wr_bound[1][0], staged.wr_bound[0][0]};
  assign config_legal = (&wr_bound_legal)
                      & wr_bound_even
                      & (&rd_bound_legal)
                      & (staged.rd_bound[1][1:0] == 2'b00)
                      & ~(staged.rd_bound[1][2] & staged.rd_bound[2][0])
                      & (staged.rq_shift <= 6'd47);

  // classify the access
  assign ctrl_write = request_valid & request_write & (request_address == ADDR_CTRL);
  assign arm_illegal = ctrl_write & request_data[0] & ~config_legal;
  assign access_error = request_write ? (~writable | arm_illegal) : ~readable;
  assign config_write = request_valid & request_write & config_address;
  assign irq_write = request_valid & request_write & (request_address == ADDR_IRQ);
  assign arm_request = ctrl_write & request_data[0];
  assign flush_request = ctrl_write & request_data[1] & ~arm_illegal;

  // staged configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= '0;
    end else if (config_write) begin
      case (request_address)
        ADDR_WR_BASE: staged.wr_base <= request_data[8:0];
        ADDR_WR_BOUND0: staged.wr_bound[0] <= request_data[9:0];
        ADDR_WR_BOUND1: staged.wr_bound[1] <= request_data[9:0];
        ADDR_WR_BOUND2: staged.wr_bound[2] <= request_data[9:0];
        ADDR_WR_BOUND3: staged.wr_bound[3] <= request_data[9:0];
        ADDR_WR_STRIDE0: staged.wr_stride[0] <= request_data[8:0];
        ADDR_WR_STRIDE1: staged.wr_stride[1] <= request_data[8:0];
        ADDR_WR_STRIDE2: staged.wr_stride[2] <= request_data[8:0];
        ADDR_WR_STRIDE3: staged.wr_stride[3] <= request_data[8:0];
        ADDR_RD_A_BASE: staged.rd_a_base <= request_data[7:0];
        ADDR_RD_W_BASE: staged.rd_w_base <= request_data[7:0];
        ADDR_RD_BOUND1: staged.rd_bound[0] <= request_data[8:0];
        ADDR_RD_BOUND2: staged.rd_bound[1] <= request_data[8:0];
        ADDR_RD_BOUND3: staged.rd_bound[2] <= request_data[8:0];
        ADDR_RD_A_STRIDE1: staged.rd_a_stride[0] <= request_data[7:0];
        ADDR_RD_A_STRIDE2: staged.rd_a_stride[1] <= request_data[7:0];
        ADDR_RD_A_STRIDE3: staged.rd_a_stride[2] <= request_data[7:0];
        ADDR_RD_W_STRIDE1: staged.rd_w_stride[0] <= request_data[7:0];
        ADDR_RD_W_STRIDE2: staged.rd_w_stride[1] <= request_data[7:0];
        ADDR_RD_W_STRIDE3: staged.rd_w_stride[2] <= request_data[7:0];
        ADDR_RQ_SCALE: staged.rq_scale <= request_data[15:0];
        ADDR_RQ_SHIFT: staged.rq_shift <= request_data[5:0];
        ADDR_RES_BASE: staged.res_base <= request_data[7:0];
        ADDR_RES_STRIDE: staged.res_stride <= request_data[7:0];
        default: ;
      endcase
    end
  end

  // armed copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (arm_request && config_legal) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (arm_request && config_legal) begin
      armed_config <= staged;
    end
  end

  // An event in the cycle of a write-one-to-clear wins, so that no event is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      products <= '0;
    end else begin
      irq_status <= (irq_status & ~({3{irq_write}} & request_data[2:0]))
                  | {fill_error, drain_done, product_done};
      if (request_valid && request_write && request_address == ADDR_IRQ_EN) begin
        irq_enable <= request_data[2:0];
      end
      if (product_done) begin
        products <= products + 16'd1;
      end
    end
  end

  assign irq = |(irq_status & irq_enable);

  // read back
  always_comb begin
    read_value = '0;
    case (request_address)
      ADDR_CTRL: read_value[1:0] = {flush_pending, armed};
      ADDR_STATUS: read_value[6:0] = {results_valid, compute_state, stream_state, stream_set};
      ADDR_IRQ: read_value[2:0] = irq_status;
      ADDR_IRQ_EN: read_value[2:0] = irq_enable;
      ADDR_PRODUCTS: read_value[15:0] = products;
      ADDR_WR_BASE: read_value[8:0] = staged.wr_base;
      ADDR_WR_BOUND0: read_value[9:0] = staged.wr_bound[0];
      ADDR_WR_BOUND1: read_value[9:0] = staged.wr_bound[1];
      ADDR_WR_BOUND2: read_value[9:0] = staged.wr_bound[2];
      ADDR_WR_BOUND3: read_value[9:0] = staged.wr_bound[3];
      ADDR_WR_STRIDE0: read_value[8:0] = staged.wr_stride[0];
      ADDR_WR_STRIDE1: read_value[8:0] = staged.wr_stride[1];
      ADDR_WR_STRIDE2: read_value[8:0] = staged.wr_stride[2];
      ADDR_WR_STRIDE3: read_value[8:0] = staged.wr_stride[3];
      ADDR_RD_A_BASE: read_value[7:0] = staged.rd_a_base;
      ADDR_RD_W_BASE: read_value[7:0] = staged.rd_w_base;
      ADDR_RD_BOUND1: read_value[8:0] = staged.rd_bound[0];
      ADDR_RD_BOUND2: read_value[8:0] = staged.rd_bound[1];
      ADDR_RD_BOUND3: read_value[8:0] = staged.rd_bound[2];
      ADDR_RD_A_STRIDE1: read_value[7:0] = staged.rd_a_stride[0];
      ADDR_RD_A_STRIDE2: read_value[7:0] = staged.rd_a_stride[1];
      ADDR_RD_A_STRIDE3: read_value[7:0] = staged.rd_a_stride[2];
      ADDR_RD_W_STRIDE1: read_value[7:0] = staged.rd_w_stride[0];
      ADDR_RD_W_STRIDE2: read_value[7:0] = staged.rd_w_stride[1];
      ADDR_RD_W_STRIDE3: read_value[7:0] = staged.rd_w_stride[2];
      ADDR_RQ_SCALE: read_value[15:0] = staged.rq_scale;
      ADDR_RQ_SHIFT: read_value[5:0] = staged.rq_shift;
      ADDR_RES_BASE: read_value[7:0] = staged.res_base;
      ADDR_RES_STRIDE: read_value[7:0] = staged.res_stride;
      default: read_value = '0;
    endcase
  end

  // answer a cycle after the request is registered, never in the first cycle of a reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_valid;
    end
  end

  assign cfg_ack = acknowledge & rst_n;

  // Drive the answer every cycle, zero outside an acknowledge, so that no reset is needed on it.
  always_ff @(posedge clk) begin
    cfg_err <= request_valid & access_error;
    cfg_rdata <= (request_valid & ~request_write & ~access_error) ? read_value : 32'd0;
  end

  // check that every acknowledge answers the request two cycles before it
  // Checking starts at the first sampled reset, because a simulation from random state can show rst_n
  // high before the column's asynchronous clear of it has acted.
  always @(posedge clk) begin : ack_check
    logic [1:0] request_history;
    static bit reset_seen = 1'b0;
    if (rst_n && reset_seen) begin
      assert (!cfg_ack || request_history[1]);
    end
    request_history = {request_history[0], cfg_req};
    reset_seen |= !rst_n;
  end

endmodule
