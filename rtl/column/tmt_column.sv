// Tensor memory tile column

module tmt_column (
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
  input  logic axil_rst_n,
  output logic axil_clk_out,
  input  logic ref_clk,
  input  logic ref_rst_n,
  input  logic core_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic scan_clk,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic [255:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic s_axis_tlast,
  input  logic [2:0] s_axis_tdest,
  output logic [255:0] m_axis_tdata,
  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic m_axis_tlast,
  output logic [2:0] m_axis_tid,
  output logic m_axis_tuser,
  output logic core_clk_out
);

  logic pll_clk;
  logic pll_rst;
  logic [7:0] pll_cfg;
  logic pll_lock;
  logic core_clk;
  logic ref_root_clk;
  logic axil_clk;
  logic axil_phase;
  logic ref_reset_n;
  logic core_pll_reset_n;
  logic core_reset_n;
  logic core_logic_reset_n;
  logic [3:0] row_reset_n;
  logic axil_reset_n;
  logic axil_pll_reset_n;
  logic domain_run;
  logic quiesce;
  logic cold;
  logic core_quiesce;
  logic core_cold;
  logic relock_request;
  logic [7:0] relock_value;
  logic quiesced;
  logic tile_start;
  logic [2:0] tile_index;
  logic tile_we;
  logic [6:0] tile_address;
  logic [31:0] tile_wdata;
  logic request_valid;
  logic bridge_busy;
  logic bridge_done;
  logic [31:0] bridge_rdata;
  logic bridge_error;
  logic response_valid;
  logic [31:0] response_rdata;
  logic response_error;
  logic [7:0] irq_levels;
  logic link_valid;
  logic link_ready;
  logic link_ready_next;
  logic [127:0] link_data;
  logic link_last;
  logic [2:0] link_dest;
  logic ingress_stopped;
  logic grant_valid;
  logic [2:0] grant_tile;
  logic [7:0] egress_request;
  logic word_valid;
  logic word_ready;
  logic [63:0] word_data;
  logic word_last;
  logic stream_idle;
  logic [7:0] tile_in_valid;
  logic [7:0] tile_in_ready;
  logic [3:0][127:0] row_in_data;
  logic [3:0] row_in_last;
  logic [7:0] tile_out_valid;
  logic [7:0] tile_out_ready;
  logic [7:0][63:0] tile_out_data;
  logic [7:0] tile_out_last;
  logic [7:0] tile_cfg_req;
  logic [3:0] row_cfg_we;
  logic [3:0][6:0] row_cfg_addr;
  logic [3:0][31:0] row_cfg_wdata;
  logic [7:0] tile_cfg_ack;
  logic [7:0][31:0] tile_cfg_rdata;
  logic [7:0] tile_cfg_err;
  logic [7:0] tile_irq;

  // clocks and resets
  tmt_pll u_pll (
    .ref_clk(ref_clk),
    .pll_rst(pll_rst),
    .pll_cfg(pll_cfg),
    .clk_out(pll_clk),
    .lock   (pll_lock)
  );

  tmt_clock_root u_clock_root (
    .pll_clk         (pll_clk),
    .ref_clk         (ref_clk),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .core_pll_reset_n(core_pll_reset_n),
    .core_clk        (core_clk),
    .ref_root_clk    (ref_root_clk),
    .axil_clk        (axil_clk),
    .axil_phase      (axil_phase),
    .core_clk_out    (core_clk_out),
    .axil_clk_out    (axil_clk_out)
  );

  tmt_reset_root u_reset_root (
    .ref_clk           (ref_root_clk),
    .core_clk          (core_clk),
    .axil_clk          (axil_clk),
    .ref_rst_n         (ref_rst_n),
    .core_rst_n        (core_rst_n),
    .axil_rst_n        (axil_rst_n),
    .domain_run        (domain_run),
    .lock              (pll_lock),
    .ref_reset_n       (ref_reset_n),
    .core_pll_reset_n  (core_pll_reset_n),
    .core_reset_n      (core_reset_n),
    .core_logic_reset_n(core_logic_reset_n),
    .row_reset_n       (row_reset_n),
    .axil_reset_n      (axil_reset_n),
    .axil_pll_reset_n  (axil_pll_reset_n)
  );

  tmt_pll_control u_pll_control (
    .clk           (ref_root_clk),
    .rst_n         (ref_reset_n),
    .lock          (pll_lock),
    .relock_request(relock_request),
    .relock_value  (relock_value),
    .quiesced      (quiesced),
    .pll_rst       (pll_rst),
    .pll_cfg       (pll_cfg),
    .domain_run    (domain_run),
    .quiesce       (quiesce),
    .cold          (cold)
  );

  // bring the controller's relock and cold-start flags into the core domain
  tmt_sync u_quiesce_sync (
    .clk     (core_clk),
    .async_in(quiesce),
    .sync_out(core_quiesce)
  );

  tmt_sync u_cold_sync (
    .clk     (core_clk),
    .async_in(cold),
    .sync_out(core_cold)
  );

  // registers and configuration bus
  tmt_axil_slave u_axil_slave (
    .clk           (axil_clk),
    .rst_n         (axil_reset_n),
    .pll_rst_n     (axil_pll_reset_n),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (s_axil_wstrb),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready),
    .s_axil_irq    (s_axil_irq),
    .lock          (pll_lock),
    .core_in_reset (!core_logic_reset_n),
    .pll_cfg       (pll_cfg),
    .tile_irq      (irq_levels),
    .quiesce       (core_quiesce),
    .stream_idle   (stream_idle),
    .relock_request(relock_request),
    .relock_value  (relock_value),
    .quiesced      (quiesced),
    .tile_start    (tile_start),
    .tile_index    (tile_index),
    .tile_we       (tile_we),
    .tile_address  (tile_address),
    .tile_wdata    (tile_wdata),
    .tile_busy     (bridge_busy),
    .tile_done     (bridge_done),
    .tile_rdata    (bridge_rdata),
    .tile_error    (bridge_error)
  );

  tmt_config_bridge u_config_bridge (
    .clk           (core_clk),
    .rst_n         (core_logic_reset_n),
    .axil_phase    (axil_phase),
    .tile_start    (tile_start),
    .request_valid (request_valid),
    .response_valid(response_valid),
    .response_rdata(response_rdata),
    .response_error(response_error),
    .busy          (bridge_busy),
    .done          (bridge_done),
    .rdata         (bridge_rdata),
    .error         (bridge_error)
  );

  tmt_config_spine u_config_spine (
    .clk            (core_clk),
    .rst_n          (core_logic_reset_n),
    .request_valid  (request_valid),
    .request_tile   (tile_index),
    .request_we     (tile_we),
    .request_address(tile_address),
    .request_wdata  (tile_wdata),
    .response_valid (response_valid),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .irq            (irq_levels),
    .tile_cfg_req   (tile_cfg_req),
    .row_cfg_we     (row_cfg_we),
    .row_cfg_addr   (row_cfg_addr),
    .row_cfg_wdata  (row_cfg_wdata),
    .tile_cfg_ack   (tile_cfg_ack),
    .tile_cfg_rdata (tile_cfg_rdata),
    .tile_cfg_err   (tile_cfg_err),
    .tile_irq       (tile_irq)
  );

  // streams at the spine's foot
  tmt_ingress_distributor u_distributor (
    .clk            (core_clk),
    .rst_n          (core_logic_reset_n),
    .port_rst_n     (core_reset_n),
    .cold           (core_cold),
    .quiesce        (core_quiesce),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tdest   (s_axis_tdest),
    .link_valid     (link_valid),
    .link_ready     (link_ready),
    .link_ready_next(link_ready_next),
    .link_data      (link_data),
    .link_last      (link_last),
    .link_dest      (link_dest),
    .stopped        (ingress_stopped)
  );

  tmt_ingress_spine u_ingress_spine (
    .clk            (core_clk),
    .rst_n          (core_logic_reset_n),
    .link_valid     (link_valid),
    .link_ready     (link_ready),
    .link_ready_next(link_ready_next),
    .link_data      (link_data),
    .link_last      (link_last),
    .link_dest      (link_dest),
    .tile_valid     (tile_in_valid),
    .tile_ready     (tile_in_ready),
    .row_data       (row_in_data),
    .row_last       (row_in_last)
  );

  tmt_egress_spine u_egress_spine (
    .clk        (core_clk),
    .rst_n      (core_logic_reset_n),
    .grant_valid(grant_valid),
    .grant_tile (grant_tile),
    .request    (egress_request),
    .tile_valid (tile_out_valid),
    .tile_ready (tile_out_ready),
    .tile_data  (tile_out_data),
    .tile_last  (tile_out_last),
    .word_valid (word_valid),
    .word_ready (word_ready),
    .word_data  (word_data),
    .word_last  (word_last)
  );

  tmt_egress_collector u_collector (
    .clk          (core_clk),
    .rst_n        (core_logic_reset_n),
    .port_rst_n   (core_reset_n),
    .cold         (core_cold),
    .stop         (ingress_stopped),
    .request      (egress_request),
    .grant_valid  (grant_valid),
    .grant_tile   (grant_tile),
    .word_valid   (word_valid),
    .word_ready   (word_ready),
    .word_data    (word_data),
    .word_last    (word_last),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tid   (m_axis_tid),
    .m_axis_tuser (m_axis_tuser),
    .idle         (stream_idle)
  );

  // tile 0, row 0 west
  tmt_tile u_tile0 (
    .clk      (core_clk),
    .rst_n    (row_reset_n[0]),
    .in_valid (tile_in_valid[0]),
    .in_ready (tile_in_ready[0]),
    .in_data  (row_in_data[0]),
    .in_last  (row_in_last[0]),
    .out_valid(tile_out_valid[0]),
    .out_ready(tile_out_ready[0]),
    .out_data (tile_out_data[0]),
    .out_last (tile_out_last[0]),
    .cfg_req  (tile_cfg_req[0]),
    .cfg_we   (row_cfg_we[0]),
    .cfg_addr (row_cfg_addr[0]),
    .cfg_wdata(row_cfg_wdata[0]),
    .cfg_ack  (tile_cfg_ack[0]),
    .cfg_rdata(tile_cfg_rdata[0]),
    .cfg_err  (tile_cfg_err[0]),
    .irq      (tile_irq[0]),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in[1:0]),
    .scan_out (scan_out[1:0])
  );

  // tile 1, row 0 east
  tmt_tile u_tile1 (
    .clk      (core_clk),
    .rst_n    (row_reset_n[0]),
    .in_valid (tile_in_valid[1]),
    .in_ready (tile_in_ready[1]),
    .in_data  (row_in_data[0]),
    .in_last  (row_in_last[0]),
    .out_valid(tile_out_valid[1]),
    .out_ready(tile_out_ready[1]),
    .out_data (tile_out_data[1]),
    .out_last (tile_out_last[1]),
    .cfg_req  (tile_cfg_req[1]),
    .cfg_we   (row_cfg_we[0]),
    .cfg_addr (row_cfg_addr[0]),
    .cfg_wdata(row_cfg_wdata[0]),
    .cfg_ack  (tile_cfg_ack[1]),
    .cfg_rdata(tile_cfg_rdata[1]),
    .cfg_err  (tile_cfg_err[1]),
    .irq      (tile_irq[1]),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in[3:2]),
    .scan_out (scan_out[3:2])
  );

  // tile 2, row 1 west
  tmt_tile u_tile2 (
    .clk      (core_clk),
    .rst_n    (row_reset_n[1]),
    .in_valid (tile_in_valid[2]),
    .in_ready (tile_in_ready[2]),
    .in_data  (row_in_data[1]),
    .in_last  (row_in_last[1]),
    .out_valid(tile_out_valid[2]),
    .out_ready(tile_out_ready[2]),
    .out_data (tile_out_data[2]),
    .out_last (tile_out_last[2]),
    .cfg_req  (tile_cfg_req[2]),
    .cfg_we   (row_cfg_we[1]),
    .cfg_addr (row_cfg_addr[1]),
    .cfg_wdata(row_cfg_wdata[1]),
    .cfg_ack  (tile_cfg_ack[2]),
    .cfg_rdata(tile_cfg_rdata[2]),
    .cfg_err  (tile_cfg_err[2]),
    .irq      (tile_irq[2]),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in[5:4]),
    .scan_out (scan_out[5:4])
  );

  // tile 3, row 1 east
  tmt_tile u_tile3 (
    .clk      (core_clk),
    .rst_n    (row_reset_n[1]),
    .in_valid (tile_in_valid[3]),
    .in_ready (tile_in_ready[3]),
    .in_data  (row_in_data[1]),
    .in_last  (row_in_last[1]),
    .out_valid(tile_out_valid[3]),
    .out_ready(tile_out_ready[3]),
    .out_data (tile_out_data[3]),
    .out_last (tile_out_last[3]),
    .cfg_req  (tile_cfg_req[3]),
    .cfg_we   (row_cfg_we[1]),
    .cfg_addr (row_cfg_addr[1]),
    .cfg_wdata(row_cfg_wdata[1]),
    .cfg_ack  (tile_cfg_ack[3]),
    .cfg_rdata(tile_cfg_rdata[3]),
    .cfg_err  (tile_cfg_err[3]),
    .irq      (tile_irq[3]),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in[7:6]),
    .scan_out (scan_out[7:6])
  );

  // tile 4, row 2 west
  tmt_tile u_tile4 (
    .clk      (core_clk),
    .rst_n    (row_reset_n[2]),
    .in_valid (tile_in_valid[4]),
    .in_ready (tile_in_ready[4]),
    .in_data  (row_in_data[2]),
    .in_last  (row_in_last[2]),
    .out_valid(tile_out_valid[4]),
    .out_ready(tile_out_ready[4]),
    .out_data (tile_out_data[4]),
    .out_last (tile_out_last[4]),
    .cfg_req  (tile_cfg_req[4]),
    .cfg_we   (row_cfg_we[2]),
    .cfg_addr (row_cfg_addr[2]),
    .cfg_wdata(row_cfg_wdata[2]),
    .cfg_ack  (tile_cfg_ack[4]),
    .cfg_rdata(tile_cfg_rdata[4]),
    .cfg_err  (tile_cfg_err[4]),
    .irq      (tile_irq[4]),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in[9:8]),
    .scan_out (scan_out[9:8])
  );

  // tile 5, row 2 east
  tmt_tile u_tile5 (
    .clk      (core_clk),
    .rst_n    (row_reset_n[2]),
    .in_valid (tile_in_valid[5]),
    .in_ready (tile_in_ready[5]),
    .in_data  (row_in_data[2]),
    .in_last  (row_in_last[2]),
    .out_valid(tile_out_valid[5]),
    .out_ready(tile_out_ready[5]),
    .out_data (tile_out_data[5]),
    .out_last (tile_out_last[5]),
    .cfg_req  (tile_cfg_req[5]),
    .cfg_we   (row_cfg_we[2]),
    .cfg_addr (row_cfg_addr[2]),
    .cfg_wdata(row_cfg_wdata[2]),
    .cfg_ack  (tile_cfg_ack[5]),
    .cfg_rdata(tile_cfg_rdata[5]),
    .cfg_err  (tile_cfg_err[5]),
    .irq      (tile_irq[5]),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in[11:10]),
    .scan_out (scan_out[11:10])
  );

  // tile 6, row 3 west
  tmt_tile u_tile6 (
    .clk      (core_clk),
    .rst_n    (row_reset_n[3]),
    .in_valid (tile_in_valid[6]),
    .in_ready (tile_in_ready[6]),
    .in_data  (row_in_data[3]),
    .in_last  (row_in_last[3]),
    .out_valid(tile_out_valid[6]),
    .out_ready(tile_out_ready[6]),
    .out_data (tile_out_data[6]),
    .out_last (tile_out_last[6]),
    .cfg_req  (tile_cfg_req[6]),
    .cfg_we   (row_cfg_we[3]),
    .cfg_addr (row_cfg_addr[3]),
    .cfg_wdata(row_cfg_wdata[3]),
    .cfg_ack  (tile_cfg_ack[6]),
    .cfg_rdata(tile_cfg_rdata[6]),
    .cfg_err  (tile_cfg_err[6]),
    .irq      (tile_irq[6]),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in[13:12]),
    .scan_out (scan_out[13:12])
  );

  // tile 7, row 3 east
  tmt_tile u_tile7 (
    .clk      (core_clk),
    .rst_n    (row_reset_n[3]),
    .in_valid (tile_in_valid[7]),
    .in_ready (tile_in_ready[7]),
    .in_data  (row_in_data[3]),
    .in_last  (row_in_last[3]),
    .out_valid(tile_out_valid[7]),
    .out_ready(tile_out_ready[7]),
    .out_data (tile_out_data[7]),
    .out_last (tile_out_last[7]),
    .cfg_req  (tile_cfg_req[7]),
    .cfg_we   (row_cfg_we[3]),
    .cfg_addr (row_cfg_addr[3]),
    .cfg_wdata(row_cfg_wdata[3]),
    .cfg_ack  (tile_cfg_ack[7]),
    .cfg_rdata(tile_cfg_rdata[7]),
    .cfg_err  (tile_cfg_err[7]),
    .irq      (tile_irq[7]),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in[15:14]),
    .scan_out (scan_out[15:14])
  );

endmodule
