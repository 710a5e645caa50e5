// Scan shift testbench

`timescale 1ns/1ps

module tmt_scan_tb;

  parameter int CHAINS = 2;
  parameter int FORWARDED = 0;
  localparam int FORWARD_BITS = FORWARDED > 0 ? FORWARDED : 1;
  localparam int EXTRA = 300;
  localparam int MAX_CYCLES = 8192;

  logic clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [FORWARD_BITS-1:0] forwarded;

  scan_dut dut (.*);

  // scan clock, 100 MHz
  always #5 clk = ~clk;

  // count the pulses of the scan clock and of each forwarded clock port
  int clock_pulses;
  int forwarded_pulses [FORWARD_BITS];

  always @(posedge clk) begin
    clock_pulses++;
  end

  for (genvar port = 0; port < FORWARD_BITS; port++) begin : g_forwarded
    always @(posedge forwarded[port]) begin
      forwarded_pulses[port]++;
    end
  end

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][MAX_CYCLES];
  int longest;
  int cycles;
  int errors;
  int compared;
  logic [31:0] lfsr;
  string name;
  string port_name;
  int value;
  int mismatches;

  initial begin
    // read each chain's length and polarity from the netlist trace
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("SCAN FAIL no length given for chain %0d", chain);
        $fatal(1);
      end
      length[chain] = value;
      name = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("SCAN FAIL no polarity given for chain %0d", chain);
        $fatal(1);
      end
      invert[chain] = value[0];
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + EXTRA;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL chains longer than the bench holds (%0d)", MAX_CYCLES - EXTRA);
      $fatal(1);
    end

    // Draw a pattern per chain from a 32-bit maximal LFSR.
    lfsr = 32'hACE1_2468;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain][cycle] = lfsr[0];
      end
    end
    $display("scan: shifting %0d cycles through %0d chains, longest %0d flops", cycles, CHAINS, longest);

    // Drive each bit and sample the outputs at the falling edge, so that nothing races the rising edge. The bit
    // driven before rising edge k must appear after exactly length edges, at the falling edge before edge k + length.
    errors = 0;
    compared = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared++;
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ invert[chain])) begin
            errors++;
            if (errors <= 10) begin
              $display("scan: chain %0d cycle %0d gave %b, expected %b", chain, cycle, scan_out[chain],
                       pattern[chain][cycle - length[chain]] ^ invert[chain]);
            end
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops, %0s, %0d bits compared", chain, length[chain],
               invert[chain] ? "inverting" : "not inverting", cycles - length[chain]);
    end

    // In shift mode every forwarded clock must carry each scan clock pulse.
    mismatches = 0;
    for (int port = 0; port < FORWARDED; port++) begin
      name = $sformatf("forward%0d=%%s", port);
      if (!$value$plusargs(name, port_name)) begin
        $display("SCAN FAIL no name given for forwarded clock %0d", port);
        $fatal(1);
      end
      $display("scan: %0s gave %0d pulses for %0d scan_clk pulses", port_name, forwarded_pulses[port], clock_pulses);
      if (forwarded_pulses[port] != clock_pulses) begin
        $display("SCAN FAIL %0s gave %0d pulses for %0d scan_clk pulses", port_name, forwarded_pulses[port],
                 clock_pulses);
        mismatches++;
      end
    end

    // Keep the verdict in an if and else, since a $finish under Verilator lets the block run on.
    if (errors > 0) begin
      $display("SCAN FAIL %0d of %0d bits wrong", errors, compared);
      $fatal(1);
    end else if (mismatches > 0) begin
      $fatal(1);
    end else begin
      $display("scan: %0d bits compared", compared);
      $display("SCAN PASS");
    end
    $finish;
  end

  // give up on a hung run
  initial begin
    #(MAX_CYCLES * 20 * 1ns);
    $display("SCAN FAIL watchdog");
    $fatal(1);
  end

endmodule
