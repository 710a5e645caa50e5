# Column constraints for the chip top, scan shift mode, corner $corner

# These constraints name the column's own ports. At the chip top, map each port to the pin of a column instance.
# Each interface's budgets count from the edge at its forwarded clock, and both forwarded clocks carry scan_clk in
# this mode. Derates, loads and driving cells are left to the chip top. The latencies are those of corner $corner,
# from flat timing of run $run.

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Forwarded clocks
# The column's scan multiplexer puts scan_clk on core_clk_out, and through the open clock gate on axil_clk_out. The
# timing models have no arc from scan_clk to either port, so each is defined at its port, with its insertion delay
# from the scan_clk pin, under the column's 5% on-chip variation, as source latency.
create_clock -name core_clk_out -period 10000 [get_ports core_clk_out]
set_clock_latency -source -early $core_clk_out_early [get_clocks core_clk_out]
set_clock_latency -source -late $core_clk_out_late [get_clocks core_clk_out]
set_clock_uncertainty -setup 30 [get_clocks core_clk_out]
set_clock_uncertainty -hold 10 [get_clocks core_clk_out]
create_clock -name axil_clk_out -period 10000 [get_ports axil_clk_out]
set_clock_latency -source -early $axil_clk_out_early [get_clocks axil_clk_out]
set_clock_latency -source -late $axil_clk_out_late [get_clocks axil_clk_out]
set_clock_uncertainty -setup 30 [get_clocks axil_clk_out]
set_clock_uncertainty -hold 10 [get_clocks axil_clk_out]

# Reference clock
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_clock_uncertainty -setup 30 [get_clocks ref_clk]
set_clock_uncertainty -hold 10 [get_clocks ref_clk]
set_propagated_clock [all_clocks]

# Scan shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Scan chains and the streams, budgeted on core_clk_out
set shift_inputs [get_ports {scan_in[*] s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tdest[*] m_axis_tready}]
set shift_outputs [get_ports {scan_out[*] s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tid[*]
  m_axis_tuser}]
set_input_delay -clock core_clk_out -max 3000 $shift_inputs
set_input_delay -clock core_clk_out -min 0 $shift_inputs
set_output_delay -clock core_clk_out -max 3000 $shift_outputs
set_output_delay -clock core_clk_out -min 0 $shift_outputs

# AXI4-Lite, budgeted on axil_clk_out
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid s_axil_irq}]
set_input_delay -clock axil_clk_out -max 3000 $axil_inputs
set_input_delay -clock axil_clk_out -min 0 $axil_inputs
set_output_delay -clock axil_clk_out -max 3000 $axil_outputs
set_output_delay -clock axil_clk_out -min 0 $axil_outputs

# Asynchronous resets
# core_rst_n, axil_rst_n and ref_rst_n enter synchronizers outside the chains, and the timing models carry no arc on
# them, so these constraints give them none.
