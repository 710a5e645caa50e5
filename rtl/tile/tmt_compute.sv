// Tile compute engine

module tmt_compute #(
  parameter int MAC_COLUMNS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic start,
  input  tmt_tile_pkg::set_config_t product_config,
  output logic busy,
  output logic done,
  output logic read_enable,
  output logic [7:0] act_row,
  output logic [7:0] wgt_row,
  input  logic [3:0][63:0] bank_data,
  output logic write_enable,
  output logic [7:0] write_row,
  output logic [1:0][63:0] write_data
);

  // The 2x2 output block gives one column to each pair of an activation bank and a weight bank,
  // so the read schedule works with exactly four columns.
  if (MAC_COLUMNS != 4) begin : g_column_check
    $fatal(1, "tmt_compute needs MAC_COLUMNS = 4");
  end

  logic gated_clk;
  logic write_next;
  logic read_half;
  logic read_first;
  logic read_last;
  logic read_final;
  logic data_valid;
  logic operand_valid;
  logic product_valid;
  logic data_half;
  logic data_first;
  logic data_last;
  logic data_final;
  logic operand_first;
  logic operand_last;
  logic operand_final;
  logic product_first;
  logic product_last;
  logic product_final;
  logic [31:0] accumulator_start;
  logic [MAC_COLUMNS-1:0][3:0][7:0] column_activation;
  logic [MAC_COLUMNS-1:0][3:0][7:0] column_weight;
  logic [MAC_COLUMNS-1:0][1:0][31:0] result;
  logic out_valid;
  logic [1:0] out_column;
  logic out_final;
  logic [7:0] out_value;

  // run from start to the last pair write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (done) begin
      busy <= 1'b0;
    end
  end

  // gate the datapath clock outside a product
  // The pipeline is empty once the last pair is written, so busy covers every datapath load.
  tmt_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (start | busy),
    .test_enable(test_mode),
    .gated_clk  (gated_clk)
  );

  // read walk
  tmt_read_walk u_read_walk (
    .clk        (clk),
    .gated_clk  (gated_clk),
    .rst_n      (rst_n),
    .start      (start),
    .act_base   (product_config.rd_a_base),
    .wgt_base   (product_config.rd_w_base),
    .bound      (product_config.rd_bound),
    .act_stride (product_config.rd_a_stride),
    .wgt_stride (product_config.rd_w_stride),
    .write_next (write_next),
    .read_enable(read_enable),
    .act_row    (act_row),
    .wgt_row    (wgt_row),
    .read_half  (read_half),
    .read_first (read_first),
    .read_last  (read_last),
    .read_final (read_final)
  );

  // move the valid bit along with the data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      data_valid <= read_enable;
      operand_valid <= data_valid;
      product_valid <= operand_valid;
    end
  end

  // move the step tags along with it
  always_ff @(posedge gated_clk) begin
    data_half <= read_half;
    data_first <= read_first;
    data_last <= read_last;
    data_final <= read_final;
    operand_first <= data_first;
    operand_last <= data_last;
    operand_final <= data_final;
    product_first <= operand_first;
    product_last <= operand_last;
    product_final <= operand_final;
  end

  // crossbar and operand registers
  tmt_crossbar u_crossbar (
    .gated_clk        (gated_clk),
    .load             (data_valid),
    .half             (data_half),
    .bank_data        (bank_data),
    .column_activation(column_activation),
    .column_weight    (column_weight)
  );

  // start each output at minus its offsets, 2^18 for each of the 2*RD_BOUND1 steps
  assign accumulator_start = {13'(13'd0 - 13'(product_config.rd_bound[0])), 19'd0};

  // MAC columns
  for (genvar column = 0; column < MAC_COLUMNS; column++) begin : g_column
    tmt_mac_column u_mac_column (
      .gated_clk        (gated_clk),
      .activation       (column_activation[column]),
      .weight           (column_weight[column]),
      .accumulator_start(accumulator_start),
      .product_valid    (product_valid),
      .product_first    (product_first),
      .product_last     (product_last),
      .result           (result[column])
    );
  end

  // requantizer
  tmt_requant u_requant (
    .clk       (clk),
    .gated_clk (gated_clk),
    .rst_n     (rst_n),
    .scale     (product_config.rq_scale),
    .shift     (product_config.rq_shift),
    .load      (product_valid & product_last),
    .load_final(product_final),
    .result    (result),
    .out_valid (out_valid),
    .out_column(out_column),
    .out_final (out_final),
    .out_value (out_value)
  );

  // packer and scatter
  tmt_packer u_packer (
    .clk         (clk),
    .gated_clk   (gated_clk),
    .rst_n       (rst_n),
    .start       (start),
    .res_base    (product_config.res_base),
    .res_stride  (product_config.res_stride),
    .in_valid    (out_valid),
    .in_column   (out_column),
    .in_final    (out_final),
    .in_value    (out_value),
    .write_next  (write_next),
    .write_enable(write_enable),
    .write_row   (write_row),
    .write_data  (write_data),
    .done        (done)
  );

  // check one bank access a cycle, and a start only when idle or in the cycle of done
  // Checking starts at the first sampled reset, because a simulation from random state can show rst_n
  // high before the column's asynchronous clear of it has acted.
  always @(posedge clk) begin : access_check
    static bit reset_seen = 1'b0;
    if (rst_n && reset_seen) begin
      assert (!(write_enable && read_enable));
      assert (!(start && busy && !done));
    end
    reset_seen |= !rst_n;
  end

endmodule
