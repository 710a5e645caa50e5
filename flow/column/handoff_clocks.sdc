# Column clocks for the timing model, functional mode, without budgets, derates or uncertainty

create_clock -name core_clk -period 1000 [get_pins u_pll/clk_out]
create_generated_clock -name axil_clk -source [get_pins u_clock_root.u_axil_gate.u_icg/CLK] -master_clock core_clk \
  -edges {1 2 5} [get_pins u_clock_root.u_axil_gate.u_icg/GCLK]
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_clock_groups -asynchronous -group ref_clk -group {core_clk axil_clk}
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
