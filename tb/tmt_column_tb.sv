// Column testbench

`timescale 1ns/1ps

module tmt_column_tb;
  import tmt_bench_pkg::*;

  // clocks and resets
  logic ref_clk;
  logic ref_rst_n;
  logic core_rst_n;
  logic axil_rst_n;
  real period_ns;
  wire core_clk_out;
  wire axil_clk_out;

  // AXI4-Lite
  logic [15:0] s_axil_awaddr;
  logic s_axil_awvalid;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready;
  logic [15:0] s_axil_araddr;
  logic s_axil_arvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready;
  wire s_axil_irq;

  // streams
  logic [255:0] s_axis_tdata;
  logic s_axis_tvalid;
  wire s_axis_tready;
  logic s_axis_tlast;
  logic [2:0] s_axis_tdest;
  wire [255:0] m_axis_tdata;
  wire m_axis_tvalid;
  logic m_axis_tready;
  wire m_axis_tlast;
  wire [2:0] m_axis_tid;
  wire m_axis_tuser;

  // test pins, idle in every run
  logic test_mode;
  logic scan_en;
  logic scan_clk;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  tmt_column dut (
    .ref_clk       (ref_clk),
    .ref_rst_n     (ref_rst_n),
    .core_rst_n    (core_rst_n),
    .axil_rst_n    (axil_rst_n),
    .core_clk_out  (core_clk_out),
    .axil_clk_out  (axil_clk_out),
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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_clk      (scan_clk),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tdest  (s_axis_tdest),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tuser  (m_axis_tuser)
  );

  tmt_axis_source u_source (
    .clk   (core_clk_out),
    .tdata (s_axis_tdata),
    .tvalid(s_axis_tvalid),
    .tready(s_axis_tready),
    .tlast (s_axis_tlast),
    .tdest (s_axis_tdest)
  );

  tmt_axis_sink u_sink (
    .clk   (core_clk_out),
    .tdata (m_axis_tdata),
    .tvalid(m_axis_tvalid),
    .tready(m_axis_tready),
    .tlast (m_axis_tlast),
    .tid   (m_axis_tid),
    .tuser (m_axis_tuser)
  );

  tmt_axil_master u_axil (
    .clk    (axil_clk_out),
    .awaddr (s_axil_awaddr),
    .awvalid(s_axil_awvalid),
    .awready(s_axil_awready),
    .wdata  (s_axil_wdata),
    .wstrb  (s_axil_wstrb),
    .wvalid (s_axil_wvalid),
    .wready (s_axil_wready),
    .bresp  (s_axil_bresp),
    .bvalid (s_axil_bvalid),
    .bready (s_axil_bready),
    .araddr (s_axil_araddr),
    .arvalid(s_axil_arvalid),
    .arready(s_axil_arready),
    .rdata  (s_axil_rdata),
    .rresp  (s_axil_rresp),
    .rvalid (s_axil_rvalid),
    .rready (s_axil_rready),
    .irq    (s_axil_irq)
  );

  logic [31:0] product_words [0:PRODUCT_COUNT*RECORD_WORDS-1];
  string test;
  int issued [8];
  int fills_sent [8];
  bit fill_err_due [8];
  int seed;

  // core clock activity
  longint core_cycles;
  realtime last_core_edge;
  int clock_stops;
  bit clock_running;

  // The fastest legal setting gives ten core cycles per reference cycle, so a shorter period is a fault, and
  // it would also stretch the run far beyond its watchdog in simulated time.
  always @(posedge core_clk_out) begin
    if (core_cycles > 0 && $realtime - last_core_edge < 0.9 * period_ns / 10.0) begin
      fail($sformatf("core clock period %0.4f ns, shorter than at PLL_CFG 10", $realtime - last_core_edge));
    end
    core_cycles++;
    last_core_edge = $realtime;
  end

  // Count every stop of the core clock, seen on the reference clock.
  always @(posedge ref_clk) begin
    if (core_cycles > 0) begin
      if (clock_running && $realtime - last_core_edge > 2.0 * period_ns) begin
        clock_running = 1'b0;
        clock_stops++;
      end else if (!clock_running && $realtime - last_core_edge < period_ns) begin
        clock_running = 1'b1;
      end
    end
  end

  // Time every output change against the rising edge of its forwarded clock: core_clk_out for the streams,
  // axil_clk_out for AXI4-Lite. Port timing counts from that edge, so in this zero-delay simulation an output
  // register switches exactly at it. A change half a cycle away from it means that the forwarded clock is
  // inverted, or for AXI4-Lite that the output is timed by the core edge between two axil_clk_out edges.
  realtime last_rise;
  realtime rise_period;
  realtime last_axil_rise;
  realtime axil_rise_period;
  int output_changes;
  int axil_output_changes;

  always @(posedge core_clk_out) begin
    rise_period = last_rise > 0.0 ? $realtime - last_rise : 0.0;
    last_rise = $realtime;
  end

  always @(posedge axil_clk_out) begin
    axil_rise_period = last_axil_rise > 0.0 ? $realtime - last_axil_rise : 0.0;
    last_axil_rise = $realtime;
  end

  task automatic check_output_edge(string port);
    realtime offset;
    if (!clock_running || rise_period <= 0.0 || rise_period > 2.0 * period_ns / 5.0) begin
      return;
    end
    output_changes++;
    offset = $realtime - last_rise;
    if (offset > 0.25 * rise_period && offset < 0.95 * rise_period) begin
      fail($sformatf("%s changed %0.3f ns after a rising edge of core_clk_out (period %0.3f ns)", port, offset,
                     rise_period));
    end
  endtask

  task automatic check_axil_output_edge(string port);
    realtime offset;
    if (!clock_running || axil_rise_period <= 0.0 || axil_rise_period > 4.0 * period_ns / 5.0) begin
      return;
    end
    axil_output_changes++;
    offset = $realtime - last_axil_rise;
    if (offset > 0.25 * axil_rise_period && offset < 0.95 * axil_rise_period) begin
      fail($sformatf("%s changed %0.3f ns after a rising edge of axil_clk_out (period %0.3f ns)", port, offset,
                     axil_rise_period));
    end
  endtask

  // Payloads are registered. Only rises are timed on the handshakes and the interrupt, since a PLL-domain
  // reset gates them low asynchronously.
  always @(m_axis_tdata or m_axis_tlast or m_axis_tid or m_axis_tuser) begin
    check_output_edge("m_axis payload");
  end

  always @(s_axil_rdata or s_axil_bresp or s_axil_rresp) begin
    check_axil_output_edge("s_axil response");
  end

  always @(posedge s_axis_tready or posedge m_axis_tvalid) begin
    check_output_edge("stream handshake");
  end

  always @(posedge s_axil_awready or posedge s_axil_wready or posedge s_axil_arready or posedge s_axil_bvalid
           or posedge s_axil_rvalid or posedge s_axil_irq) begin
    check_axil_output_edge("s_axil handshake");
  end

  // forwarded AXI4-Lite clock
  // While the column runs, axil_clk_out passes every second pulse of core_clk_out whole, so each of its rises
  // and falls is one of core_clk_out's. After a PLL-domain reset is asserted it may give one more pulse, at the
  // first core edge, at the second when the reset fell close to the first, or at the first edge after a stop
  // that came with the reset. It then stays low until the domains are released, and its first pulse comes at
  // the fourth or fifth core edge after the release. The states follow what the test has applied.
  localparam int AXIL_RUNNING = 0;
  localparam int AXIL_RELOCK = 1;
  localparam int AXIL_HELD = 2;
  localparam int AXIL_RESTART = 3;

  // The PLL model raises lock 32 reference cycles after its output starts, 31 periods after the first edge, and
  // the domains are released within four reference cycles after that.
  localparam real AXIL_LOCK_PERIODS = 30.0;
  localparam real AXIL_RELEASE_PERIODS = 36.0;

  // Let a reset that falls this close before a core edge miss it, since this zero-delay simulation has no
  // recovery window of its own.
  localparam real AXIL_CLOSE_NS = 0.1;

  // The controller releases the domains at a reference edge that no port shows, so the first pulse after a
  // hold is counted from each of the last few reference edges.
  localparam int AXIL_FIRST_EDGE = 4;
  localparam int AXIL_REFERENCE_EDGES = 3;

  int axil_state;
  string axil_hold_what;
  longint core_rises;
  longint axil_rises;
  longint core_rises_at_axil;
  realtime core_rise_time;
  realtime core_fall_time;
  realtime core_high;
  realtime whole_high;
  bit core_after_gap;
  realtime restart_time;
  realtime axil_rise_time;
  string first_access_what;
  realtime hold_time;
  longint hold_edges;
  int hold_pulses;
  bit hold_second_edge;
  longint reference_core_rises[AXIL_REFERENCE_EDGES];
  realtime reference_times[AXIL_REFERENCE_EDGES];

  function automatic void axil_hold_start();
    hold_time = $realtime;
    hold_edges = 0;
    hold_pulses = 0;
    hold_second_edge = 1'b0;
  endfunction

  task automatic axil_clock_hold(string what);
    axil_hold_what = what;
    axil_hold_start();
    axil_state = AXIL_HELD;
  endtask

  task automatic axil_clock_relock(string what);
    axil_hold_what = what;
    axil_state = AXIL_RELOCK;
  endtask

  // Name an access that the test presents so that it stands at the first axil_clk_out edge after a hold.
  task automatic axil_clock_first_access(string what);
    first_access_what = what;
  endtask

  function automatic bit access_presented();
    return s_axil_arvalid === 1'b1 || (s_axil_awvalid === 1'b1 && s_axil_wvalid === 1'b1);
  endfunction

  always @(posedge core_clk_out) begin
    core_after_gap = core_rises == 0 || $realtime - core_rise_time > 0.4 * period_ns;

    // Take the stop of a relock as the assertion of its reset, since the controller makes both at one
    // reference edge.
    if (axil_state == AXIL_RELOCK && core_after_gap) begin
      axil_hold_start();
    end
    if (axil_state != AXIL_RUNNING && core_after_gap) begin
      axil_state = AXIL_RESTART;
      restart_time = $realtime;
    end

    // count the core edges since the reset was asserted
    if (axil_state == AXIL_HELD || axil_state == AXIL_RESTART) begin
      hold_edges++;
      if (hold_edges == 1 && !core_after_gap && $realtime - hold_time < AXIL_CLOSE_NS) begin
        hold_second_edge = 1'b1;
      end
    end
    core_rises++;
    core_rise_time = $realtime;
  end

  // A whole pulse lasts as long as the core pulse before it, which the same PLL burst gave, or after a stop as
  // long as its own core pulse.
  always @(negedge core_clk_out) begin
    whole_high = core_after_gap ? $realtime - core_rise_time : core_high;
    core_high = $realtime - core_rise_time;
    core_fall_time = $realtime;
    if ((axil_state == AXIL_RUNNING || axil_state == AXIL_RELOCK) && axil_rises > 0
        && core_rises - core_rises_at_axil >= 2) begin
      fail($sformatf("axil_clk_out did not rise at the second core_clk_out edge after its last rise (%0d edges)",
                     core_rises - core_rises_at_axil));
    end
  end

  // record the core edges at each reference edge
  always @(posedge ref_clk) begin
    for (int index = AXIL_REFERENCE_EDGES - 1; index > 0; index--) begin
      reference_core_rises[index] = reference_core_rises[index - 1];
      reference_times[index] = reference_times[index - 1];
    end
    reference_core_rises[0] = core_rises;
    reference_times[0] = $realtime;
  end

  // Judge each edge 1 ps late, once the core edge of the same time step has been counted.
  always @(posedge axil_clk_out) begin
    realtime now;
    longint edges;
    longint release_edges;
    now = $realtime;
    #(0.001);
    if (core_rise_time != now) begin
      fail($sformatf("axil_clk_out rose %0.3f ns after the last rise of core_clk_out", now - core_rise_time));
    end
    edges = core_rises - core_rises_at_axil;
    case (axil_state)
      AXIL_HELD, AXIL_RESTART: begin
        if (hold_pulses == 0 && (hold_edges == 1 || (hold_edges == 2 && hold_second_edge))) begin
          // The toggle behind the clock gate powers up unknown and is reset at a core edge, so the first core
          // pulse of all can pass too.
          hold_pulses++;
          note($sformatf("%s: axil_clk_out gave one more pulse, at core_clk_out edge %0d after the reset%s",
                         axil_hold_what, hold_edges, core_after_gap ? ", the first after a stop" : ""));
        end else if (axil_state == AXIL_HELD || now - restart_time < AXIL_LOCK_PERIODS * period_ns) begin
          fail({$sformatf("%s: axil_clk_out rose at core_clk_out edge %0d after the reset, %0.1f ns after a restart,",
                          axil_hold_what, hold_edges, axil_state == AXIL_HELD ? 0.0 : now - restart_time),
                " while the PLL-clocked domains are held in reset"});
        end else begin
          release_edges = 0;
          for (int index = 0; index < AXIL_REFERENCE_EDGES; index++) begin
            if (reference_times[index] - restart_time >= AXIL_LOCK_PERIODS * period_ns
                && (core_rises - reference_core_rises[index] == AXIL_FIRST_EDGE
                    || core_rises - reference_core_rises[index] == AXIL_FIRST_EDGE + 1)) begin
              release_edges = core_rises - reference_core_rises[index];
            end
          end
          if (release_edges == 0) begin
            fail({$sformatf("%s: axil_clk_out restarted at core_clk_out edge %0d after the last reference edge,",
                            axil_hold_what, core_rises - reference_core_rises[0]),
                  " not the fourth or fifth after a release"});
          end
          note($sformatf("%s: axil_clk_out restarted %0.1f ns after core_clk_out, at core edge %0d after a %s",
                         axil_hold_what, now - restart_time, release_edges, "reference edge"));
          if (first_access_what != "") begin
            if (!access_presented()) begin
              fail($sformatf("%s: no access stood at the first axil_clk_out edge", first_access_what));
            end
            note($sformatf("%s stood at the first axil_clk_out edge", first_access_what));
            first_access_what = "";
          end
          axil_state = AXIL_RUNNING;
        end
      end
      default: begin
        if (axil_rises > 0 && edges != 2) begin
          fail($sformatf("axil_clk_out rose %0d core_clk_out edges after its previous rise, not 2", edges));
        end
      end
    endcase
    core_rises_at_axil = core_rises;
    axil_rises++;
    axil_rise_time = now;
  end

  // A core pulse that the PLL itself cuts short may pass short, and every other pulse must be whole.
  always @(negedge axil_clk_out) begin
    realtime now;
    realtime expected_high;
    bit core_cut;
    now = $realtime;
    #(0.001);
    if (core_fall_time != now) begin
      fail($sformatf("axil_clk_out fell %0.3f ns after the last fall of core_clk_out", now - core_fall_time));
    end
    core_cut = core_rise_time == axil_rise_time && core_high < whole_high - 0.002;
    expected_high = core_cut ? core_high : whole_high;
    if (now - axil_rise_time < expected_high - 0.002 || now - axil_rise_time > expected_high + 0.002) begin
      fail($sformatf("axil_clk_out high for %0.3f ns, where a core_clk_out pulse lasts %0.3f ns",
                     now - axil_rise_time, expected_high));
    end
    if (core_cut) begin
      note($sformatf("axil_clk_out passed a core_clk_out pulse that the PLL cut to %0.3f ns", core_high));
    end
  end

  always @(posedge ref_clk) begin
    if (axil_state == AXIL_RESTART && $realtime - restart_time > AXIL_RELEASE_PERIODS * period_ns) begin
      fail($sformatf("%s: axil_clk_out did not restart within %0.0f reference cycles after core_clk_out",
                     axil_hold_what, AXIL_RELEASE_PERIODS));
    end
  end

  // Wait out core cycles in which axil_clk_out must run on, for a reset of one domain alone, and report its
  // rises. The monitor above judges each edge.
  task automatic report_axil_clock(int cycles, string what);
    longint start;
    core_ticks(1);
    start = axil_rises;
    core_ticks(2 * cycles);
    note($sformatf("%s: axil_clk_out rose %0d times in %0d core cycles", what, axil_rises - start, 2 * cycles));
  endtask

  // reference clock
  initial begin
    ref_clk = 1'b0;
    forever #(period_ns / 2.0) ref_clk = ~ref_clk;
  end

  task automatic fail(string message);
    $display("BENCH FAIL %s (at %0.1f ns)", message, $realtime);
    $fatal(1, "testbench check");
  endtask

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  function automatic int field(int product, int index);
    return int'(product_words[product * RECORD_WORDS + index]);
  endfunction

  function automatic string response_name(logic [1:0] response);
    case (response)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      2'b01: return "EXOKAY";
      2'b11: return "DECERR";
      default: return "X";
    endcase
  endfunction

  task automatic core_ticks(int count);
    repeat (count) @(posedge core_clk_out);
  endtask

  // register access through the master's command, which it presents at once
  task automatic axil_post(int kind, logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                           logic [15:0] read_address);
    while (u_axil.command_pending) begin
      @(posedge core_clk_out);
    end
    u_axil.command = kind;
    u_axil.command_address = address;
    u_axil.command_data = data;
    u_axil.command_strobe = strobe;
    u_axil.command_read_address = read_address;
    u_axil.command_pending = 1'b1;
  endtask

  task automatic axil_collect();
    while (u_axil.command_pending) begin
      @(posedge core_clk_out);
    end
  endtask

  task automatic axil_command(int kind, logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                              logic [15:0] read_address);
    axil_post(kind, address, data, strobe, read_address);
    axil_collect();
  endtask

  // Post an access a drive delay after an axil_clk_out edge, to stand at the next edge, and check that it does.
  task automatic axil_post_at_edge(int kind, logic [15:0] address, logic [31:0] data, string what);
    @(posedge axil_clk_out);
    #(DRIVE_DELAY_NS);
    axil_post_now(kind, address, data, what);
  endtask

  task automatic axil_post_now(int kind, logic [15:0] address, logic [31:0] data, string what);
    axil_post(kind, address, data, 4'hF, 16'h0);
    fork
      begin
        @(posedge axil_clk_out);
        if (!access_presented()) begin
          fail($sformatf("%s: no access stood at the next axil_clk_out edge", what));
        end
        note($sformatf("%s stood at the first axil_clk_out edge", what));
      end
    join_none
  endtask

  task automatic axil_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe, output logic [1:0] response);
    axil_command(u_axil.COMMAND_WRITE, address, data, strobe, 16'h0);
    response = u_axil.result_write;
  endtask

  task automatic axil_read(logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    axil_command(u_axil.COMMAND_READ, address, 32'h0, 4'h0, 16'h0);
    data = u_axil.result_data;
    response = u_axil.result_read;
  endtask

  // Write and read presented at one edge; read_first tells whether R came before B.
  task automatic axil_write_and_read(logic [15:0] write_address, logic [31:0] data, logic [3:0] strobe,
                                     logic [15:0] read_address, output logic [1:0] write_result,
                                     output logic [31:0] read_data, output logic [1:0] read_result,
                                     output bit read_first);
    axil_command(u_axil.COMMAND_WRITE_AND_READ, write_address, data, strobe, read_address);
    write_result = u_axil.result_write;
    read_data = u_axil.result_data;
    read_result = u_axil.result_read;
    read_first = u_axil.result_read_first;
  endtask

  task automatic expect_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] expected,
                             string what);
    logic [1:0] response;
    axil_write(address, data, strobe, response);
    if (response !== expected) begin
      fail($sformatf("%s: write of %h (wstrb %b) to %h answered %s, expected %s", what, data, strobe, address,
                     response_name(response), response_name(expected)));
    end
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] expected_data, logic [1:0] expected, string what);
    logic [31:0] data;
    logic [1:0] response;
    axil_read(address, data, response);
    if (response !== expected || data !== (expected == OKAY ? expected_data : 32'h0)) begin
      fail($sformatf("%s: read of %h gave %h %s, expected %h %s", what, address, data, response_name(response),
                     expected == OKAY ? expected_data : 32'h0, response_name(expected)));
    end
  endtask

  task automatic check_read_result(logic [31:0] expected_data, logic [1:0] expected, string what);
    if (u_axil.result_read !== expected || u_axil.result_data !== (expected == OKAY ? expected_data : 32'h0)) begin
      fail($sformatf("%s: read gave %h %s, expected %h %s", what, u_axil.result_data, response_name(u_axil.result_read),
                     expected == OKAY ? expected_data : 32'h0, response_name(expected)));
    end
  endtask

  task automatic read_value(logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read(address, data, response);
    if (response !== OKAY) begin
      fail($sformatf("read of %h answered %s", address, response_name(response)));
    end
  endtask

  task automatic tile_write(int tile, int register, logic [31:0] data);
    expect_write(tile_address(tile, register), data, 4'hF, OKAY, $sformatf("tile %0d register %h", tile, register));
  endtask

  task automatic tile_expect(int tile, int register, logic [31:0] data, string what);
    expect_read(tile_address(tile, register), data, OKAY, $sformatf("tile %0d %s", tile, what));
  endtask

  task automatic tile_read(int tile, int register, output logic [31:0] data);
    read_value(tile_address(tile, register), data);
    if ((data & ~tile_register_readable(register)) != 32'h0) begin
      fail($sformatf("tile %0d register %h reads %h, with bits set outside %h", tile, register, data,
                     tile_register_readable(register)));
    end
  endtask

  // tile configuration
  task automatic stage(int tile, int product);
    for (int register = TILE_CONFIG_FIRST; register <= TILE_CONFIG_LAST; register++) begin
      tile_write(tile, register, product_words[product * RECORD_WORDS + register]);
    end
  endtask

  task automatic arm(int tile, bit legal);
    expect_write(tile_address(tile, TILE_CTRL), 32'h1, 4'hF, legal ? OKAY : SLVERR, $sformatf("tile %0d ARM", tile));
  endtask

  task automatic configure(int tile, int product);
    stage(tile, product);
    arm(tile, field(product, FIELD_FLAGS) & 1);
  endtask

  task automatic flush(int tile);
    tile_write(tile, TILE_CTRL, 32'h2);
  endtask

  // products
  function automatic void count_fill(int tile, int product);
    fills_sent[tile]++;
    fill_err_due[tile] |= field(product, FIELD_FLAGS) >> 1 & 1;
  endfunction

  task automatic send(int tile, int product);
    u_source.send(tile, field(product, FIELD_FILL_FIRST), field(product, FIELD_FILL_BEATS), product);
    u_sink.expect_packet(tile, field(product, FIELD_RESULT_FIRST), field(product, FIELD_RESULT_BEATS), product);
    issued[tile]++;
    count_fill(tile, product);
  endtask

  task automatic send_fill_only(int tile, int product);
    u_source.send(tile, field(product, FIELD_FILL_FIRST), field(product, FIELD_FILL_BEATS), product);
    count_fill(tile, product);
  endtask

  // IRQ.fill_err is sticky, so once every fill sent has ended it shows whether any of them missed its nest.
  task automatic check_fill_err(int tile);
    logic [31:0] irq;
    tile_read(tile, TILE_IRQ, irq);
    if (irq[2] !== fill_err_due[tile]) begin
      fail($sformatf("tile %0d IRQ %h after %0d fills: fill_err %b, expected %b", tile, irq, fills_sent[tile], irq[2],
                     fill_err_due[tile]));
    end
  endtask

  task automatic clear_fill_err(int tile);
    tile_write(tile, TILE_IRQ, 32'h4);
    fill_err_due[tile] = 1'b0;
  endtask

  task automatic wait_products(int tile, int count, int timeout_cycles);
    logic [31:0] done;
    longint start;
    start = core_cycles;
    forever begin
      tile_read(tile, TILE_PRODUCTS, done);
      if (int'(done) >= count) begin
        if (count == fills_sent[tile]) begin
          check_fill_err(tile);
        end
        break;
      end
      if (core_cycles - start > longint'(timeout_cycles)) begin
        fail($sformatf("tile %0d completed %0d of %0d products in %0d cycles", tile, done, count, timeout_cycles));
      end
      core_ticks(64);
    end
  endtask

  // Wait until the stream side of a tile waits for a fill, and return its set.
  task automatic wait_fill_ready(int tile, output int stream_set, input int timeout_cycles);
    logic [31:0] status;
    longint start;
    start = core_cycles;
    forever begin
      tile_read(tile, TILE_STATUS, status);
      if (status[2:1] == 2'd0) begin
        stream_set = int'(status[0]);
        break;
      end
      if (core_cycles - start > longint'(timeout_cycles)) begin
        fail($sformatf("tile %0d never waited for a fill (STATUS %h)", tile, status));
      end
      core_ticks(16);
    end
  endtask

  // Wait until a fill sent to a waiting set has taken its first beat: it is filling or full, or has swapped.
  task automatic wait_fill_started(int tile, int stream_set, int timeout_cycles);
    logic [31:0] status;
    longint start;
    start = core_cycles;
    forever begin
      tile_read(tile, TILE_STATUS, status);
      if (status[2:1] == 2'd1 || status[2:1] == 2'd2 || int'(status[0]) != stream_set) begin
        break;
      end
      if (core_cycles - start > longint'(timeout_cycles)) begin
        fail($sformatf("tile %0d did not start its fill (STATUS %h)", tile, status));
      end
      core_ticks(8);
    end
  endtask

  // Send a product once its tile waits for a fill, and return when the fill has captured the armed copy.
  task automatic send_started(int tile, int product);
    int stream_set;
    wait_fill_ready(tile, stream_set, 40000);
    send(tile, product);
    wait_fill_started(tile, stream_set, 40000);
  endtask

  task automatic wait_source_idle(int timeout_cycles);
    longint start;
    start = core_cycles;
    while (u_source.pending() > 0) begin
      if (core_cycles - start > longint'(timeout_cycles)) begin
        fail($sformatf("ingress still holds %0d packets after %0d cycles", u_source.pending(), timeout_cycles));
      end
      @(posedge core_clk_out);
    end
  endtask

  task automatic wait_drained(int timeout_cycles);
    longint start;
    start = core_cycles;
    while (u_sink.outstanding_all() > 0 || u_source.pending() > 0) begin
      if (core_cycles - start > longint'(timeout_cycles)) begin
        fail($sformatf("%0d result packets and %0d fill packets outstanding after %0d cycles", u_sink.outstanding_all(),
                       u_source.pending(), timeout_cycles));
      end
      @(posedge core_clk_out);
    end
  endtask

  // Wait for every tile's products, then flush each so that its last results drain.
  task automatic finish_tiles(int timeout_cycles);
    for (int tile = 0; tile < 8; tile++) begin
      if (issued[tile] > 0) begin
        wait_products(tile, issued[tile], timeout_cycles);
        flush(tile);
      end
    end
    wait_drained(timeout_cycles);
  endtask

  function automatic void forget_tiles();
    for (int tile = 0; tile < 8; tile++) begin
      issued[tile] = 0;
      fills_sent[tile] = 0;
      fill_err_due[tile] = 1'b0;
    end
  endfunction

  // clock observation
  task automatic wait_clock_stop(int timeout_ref_cycles, string what);
    int stops;
    stops = clock_stops;
    for (int cycle = 0; clock_stops == stops; cycle++) begin
      if (cycle > timeout_ref_cycles) begin
        fail($sformatf("%s: the core clock did not stop within %0d reference cycles", what, timeout_ref_cycles));
      end
      @(posedge ref_clk);
    end
  endtask

  task automatic wait_clock_run(int timeout_ref_cycles, string what);
    for (int cycle = 0; !clock_running; cycle++) begin
      if (cycle > timeout_ref_cycles) begin
        fail($sformatf("%s: the core clock did not start within %0d reference cycles", what, timeout_ref_cycles));
      end
      @(posedge ref_clk);
    end
  endtask

  task automatic check_core_period(int factor);
    realtime start;
    longint axil_start;
    bit axil_running;
    real measured;
    real expected;
    core_ticks(4);
    start = $realtime;
    axil_start = axil_rises;
    axil_running = axil_state == AXIL_RUNNING;
    core_ticks(200);
    measured = ($realtime - start) / 200.0;
    expected = period_ns / real'(factor);
    if (measured < 0.99 * expected || measured > 1.01 * expected) begin
      fail($sformatf("core clock period %0.4f ns, expected %0.4f ns for PLL_CFG %0d", measured, expected, factor));
    end
    note($sformatf("core clock period %0.4f ns", measured));

    // axil_clk_out is held low until the domains are released
    if (axil_running) begin
      note($sformatf("axil_clk_out rose %0d times, high %0.4f ns", axil_rises - axil_start, core_high));
    end
  endtask

  // Wait until the AXI4-Lite and core domains answer after a reset of the PLL domain.
  task automatic wait_ready(logic [31:0] pll_cfg);
    logic [31:0] status;
    for (int attempt = 0; attempt < 50; attempt++) begin
      read_value(COLUMN_STATUS, status);
      if (status == 32'h1) begin
        expect_read(COLUMN_ID, ID_VALUE, OKAY, "ID");
        expect_read(COLUMN_PLL_CFG, pll_cfg, OKAY, "PLL_CFG");
        return;
      end
      core_ticks(16);
    end
    fail("STATUS never showed lock with the core domain out of reset");
  endtask

  // pin resets, synchronized inside in two to three cycles of their own clock
  task automatic assert_core_reset();
    @(posedge core_clk_out);
    #(DRIVE_DELAY_NS);
    core_rst_n = 1'b0;
    u_sink.exempt = 1'b1;
    core_ticks(3);
    u_source.quiet = 1'b1;
    u_sink.quiet = 1'b1;
  endtask

  task automatic release_core_reset();
    @(posedge core_clk_out);
    #(DRIVE_DELAY_NS);
    core_rst_n = 1'b1;
    core_ticks(2);
    u_source.quiet = 1'b0;
    u_sink.quiet = 1'b0;
    core_ticks(2);
    u_sink.exempt = 1'b0;
  endtask

  task automatic assert_axil_reset();
    axil_rst_n = 1'b0;
    u_axil.reset_master();
    u_axil.exempt = 1'b1;
    u_axil.ticks(3);
    u_axil.quiet = 1'b1;
  endtask

  task automatic release_axil_reset();
    axil_rst_n = 1'b1;
    fork
      begin
        u_axil.ticks(2);
        u_axil.quiet = 1'b0;
        u_axil.ticks(2);
        u_axil.exempt = 1'b0;
      end
    join_none
  endtask

  // Every handshake output must be low while the PLL domain holds the core and AXI4-Lite logic in reset.
  task automatic check_ports_quiet(string what);
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0 || s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0
        || s_axil_arready !== 1'b0 || s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0 || s_axil_irq !== 1'b0) begin
      fail($sformatf("%s: tready %b tvalid %b awready %b wready %b arready %b bvalid %b rvalid %b irq %b", what,
                     s_axis_tready, m_axis_tvalid, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid,
                     s_axil_rvalid, s_axil_irq));
    end
  endtask

  task automatic check_irq(bit expected, string what);
    u_axil.ticks(3);
    if (u_axil.seen_irq !== expected) begin
      fail($sformatf("%s: s_axil_irq is %b, expected %b", what, u_axil.seen_irq, expected));
    end
  endtask

  // bring-up
  task automatic start_up();
    ref_rst_n = 1'b0;
    core_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    #(5.0 * period_ns);
    ref_rst_n = 1'b1;
    #(2.0 * period_ns);
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    wait_clock_run(400, "start-up");
    note("core clock running");
    check_core_period(10);
    wait_ready(32'd10);
    u_sink.exempt = 1'b0;
    u_sink.hold = 1'b0;
    u_axil.exempt = 1'b0;
    note("column ready");
  endtask

  task automatic check_cases();
    for (int product = 0; product < PRODUCT_COUNT; product++) begin
      if (field(product, FIELD_TAG) != product) begin
        fail($sformatf("tests/cases/products.hex record %0d carries tag %0d", product, field(product, FIELD_TAG)));
      end
    end
  endtask

  // workload
  task automatic run_workload();
    int products_per_tile;
    int window;
    int worst;
    longint span;
    int permille;
    if (!$value$plusargs("products=%d", products_per_tile) || products_per_tile < 4) begin
      products_per_tile = 6;
    end
    for (int tile = 0; tile < 8; tile++) begin
      configure(tile, WORKLOAD_FIRST);
    end
    note($sformatf("workload: %0d products of 32x64x64 on each tile", products_per_tile));
    for (int round = 0; round < products_per_tile; round++) begin
      for (int tile = 0; tile < 8; tile++) begin
        send(tile, WORKLOAD_FIRST + (tile + round) % WORKLOAD_COUNT);
      end
    end
    finish_tiles(200000);

    // Drain starts follow the swaps, so their spacing is the product period. The first drain and the
    // flushed one are left out.
    window = products_per_tile - 3;
    worst = 1000000;
    for (int tile = 0; tile < 8; tile++) begin
      span = u_sink.packet_start_cycle[tile][products_per_tile - 2] - u_sink.packet_start_cycle[tile][1];
      permille = int'((longint'(1000) * window * field(WORKLOAD_FIRST, FIELD_MACS)) / (longint'(16) * span));
      note($sformatf("tile %0d: %0d cycles for %0d products, %0d permille of peak", tile, span, window, permille));
      if (permille < worst) begin
        worst = permille;
      end
    end
    $display("FIGURE mac_permille %0d", worst);
    if (worst < 875) begin
      fail($sformatf("sustained MAC rate %0d permille of peak, under the specification's 875", worst));
    end
  endtask

  // registers
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] pattern;
    logic [31:0] random_state;
    logic [1:0] write_result;
    logic [1:0] read_result;
    bit read_first;
    int stops;
    logic [15:0] unmapped [9];
    logic [31:0] illegal_pll [7];
    logic [3:0] partial [6];
    int tile_unmapped [6];

    unmapped = '{16'h0014, 16'h0018, 16'h0020, 16'h0800, 16'h0FFC, 16'h2000, 16'h4000, 16'h8000, 16'hFFFC};
    illegal_pll = '{32'd0, 32'd4, 32'd11, 32'h0000_0103, 32'hFFFF_FF0B, 32'h80, 32'hFF};
    partial = '{4'h0, 4'h1, 4'h3, 4'h7, 4'h8, 4'hE};
    tile_unmapped = '{'h05, 'h06, 'h07, 'h20, 'h40, 'h7F};
    random_state = 32'(seed) ^ 32'h5EED_0001;
    u_axil.skew_permille = 400;
    u_axil.response_delay_permille = 400;
    stops = clock_stops;

    note("column registers after reset");
    expect_read(COLUMN_ID, ID_VALUE, OKAY, "ID");
    expect_read(16'h0003, ID_VALUE, OKAY, "ID, address bits [1:0] ignored");
    expect_read(COLUMN_STATUS, 32'h1, OKAY, "STATUS");
    expect_read(COLUMN_PLL_CFG, 32'd10, OKAY, "PLL_CFG");
    expect_read(COLUMN_IRQ_STATUS, 32'h0, OKAY, "IRQ_STATUS");
    expect_read(COLUMN_IRQ_ENABLE, 32'h0, OKAY, "IRQ_ENABLE");

    note("IRQ_ENABLE width and address bits [1:0]");
    expect_write(COLUMN_IRQ_ENABLE, 32'hFFFF_FFFF, 4'hF, OKAY, "IRQ_ENABLE");
    expect_read(COLUMN_IRQ_ENABLE, 32'hFF, OKAY, "IRQ_ENABLE keeps [7:0]");
    expect_write(COLUMN_IRQ_ENABLE, 32'h5A, 4'hF, OKAY, "IRQ_ENABLE");
    expect_read(COLUMN_IRQ_ENABLE, 32'h5A, OKAY, "IRQ_ENABLE");
    expect_write(16'h0012, 32'h0, 4'hF, OKAY, "IRQ_ENABLE through address 0x12");
    expect_read(COLUMN_IRQ_ENABLE, 32'h0, OKAY, "IRQ_ENABLE");

    note("writes to read-only column registers");
    expect_write(COLUMN_ID, 32'h0, 4'hF, SLVERR, "write to ID");
    expect_write(COLUMN_STATUS, 32'hFFFF_FFFF, 4'hF, SLVERR, "write to STATUS");
    expect_write(COLUMN_IRQ_STATUS, 32'hFFFF_FFFF, 4'hF, SLVERR, "write to IRQ_STATUS");
    expect_read(COLUMN_ID, ID_VALUE, OKAY, "ID after a write");
    expect_read(COLUMN_STATUS, 32'h1, OKAY, "STATUS after a write");

    note("unmapped column addresses");
    foreach (unmapped[index]) begin
      expect_read(unmapped[index], 32'h0, SLVERR, "unmapped read");
      expect_write(unmapped[index], 32'hFFFF_FFFF, 4'hF, SLVERR, "unmapped write");
    end
    expect_read(COLUMN_IRQ_ENABLE, 32'h0, OKAY, "IRQ_ENABLE after unmapped writes");

    note("partial write strobes");
    foreach (partial[index]) begin
      expect_write(COLUMN_IRQ_ENABLE, 32'hFF, partial[index], SLVERR, "IRQ_ENABLE with a partial strobe");
    end
    expect_read(COLUMN_IRQ_ENABLE, 32'h0, OKAY, "IRQ_ENABLE after partial strobes");
    expect_write(COLUMN_PLL_CFG, 32'd9, 4'h1, SLVERR, "PLL_CFG with a partial strobe");
    expect_write(tile_address(0, TILE_RQ_SCALE), 32'h1234, 4'h3, SLVERR, "tile register with a partial strobe");
    tile_expect(0, TILE_RQ_SCALE, 32'h0, "RQ_SCALE after a partial strobe");
    expect_write(tile_address(0, TILE_RQ_SCALE) + 16'd3, 32'h4321, 4'hF, OKAY, "RQ_SCALE through address bits [1:0]");
    expect_read(tile_address(0, TILE_RQ_SCALE) + 16'd1, 32'h4321, OKAY, "RQ_SCALE through address bits [1:0]");
    tile_write(0, TILE_RQ_SCALE, 32'h0);

    note("illegal PLL_CFG settings");
    foreach (illegal_pll[index]) begin
      expect_write(COLUMN_PLL_CFG, illegal_pll[index], 4'hF, SLVERR, "illegal PLL_CFG");
    end
    expect_read(COLUMN_PLL_CFG, 32'd10, OKAY, "PLL_CFG after refused settings");
    core_ticks(100);
    if (clock_stops != stops) begin
      fail("a refused PLL_CFG write started a relock");
    end

    note("tile registers after reset, widths and errors");
    for (int tile = 0; tile < 8; tile++) begin
      tile_expect(tile, TILE_CTRL, 32'h0, "CTRL");
      tile_expect(tile, TILE_STATUS, 32'h0, "STATUS");
      tile_expect(tile, TILE_IRQ, 32'h0, "IRQ");
      tile_expect(tile, TILE_IRQ_EN, 32'h0, "IRQ_EN");
      tile_expect(tile, TILE_PRODUCTS, 32'h0, "PRODUCTS");
      for (int register = TILE_CONFIG_FIRST; register <= TILE_CONFIG_LAST; register++) begin
        tile_expect(tile, register, 32'h0, $sformatf("register %h", register));
        tile_write(tile, register, 32'hFFFF_FFFF);
      end
      for (int register = TILE_CONFIG_FIRST; register <= TILE_CONFIG_LAST; register++) begin
        tile_expect(tile, register, tile_register_mask(register), $sformatf("register %h written with ones", register));
      end
      if (tile == 0 || tile == 7) begin
        for (int register = TILE_CONFIG_FIRST; register <= TILE_CONFIG_LAST; register++) begin
          random_state = next_random(random_state);
          pattern = random_state;
          tile_write(tile, register, pattern);
          tile_expect(tile, register, pattern & tile_register_mask(register), $sformatf("register %h", register));
        end
        foreach (tile_unmapped[index]) begin
          expect_read(tile_address(tile, tile_unmapped[index]), 32'h0, SLVERR, "unmapped tile register");
          expect_write(tile_address(tile, tile_unmapped[index]), 32'h1, 4'hF, SLVERR, "unmapped tile register");
        end
        expect_write(tile_address(tile, TILE_STATUS), 32'h7F, 4'hF, SLVERR, "write to tile STATUS");
        expect_write(tile_address(tile, TILE_PRODUCTS), 32'h5, 4'hF, SLVERR, "write to tile PRODUCTS");
        tile_expect(tile, TILE_STATUS, 32'h0, "STATUS after a write");
        tile_expect(tile, TILE_PRODUCTS, 32'h0, "PRODUCTS after a write");
        tile_write(tile, TILE_IRQ_EN, 32'hFFFF_FFFF);
        tile_expect(tile, TILE_IRQ_EN, 32'h7, "IRQ_EN");
        tile_write(tile, TILE_IRQ_EN, 32'h0);
        tile_write(tile, TILE_IRQ, 32'h7);
        tile_expect(tile, TILE_IRQ, 32'h0, "IRQ after clearing nothing");
      end
    end

    note("ARM refusals");
    tile_expect(1, TILE_CTRL, 32'h0, "CTRL before any ARM");
    for (int product = REFUSED_FIRST; product < REFUSED_FIRST + REFUSED_COUNT; product++) begin
      stage(1, product);
      arm(1, 1'b0);
      tile_expect(1, TILE_CTRL, 32'h0, "CTRL after a refused ARM");
    end
    stage(1, LIMITS_LEGAL);
    arm(1, 1'b1);
    tile_expect(1, TILE_CTRL, 32'h1, "CTRL after ARM at the limits");

    note("a refused ARM keeps the armed copy");
    configure(1, DENSE_8X16X16);
    stage(1, REFUSED_FIRST + 5);
    arm(1, 1'b0);
    tile_expect(1, TILE_CTRL, 32'h1, "CTRL after a refused ARM");
    send(1, DENSE_8X16X16);
    wait_products(1, 1, 20000);
    tile_expect(1, TILE_STATUS, tile_status(1, 0, 2, 0, 1), "STATUS with results in the compute set");
    tile_expect(1, TILE_PRODUCTS, 32'h1, "PRODUCTS");
    tile_expect(1, TILE_IRQ, 32'h1, "IRQ after a product");

    note("interrupts");
    expect_read(COLUMN_IRQ_STATUS, 32'h0, OKAY, "IRQ_STATUS with IRQ_EN clear");
    tile_write(1, TILE_IRQ_EN, 32'h1);
    expect_read(COLUMN_IRQ_STATUS, 32'h2, OKAY, "IRQ_STATUS with tile 1 product_done");
    check_irq(1'b0, "IRQ_ENABLE clear");
    expect_write(COLUMN_IRQ_ENABLE, 32'h2, 4'hF, OKAY, "IRQ_ENABLE");
    check_irq(1'b1, "tile 1 enabled");
    expect_write(COLUMN_IRQ_ENABLE, 32'hFD, 4'hF, OKAY, "IRQ_ENABLE");
    check_irq(1'b0, "tile 1 masked");
    expect_write(COLUMN_IRQ_ENABLE, 32'h2, 4'hF, OKAY, "IRQ_ENABLE");
    flush(1);
    wait_drained(20000);
    u_axil.ticks(8);
    tile_expect(1, TILE_IRQ, 32'h3, "IRQ after the drain");
    tile_expect(1, TILE_STATUS, tile_status(0, 0, 0, 0, 0), "STATUS after the flush and drain");
    tile_write(1, TILE_IRQ, 32'h1);
    tile_expect(1, TILE_IRQ, 32'h2, "IRQ after clearing product_done");
    expect_read(COLUMN_IRQ_STATUS, 32'h0, OKAY, "IRQ_STATUS with drain_done masked");
    check_irq(1'b0, "tile 1 interrupt cleared");
    tile_write(1, TILE_IRQ_EN, 32'h2);
    expect_read(COLUMN_IRQ_STATUS, 32'h2, OKAY, "IRQ_STATUS with drain_done enabled");
    check_irq(1'b1, "tile 1 drain_done");
    tile_write(1, TILE_IRQ, 32'h2);
    check_irq(1'b0, "tile 1 drain_done cleared");
    tile_expect(1, TILE_IRQ, 32'h0, "IRQ after clearing");

    note("write and read of one address in one cycle");
    axil_write_and_read(COLUMN_IRQ_ENABLE, 32'h33, 4'hF, COLUMN_IRQ_ENABLE, write_result, data, read_result,
                        read_first);
    if (write_result !== OKAY || read_result !== OKAY || data !== 32'h33 || read_first) begin
      fail($sformatf("IRQ_ENABLE write and read together: %s, %h %s, read first %b", response_name(write_result), data,
                     response_name(read_result), read_first));
    end
    axil_write_and_read(tile_address(2, TILE_RQ_SCALE), 32'hBEEF, 4'hF, tile_address(2, TILE_RQ_SCALE), write_result,
                        data, read_result, read_first);
    if (write_result !== OKAY || read_result !== OKAY || data !== 32'hBEEF || read_first) begin
      fail($sformatf("RQ_SCALE write and read together: %s, %h %s, read first %b", response_name(write_result), data,
                     response_name(read_result), read_first));
    end
    axil_write_and_read(16'h0014, 32'h1, 4'hF, 16'h0014, write_result, data, read_result, read_first);
    if (write_result !== SLVERR || read_result !== SLVERR || data !== 32'h0) begin
      fail("unmapped write and read together did not both answer SLVERR");
    end
    if (clock_stops != stops) begin
      fail("the core clock stopped during register tests");
    end
  endtask

  // backpressure
  task automatic run_backpressure();
    int plan_product [8];
    int plan_count [8];
    plan_product = '{DENSE_32X8X64, DENSE_24X16X32, PITCHED_LEVEL2, ADDRESS_WALK, DENSE_8X16X16, LONG_K, WRAPPED,
                     DENSE_6X16X16};
    plan_count = '{3, 3, 2, 2, 4, 2, 2, 3};
    u_source.random_state = 32'(seed) ^ 32'h1111_0000;
    u_sink.random_state = 32'(seed) ^ 32'h2222_0000;
    u_axil.random_state = 32'(seed) ^ 32'h3333_0000;
    u_source.gap_permille = 300;
    u_source.long_gap_permille = 10;
    u_source.long_gap_cycles = 300;
    u_source.scramble_dest = 1'b1;
    u_sink.stall_permille = 400;
    u_sink.long_stall_permille = 8;
    u_sink.long_stall_cycles = 500;
    u_axil.skew_permille = 300;
    u_axil.response_delay_permille = 300;
    for (int tile = 0; tile < 8; tile++) begin
      configure(tile, plan_product[tile]);
    end
    note("backpressure: random and long gaps on both streams");
    for (int round = 0; round < 4; round++) begin
      for (int tile = 0; tile < 8; tile++) begin
        if (round < plan_count[tile]) begin
          send(tile, plan_product[tile] + (is_dense(plan_product[tile]) ? round % 2 : 0));
        end
      end
    end
    finish_tiles(300000);
  endtask

  function automatic bit is_dense(int product);
    return product >= DENSE_4X8X8 && product < SATURATE;
  endfunction

  // dense result writes
  task automatic run_dense();
    int plan [8];
    plan = '{DENSE_4X8X8, DENSE_8X16X16, DENSE_32X8X64, DENSE_24X16X32, DENSE_2X16X16, DENSE_6X16X16, DENSE_8X16X8,
             DENSE_4X8X8};
    for (int tile = 0; tile < 8; tile++) begin
      configure(tile, plan[tile]);
    end
    note("dense: K of 8 and 16 on every tile, back to back");
    for (int round = 0; round < 4; round++) begin
      for (int tile = 0; tile < 8; tile++) begin
        send(tile, plan[tile] + round % 2);
      end
    end
    finish_tiles(100000);

    // A block of K = 8 spans two read steps, so only these shapes lean on the result-register credit.
    note("dense: K of 8 on every tile, where the credit stalls the read walk");
    plan = '{DENSE_32X8X64, DENSE_4X8X8, DENSE_4X8X8, DENSE_32X8X64, DENSE_32X8X64, DENSE_4X8X8, DENSE_32X8X64,
             DENSE_32X8X64};
    for (int tile = 0; tile < 8; tile++) begin
      configure(tile, plan[tile]);
    end
    for (int round = 0; round < 2; round++) begin
      for (int tile = 0; tile < 8; tile++) begin
        send(tile, plan[tile] + round);
      end
    end
    finish_tiles(20000);
  endtask

  // flush
  task automatic run_flush();
    logic [31:0] status;
    note("flush right after reset");
    flush(1);
    core_ticks(100);
    tile_expect(1, TILE_STATUS, tile_status(1, 0, 0, 0, 0), "STATUS after a flush with nothing armed");
    tile_expect(1, TILE_CTRL, 32'h0, "CTRL after a flush with nothing armed");
    configure(1, DENSE_4X8X8);
    send(1, DENSE_4X8X8);
    wait_products(1, 1, 20000);
    flush(1);
    wait_drained(20000);

    configure(0, DENSE_8X16X16);

    note("first product after reset drains only on a flush");
    send(0, DENSE_8X16X16);
    wait_products(0, 1, 20000);
    tile_expect(0, TILE_STATUS, tile_status(1, 0, 2, 0, 1), "STATUS after the first product");
    core_ticks(300);
    if (u_sink.packets_done[0] != 0) begin
      fail("results drained before a swap");
    end
    tile_expect(0, TILE_CTRL, 32'h1, "CTRL");
    flush(0);
    wait_drained(20000);
    u_axil.ticks(4);
    tile_expect(0, TILE_STATUS, tile_status(0, 0, 0, 0, 0), "STATUS after the flush");
    tile_expect(0, TILE_CTRL, 32'h1, "CTRL after the flush");
    tile_expect(0, TILE_IRQ, 32'h3, "IRQ after the drain");

    note("flush with nothing to drain");
    flush(0);
    core_ticks(200);
    tile_expect(0, TILE_STATUS, tile_status(1, 0, 0, 0, 0), "STATUS after an empty flush");
    tile_expect(0, TILE_CTRL, 32'h1, "CTRL after an empty flush");

    note("flush while a drain is held by backpressure");
    u_sink.hold = 1'b1;
    send(0, DENSE_8X16X16);
    send(0, DENSE_8X16X16 + 1);
    wait_products(0, 3, 20000);
    flush(0);
    tile_expect(0, TILE_CTRL, 32'h3, "CTRL with the flush pending");
    tile_read(0, TILE_STATUS, status);
    if (status[2:1] != 2'd3) begin
      fail($sformatf("STATUS %h does not show the held drain", status));
    end
    core_ticks(300);
    tile_expect(0, TILE_CTRL, 32'h3, "CTRL with the flush still pending");
    if (u_sink.packets_done[0] != 1) begin
      fail("a packet finished while the egress was held");
    end
    u_sink.hold = 1'b0;
    wait_drained(20000);
    u_axil.ticks(4);
    tile_expect(0, TILE_CTRL, 32'h1, "CTRL after the flush was taken");
    tile_expect(0, TILE_STATUS, tile_status(0, 0, 0, 0, 0), "STATUS after both drains");

    note("flush during a partly received fill");
    u_source.pause_after_beats = 4;
    send(0, DENSE_8X16X16 + 1);
    while (!(u_source.beat_index == 4 && u_source.active)) begin
      @(posedge core_clk_out);
    end
    core_ticks(20);
    flush(0);
    tile_expect(0, TILE_CTRL, 32'h3, "CTRL with the flush pending");
    tile_read(0, TILE_STATUS, status);
    if (status[2:1] != 2'd1) begin
      fail($sformatf("STATUS %h does not show a fill under way", status));
    end
    core_ticks(300);
    tile_expect(0, TILE_STATUS, status, "STATUS while the flush waits");
    u_source.pause_after_beats = -1;
    wait_products(0, 4, 20000);
    tile_expect(0, TILE_CTRL, 32'h1, "CTRL after the fill's own swap");
    flush(0);
    wait_drained(20000);

    note("flush while the next fill waits in a full stream set");
    configure(6, DENSE_32X8X64);
    send(6, DENSE_32X8X64);
    send(6, DENSE_32X8X64 + 1);
    forever begin
      tile_read(6, TILE_STATUS, status);
      if (status[2:1] == 2'd2) begin
        break;
      end
      core_ticks(16);
    end
    if (status[4:3] != 2'd1) begin
      fail($sformatf("tile 6 STATUS %h: the first product is not running while the second fill waits", status));
    end
    flush(6);
    tile_expect(6, TILE_CTRL, 32'h3, "CTRL with a flush against a full stream set");
    wait_products(6, 1, 20000);
    u_axil.ticks(8);
    tile_expect(6, TILE_CTRL, 32'h1, "CTRL after the ordinary swap");
    wait_products(6, 2, 20000);
    flush(6);
    wait_drained(20000);

    note("ARM and FLUSH in one write");
    configure(2, DENSE_4X8X8);
    send(2, DENSE_4X8X8);
    wait_products(2, 1, 20000);
    stage(2, DENSE_2X16X16);
    tile_write(2, TILE_CTRL, 32'h3);
    wait_drained(20000);
    tile_expect(2, TILE_CTRL, 32'h1, "CTRL after ARM and FLUSH");
    send(2, DENSE_2X16X16 + 1);
    wait_products(2, 2, 20000);
    flush(2);
    wait_drained(20000);

    note("a refused ARM with FLUSH requests no flush");
    tile_read(2, TILE_STATUS, status);
    stage(2, REFUSED_FIRST);
    expect_write(tile_address(2, TILE_CTRL), 32'h3, 4'hF, SLVERR, "refused ARM with FLUSH");
    core_ticks(50);
    tile_expect(2, TILE_CTRL, 32'h1, "CTRL after a refused ARM with FLUSH");
    tile_expect(2, TILE_STATUS, status, "STATUS after a refused ARM with FLUSH");

    note("flush on several tiles at once");
    for (int tile = 3; tile < 8; tile++) begin
      configure(tile, DENSE_6X16X16);
      send(tile, DENSE_6X16X16 + tile % 2);
    end
    for (int tile = 3; tile < 8; tile++) begin
      wait_products(tile, 1, 20000);
    end
    for (int tile = 3; tile < 8; tile++) begin
      flush(tile);
    end
    wait_drained(20000);
  endtask

  // settings armed per product
  task automatic run_settings();
    logic [31:0] irq;
    note("re-arm in mid-fill: the product keeps the settings armed before its fill");
    configure(4, PITCHED_LEVEL2);
    u_source.pause_after_beats = 16;
    send(4, PITCHED_LEVEL2);
    while (!(u_source.beat_index == 16 && u_source.active)) begin
      @(posedge core_clk_out);
    end
    wait_fill_started(4, 0, 4000);
    configure(4, WRAPPED);
    u_source.pause_after_beats = -1;
    send(4, WRAPPED);

    note("staged but not armed settings are not used");
    stage(4, ROUND_HALF);
    send_started(4, WRAPPED);
    arm(4, 1'b1);
    send(4, ROUND_HALF);

    note("an illegal shape is refused and the armed copy stays");
    stage(4, REFUSED_FIRST + 5);
    arm(4, 1'b0);
    stage(4, REFUSED_FIRST + 7);
    arm(4, 1'b0);
    tile_expect(4, TILE_CTRL, 32'h1, "CTRL after refused ARMs");
    send(4, ROUND_HALF);

    note("other settings and layouts on the other tiles");
    configure(5, SATURATE);
    send(5, SATURATE);
    configure(6, RESULT_STRIDE_0);
    send(6, RESULT_STRIDE_0);
    configure(7, FILL_WRAP);
    send(7, FILL_WRAP);
    configure(3, LONG_K);
    send(3, LONG_K);
    wait_products(5, 1, 20000);
    configure(5, PITCHED_LEVEL3);
    send(5, PITCHED_LEVEL3);
    wait_products(6, 1, 20000);
    configure(6, ADDRESS_WALK);
    send(6, ADDRESS_WALK);

    note("fill_err on a fill longer than its nest");
    wait_products(7, 1, 20000);
    tile_read(7, TILE_IRQ, irq);
    if (irq[2] !== 1'b1 || irq[0] !== 1'b1) begin
      fail($sformatf("tile 7 IRQ %h after a long fill, expected fill_err and product_done", irq));
    end
    clear_fill_err(7);
    tile_expect(7, TILE_IRQ, 32'h1, "IRQ after clearing fill_err");
    configure(7, SATURATE);
    send(7, SATURATE);
    finish_tiles(40000);
    tile_read(7, TILE_IRQ, irq);
    if (irq[2] !== 1'b0) begin
      fail("fill_err set by a fill of the nest's length");
    end

    note("a fill through all four write levels on every tile");
    for (int tile = 0; tile < 8; tile++) begin
      configure(tile, WRITE_LEVELS);
      send(tile, WRITE_LEVELS);
    end
    finish_tiles(40000);
  endtask

  // core reset alone
  task automatic run_reset_core();
    logic [1:0] response;
    logic [31:0] data;
    int start_count;
    configure(2, SATURATE);

    note("core reset in mid-fill");
    send_fill_only(2, SATURATE);
    while (!(u_source.accepted_beats >= 10)) begin
      @(posedge core_clk_out);
    end
    assert_core_reset();
    u_sink.cut(1'b1);
    forget_tiles();
    expect_read(tile_address(2, TILE_CTRL), 32'h0, SLVERR, "tile read in core reset");
    expect_write(tile_address(2, TILE_RQ_SCALE), 32'h5, 4'hF, SLVERR, "tile write in core reset");
    expect_read(COLUMN_STATUS, 32'h3, OKAY, "STATUS in core reset");
    expect_read(COLUMN_ID, ID_VALUE, OKAY, "ID in core reset");
    expect_read(COLUMN_IRQ_STATUS, 32'h0, OKAY, "IRQ_STATUS in core reset");
    report_axil_clock(20, "core reset");
    if (!u_source.mid_packet()) begin
      fail("the fill ended before the core reset");
    end

    // The stream goes on and a tile write stands at the first axil_clk_out edge after the pin rises. The pin
    // takes effect two to three core cycles late, so the write may still meet the reset.
    start_count = u_source.accepted_packets;
    axil_post_at_edge(u_axil.COMMAND_WRITE, tile_address(2, TILE_RQ_SCALE), 32'h77, "tile write after the core reset");
    release_core_reset();
    axil_collect();
    response = u_axil.result_write;
    read_value(tile_address(2, TILE_RQ_SCALE), data);
    note($sformatf("tile write presented as the core reset ended: %s", response_name(response)));
    if (!((response === OKAY && data == 32'h77) || (response === SLVERR && data == 32'h0))) begin
      fail($sformatf("tile write at the end of the core reset answered %s but RQ_SCALE reads %h",
                     response_name(response), data));
    end
    tile_expect(2, TILE_RD_A_BASE, 32'h0, "RD_A_BASE after the core reset");
    for (int cycle = 0; u_source.accepted_packets == start_count; cycle++) begin
      if (cycle > 2000) begin
        fail($sformatf("rest of the cut ingress packet not taken and dropped (%0d of %0d beats taken, tready %b)",
                       u_source.beat_index, u_source.packet_beats, s_axis_tready));
      end
      @(posedge core_clk_out);
    end
    core_ticks(50);
    tile_expect(2, TILE_STATUS, tile_status(0, 0, 0, 0, 0), "STATUS after the dropped rest of the fill");
    configure(2, SATURATE);
    send(2, SATURATE);
    wait_products(2, 1, 20000);
    flush(2);
    wait_drained(20000);

    note("core reset in mid-drain");
    configure(5, DENSE_32X8X64);
    send(5, DENSE_32X8X64);
    wait_products(5, 1, 20000);
    u_sink.stall_permille = 700;
    start_count = u_sink.beats_accepted;
    flush(5);
    while (!(u_sink.beats_accepted >= start_count + 10)) begin
      @(posedge core_clk_out);
    end
    u_sink.hold = 1'b1;
    core_ticks(4);
    assert_core_reset();
    u_sink.cut(1'b1);
    forget_tiles();
    if (!u_sink.terminator_due) begin
      fail("the drain ended before the core reset");
    end
    send(5, DENSE_32X8X64 + 1);
    report_axil_clock(10, "core reset in mid-drain");
    expect_read(COLUMN_STATUS, 32'h3, OKAY, "STATUS in core reset");
    u_sink.hold = 1'b0;
    u_sink.stall_permille = 0;
    release_core_reset();
    for (int cycle = 0; u_sink.terminators_seen == 0; cycle++) begin
      if (cycle > 2000) begin
        fail("no terminating beat after the core reset cut a drain");
      end
      @(posedge core_clk_out);
    end
    note("terminating beat seen");
    u_sink.exempt = 1'b0;
    expect_read(COLUMN_IRQ_STATUS, 32'h0, OKAY, "IRQ_STATUS after core reset");
    configure(5, DENSE_32X8X64);
    wait_products(5, 1, 20000);
    flush(5);
    wait_drained(20000);
  endtask

  // AW and W at each axil_clk_out edge, for the PLL_CFG writes that an AXI4-Lite reset cuts. The master drives
  // a drive delay after an edge and samples the slave before it, so both sides read as they stood at the edge.
  int valid_edges;
  int aw_transfers;
  int w_transfers;
  int withdrawn_ready_edges;
  realtime aw_transfer_time;

  always @(posedge axil_clk_out) begin
    if (s_axil_awvalid === 1'b1 && s_axil_wvalid === 1'b1) begin
      valid_edges++;
    end
    if (s_axil_awvalid === 1'b1 && u_axil.seen_awready) begin
      aw_transfers++;
      aw_transfer_time = $realtime;
    end
    if (s_axil_wvalid === 1'b1 && u_axil.seen_wready) begin
      w_transfers++;
    end
    if (axil_rst_n === 1'b0 && s_axil_awvalid !== 1'b1 && u_axil.seen_awready && u_axil.seen_wready) begin
      withdrawn_ready_edges++;
    end
  end

  function automatic void clear_transfers();
    valid_edges = 0;
    aw_transfers = 0;
    w_transfers = 0;
    withdrawn_ready_edges = 0;
  endfunction

  // Relock to 8 after a round that relocked to 6, so that the next round's outcome shows in PLL_CFG and the
  // period.
  task automatic restore_factor(inout int factor);
    if (factor == 6) begin
      axil_clock_relock("relock to 8");
      expect_write(COLUMN_PLL_CFG, 32'd8, 4'hF, OKAY, "PLL_CFG 8");
      wait_clock_stop(400, "relock to 8");
      wait_clock_run(400, "relock to 8");
      wait_ready(32'd8);
      factor = 8;
    end
  endtask

  // A PLL_CFG write of 6 transferred before the AXI4-Lite reset takes effect in full and relocks to 6.
  task automatic check_cut_write(int stops, inout int factor, input string what, output bit relocked);
    logic [31:0] data;
    relocked = clock_stops != stops;
    if (!relocked) begin
      fail($sformatf("%s: the write was transferred before the AXI4-Lite reset and had no effect, %s %0d", what,
                     "no relock and the factor still", factor));
    end
    wait_clock_run(400, what);
    read_value(COLUMN_PLL_CFG, data);
    if (data !== 32'd6) begin
      fail($sformatf("%s: the column relocked and PLL_CFG reads %0d, expected 6", what, data));
    end
    wait_ready(32'd6);
    check_core_period(6);
    factor = 6;
    note($sformatf("%s: relocked to 6", what));
  endtask

  // PLL_CFG written, cut by the AXI4-Lite reset a few cycles after its handshake, and IRQ_ENABLE written in the
  // first cycle after the reset
  task automatic cut_write_then_access(int offset, logic [31:0] enable, inout int factor);
    string what;
    int stops;
    bit relocked;
    realtime enable_taken;
    what = $sformatf("PLL_CFG 6 cut %0d cycles after its handshake, IRQ_ENABLE %h next", offset, enable);
    stops = clock_stops;
    axil_clock_relock(what);

    // cut the write after its handshake
    axil_post(u_axil.COMMAND_WRITE_REQUEST, COLUMN_PLL_CFG, 32'd6, 4'hF, 16'h0);
    wait (!u_axil.command_pending);
    u_axil.ticks(offset);
    assert_axil_reset();

    // write IRQ_ENABLE in the first cycle after the reset
    aw_transfer_time = 0.0;
    axil_post_now(u_axil.COMMAND_WRITE, COLUMN_IRQ_ENABLE, enable, "IRQ_ENABLE write after the AXI4-Lite reset");
    release_axil_reset();
    axil_collect();
    enable_taken = aw_transfer_time;
    if (u_axil.result_write !== OKAY) begin
      fail($sformatf("%s: IRQ_ENABLE write answered %s", what, response_name(u_axil.result_write)));
    end
    core_ticks(400);
    check_cut_write(stops, factor, what, relocked);

    // expect the IRQ_ENABLE write held until the relock has restarted the clocks
    if (enable_taken == 0.0) begin
      fail($sformatf("%s: IRQ_ENABLE write answered with no AW transfer seen", what));
    end
    if (enable_taken < restart_time) begin
      fail($sformatf("%s: IRQ_ENABLE write taken at %0.1f ns, before the relock restarted the clocks at %0.1f ns",
                     what, enable_taken, restart_time));
    end
    note($sformatf("%s: IRQ_ENABLE write held over the relock, taken at %0.1f ns", what, enable_taken));
    expect_read(COLUMN_IRQ_ENABLE, enable, OKAY, $sformatf("%s: IRQ_ENABLE", what));
  endtask

  // PLL_CFG presented a given number of axil_clk_out cycles after a reference edge, and withdrawn in an
  // AXI4-Lite reset whose pin falls a given number of core cycles after the valids rose. In reset the master
  // drops the valids, at once or at the first edge, and puts 7 on the data.
  task automatic withdrawn_write(int phase, int cut, bit drop_at_edge, inout int factor, output bit transferred,
                                 output bit readies_seen);
    string what;
    string drop;
    int stops;
    bit relocked;
    realtime pin_offset;
    logic [31:0] data;
    drop = drop_at_edge ? "at the next edge" : "at once";
    what = $sformatf("PLL_CFG 6 at phase %0d, cut %0d core cycles after its valids rose, dropped %s", phase, cut,
                     drop);
    stops = clock_stops;
    axil_clock_relock(what);
    expect_write(COLUMN_IRQ_ENABLE, 32'hFF, 4'hF, OKAY, "IRQ_ENABLE before the AXI4-Lite reset");

    // present the write at the given phase
    clear_transfers();
    @(posedge ref_clk);
    u_axil.ticks(phase + 1);
    axil_post(u_axil.COMMAND_WRITE_WITHDRAWN, COLUMN_PLL_CFG, 32'd6, 4'hF, 16'h0);

    // Cut a drive delay after a core edge, or with no core cycle between, as the master presents the write.
    if (cut > 0) begin
      core_ticks(cut);
      #(DRIVE_DELAY_NS);
    end else begin
      wait (s_axil_awvalid === 1'b1);
    end
    pin_offset = $realtime - core_rise_time;
    axil_rst_n = 1'b0;
    u_axil.exempt = 1'b1;

    // withdraw it in reset, held for three whole cycles
    fork
      begin
        if (drop_at_edge) begin
          u_axil.tick();
        end
        u_axil.withdraw(32'd7);
        u_axil.reset_master();
      end
      begin
        core_ticks(6);
        #(pin_offset);
      end
    join
    u_axil.quiet = 1'b1;
    release_axil_reset();
    axil_collect();
    core_ticks(400);

    // judge a write transferred before the cut as a cut write
    transferred = aw_transfers > 0 && w_transfers > 0;
    readies_seen = withdrawn_ready_edges > 0;
    if (transferred) begin
      note($sformatf("%s: AW and W transferred at %0.1f ns, before the reset", what, aw_transfer_time));
      check_cut_write(stops, factor, what, relocked);
    end else begin
      if (clock_stops != stops) begin
        wait_clock_run(400, what);
        read_value(COLUMN_PLL_CFG, data);
        fail($sformatf("%s: the column relocked after a write that was never transferred, and PLL_CFG reads %0d",
                       what, data));
      end
      axil_state = AXIL_RUNNING;
      expect_read(COLUMN_PLL_CFG, 32'(factor), OKAY, $sformatf("%s: PLL_CFG", what));
      check_core_period(factor);
      note($sformatf("%s: valids high at %0d edges, readies high at %0d edges after the withdrawal, %s %0d", what,
                     valid_edges, withdrawn_ready_edges, "no transfer and no effect, PLL_CFG still", factor));
    end
    expect_read(COLUMN_IRQ_ENABLE, 32'h0, OKAY, $sformatf("%s: IRQ_ENABLE after the AXI4-Lite reset", what));
  endtask

  // AXI4-Lite reset alone
  task automatic run_reset_axil();
    logic [31:0] before_products;
    logic [31:0] after_products;
    logic [31:0] data;
    logic [1:0] response;
    int packets_before;
    int stops;
    int factor;
    bit drop_at_edge;
    bit transferred;
    bit readies_seen;
    int transferred_cuts;
    int withdrawn_cuts;
    int ready_cuts;
    configure(0, DENSE_32X8X64);
    configure(7, SATURATE);
    configure(6, DENSE_8X16X16);
    tile_write(0, TILE_IRQ_EN, 32'h1);
    expect_write(COLUMN_IRQ_ENABLE, 32'h1, 4'hF, OKAY, "IRQ_ENABLE");
    for (int round = 0; round < 6; round++) begin
      send(0, DENSE_32X8X64 + round % 2);
    end
    wait_products(0, 2, 40000);
    check_irq(1'b1, "tile 0 product_done");
    tile_read(0, TILE_PRODUCTS, before_products);
    packets_before = u_sink.packets_done[0];

    note("AXI4-Lite reset with a tile write in flight");
    axil_command(u_axil.COMMAND_WRITE_REQUEST, tile_address(7, TILE_RQ_SCALE), 32'h4321, 4'hF, 16'h0);
    assert_axil_reset();
    report_axil_clock(20, "AXI4-Lite reset");
    core_ticks(6000);
    axil_post_at_edge(u_axil.COMMAND_READ, tile_address(7, TILE_RD_A_BASE), 32'h0, "tile read after the AXI4-Lite reset");
    release_axil_reset();
    axil_collect();
    check_read_result(product_words[SATURATE * RECORD_WORDS + TILE_RD_A_BASE], OKAY,
                      "first access after the AXI4-Lite reset");
    tile_expect(7, TILE_RQ_SCALE, 32'h4321, "RQ_SCALE written just before the AXI4-Lite reset");
    expect_read(COLUMN_IRQ_ENABLE, 32'h0, OKAY, "IRQ_ENABLE after the AXI4-Lite reset");
    check_irq(1'b0, "IRQ_ENABLE reset");
    tile_read(0, TILE_PRODUCTS, after_products);
    if (after_products <= before_products || u_sink.packets_done[0] <= packets_before) begin
      fail($sformatf("tile 0 did not run on during the AXI4-Lite reset (%0d then %0d products, %0d then %0d packets)",
                     before_products, after_products, packets_before, u_sink.packets_done[0]));
    end

    note("AXI4-Lite reset with a tile read in flight");
    axil_command(u_axil.COMMAND_READ_REQUEST, tile_address(6, 'h08), 32'h0, 4'h0, 16'h0);
    assert_axil_reset();
    u_axil.ticks(20);
    axil_post_at_edge(u_axil.COMMAND_WRITE, tile_address(6, TILE_RD_W_BASE), 32'h33,
                      "tile write after the AXI4-Lite reset");
    release_axil_reset();
    axil_collect();
    response = u_axil.result_write;
    if (response !== OKAY) begin
      fail($sformatf("first write after the AXI4-Lite reset answered %s", response_name(response)));
    end
    tile_expect(6, TILE_RD_W_BASE, 32'h33, "RD_W_BASE");
    tile_expect(6, 'h08, product_words[DENSE_8X16X16 * RECORD_WORDS + 'h08], "WR_BASE");

    note("AXI4-Lite reset with a column read in flight");
    axil_command(u_axil.COMMAND_READ_REQUEST, COLUMN_PLL_CFG, 32'h0, 4'h0, 16'h0);
    assert_axil_reset();
    u_axil.ticks(6);
    axil_post_at_edge(u_axil.COMMAND_READ, COLUMN_ID, 32'h0, "column read after the AXI4-Lite reset");
    release_axil_reset();
    axil_collect();
    check_read_result(ID_VALUE, OKAY, "first read after the AXI4-Lite reset");
    finish_tiles(60000);

    // A PLL_CFG write cut by the reset takes effect in full, with its relock, or not at all.
    note("AXI4-Lite reset with a PLL_CFG write in flight");
    stops = clock_stops;
    axil_clock_relock("PLL_CFG write cut by the AXI4-Lite reset");
    axil_command(u_axil.COMMAND_WRITE_REQUEST, COLUMN_PLL_CFG, 32'd9, 4'hF, 16'h0);
    assert_axil_reset();
    u_axil.ticks(6);
    release_axil_reset();
    core_ticks(400);
    if (clock_stops != stops) begin
      wait_clock_run(400, "relock from a write cut by the AXI4-Lite reset");
      wait_ready(32'd9);
      check_core_period(9);
      factor = 9;
      note("the cut PLL_CFG write took effect");
    end else begin
      axil_state = AXIL_RUNNING;
      expect_read(COLUMN_PLL_CFG, 32'd10, OKAY, "PLL_CFG after a cut write without relock");
      factor = 10;
      note("the cut PLL_CFG write had no effect");
    end

    // Skip the cut writes with +skip_cut_writes, so that a design that fails them still shows how it meets the
    // withdrawn writes, since a run stops at its first failure.
    if (!$test$plusargs("skip_cut_writes")) begin
      note("AXI4-Lite reset 0 to 2 cycles after a PLL_CFG handshake, with IRQ_ENABLE written right after it");
      for (int offset = 0; offset < 3; offset++) begin
        cut_write_then_access(offset, 32'h07, factor);
        restore_factor(factor);
        cut_write_then_access(offset, 32'h0F, factor);
        restore_factor(factor);
      end
    end

    // Sweep the pin's fall by core cycles from the rise of the valids until a cut comes after the handshake,
    // since the slave's ready latency is not fixed. A master with an asynchronous reset drops its valids as the
    // pin falls, so its sweep starts a core cycle later, and one with a synchronous reset drops them at the next
    // edge. Present each write at every axil_clk_out phase of the reference cycle, since the relock request
    // crosses to the reference clock.
    note("AXI4-Lite reset before a PLL_CFG handshake, with the write withdrawn");
    transferred_cuts = 0;
    withdrawn_cuts = 0;
    ready_cuts = 0;
    for (int variant = 0; variant < 2; variant++) begin
      drop_at_edge = variant == 1;
      transferred = 1'b0;
      for (int cut = drop_at_edge ? 0 : 1; cut < 16 && !transferred; cut++) begin
        for (int phase = 0; phase < (factor + 1) / 2 && !transferred; phase++) begin
          withdrawn_write(phase, cut, drop_at_edge, factor, transferred, readies_seen);
          restore_factor(factor);
          if (transferred) begin
            transferred_cuts++;
          end else begin
            withdrawn_cuts++;
            ready_cuts += int'(readies_seen);
          end
        end
      end
    end
    note($sformatf("%0d PLL_CFG writes withdrawn, %0d of them with the readies high at the next edge, %0d transferred",
                   withdrawn_cuts, ready_cuts, transferred_cuts));
  endtask

  // reference reset alone
  task automatic run_reset_ref();
    note("relock to 800 MHz first");
    axil_clock_relock("relock to 8");
    expect_write(COLUMN_PLL_CFG, 32'd8, 4'hF, OKAY, "PLL_CFG 8");
    wait_clock_stop(400, "relock to 8");
    u_sink.exempt = 1'b1;
    forget_tiles();
    wait_clock_run(400, "relock to 8");
    wait_ready(32'd8);
    check_core_period(8);
    u_sink.exempt = 1'b0;

    configure(1, DENSE_32X8X64);
    configure(3, SATURATE);
    send(1, DENSE_32X8X64);
    send(3, SATURATE);
    wait_products(1, 1, 20000);
    u_sink.stall_permille = 600;
    flush(1);
    send_fill_only(4, WORKLOAD_FIRST);
    while (!(u_sink.in_packet && u_source.mid_packet())) begin
      @(posedge core_clk_out);
    end
    // Assert ref_rst_n inside a core pulse, since on a core edge the reset and the edge would race in this
    // zero-delay simulation.
    note("reference reset in mid-fill and mid-drain");
    @(posedge ref_clk);
    #(DRIVE_DELAY_NS + 0.25);
    ref_rst_n = 1'b0;
    axil_clock_hold("reference reset");
    u_source.abandon();
    u_sink.cut(1'b0);
    u_sink.exempt = 1'b1;
    u_axil.reset_master();
    forget_tiles();
    #1.0;
    check_ports_quiet("ports just after ref_rst_n falls");
    repeat (6) @(posedge ref_clk);
    check_ports_quiet("ports in reference reset");
    if (clock_running) begin
      fail("the core clock runs while ref_rst_n is low");
    end

    // The first cycle after the reset: a stream beat and a read wait on the ports. The packet's later beats
    // carry other tiles in s_axis_tdest, which the column must ignore from its very first beat after the reset.
    u_sink.stall_permille = 0;
    u_source.scramble_dest = 1'b1;
    send(1, DENSE_32X8X64 + 1);
    axil_post(u_axil.COMMAND_READ, COLUMN_PLL_CFG, 32'h0, 4'h0, 16'h0);
    axil_clock_first_access("PLL_CFG read after the reference reset");
    ref_rst_n = 1'b1;
    wait_clock_run(400, "reference reset");
    axil_collect();
    check_read_result(32'd10, OKAY, "PLL_CFG read in the first cycle after ref_rst_n");
    wait_ready(32'd10);
    check_core_period(10);
    u_sink.exempt = 1'b0;
    configure(1, DENSE_32X8X64);
    wait_products(1, 1, 20000);
    u_source.scramble_dest = 1'b0;
    flush(1);
    wait_drained(20000);
    if (u_sink.terminators_seen != 0) begin
      fail("a terminating beat followed a reference reset");
    end
  endtask

  // relock and loss of lock
  int relock_stops;
  bit ingress_cut;
  int cut_beats_left;

  // handshakes at the AXI4-Lite port, for the relock bound
  realtime write_response_time;
  realtime address_accept_time;

  // The master drives a drive delay after each edge and samples the slave before it, so this edge reads both
  // sides of the handshake as they stood.
  always @(posedge axil_clk_out) begin
    if (u_axil.seen_bvalid && s_axil_bready === 1'b1) begin
      write_response_time = $realtime;
    end
    if ((u_axil.seen_arready && s_axil_arvalid === 1'b1) || (u_axil.seen_awready && s_axil_awvalid === 1'b1)) begin
      address_accept_time = $realtime;
    end
  end

  // Record the first core cycle from the rise of the PLL_CFG write response on in which s_axis_tready is high.
  // The slave answers only once quiesce has reached the core domain, so the ingress must already be closed then.
  bit ingress_watch;
  bit ingress_closed;
  realtime ingress_open_time;

  always @(negedge core_clk_out) begin
    if (ingress_watch && s_axil_bvalid === 1'b1) begin
      ingress_closed = 1'b1;
    end
    if (ingress_watch && ingress_closed && ingress_open_time == 0.0 && s_axis_tready === 1'b1) begin
      ingress_open_time = $realtime;
    end
  end

  task automatic relock_write(logic [31:0] setting);
    logic [1:0] response;
    axil_clock_relock($sformatf("relock to %0d", setting & 32'hFF));
    relock_stops = clock_stops;
    ingress_watch = 1'b1;
    ingress_closed = 1'b0;
    ingress_open_time = 0.0;
    axil_write(COLUMN_PLL_CFG, setting, 4'hF, response);
    if (response !== OKAY) begin
      fail($sformatf("PLL_CFG %0d answered %s", setting, response_name(response)));
    end
    u_axil.no_accept = 1'b1;
  endtask

  // Note an ingress packet that the relock cut, whose rest the column drops after the release.
  function automatic void note_ingress_cut(string what);
    ingress_cut = u_source.mid_packet();
    if (ingress_cut) begin
      cut_beats_left = u_source.packet_beats - u_source.beat_index;
      note($sformatf("%s: ingress packet to tile %0d cut after %0d of %0d beats", what, u_source.packet_tile,
                     u_source.beat_index, u_source.packet_beats));
    end
  endfunction

  // A relock may cut the ingress packet under way, but the collector finishes its egress packet first, so check
  // the egress at the clock stop.
  task automatic relock_settle(logic [31:0] setting, string what);
    wait_clock_stop(2000, what);
    u_axil.no_accept = 1'b0;
    ingress_watch = 1'b0;
    note_ingress_cut(what);
    if (u_sink.in_packet) begin
      fail($sformatf("%s: the core clock stopped inside an egress packet", what));
    end
    u_sink.cut(1'b0);
    u_sink.exempt = 1'b1;
    forget_tiles();
    wait_clock_run(400, what);
  endtask

  // The source offers the rest of a cut packet after the release. The column must take all of it, up to and
  // including tlast, and drop it.
  task automatic wait_cut_dropped(string what);
    if (!ingress_cut) begin
      return;
    end
    for (int cycle = 0; u_source.mid_packet(); cycle++) begin
      if (cycle > 2 * cut_beats_left + 40) begin
        fail($sformatf("%s: rest of the cut ingress packet not taken within %0d cycles (%0d of %0d beats, tready %b)",
                       what, cycle, u_source.beat_index, u_source.packet_beats, s_axis_tready));
      end
      @(posedge core_clk_out);
    end
    note($sformatf("%s: rest of the cut packet taken and dropped, %0d beats", what, cut_beats_left));
    ingress_cut = 1'b0;
  endtask

  task automatic run_relock();
    logic [31:0] data;
    logic [1:0] response;
    int granted;
    int other;
    bit read_done;
    bit write_done;

    note("relock while a tile must drain before its next fill and the collector serves another tile");
    configure(0, DENSE_32X8X64);
    configure(1, DENSE_32X8X64);
    u_sink.hold = 1'b1;
    send(0, DENSE_32X8X64);
    send(1, DENSE_32X8X64);
    send(0, DENSE_32X8X64 + 1);
    send(1, DENSE_32X8X64 + 1);
    wait_products(0, 2, 40000);
    wait_products(1, 2, 40000);
    while (!(m_axis_tvalid === 1'b1)) begin
      @(posedge core_clk_out);
    end
    @(negedge core_clk_out);
    granted = int'(m_axis_tid);
    other = 1 - granted;
    note($sformatf("collector holds tile %0d; tile %0d must drain before its fill", granted, other));
    send_fill_only(other, DENSE_32X8X64);
    while (!(u_source.mid_packet())) begin
      @(posedge core_clk_out);
    end
    core_ticks(20);
    if (!u_source.mid_packet()) begin
      fail("the blocked fill finished early");
    end
    relock_write(32'd9);
    core_ticks(20);

    // the slave stays stopped across an AXI4-Lite reset while the relock waits for the held egress
    assert_axil_reset();
    u_axil.ticks(6);
    release_axil_reset();
    read_done = 1'b0;
    fork
      begin
        axil_read(COLUMN_ID, data, response);
        read_done = 1'b1;
      end
    join_none
    axil_clock_first_access("ID read held over the relock");
    core_ticks(40);
    u_sink.hold = 1'b0;
    relock_settle(32'd9, "relock to 9 with a blocked fill");
    while (!read_done) begin
      @(posedge core_clk_out);
    end
    if (response !== OKAY || data !== ID_VALUE) begin
      fail($sformatf("read held over the relock gave %h %s", data, response_name(response)));
    end
    wait_ready(32'd9);
    check_core_period(9);
    u_sink.exempt = 1'b0;
    wait_cut_dropped("relock to 9 with a blocked fill");
    tile_expect(0, TILE_CTRL, 32'h0, "CTRL after a relock");

    note("relock in mid-traffic, with a read waiting behind the write");
    for (int tile = 2; tile < 6; tile++) begin
      configure(tile, tile % 2 ? SATURATE : DENSE_24X16X32);
    end
    u_sink.stall_permille = 300;
    for (int round = 0; round < 3; round++) begin
      for (int tile = 2; tile < 6; tile++) begin
        send(tile, tile % 2 ? SATURATE : DENSE_24X16X32 + round % 2);
      end
    end
    wait_products(2, 1, 40000);
    expect_write(COLUMN_IRQ_ENABLE, 32'hFF, 4'hF, OKAY, "IRQ_ENABLE");
    while (!(u_source.mid_packet())) begin
      @(posedge core_clk_out);
    end
    relock_write(32'd10);
    read_done = 1'b0;
    fork
      begin
        axil_read(COLUMN_PLL_CFG, data, response);
        read_done = 1'b1;
      end
    join_none
    axil_clock_first_access("PLL_CFG read held over the relock");
    relock_settle(32'd10, "relock to 10");
    u_source.drop_queue();
    u_sink.stall_permille = 0;
    while (!read_done) begin
      @(posedge core_clk_out);
    end
    if (response !== OKAY || data !== 32'd10) begin
      fail($sformatf("read held over the relock gave %h %s", data, response_name(response)));
    end
    wait_ready(32'd10);
    check_core_period(10);
    expect_read(COLUMN_IRQ_ENABLE, 32'h0, OKAY, "IRQ_ENABLE after a relock");
    u_sink.exempt = 1'b0;
    wait_cut_dropped("relock to 10");
    if (u_source.active) begin
      // the packet presented at the stop goes in once its tile is armed
      note($sformatf("tile %0d takes the packet presented at the stop once it is armed", u_source.packet_tile));
      configure(u_source.packet_tile, u_source.packet_tag);
      u_sink.expect_packet(u_source.packet_tile, field(u_source.packet_tag, FIELD_RESULT_FIRST),
                           field(u_source.packet_tag, FIELD_RESULT_BEATS), u_source.packet_tag);
      issued[u_source.packet_tile] = 1;
      count_fill(u_source.packet_tile, u_source.packet_tag);
    end
    finish_tiles(40000);

    note("relock to the current setting, written with bits above [7:0]");
    relock_write(32'hFFFF_FF0A);
    relock_settle(32'd10, "relock to the same setting");
    wait_ready(32'd10);
    u_sink.exempt = 1'b0;

    // A write presented during a relock is taken in the first cycle after the domains leave reset. It must
    // be served as usual, so a legal PLL_CFG write there answers OKAY and starts the next relock.
    note("PLL_CFG written as the first access after a relock");
    relock_write(32'd9);
    write_done = 1'b0;
    fork
      begin
        axil_write(COLUMN_PLL_CFG, 32'd10, 4'hF, response);
        write_done = 1'b1;
      end
    join_none
    axil_clock_first_access("PLL_CFG write held over the relock");
    relock_settle(32'd9, "relock to 9 with a PLL_CFG write waiting");
    for (int cycle = 0; !write_done; cycle++) begin
      if (cycle > 4000) begin
        fail("PLL_CFG 10, taken first after a relock, got no write response within 4000 core cycles");
      end
      @(posedge core_clk_out);
    end
    if (response !== OKAY) begin
      fail($sformatf("PLL_CFG 10, taken first after a relock, answered %s", response_name(response)));
    end
    u_axil.no_accept = 1'b1;
    axil_clock_relock("relock to 10");
    relock_settle(32'd10, "relock to 10 started by the first access after a relock");
    wait_ready(32'd10);
    check_core_period(10);
    u_sink.exempt = 1'b0;

    note("loss of lock in mid-fill and mid-drain");
    axil_clock_relock("relock to 8");
    expect_write(COLUMN_PLL_CFG, 32'd8, 4'hF, OKAY, "PLL_CFG 8");
    wait_clock_stop(2000, "relock to 8");
    wait_clock_run(400, "relock to 8");
    wait_ready(32'd8);
    configure(6, DENSE_32X8X64);
    send(6, DENSE_32X8X64);
    wait_products(6, 1, 20000);
    u_sink.stall_permille = 600;
    flush(6);
    send_fill_only(7, WORKLOAD_FIRST);
    while (!(u_sink.in_packet && u_source.mid_packet())) begin
      @(posedge core_clk_out);
    end
    u_sink.hold = 1'b1;
    core_ticks(4);
    @(posedge ref_clk);
    tmt_pll_sim::lose_lock = 1'b1;
    axil_clock_hold("loss of lock");
    u_sink.cut(1'b1);
    u_sink.exempt = 1'b1;
    forget_tiles();
    repeat (4) @(posedge ref_clk);
    #1.0;
    check_ports_quiet("ports three reference cycles after a loss of lock");
    axil_post(u_axil.COMMAND_READ, COLUMN_PLL_CFG, 32'h0, 4'h0, 16'h0);
    axil_clock_first_access("PLL_CFG read after the loss of lock");
    repeat (10) @(posedge ref_clk);
    tmt_pll_sim::lose_lock = 1'b0;
    u_sink.hold = 1'b0;
    u_sink.stall_permille = 0;
    wait_clock_run(400, "relock after a loss of lock");
    for (int cycle = 0; u_sink.terminators_seen == 0; cycle++) begin
      if (cycle > 4000) begin
        fail("no terminating beat after a loss of lock cut a drain");
      end
      @(posedge core_clk_out);
    end
    wait_source_idle(4000);
    axil_collect();
    check_read_result(32'd8, OKAY, "PLL_CFG read in the first cycle after the loss of lock");
    wait_ready(32'd8);
    check_core_period(8);
    u_sink.exempt = 1'b0;
    configure(7, DENSE_32X8X64);
    send(7, DENSE_32X8X64 + 1);
    wait_products(7, 1, 20000);
    flush(7);
    wait_drained(20000);
  endtask

  // The last beat of each egress packet. With an egress packet under way the relock bound counts from its last
  // beat, if that is later than the write response (the interface specification, section Relock).
  realtime egress_end_time;
  bit relock_after_egress;

  always @(posedge core_clk_out) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && m_axis_tlast === 1'b1) begin
      egress_end_time = $realtime;
    end
  end

  // Relock bound, in reference cycles from the PLL_CFG write response to the first access taken after the
  // release, with no egress packet under way. The slave reports quiesced one axil_clk_out cycle after the
  // response, and the controller resets the PLL at the third reference edge after that. The PLL reset lasts four
  // cycles, the PLL model locks 32 cycles later, and the controller releases both domains within three cycles of
  // lock. The access is then taken at the tenth or eleventh core edge. At the slowest legal setting that is at
  // most 34 + 390 + 22 ns.
  localparam int RELOCK_BOUND_CYCLES = 45;

  // Follow a relock from its write response to the release of both PLL-clocked domains. s_axis_tready rises as
  // the core domain leaves reset, and an access posted during the relock is taken once the AXI4-Lite domain has
  // left it. A source held at the stop offers the rest of its packet from then on.
  task automatic relock_within_bound(string what, bit resume_at_stop);
    realtime response;
    realtime deadline;
    realtime stop_time;
    realtime core_release;
    realtime axil_release;
    bit stopped;
    string state;
    response = write_response_time;
    deadline = response + RELOCK_BOUND_CYCLES * period_ns;
    stop_time = 0.0;
    core_release = 0.0;
    axil_release = 0.0;
    stopped = 1'b0;
    while (core_release == 0.0 || axil_release == 0.0) begin
      @(negedge core_clk_out or posedge ref_clk);

      // clock stop
      if (!stopped && clock_stops != relock_stops) begin
        stopped = 1'b1;
        stop_time = last_core_edge;
        u_axil.no_accept = 1'b0;
        note_ingress_cut(what);
        if (u_sink.in_packet) begin
          fail($sformatf("%s: the core clock stopped inside an egress packet", what));
        end
        u_sink.cut(1'b0);
        u_sink.exempt = 1'b1;
        forget_tiles();
        if (resume_at_stop) begin
          u_source.pause_after_beats = -1;
        end
      end

      // release of each domain
      if (stopped && clock_running) begin
        ingress_watch = 1'b0;
        if (s_axis_tready === 1'b1 && core_release == 0.0) begin
          core_release = core_rise_time;
        end
        if (address_accept_time > stop_time && axil_release == 0.0) begin
          axil_release = address_accept_time;
        end
      end

      // While the egress packet under way lasts the bound has not started; it starts at its last beat.
      if (relock_after_egress) begin
        if (u_sink.in_packet) begin
          deadline = $realtime + RELOCK_BOUND_CYCLES * period_ns;
        end else if (egress_end_time > response) begin
          deadline = egress_end_time + RELOCK_BOUND_CYCLES * period_ns;
        end
      end

      if ($realtime > deadline) begin
        if (!stopped) begin
          state = "the core clock never stopped";
        end else if (core_release == 0.0) begin
          state = $sformatf("the core clock stopped %0.1f ns after it, and the core domain was not released",
                            stop_time - response);
        end else begin
          state = $sformatf("the core clock stopped %0.1f ns after it, and the AXI4-Lite domain took no access",
                            stop_time - response);
        end
        fail($sformatf("%s: the relock did not end within %0d reference cycles of the PLL_CFG write response: %s; %s",
                       what, RELOCK_BOUND_CYCLES, state,
                       $sformatf("s_axis_tready %b, ingress packet at beat %0d of %0d", s_axis_tready,
                                 u_source.beat_index, u_source.packet_beats)));
      end
    end
    if (ingress_open_time > 0.0) begin
      fail($sformatf("%s: s_axis_tready high at %0.1f ns, after s_axil_bvalid rose for PLL_CFG and before the %s",
                     what, ingress_open_time, "relock's reset"));
    end
    note($sformatf("%s: core clock stopped %0.1f ns, core domain released %0.1f ns, first access %0.1f ns %s",
                   what, stop_time - response, core_release - response, axil_release - response,
                   $sformatf("after the write response (bound %0.1f ns)", RELOCK_BOUND_CYCLES * period_ns)));
  endtask

  // Relock with a read posted behind the write, and check the read, the new period and the dropped rest of a cut
  // packet.
  task automatic relock_bounded(logic [31:0] setting, string what, bit resume_at_stop);
    relock_write(setting);
    axil_post(u_axil.COMMAND_READ, COLUMN_PLL_CFG, 32'h0, 4'h0, 16'h0);
    axil_clock_first_access("PLL_CFG read held over the relock");
    relock_within_bound(what, resume_at_stop);
    if (!ingress_cut) begin
      fail($sformatf("%s: no ingress packet was cut", what));
    end
    wait_cut_dropped(what);
    axil_collect();
    check_read_result(setting, OKAY, "PLL_CFG read held over the relock");
    wait_ready(setting);
    check_core_period(int'(setting));
    u_sink.exempt = 1'b0;
  endtask

  // A cut tile starts from reset, and no beat of the dropped rest may reach it or wait for it in the spine.
  task automatic check_cut_tile(int tile);
    tile_expect(tile, TILE_STATUS, tile_status(0, 0, 0, 0, 0), "STATUS after the dropped rest of a cut fill");
    tile_expect(tile, TILE_IRQ, 32'h0, "IRQ after the dropped rest of a cut fill");
    tile_expect(tile, TILE_CTRL, 32'h0, "CTRL after a relock");
  endtask

  // relock with a fill to a tile with nothing armed
  task automatic run_relock_unarmed();
    note("relock while a fill to a tile with nothing armed waits in the spine");
    send_fill_only(6, DENSE_8X16X16);
    while (!(u_source.accepted_beats >= 2)) begin
      @(posedge core_clk_out);
    end
    core_ticks(40);
    if (!u_source.mid_packet() || s_axis_tvalid !== 1'b1 || s_axis_tready !== 1'b0) begin
      fail($sformatf("the fill to tile 6 is not held in mid-packet (beat %0d, tvalid %b, tready %b)",
                     u_source.beat_index, s_axis_tvalid, s_axis_tready));
    end
    note($sformatf("fill to tile 6 held after %0d of %0d beats", u_source.beat_index, u_source.packet_beats));
    relock_bounded(32'd9, "relock to 9 with a fill held in the spine", 1'b0);

    // another tile first, since beats left in the spine would stall it
    note("ordinary traffic after the relock");
    check_cut_tile(6);
    configure(1, DENSE_4X8X8);
    send(1, DENSE_4X8X8);
    wait_products(1, 1, 20000);
    configure(6, DENSE_8X16X16 + 1);
    send(6, DENSE_8X16X16 + 1);
    wait_products(6, 1, 20000);
    flush(1);
    flush(6);
    wait_drained(20000);
  endtask

  // relock with a fill to an armed tile
  task automatic run_relock_armed();
    note("relock while a fill to an armed tile waits at the source in mid-packet");
    configure(2, DENSE_24X16X32);
    u_source.pause_after_beats = 10;
    send_fill_only(2, DENSE_24X16X32);
    while (!(u_source.beat_index == 10 && u_source.active)) begin
      @(posedge core_clk_out);
    end
    wait_fill_started(2, 0, 4000);
    relock_bounded(32'd8, "relock to 8 with a fill paused at the source", 1'b1);

    note("ordinary traffic after the relock");
    check_cut_tile(2);
    configure(2, DENSE_24X16X32 + 1);
    send(2, DENSE_24X16X32 + 1);
    wait_products(2, 1, 20000);
    flush(2);
    wait_drained(20000);

    // The tile takes every beat offered, so only the relock closes the ingress.
    note("relock while the source streams a fill to an armed tile");
    configure(5, LONG_K);
    send_fill_only(5, LONG_K);
    while (!(u_source.beat_index >= 16 && u_source.active)) begin
      @(posedge core_clk_out);
    end
    relock_bounded(32'd10, "relock to 10 in a streaming fill", 1'b0);

    note("ordinary traffic after the relock");
    check_cut_tile(5);
    configure(3, DENSE_6X16X16);
    send(3, DENSE_6X16X16);
    configure(5, DENSE_8X16X16);
    send(5, DENSE_8X16X16);
    wait_products(3, 1, 20000);
    wait_products(5, 1, 20000);
    flush(3);
    flush(5);
    wait_drained(20000);

    relock_in_drain();
  endtask

  // relock while the egress receiver takes every beat of a drain packet under way
  task automatic relock_in_drain();
    realtime response;
    note("relock while the egress receiver takes a drain packet under way");
    configure(6, DENSE_32X8X64);
    send(6, DENSE_32X8X64);
    wait_products(6, 1, 20000);
    u_sink.stall_permille = 0;
    flush(6);
    while (!(u_sink.in_packet && u_sink.beat_index >= 8)) begin
      @(posedge core_clk_out);
    end
    relock_after_egress = 1'b1;
    relock_write(32'd9);
    response = write_response_time;
    if (!u_sink.in_packet) begin
      fail("relock to 9 with a drain under way: the drain packet ended before the PLL_CFG write response");
    end
    axil_post(u_axil.COMMAND_READ, COLUMN_PLL_CFG, 32'h0, 4'h0, 16'h0);
    axil_clock_first_access("PLL_CFG read held over the relock");
    relock_within_bound("relock to 9 with a drain packet under way", 1'b0);
    relock_after_egress = 1'b0;
    note($sformatf("relock to 9 with a drain packet under way: its last beat %0.1f ns after the write response, %s",
                   egress_end_time - response, $sformatf("the first access %0.1f ns after its last beat",
                                                         address_accept_time - egress_end_time)));
    wait_cut_dropped("relock to 9 with a drain packet under way");
    axil_collect();
    check_read_result(32'd9, OKAY, "PLL_CFG read held over the relock");
    wait_ready(32'd9);
    check_core_period(9);
    u_sink.exempt = 1'b0;

    note("ordinary traffic after the relock");
    tile_expect(6, TILE_CTRL, 32'h0, "CTRL after a relock");
    configure(6, DENSE_8X16X16);
    send(6, DENSE_8X16X16);
    wait_products(6, 1, 20000);
    flush(6);
    wait_drained(20000);
  endtask

  // watchdog
  initial begin
    real limit_us;
    string name;
    // allow about three times each run's own length
    if (!$value$plusargs("test=%s", name)) begin
      name = "workload";
    end
    if (!$value$plusargs("watchdog_us=%f", limit_us)) begin
      limit_us = name == "workload" ? 200.0 : 100.0;
    end
    #(limit_us * 1000.0);
    $display("core cycles %0d, axil_clk_out edges %0d, access pending %b, ingress packets waiting %0d, result packets due %0d",
             core_cycles, u_axil.edges, u_axil.command_pending, u_source.pending(), u_sink.outstanding_all());
    $display("BENCH FAIL watchdog: no verdict after %0.0f us of simulated time", limit_us);
    $fatal(1, "watchdog");
  end

  initial begin
    ref_clk = 1'b0;
    ref_rst_n = 1'b0;
    core_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_clk = 1'b0;
    scan_in = '0;
    core_cycles = 0;
    last_core_edge = 0.0;
    clock_stops = 0;
    clock_running = 1'b0;
    last_rise = 0.0;
    rise_period = 0.0;
    last_axil_rise = 0.0;
    axil_rise_period = 0.0;
    output_changes = 0;
    axil_output_changes = 0;
    axil_state = AXIL_HELD;
    axil_hold_what = "start-up";
    hold_time = 0.0;
    hold_edges = 0;
    hold_pulses = 0;
    hold_second_edge = 1'b0;
    for (int index = 0; index < AXIL_REFERENCE_EDGES; index++) begin
      reference_core_rises[index] = 0;
      reference_times[index] = -1.0e9;
    end
    core_rises = 0;
    axil_rises = 0;
    core_rises_at_axil = 0;
    core_rise_time = 0.0;
    core_fall_time = 0.0;
    core_high = 0.0;
    whole_high = 0.0;
    core_after_gap = 1'b0;
    restart_time = 0.0;
    axil_rise_time = 0.0;
    first_access_what = "";
    relock_stops = 0;
    ingress_cut = 1'b0;
    cut_beats_left = 0;
    write_response_time = 0.0;
    address_accept_time = 0.0;
    clear_transfers();
    aw_transfer_time = 0.0;
    ingress_watch = 1'b0;
    ingress_closed = 1'b0;
    ingress_open_time = 0.0;
    egress_end_time = 0.0;
    relock_after_egress = 1'b0;
    forget_tiles();
    // A partition's configuration states its own clock in +period_ns, so it names the reference in +reference_ns.
    if (!$value$plusargs("reference_ns=%f", period_ns) && !$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 10.0;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $readmemh("tests/cases/products.hex", product_words);
    check_cases();
    note($sformatf("test %s, reference period %0.3f ns", test, period_ns));
    start_up();
    case (test)
      "workload": run_workload();
      "registers": run_registers();
      "backpressure": run_backpressure();
      "dense": run_dense();
      "flush": run_flush();
      "settings": run_settings();
      "reset_core": run_reset_core();
      "reset_axil": run_reset_axil();
      "reset_ref": run_reset_ref();
      "relock": run_relock();
      "relock_unarmed": run_relock_unarmed();
      "relock_armed": run_relock_armed();
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_drained(20000);
    if (u_sink.terminator_due) begin
      fail("a terminating beat is still due");
    end
    note($sformatf("%0d core cycles, %0d register accesses", core_cycles, u_axil.accesses));
    note($sformatf("%0d output changes timed against core_clk_out, %0d against axil_clk_out", output_changes,
                   axil_output_changes));
    if (output_changes == 0) begin
      fail("no output change was timed against core_clk_out");
    end
    note($sformatf("axil_clk_out rose %0d times in %0d core cycles", axil_rises, core_rises));
    note($sformatf("ingress: %0d beats, %0d cycles of gaps, %0d cycles held by the column", u_source.accepted_beats,
                   u_source.gap_cycles, u_source.blocked_cycles));
    note($sformatf("egress: %0d beats, %0d cycles held by the bench", u_sink.beats_accepted, u_sink.stalled_cycles));
    $display("BENCH PASS");
    $finish;
  end

endmodule
