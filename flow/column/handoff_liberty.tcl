# Column timing model, one corner a session

source flow/common/platform.tcl
set corner $::env(HANDOFF_CORNER)
set corners $corner

# Quiet the few RVT cells whose fast view has an arc more than the slow one.
suppress_message STA 1111
source flow/common/libraries.tcl
source flow/column/macros.tcl
set_thread_count $::env(THREADS)

set build $::env(COLUMN_BUILD)
read_db $build/final.odb
read_spef $build/final.spef

# Constrain the functional mode without the port budgets, loads or a driving cell on ref_clk, since
# write_timing_model counts a clock port's driving cell into every arc. Data inputs keep the flow's driver.
read_sdc flow/column/handoff_clocks.sdc
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {ref_clk scan_clk}} {
    lappend data_inputs $port
  }
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_propagated_clock [all_clocks]

# Leave the asynchronous resets without arcs, since each enters a synchronizer.
set_false_path -from [get_ports {core_rst_n axil_rst_n ref_rst_n}]

# measure the forwarded clock at its port
source /opt/signoff/sdc.tcl
set forward_pin [sta::find_pin core_clk_out]
sta::worst_slack_cmd max
set forward [dict get [::clock_arrival::at_vertex [lindex [$forward_pin vertices] 0] rise] core_clk $corner]
set forward_ps [expr {1e12 * $forward}]
puts "handoff_liberty: core_clk_out arrives [format %.1f $forward_ps] ps after the PLL pin at $corner"

# The model can only relate arcs to a clock port, and the core clock starts at the PLL inside the column. Make
# core_clk_out a source of both PLL clocks as well, with its own driver cut, or the model would get an arc from
# core_clk_out to itself.
set forward_driver {}
foreach iterm [[[[ord::get_db_block] findBTerm core_clk_out] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set forward_driver [get_cells [[$iterm getInst] getName]]
  }
}
if {$forward_driver eq ""} {
  error "handoff_liberty: no cell drives core_clk_out"
}
set_disable_timing $forward_driver
create_clock -name core_clk -period 1000 [concat [get_pins u_pll/clk_out] [get_ports core_clk_out]]
create_generated_clock -name axil_clk -source [get_pins u_clock_root.u_axil_gate.u_icg/CLK] -master_clock core_clk \
  -edges {1 2 5} -add [concat [get_pins u_clock_root.u_axil_gate.u_icg/GCLK] [get_ports core_clk_out]]
set_clock_groups -asynchronous -group ref_clk -group {core_clk axil_clk}
set_propagated_clock [all_clocks]

# Write the model, then count its arcs from the edge at core_clk_out. write_timing_model ignores a clock's source
# latency, so the arcs still count from the PLL pin and are moved by the forwarded clock's delay afterwards.
set name tmt_column_[string tolower $corner]
set raw $::env(HANDOFF_WORK)/${name}_pll_edge.lib
write_timing_model -library_name $name -cell_name tmt_column $raw
puts [exec python3 flow/column/handoff.py model $raw $::env(HANDOFF_OUT)/$name.lib --forward-ps $forward_ps]
