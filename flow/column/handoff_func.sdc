# Column constraints for the chip top, functional mode

# These constraints name the column's own ports. At the chip top, map each port to the pin of a column instance.
# Unlike the flow's constraints, every clock is defined at a column port, and the port budgets count from the edge at
# core_clk_out rather than from a register at the mean clock arrival. The column balances core_clk_out to that mean,
# so the budgets are the same. Derates, loads and driving cells are left to the chip top.

# Core clock
# The PLL inside the column is the source, so the chip sees the core clock first at core_clk_out.
create_clock -name core_clk -period 1000 [get_ports core_clk_out]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# AXI4-Lite clock
# axil_clk is high for the first 500 ps of every second core period, the one in which axil_phase is low. It stays
# inside the column, so the chip times the AXI4-Lite ports against this virtual copy, with the latency of core_clk_out.
create_clock -name axil_clk -period 2000 -waveform {0 500}
set_clock_uncertainty -setup 30 [get_clocks axil_clk]
set_clock_uncertainty -hold 10 [get_clocks axil_clk]

# Reference clock
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_clock_uncertainty -setup 30 [get_clocks ref_clk]
set_clock_uncertainty -hold 10 [get_clocks ref_clk]
set_clock_groups -asynchronous -group ref_clk -group {core_clk axil_clk}
set_propagated_clock [get_clocks {core_clk ref_clk}]

# Functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# AXI4-Lite
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid s_axil_irq}]
set_input_delay -clock axil_clk -max 1000 $axil_inputs
set_input_delay -clock axil_clk -min 0 $axil_inputs
set_output_delay -clock axil_clk -max 1000 $axil_outputs
set_output_delay -clock axil_clk -min 0 $axil_outputs

# Streams
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tdest[*] m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tid[*]
  m_axis_tuser}]
set_input_delay -clock core_clk -max 400 $stream_inputs
set_input_delay -clock core_clk -min 0 $stream_inputs
set_output_delay -clock core_clk -max 450 $stream_outputs
set_output_delay -clock core_clk -min 0 $stream_outputs

# Core-clock phase and scan ports, budgeted as stream ports
set_input_delay -clock core_clk -max 400 [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -min 0 [get_ports {scan_in[*]}]
set_output_delay -clock core_clk -max 450 [get_ports {axil_phase scan_out[*]}]
set_output_delay -clock core_clk -min 0 [get_ports {axil_phase scan_out[*]}]

# Asynchronous resets
# Each reset pin enters a synchronizer in its own domain, so the chip bounds it by one core period.
set reset_ports [get_ports {core_rst_n axil_rst_n ref_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
