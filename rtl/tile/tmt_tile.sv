// Tensor memory tile

module tmt_tile #(
  parameter int MAC_COLUMNS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  output logic in_ready,
  input  logic [127:0] in_data,
  input  logic in_last,
  output logic out_valid,
  input  logic out_ready,
  output logic [63:0] out_data,
  output logic out_last,
  input  logic cfg_req,
  input  logic cfg_we,
  input  logic [6:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic cfg_err,
  output logic irq,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,
  input  logic [1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0] scan_out
);

  tmt_tile_pkg::set_config_t armed_config;
  tmt_tile_pkg::set_config_t compute_config;
  logic armed;
  logic arm_request;
  logic flush_request;
  logic flush_pending;
  logic stream_set;
  logic [1:0] stream_state;
  logic [1:0] compute_state;
  logic [1:0] results_valid;
  logic [8:0] fill_base;
  logic [3:0][9:0] fill_bound;
  logic [3:0][8:0] fill_stride;
  logic [7:0] drain_base;
  logic [7:0] drain_stride;
  logic [6:0] drain_word_columns;
  logic [8:0] drain_block_rows;
  logic link_open;
  logic filling;
  logic filling_next;
  logic fill_open_next;
  logic shadow_following;
  logic fill_write;
  logic fill_first;
  logic fill_end;
  logic [8:0] fill_address;
  logic fill_error;
  logic drain_start;
  logic drain_read;
  logic drain_bank;
  logic [7:0] drain_row;
  logic [1:0][63:0] drain_data;
  logic drain_end;
  logic [3:0] stream_enable;
  logic stream_write;
  logic [7:0] stream_row;
  logic [1:0][63:0] stream_data;
  logic compute_start;
  logic compute_busy;
  logic compute_done;
  logic compute_read;
  logic [7:0] act_row;
  logic [7:0] wgt_row;
  logic compute_write;
  logic [7:0] write_row;
  logic [1:0][63:0] write_data;
  logic [3:0][63:0] bank_data;
  logic [1:0][3:0][63:0] set_data;

  // Tie the scan outputs low, because the flow stitches the chains after synthesis.
  assign scan_out = 2'b00;

  // configuration bus and registers
  tmt_tile_regs u_registers (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .cfg_err      (cfg_err),
    .stream_set   (stream_set),
    .stream_state (stream_state),
    .compute_state(compute_state),
    .results_valid(results_valid),
    .flush_pending(flush_pending),
    .product_done (compute_done),
    .drain_done   (drain_end),
    .fill_error   (fill_error),
    .armed_config (armed_config),
    .armed        (armed),
    .arm_request  (arm_request),
    .flush_request(flush_request),
    .irq          (irq)
  );

  // set ownership
  tmt_swap_control u_swap_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .link_open         (link_open),
    .fill_first        (fill_first),
    .fill_end          (fill_end),
    .drain_end         (drain_end),
    .compute_done      (compute_done),
    .flush_request     (flush_request),
    .armed_config      (armed_config),
    .stream_set        (stream_set),
    .stream_state      (stream_state),
    .compute_state     (compute_state),
    .results_valid     (results_valid),
    .flush_pending     (flush_pending),
    .filling           (filling),
    .filling_next      (filling_next),
    .fill_open_next    (fill_open_next),
    .shadow_following  (shadow_following),
    .compute_start     (compute_start),
    .drain_start       (drain_start),
    .fill_base         (fill_base),
    .fill_bound        (fill_bound),
    .fill_stride       (fill_stride),
    .drain_base        (drain_base),
    .drain_stride      (drain_stride),
    .drain_word_columns(drain_word_columns),
    .drain_block_rows  (drain_block_rows),
    .compute_config    (compute_config)
  );

  // ingress
  tmt_fill u_fill (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_last         (in_last),
    .link_open       (link_open),
    .armed           (armed),
    .arm_request     (arm_request),
    .filling         (filling),
    .filling_next    (filling_next),
    .fill_open_next  (fill_open_next),
    .shadow_following(shadow_following),
    .base            (fill_base),
    .bound           (fill_bound),
    .stride          (fill_stride),
    .fill_write      (fill_write),
    .fill_first      (fill_first),
    .fill_end        (fill_end),
    .fill_address    (fill_address),
    .fill_error      (fill_error)
  );

  // egress
  tmt_drain u_drain (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (drain_start),
    .res_base    (drain_base),
    .res_stride  (drain_stride),
    .word_columns(drain_word_columns),
    .block_rows  (drain_block_rows),
    .read        (drain_read),
    .read_bank   (drain_bank),
    .read_row    (drain_row),
    .read_data   (drain_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_last    (out_last),
    .drain_end   (drain_end)
  );

  // register the stream side's bank accesses
  tmt_stream_port u_stream_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .fill_open   (link_open),
    .fill_write  (fill_write),
    .fill_address(fill_address),
    .fill_data   (in_data),
    .drain_read  (drain_read),
    .drain_bank  (drain_bank),
    .drain_row   (drain_row),
    .bank_enable (stream_enable),
    .write       (stream_write),
    .row         (stream_row),
    .write_data  (stream_data)
  );

  // compute engine
  tmt_compute #(
    .MAC_COLUMNS(MAC_COLUMNS)
  ) u_compute (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .start         (compute_start),
    .product_config(compute_config),
    .busy          (compute_busy),
    .done          (compute_done),
    .read_enable   (compute_read),
    .act_row       (act_row),
    .wgt_row       (wgt_row),
    .bank_data     (bank_data),
    .write_enable  (compute_write),
    .write_row     (write_row),
    .write_data    (write_data)
  );

  // two bank sets, each owned by the stream side or by compute
  for (genvar set = 0; set < 2; set++) begin : g_set
    tmt_bank_set u_bank_set (
      .clk          (clk),
      .stream_select(stream_set == 1'(set)),
      .stream_enable(stream_enable),
      .stream_write (stream_write),
      .stream_row   (stream_row),
      .stream_data  (stream_data),
      .compute_read (compute_read),
      .compute_write(compute_write),
      .act_row      (act_row),
      .wgt_row      (wgt_row),
      .write_row    (write_row),
      .write_data   (write_data),
      .read_data    (set_data[set])
    );
  end

  // return each side its own set's read data
  assign bank_data = stream_set ? set_data[0] : set_data[1];
  assign drain_data = stream_set ? set_data[1][1:0] : set_data[0][1:0];

  // Check that the stream side touches only its own set: a fill write lands while that set is
  // still filling or full and holds no results, and a drain read while it drains.
  // Checking starts at the first sampled reset, because a simulation from random state can show rst_n
  // high before the column's asynchronous clear of it has acted.
  always @(posedge clk) begin : stream_check
    static bit reset_seen = 1'b0;
    if (rst_n && reset_seen) begin
      assert (!stream_write || ((stream_state == 2'd1 || stream_state == 2'd2) && !results_valid[stream_set]));
      assert (!(|stream_enable && !stream_write) || stream_state == 2'd3);
    end
    reset_seen |= !rst_n;
  end

  // check that compute touches the banks only while its product runs
  always @(posedge clk) begin : compute_check
    static bit reset_seen = 1'b0;
    if (rst_n && reset_seen) begin
      assert (!(compute_read || compute_write) || (compute_busy && compute_state == 2'd1));
    end
    reset_seen |= !rst_n;
  end

endmodule
