// Four-state reset check

`timescale 1ns/1ps

module tmt_xstate_tb;

  // Start every input known, with each ready low so that no handshake flushes a register that reset missed.
  logic ref_clk = 1'b0;
  logic ref_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_bready = 1'b0;
  logic [15:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_rready = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic [2:0] s_axis_tdest = '0;
  logic m_axis_tready = 1'b0;

  // outputs
  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  wire s_axil_irq;
  wire axil_clk_out;
  wire [15:0] scan_out;
  wire s_axis_tready;
  wire [255:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [2:0] m_axis_tid;
  wire m_axis_tuser;
  wire core_clk_out;

  tmt_column dut (.*);

  // reference clock, 100 MHz
  always #5 ref_clk = ~ref_clk;

  // Watch every output but the data buses, which count only while their valid is high.
  bit watching = 1'b0;
  int checks = 0;
  int core_edges = 0;

  task automatic fail(input string reason);
    $display("XSTATE FAIL %s at %0t ps", reason, $time);
    $fatal(1, "xstate");
  endtask

  function automatic string unknown_outputs();
    string names;
    names = "";
    if ($isunknown(s_axis_tready)) names = {names, " s_axis_tready"};
    if ($isunknown(m_axis_tvalid)) names = {names, " m_axis_tvalid"};
    if ($isunknown(m_axis_tlast)) names = {names, " m_axis_tlast"};
    if ($isunknown(m_axis_tid)) names = {names, " m_axis_tid"};
    if ($isunknown(m_axis_tuser)) names = {names, " m_axis_tuser"};
    if ($isunknown(s_axil_awready)) names = {names, " s_axil_awready"};
    if ($isunknown(s_axil_wready)) names = {names, " s_axil_wready"};
    if ($isunknown(s_axil_arready)) names = {names, " s_axil_arready"};
    if ($isunknown(s_axil_bvalid)) names = {names, " s_axil_bvalid"};
    if ($isunknown(s_axil_rvalid)) names = {names, " s_axil_rvalid"};
    if ($isunknown(s_axil_bresp)) names = {names, " s_axil_bresp"};
    if ($isunknown(s_axil_rresp)) names = {names, " s_axil_rresp"};
    if ($isunknown(s_axil_irq)) names = {names, " s_axil_irq"};
    if ($isunknown(axil_clk_out)) names = {names, " axil_clk_out"};
    if ($isunknown(core_clk_out)) names = {names, " core_clk_out"};
    if ($isunknown(scan_out)) names = {names, " scan_out"};
    if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) names = {names, " m_axis_tdata"};
    if (s_axil_rvalid === 1'b1 && $isunknown(s_axil_rdata)) names = {names, " s_axil_rdata"};
    return names;
  endfunction

  task automatic check_outputs(input string when);
    string names;
    names = unknown_outputs();
    checks = checks + 1;
    if (names != "") begin
      fail({"unknown after ", when, ":", names});
    end
  endtask

  // check again whenever an output moves
  always @(s_axis_tready or m_axis_tvalid or m_axis_tlast or m_axis_tid or m_axis_tuser or s_axil_awready
           or s_axil_wready or s_axil_arready or s_axil_bvalid or s_axil_rvalid or s_axil_bresp or s_axil_rresp
           or s_axil_irq or axil_clk_out or core_clk_out or scan_out or m_axis_tdata or s_axil_rdata) begin
    if (watching) begin
      #0 check_outputs("an output change");
    end
  end

  always @(posedge core_clk_out) begin
    core_edges = core_edges + 1;
  end

  // Count core edges against the reference, so that a PLL that never locks ends the run.
  task automatic wait_core_edges(input int count, input string what);
    int start;
    int reference_cycles;
    start = core_edges;
    reference_cycles = 0;
    while (core_edges < start + count) begin
      @(posedge ref_clk);
      reference_cycles = reference_cycles + 1;
      if (reference_cycles > 200) begin
        fail({"no core clock while waiting for ", what});
      end
    end
  endtask

  // Read the ID register on axil_clk_out, driving and sampling on its falling edge so that nothing races the logic.
  task automatic read_id(input string when);
    int cycles;
    @(negedge axil_clk_out);
    s_axil_araddr = 16'h0000;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    cycles = 0;
    while (s_axil_arready !== 1'b1) begin
      @(negedge axil_clk_out);
      cycles = cycles + 1;
      if (cycles > 50) fail({"no arready ", when});
    end
    @(negedge axil_clk_out);
    s_axil_arvalid = 1'b0;
    cycles = 0;
    while (s_axil_rvalid !== 1'b1) begin
      @(negedge axil_clk_out);
      cycles = cycles + 1;
      if (cycles > 50) fail({"no rvalid ", when});
    end
    $display("xstate: ID read %s gave %h, response %0d", when, s_axil_rdata, s_axil_rresp);
    @(negedge axil_clk_out);
    s_axil_rready = 1'b0;
    if (s_axil_rdata !== 32'h544D_5401 || s_axil_rresp !== 2'd0) begin
      fail({"wrong ID read ", when});
    end
    wait_core_edges(8, "the read to end");
  endtask

  // give up on a hung run
  initial begin
    #2ms;
    fail("watchdog, the run did not end");
  end

  initial begin
    $display("xstate: every input known, all three resets asserted");
    repeat (10) @(posedge ref_clk);

    // release the reference domain and wait for lock
    ref_rst_n = 1'b1;
    $display("xstate: ref_rst_n released, waiting for the PLL");
    repeat (40) @(posedge ref_clk);
    wait_core_edges(64, "lock after ref_rst_n");

    // Check with the core and AXI4-Lite resets still asserted, once their synchronizers have run.
    check_outputs("all three resets");
    watching = 1'b1;
    $display("xstate: control outputs known with core_rst_n and axil_rst_n held, %0d core edges", core_edges);

    // release both PLL-clocked domains
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    wait_core_edges(64, "the core and AXI4-Lite releases");
    check_outputs("releasing core_rst_n and axil_rst_n");
    $display("xstate: control outputs known after the release");
    read_id("after the release");

    // core reset alone
    core_rst_n = 1'b0;
    wait_core_edges(16, "core_rst_n");
    check_outputs("core_rst_n alone");
    core_rst_n = 1'b1;
    wait_core_edges(32, "the core_rst_n release");
    check_outputs("the core_rst_n release");
    $display("xstate: core_rst_n alone done");

    // AXI4-Lite reset alone
    axil_rst_n = 1'b0;
    wait_core_edges(16, "axil_rst_n");
    check_outputs("axil_rst_n alone");
    axil_rst_n = 1'b1;
    wait_core_edges(32, "the axil_rst_n release");
    check_outputs("the axil_rst_n release");
    read_id("after axil_rst_n");
    $display("xstate: axil_rst_n alone done");

    // reference reset alone, which restarts the PLL
    ref_rst_n = 1'b0;
    repeat (5) @(posedge ref_clk);
    check_outputs("ref_rst_n alone");
    ref_rst_n = 1'b1;
    repeat (40) @(posedge ref_clk);
    wait_core_edges(64, "relock after ref_rst_n");
    check_outputs("the ref_rst_n release");
    read_id("after ref_rst_n");
    $display("xstate: ref_rst_n alone done");

    $display("xstate: %0d checks, %0d core edges", checks, core_edges);
    $display("XSTATE PASS");
    $finish;
  end

endmodule
