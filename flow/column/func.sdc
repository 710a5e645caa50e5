# Column constraints, functional mode

# Core clock
# The PLL output is the source of the core clock, and creating it there stops ref_clk at that pin.
create_clock -name core_clk -period 1000 [get_pins u_pll/clk_out]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# AXI4-Lite clock
# The gate passes every other core pulse, so axil_clk is high for 500 ps of each 2 ns. It is created
# from the gate's own clock pin, so that its latency never runs through the enable register.
create_generated_clock -name axil_clk -source [get_pins u_clock_root.u_axil_gate.u_icg/CLK] -master_clock core_clk \
  -edges {1 2 5} [get_pins u_clock_root.u_axil_gate.u_icg/GCLK]
set_clock_uncertainty -setup 30 [get_clocks axil_clk]
set_clock_uncertainty -hold 10 [get_clocks axil_clk]

# Forwarded clocks
# core_clk_out is the reference of the stream and scan ports, axil_clk_out, taken after the clock gate, that of the
# AXI4-Lite ports.
create_generated_clock -name core_clk_out -source [get_pins u_clock_root.u_core_mux.u_mux/Y] -master_clock core_clk \
  -divide_by 1 [get_ports core_clk_out]
set_clock_uncertainty -setup 30 [get_clocks core_clk_out]
set_clock_uncertainty -hold 10 [get_clocks core_clk_out]
create_generated_clock -name axil_clk_out -source [get_pins u_clock_root.u_axil_gate.u_icg/GCLK] -master_clock axil_clk \
  -divide_by 1 [get_ports axil_clk_out]
set_clock_uncertainty -setup 30 [get_clocks axil_clk_out]
set_clock_uncertainty -hold 10 [get_clocks axil_clk_out]

# Reference clock
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_clock_uncertainty -setup 30 [get_clocks ref_clk]
set_clock_uncertainty -hold 10 [get_clocks ref_clk]

# Select the PLL clock and hold scan off
# Functional mode takes the core clock from the PLL and the reference domain from ref_clk.
set_case_analysis 0 [get_ports test_mode]
# Functional mode never shifts.
set_case_analysis 0 [get_ports scan_en]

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
set core_outside [at_mean_arrival core_clk]
set axil_outside [at_mean_arrival axil_clk]

# AXI4-Lite
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid s_axil_irq}]
set_input_delay {*}$axil_outside -max 1000 $axil_inputs
set_input_delay {*}$axil_outside -min 0 $axil_inputs
set_output_delay {*}$axil_outside -max 1000 $axil_outputs
set_output_delay {*}$axil_outside -min 0 $axil_outputs

# Streams
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tdest[*] m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tid[*]
  m_axis_tuser}]
set_input_delay {*}$core_outside -max 400 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 450 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# Scan ports, budgeted as stream ports
set core_inputs [get_ports {scan_in[*]}]
set core_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 400 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 450 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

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

# Reference domain crossings
# The reference domain is asynchronous to both PLL clocks and meets them only through synchronizers and
# through data that a synchronized request qualifies, so each crossing is bounded by one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks {core_clk axil_clk}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {core_clk axil_clk}] -to [get_clocks ref_clk]
# The synchronizers take any arrival time, so the crossings have no hold check.
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks {core_clk axil_clk}]
set_false_path -hold -from [get_clocks {core_clk axil_clk}] -to [get_clocks ref_clk]
