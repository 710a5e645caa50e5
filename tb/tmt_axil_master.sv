// AXI4-Lite master and checker

module tmt_axil_master
  import tmt_bench_pkg::*;
(
  input  logic        clk,
  output logic [15:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [15:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready,
  input  logic        irq
);

  // values seen just before the next rising edge
  bit seen_awready;
  bit seen_wready;
  bit seen_bvalid;
  logic [1:0] seen_bresp;
  bit seen_arready;
  bit seen_rvalid;
  logic [31:0] seen_rdata;
  logic [1:0] seen_rresp;
  bit seen_irq;

  // one access at a time, posted by the test
  localparam int COMMAND_WRITE = 1;
  localparam int COMMAND_READ = 2;
  localparam int COMMAND_WRITE_REQUEST = 3;
  localparam int COMMAND_READ_REQUEST = 4;
  localparam int COMMAND_WRITE_AND_READ = 5;
  localparam int COMMAND_WRITE_WITHDRAWN = 6;
  bit command_pending;
  int command;
  logic [15:0] command_address;
  logic [31:0] command_data;
  logic [3:0] command_strobe;
  logic [15:0] command_read_address;
  logic [1:0] result_write;
  logic [1:0] result_read;
  logic [31:0] result_data;
  bit result_read_first;

  // controls set by the test
  bit quiet;
  bit no_accept;
  bit exempt;
  bit withdrawn;
  int skew_permille;
  int response_delay_permille;
  logic [31:0] random_state;

  // protocol state
  bit write_open;
  bit read_open;
  bit last_bvalid_waiting;
  logic [1:0] last_bresp;
  bit last_rvalid_waiting;
  logic [31:0] last_rdata;
  logic [1:0] last_rresp;
  longint edges;
  realtime last_rise;
  int accesses;

  task automatic fail(string message);
    $display("BENCH FAIL axi4-lite: %s (edge %0d)", message, edges);
    $fatal(1, "axi4-lite check");
  endtask

  function automatic int pick(int low, int high);
    random_state = next_random(random_state);
    return low + int'(random_state % (high - low + 1));
  endfunction

  function automatic bit chance(int permille);
    random_state = next_random(random_state);
    return (random_state % 1000) < permille;
  endfunction

  // Sample at the falling edge, and again whenever an output moves while the clock is low. An output changes
  // there only when a PLL-domain reset gates it, and the clock may then stop until the domains are released, so
  // the falling-edge sample alone would be stale at the first rising edge after the stop. The clock is looked at
  // 1 ps after the change, so that a change made by a rising edge is never taken for one made while low.
  function automatic void sample();
    seen_awready = awready;
    seen_wready = wready;
    seen_bvalid = bvalid;
    seen_bresp = bresp;
    seen_arready = arready;
    seen_rvalid = rvalid;
    seen_rdata = rdata;
    seen_rresp = rresp;
    seen_irq = irq;
  endfunction

  always @(awready or wready or bvalid or bresp or arready or rvalid or rdata or rresp or irq) begin
    #(0.001);
    if (clk === 1'b0) begin
      sample();
    end
  end

  // check once in each cycle
  always @(negedge clk) begin
    sample();
    if (quiet && (awready || wready || arready || bvalid || rvalid || irq)) begin
      fail($sformatf({"AXI4-Lite outputs while its domain is in reset: ",
                      "awready %b wready %b arready %b bvalid %b rvalid %b irq %b"},
                     awready, wready, arready, bvalid, rvalid, irq));
    end
    if (no_accept && (awready || wready || arready)) begin
      fail("the slave accepts while a relock is under way");
    end
    if (!exempt && !quiet) begin
      if (bvalid && !write_open) begin
        fail("write response with no write outstanding");
      end
      if (rvalid && !read_open) begin
        fail("read response with no read outstanding");
      end
      if (last_bvalid_waiting && (!bvalid || bresp !== last_bresp)) begin
        fail("write response changed before it was accepted");
      end
      if (last_rvalid_waiting && (!rvalid || rdata !== last_rdata || rresp !== last_rresp)) begin
        fail("read response changed before it was accepted");
      end
      last_bvalid_waiting = bvalid && !bready;
      last_bresp = bresp;
      last_rvalid_waiting = rvalid && !rready;
      last_rdata = rdata;
      last_rresp = rresp;
    end
  end

  always @(posedge clk) begin
    edges++;
    last_rise = $realtime;
  end

  // Wait for the next rising edge of axil_clk_out; the seen_* values are those just before it. Inputs change a
  // little after the edge, because a process started from an initial block has no nonblocking assignment.
  task automatic tick();
    @(posedge clk);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  // Present a command at once, so that one posted while the clock is held stands at the first edge after the
  // hold. Look 1 ps later, once every process of the posting time step has run, and if a rising edge fell in
  // that step, wait for the drive delay after it.
  task automatic settle();
    #(0.001);
    if ($realtime - last_rise < 0.002) begin
      #(DRIVE_DELAY_NS - 0.001);
    end
  endtask

  // address and data phases, each possibly late
  task automatic write_request(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
    int aw_wait;
    int w_wait;
    bit aw_done;
    bit w_done;
    aw_wait = 0;
    w_wait = 0;
    if (skew_permille > 0 && chance(skew_permille)) begin
      if (chance(500)) begin
        aw_wait = pick(1, 4);
      end else begin
        w_wait = pick(1, 4);
      end
    end
    aw_done = 1'b0;
    w_done = 1'b0;
    for (int step = 0; !(aw_done && w_done); step++) begin
      if (!aw_done && step == aw_wait) begin
        awaddr = address;
        awvalid = 1'b1;
      end
      if (!w_done && step == w_wait) begin
        wdata = data;
        wstrb = strobe;
        wvalid = 1'b1;
      end
      tick();
      if (awvalid && seen_awready) begin
        aw_done = 1'b1;
        awvalid = 1'b0;
      end
      if (wvalid && seen_wready) begin
        w_done = 1'b1;
        wvalid = 1'b0;
      end
    end
    write_open = 1'b1;
  endtask

  task automatic write_response(output logic [1:0] response);
    int delay;
    delay = (response_delay_permille > 0 && chance(response_delay_permille)) ? pick(1, 6) : 0;
    if (delay == 0) begin
      bready = 1'b1;
    end
    forever begin
      tick();
      if (bready && seen_bvalid) begin
        response = seen_bresp;
        bready = 1'b0;
        write_open = 1'b0;
        break;
      end
      if (delay > 0) begin
        delay--;
        if (delay == 0) begin
          bready = 1'b1;
        end
      end
    end
  endtask

  // Present a write until it is transferred or the test withdraws it.
  task automatic write_withdrawable(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
    bit aw_done;
    bit w_done;
    withdrawn = 1'b0;
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    wvalid = 1'b1;
    aw_done = 1'b0;
    w_done = 1'b0;
    while (!(aw_done && w_done) && !withdrawn) begin
      tick();
      if (awvalid && seen_awready) begin
        aw_done = 1'b1;
        awvalid = 1'b0;
      end
      if (wvalid && seen_wready) begin
        w_done = 1'b1;
        wvalid = 1'b0;
      end
    end
    write_open = aw_done && w_done;
  endtask

  // Drop a write that has not been transferred, as a master does in reset, and put other data on the bus.
  // Call it between two edges, so that the edge after it sees the valids low.
  function automatic void withdraw(logic [31:0] data);
    awvalid = 1'b0;
    wvalid = 1'b0;
    wdata = data;
    withdrawn = 1'b1;
  endfunction

  task automatic read_request(logic [15:0] address);
    araddr = address;
    arvalid = 1'b1;
    forever begin
      tick();
      if (arvalid && seen_arready) begin
        arvalid = 1'b0;
        break;
      end
    end
    read_open = 1'b1;
  endtask

  task automatic read_response(output logic [31:0] data, output logic [1:0] response);
    int delay;
    delay = (response_delay_permille > 0 && chance(response_delay_permille)) ? pick(1, 6) : 0;
    if (delay == 0) begin
      rready = 1'b1;
    end
    forever begin
      tick();
      if (rready && seen_rvalid) begin
        data = seen_rdata;
        response = seen_rresp;
        rready = 1'b0;
        read_open = 1'b0;
        break;
      end
      if (delay > 0) begin
        delay--;
        if (delay == 0) begin
          rready = 1'b1;
        end
      end
    end
  endtask

  task automatic write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe, output logic [1:0] response);
    write_request(address, data, strobe);
    write_response(response);
    accesses++;
  endtask

  task automatic read(logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    read_request(address);
    read_response(data, response);
    accesses++;
  endtask

  // Write and read presented at one edge; returns the read data and both responses, and whether R came before B.
  task automatic write_and_read(logic [15:0] write_address, logic [31:0] data, logic [15:0] read_address,
                                output logic [1:0] write_result, output logic [31:0] read_data,
                                output logic [1:0] read_result, output bit read_first);
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    awaddr = write_address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = 4'hF;
    wvalid = 1'b1;
    araddr = read_address;
    arvalid = 1'b1;
    bready = 1'b1;
    rready = 1'b1;
    aw_done = 1'b0;
    w_done = 1'b0;
    ar_done = 1'b0;
    b_done = 1'b0;
    r_done = 1'b0;
    read_first = 1'b0;
    while (!(b_done && r_done)) begin
      tick();
      if (awvalid && seen_awready) begin
        aw_done = 1'b1;
        awvalid = 1'b0;
      end
      if (wvalid && seen_wready) begin
        w_done = 1'b1;
        wvalid = 1'b0;
      end
      if (arvalid && seen_arready) begin
        ar_done = 1'b1;
        arvalid = 1'b0;
        read_open = 1'b1;
      end
      if (aw_done && w_done) begin
        write_open = 1'b1;
      end
      if (!b_done && seen_bvalid) begin
        b_done = 1'b1;
        write_result = seen_bresp;
        bready = 1'b0;
        write_open = 1'b0;
      end
      if (!r_done && seen_rvalid) begin
        r_done = 1'b1;
        read_data = seen_rdata;
        read_result = seen_rresp;
        rready = 1'b0;
        read_open = 1'b0;
        read_first = !b_done;
      end
    end
    accesses += 2;
  endtask

  // Drop every request, as a master does in reset.
  task automatic reset_master();
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
    write_open = 1'b0;
    read_open = 1'b0;
    last_bvalid_waiting = 1'b0;
    last_rvalid_waiting = 1'b0;
  endtask

  initial begin
    command_pending = 1'b0;
    command = 0;
    command_address = '0;
    command_data = '0;
    command_strobe = 4'h0;
    command_read_address = '0;
    result_write = 2'b00;
    result_read = 2'b00;
    result_data = '0;
    result_read_first = 1'b0;
    seen_awready = 1'b0;
    seen_wready = 1'b0;
    seen_bvalid = 1'b0;
    seen_bresp = 2'b00;
    seen_arready = 1'b0;
    seen_rvalid = 1'b0;
    seen_rdata = '0;
    seen_rresp = 2'b00;
    seen_irq = 1'b0;
    quiet = 1'b0;
    no_accept = 1'b0;
    // judge nothing until the test has seen the column come out of reset
    exempt = 1'b1;
    withdrawn = 1'b0;
    skew_permille = 0;
    response_delay_permille = 0;
    random_state = 32'h0BAD_CAFE;
    write_open = 1'b0;
    read_open = 1'b0;
    last_bvalid_waiting = 1'b0;
    last_bresp = 2'b00;
    last_rvalid_waiting = 1'b0;
    last_rdata = '0;
    last_rresp = 2'b00;
    edges = 0;
    last_rise = 0.0;
    accesses = 0;
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = 4'h0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;

    // Serve the test's commands here, so that each access is built once and not at every call.
    forever begin
      wait (command_pending);
      settle();
      case (command)
        COMMAND_WRITE: write(command_address, command_data, command_strobe, result_write);
        COMMAND_READ: read(command_address, result_data, result_read);
        COMMAND_WRITE_REQUEST: write_request(command_address, command_data, command_strobe);
        COMMAND_READ_REQUEST: read_request(command_address);
        COMMAND_WRITE_AND_READ: write_and_read(command_address, command_data, command_read_address, result_write,
                                               result_data, result_read, result_read_first);
        COMMAND_WRITE_WITHDRAWN: write_withdrawable(command_address, command_data, command_strobe);
        default: fail($sformatf("unknown command %0d", command));
      endcase
      command_pending = 1'b0;
    end
  end

endmodule
