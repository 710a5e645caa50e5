// Column clock root

module tmt_clock_root (
  input  logic pll_clk,
  input  logic ref_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic core_pll_reset_n,
  output logic core_clk,
  output logic ref_root_clk,
  output logic axil_clk,
  output logic axil_phase,
  output logic core_clk_out,
  output logic axil_clk_out
);

  // select the scan clock at the PLL output
  tmt_clock_mux u_core_mux (
    .clk0  (pll_clk),
    .clk1  (scan_clk),
    .select(test_mode),
    .clk   (core_clk)
  );

  tmt_clock_mux u_ref_mux (
    .clk0  (ref_clk),
    .clk1  (scan_clk),
    .select(test_mode),
    .clk   (ref_root_clk)
  );

  // Toggle the AXI4-Lite phase on every core cycle. Only the PLL-derived reset stops it, so that a
  // core_rst_n or axil_rst_n pulse never stops axil_clk.
  always_ff @(posedge core_clk) begin
    if (!core_pll_reset_n) begin
      axil_phase <= 1'b0;
    end else begin
      axil_phase <= !axil_phase;
    end
  end

  // gate every other core pulse
  tmt_clock_gate u_axil_gate (
    .clk        (core_clk),
    .enable     (axil_phase),
    .test_enable(test_mode),
    .gated_clk  (axil_clk)
  );

  // forward the core clock, the reference of the stream and scan ports
  tmt_clock_buffer u_output_buffer (
    .clk_in (core_clk),
    .clk_out(core_clk_out)
  );

  // forward the AXI4-Lite clock after the gate, the reference of the AXI4-Lite ports
  tmt_clock_buffer u_axil_output_buffer (
    .clk_in (axil_clk),
    .clk_out(axil_clk_out)
  );

endmodule
