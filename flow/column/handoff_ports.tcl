# Column ports' constant values and loads
# needs a linked column with its functional constraints, and ports_file

# Write each port's direction, its value where the netlist or the mode holds it constant, and for an input the
# number of timing endpoints that it reaches.
sta::worst_slack_cmd max
set handle [open $ports_file w]
foreach direction {input output} ports [list [all_inputs] [all_outputs]] {
  foreach port $ports {
    set port_name [get_full_name $port]
    set reached [expr {$direction eq "input" ? [llength [sta::get_fanout -from $port -endpoints_only]] : "-"}]
    puts $handle [join [list $port_name $direction [sta::pin_sim_logic_value [sta::find_pin $port_name]] $reached] \t]
  }
}
close $handle
puts "handoff_ports: wrote $ports_file"
