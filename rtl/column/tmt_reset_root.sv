// Column reset synchronizers

module tmt_reset_root (
  input  logic ref_clk,
  input  logic core_clk,
  input  logic axil_clk,
  input  logic ref_rst_n,
  input  logic core_rst_n,
  input  logic axil_rst_n,
  input  logic domain_run,
  input  logic lock,
  output logic ref_reset_n,
  output logic core_pll_reset_n,
  output logic core_reset_n,
  output logic core_logic_reset_n,
  output logic [3:0] row_reset_n,
  output logic axil_reset_n,
  output logic axil_pll_reset_n
);

  logic domain_hold_n;
  logic core_pin_reset_n;
  logic axil_pin_reset_n;

  // synchronize the reference reset
  tmt_reset_sync u_ref_sync (
    .clk        (ref_clk),
    .async_rst_n(ref_rst_n),
    .sync_rst_n (ref_reset_n)
  );

  // Hold both PLL-clocked domains until the controller runs them. The raw lock and the reference
  // reset are included so that a loss of lock or a ref_rst_n pulse asserts the reset at once, even
  // while the PLL output is stopped.
  assign domain_hold_n = domain_run & lock & ref_reset_n;

  tmt_reset_sync u_core_pll_sync (
    .clk        (core_clk),
    .async_rst_n(domain_hold_n),
    .sync_rst_n (core_pll_reset_n)
  );

  tmt_reset_sync u_axil_pll_sync (
    .clk        (axil_clk),
    .async_rst_n(domain_hold_n),
    .sync_rst_n (axil_pll_reset_n)
  );

  // synchronize the domain reset pins
  tmt_sync_reset u_core_pin_sync (
    .clk        (core_clk),
    .async_rst_n(core_rst_n),
    .sync_rst_n (core_pin_reset_n)
  );

  tmt_sync_reset u_axil_pin_sync (
    .clk        (axil_clk),
    .async_rst_n(axil_rst_n),
    .sync_rst_n (axil_pin_reset_n)
  );

  // combine the sources of each domain
  assign core_reset_n = core_pll_reset_n & core_pin_reset_n;
  assign axil_reset_n = axil_pll_reset_n & axil_pin_reset_n;

  // Register the core reset once more for the units at the spine's foot and once for each tile
  // row, which lie up to 600 um from the synchronizers. The copies clear asynchronously with the
  // PLL-derived reset, so that no unit clocks state from before reset while the PLL starts.
  tmt_reset_stage u_logic_reset (
    .clk        (core_clk),
    .async_rst_n(core_pll_reset_n),
    .rst_in_n   (core_reset_n),
    .rst_out_n  (core_logic_reset_n)
  );

  for (genvar row = 0; row < 4; row++) begin : g_row
    tmt_reset_stage u_row_reset (
      .clk        (core_clk),
      .async_rst_n(core_pll_reset_n),
      .rst_in_n   (core_reset_n),
      .rst_out_n  (row_reset_n[row])
    );
  end

endmodule
