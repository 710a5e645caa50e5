# Column constraints, scan shift mode

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Forwarded clocks
# Both carry the scan clock: core_clk_out through the mux, axil_clk_out through the mux and the clock gate, which
# test mode holds open.
create_generated_clock -name core_clk_out -source [get_pins u_clock_root.u_core_mux.u_mux/Y] -master_clock scan_clk \
  -divide_by 1 [get_ports core_clk_out]
set_clock_uncertainty -setup 30 [get_clocks core_clk_out]
set_clock_uncertainty -hold 10 [get_clocks core_clk_out]
create_generated_clock -name axil_clk_out -source [get_pins u_clock_root.u_axil_gate.u_icg/GCLK] -master_clock scan_clk \
  -divide_by 1 [get_ports axil_clk_out]
set_clock_uncertainty -setup 30 [get_clocks axil_clk_out]
set_clock_uncertainty -hold 10 [get_clocks axil_clk_out]

# Reference clock at the PLL
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_clock_uncertainty -setup 30 [get_clocks ref_clk]
set_clock_uncertainty -hold 10 [get_clocks ref_clk]

# Select the scan clock and shift
# Test mode takes both the core and the reference domain from scan_clk, and opens the clock gate.
set_case_analysis 1 [get_ports test_mode]
# Shift mode holds the flops in shift.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets at the mean clock arrival
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# Scan chains, resets and every other data port
set shift_inputs [get_ports {scan_in[*] s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready s_axis_tdata[*] s_axis_tvalid
  s_axis_tlast s_axis_tdest[*] m_axis_tready core_rst_n axil_rst_n ref_rst_n}]
set shift_outputs [get_ports {scan_out[*] s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
  s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid s_axil_irq s_axis_tready
  m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tid[*] m_axis_tuser}]
set_input_delay {*}$scan_outside -max 3000 $shift_inputs
set_input_delay {*}$scan_outside -min 0 $shift_inputs
set_output_delay {*}$scan_outside -max 3000 $shift_outputs
set_output_delay {*}$scan_outside -min 0 $shift_outputs

# Asynchronous resets
# Each reset pin is asynchronous to every clock and enters a synchronizer, so its path is bounded
# by one core period rather than timed against a clock.
set reset_ports [get_ports {core_rst_n axil_rst_n ref_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
# A synchronizer takes any arrival time, so the reset pins have no hold check.
set_false_path -hold -from $reset_ports

# PLL lock
# Lock changes without relation to any clock. It enters a synchronizer in the reference domain and the
# asynchronous clears of the core and AXI4-Lite reset synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_pins u_pll/lock]
# A synchronizer takes any arrival time, so lock has no hold check.
set_false_path -hold -from [get_pins u_pll/lock]

# PLL inputs
# The PLL controller shifts on scan_clk while the PLL samples its inputs on ref_clk, and the
# PLL output is deselected in test mode, so this crossing is bounded like the others.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks ref_clk]
# The PLL output is unused while shifting, so what it samples needs no hold check.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks ref_clk]

# Flops outside the chains
# The synchronizers and reset stages stay out of the chains, and while scan_en is high every flop that they feed takes
# its scan input, so nothing that they capture while shifting reaches a chain. make scan-shift-column checks both
# facts on the netlist, and fails on any flop outside the chains that this list does not name.
set outside_chains {}
foreach cell [get_cells {*first_stage_reg *reset_n_reg *rst_out_n_reg}] {
  if {![string match *lock_sync* [get_full_name $cell]]} {
    lappend outside_chains $cell
  }
}
set_false_path -to $outside_chains

# Lock synchronizers
# The first stages of the two lock synchronizers take only the PLL's lock, which no chain drives, so they keep the
# bound of the PLL lock group above, as in functional mode, rather than joining the false path.
