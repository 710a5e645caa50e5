// Ingress distributor

module tmt_ingress_distributor (
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic cold,
  input  logic quiesce,
  input  logic [255:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic s_axis_tlast,
  input  logic [2:0] s_axis_tdest,
  output logic link_valid,
  input  logic link_ready,
  input  logic link_ready_next,
  output logic [127:0] link_data,
  output logic link_last,
  output logic [2:0] link_dest,
  output logic stopped
);

  logic ready;
  logic [255:0] beat_data;
  logic beat_last;
  logic half;
  logic in_packet;
  logic discard;
  logic accept;
  logic load;
  logic beat_valid_next;
  logic half_next;
  logic in_packet_next;
  logic discard_next;
  logic ready_next;

  // Gate the registered ready with the domain reset, which can be asserted asynchronously by the
  // PLL controller while the core clock is stopped.
  assign s_axis_tready = ready & port_rst_n;
  assign accept = s_axis_tvalid & s_axis_tready;
  assign load = accept & !discard;

  // send the low half, then the high half
  assign link_data = half ? beat_data[255:128] : beat_data[127:0];
  assign link_last = half & beat_last;
  assign beat_valid_next = load | (link_valid & !(half & link_ready));
  assign half_next = !load & (half ^ (link_valid & link_ready));

  // track the packet at the port
  assign in_packet_next = !cold & (accept ? !s_axis_tlast : in_packet);
  assign discard_next = rst_n ? discard & !(accept & s_axis_tlast) : in_packet;

  // Accept a beat when the buffer will be empty, or its high half leaves in that cycle, and drop the
  // rest of a packet cut by a core reset. Take nothing while a relock is pending, in a packet or not:
  // the relock's reset clears the tiles anyway, and the in-packet flag, which the reset keeps, drops
  // the rest of a cut packet after the release.
  assign ready_next = rst_n & !quiesce
                      & (discard_next | !beat_valid_next | (half_next & link_ready_next));

  always_ff @(posedge clk) begin
    ready <= ready_next;
    in_packet <= in_packet_next;
    discard <= discard_next;
    stopped <= quiesce;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      half <= 1'b0;
    end else begin
      link_valid <= beat_valid_next;
      half <= half_next;
    end
  end

  // hold the beat and its packet's tile
  always_ff @(posedge clk) begin
    if (load) begin
      beat_data <= s_axis_tdata;
      beat_last <= s_axis_tlast;
      if (!in_packet) begin
        link_dest <= s_axis_tdest;
      end
    end
  end

endmodule
