# Column constraints for the chip top, functional mode, corner $corner

# These constraints name the column's own ports. At the chip top, map each port to the pin of a column instance.
# Every clock is defined at a column port, and each interface's budgets count from the edge at its forwarded clock,
# which the column balances to the mean arrival at that interface's port registers. Derates, loads and driving cells
# are left to the chip top. The latencies are those of corner $corner, from flat timing of run $run.

# Core clock
# The PLL inside the column is the source, so the chip sees the core clock first at core_clk_out, the reference of
# the streams and the scan ports.
create_clock -name core_clk_out -period 1000 [get_ports core_clk_out]
set_clock_uncertainty -setup 30 [get_clocks core_clk_out]
set_clock_uncertainty -hold 10 [get_clocks core_clk_out]

# AXI4-Lite clock
# axil_clk_out is high for the first 500 ps of every second core period, and is the reference of every AXI4-Lite
# port. It leaves the column ahead of core_clk_out. Its source latency is its edge against the edge at core_clk_out,
# early and late under the column's 5% on-chip variation on both branches beyond the clock root's multiplexer.
create_clock -name axil_clk_out -period 2000 -waveform {0 500} [get_ports axil_clk_out]
set_clock_latency -source -early $axil_clk_out_early [get_clocks axil_clk_out]
set_clock_latency -source -late $axil_clk_out_late [get_clocks axil_clk_out]
set_clock_uncertainty -setup 30 [get_clocks axil_clk_out]
set_clock_uncertainty -hold 10 [get_clocks axil_clk_out]

# Reference clock
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_clock_uncertainty -setup 30 [get_clocks ref_clk]
set_clock_uncertainty -hold 10 [get_clocks ref_clk]
set_clock_groups -asynchronous -group ref_clk -group {core_clk_out axil_clk_out}
set_propagated_clock [all_clocks]

# Functional mode
# test_mode deselects scan_clk, which the chip holds low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]

# AXI4-Lite
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid s_axil_irq}]
set_input_delay -clock axil_clk_out -max 1000 $axil_inputs
set_input_delay -clock axil_clk_out -min 0 $axil_inputs
set_output_delay -clock axil_clk_out -max 1000 $axil_outputs
set_output_delay -clock axil_clk_out -min 0 $axil_outputs

# Streams
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tdest[*] m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tid[*]
  m_axis_tuser}]
set_input_delay -clock core_clk_out -max 400 $stream_inputs
set_input_delay -clock core_clk_out -min 0 $stream_inputs
set_output_delay -clock core_clk_out -max 450 $stream_outputs
set_output_delay -clock core_clk_out -min 0 $stream_outputs

# Scan ports, budgeted as stream ports
set_input_delay -clock core_clk_out -max 400 [get_ports {scan_in[*]}]
set_input_delay -clock core_clk_out -min 0 [get_ports {scan_in[*]}]
set_output_delay -clock core_clk_out -max 450 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk_out -min 0 [get_ports {scan_out[*]}]

# Asynchronous resets
# core_rst_n, axil_rst_n and ref_rst_n each enter a synchronizer in their own domain, and the timing models carry no
# arc on them, so these constraints give them none.
