# Forwarded clocks for the chip-top constraints
# needs a linked column with parasitics, corner, offsets_file, and /opt/signoff/sdc.tcl sourced

# Write the early and late rising edge of a clock at the clock root's multiplexer and at both forwarded ports.
proc record_forwarded {handle mode clock axil_clock} {
  global corner
  sta::worst_slack_cmd max
  set figures [list $mode]
  foreach {pin pin_clock} [list u_clock_root.u_core_mux.u_mux/Y $clock core_clk_out $clock axil_clk_out $axil_clock] {
    set vertex [lindex [[sta::find_pin $pin] vertices] 0]
    foreach side {min max} {
      set times [::clock_arrival::edges $vertex rise $side]
      set key [list $pin_clock $corner rise]
      if {![dict exists $times $key]} {
        error "handoff_offsets: $pin_clock has no rising edge at $pin in $mode mode"
      }
      lappend figures [format %.2f [expr {1e12 * [dict get $times $key]}]]
    }
  }
  puts $handle [join $figures \t]
  puts "handoff_offsets: $mode at $corner: multiplexer [lindex $figures 1] to [lindex $figures 2] ps,\
    core_clk_out [lindex $figures 3] to [lindex $figures 4] ps, axil_clk_out [lindex $figures 5] to [lindex $figures 6] ps"
}

# Start from no clocks, with the sign-off's on-chip variation, because the chip top has no way to derate the
# column's own clock paths behind its ports. Load both ports as the specification does, since the two port buffers
# differ in size: without the load axil_clk_out read 10 ps further ahead at SS than in flat timing.
delete_clock [all_clocks]
set_load 10 [get_ports {core_clk_out axil_clk_out}]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
set handle [open $offsets_file w]
puts $handle [join {mode root_early root_late core_early core_late axil_early axil_late} \t]

# functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
create_clock -name core_clk -period 1000 [get_pins u_pll/clk_out]
create_generated_clock -name axil_clk -source [get_pins u_clock_root.u_axil_gate.u_icg/CLK] -master_clock core_clk \
  -edges {1 2 5} [get_pins u_clock_root.u_axil_gate.u_icg/GCLK]
set_propagated_clock [all_clocks]
record_forwarded $handle func core_clk axil_clk

# Leave test_mode free in scan shift mode, because OpenSTA passes no rising edge through the clock gate while its
# test enable is held at 1. With only scan_clk defined, the multiplexer then passes scan_clk alone.
delete_clock [all_clocks]
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_propagated_clock [all_clocks]
record_forwarded $handle shift scan_clk scan_clk

close $handle
puts "handoff_offsets: wrote $offsets_file"
