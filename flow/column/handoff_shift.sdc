# Column constraints for the chip top, scan shift mode

# These constraints name the column's own ports. At the chip top, map each port to the pin of a column instance.
# Unlike the flow's constraints, the port budgets count from the edge at core_clk_out, which carries scan_clk in this
# mode, rather than from a register at the mean clock arrival. Derates, loads and driving cells are left to the chip.

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Forwarded clock
# The column's scan mux puts scan_clk on core_clk_out, and the port budgets count from that edge.
create_generated_clock -name core_clk_out -source [get_ports scan_clk] -divide_by 1 [get_ports core_clk_out]
set_clock_uncertainty -setup 30 [get_clocks core_clk_out]
set_clock_uncertainty -hold 10 [get_clocks core_clk_out]

# Reference clock
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_clock_uncertainty -setup 30 [get_clocks ref_clk]
set_clock_uncertainty -hold 10 [get_clocks ref_clk]
set_propagated_clock [all_clocks]

# Scan shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Scan chains, resets and every other data port
set shift_inputs [get_ports {scan_in[*] s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready s_axis_tdata[*] s_axis_tvalid
  s_axis_tlast s_axis_tdest[*] m_axis_tready core_rst_n axil_rst_n ref_rst_n}]
set shift_outputs [get_ports {scan_out[*] s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
  s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid s_axil_irq axil_phase s_axis_tready
  m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tid[*] m_axis_tuser}]
set_input_delay -clock core_clk_out -max 3000 $shift_inputs
set_input_delay -clock core_clk_out -min 0 $shift_inputs
set_output_delay -clock core_clk_out -max 3000 $shift_outputs
set_output_delay -clock core_clk_out -min 0 $shift_outputs
