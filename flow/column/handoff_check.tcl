# Column hand-off readback sessions

set step $::env(HANDOFF_CHECK_STEP)
set folder $::env(HANDOFF_DIR)
set figures_file $::env(HANDOFF_CHECK_FIGURES)
puts "handoff_check: $step"

# load the abstract with the kit's technology and cells
if {$step eq "lef"} {
  source flow/common/platform.tcl
  read_lef $tech_lef
  read_lef $folder/column/tmt_column.lef
  set master [[ord::get_db] findMaster tmt_column]
  if {$master eq "NULL"} {
    error "handoff_check: no tmt_column macro in $folder/column/tmt_column.lef"
  }
  set figures [open $figures_file w]
  puts $figures "size [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]"
  foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    puts $figures "pin [$mterm getName] [$mterm getSigType] [lsort -unique $layers]"
  }
  foreach box [$master getObstructions] {
    puts $figures "obstruction [[$box getTechLayer] getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
      [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]"
  }
  close $figures
  puts "handoff_check: read tmt_column with [llength [$master getMTerms]] pins"
  exit
}

set corner $::env(HANDOFF_CORNER)
set inputs $::env(HANDOFF_CHECK_INPUTS)
set outputs $::env(HANDOFF_CHECK_OUTPUTS)

if {$step eq "flat"} {
  # read the column's netlist on the tile's model, with its parasitics
  source flow/common/platform.tcl
  suppress_msg 1212
  define_corners $corner
  foreach lib [concat [liberty_files $corner] [list $sram_liberty $folder/pll/tmt_pll_[string tolower $corner].lib \
    $folder/tile/tmt_tile_[string tolower $corner].lib]] {
    read_liberty -corner $corner $lib
  }
  read_verilog $folder/column/tmt_column.v
  link_design tmt_column
  read_spef $folder/column/tmt_column_$corner.spef

  # constrain as the model was written, without derates or uncertainty
  read_sdc flow/column/handoff_clocks.sdc
  foreach port $inputs {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports $port]
  }
  set_propagated_clock [all_clocks]

  # Count from the edge at core_clk_out, as the model does: inputs change that long after the PLL pin's edge, and
  # outputs are captured that long after it.
  source /opt/signoff/sdc.tcl
  sta::worst_slack_cmd max
  set forward_pin [sta::find_pin core_clk_out]
  set forward [dict get [::clock_arrival::at_vertex [lindex [$forward_pin vertices] 0] rise] core_clk $corner]
  set forward_ps [expr {1e12 * $forward}]
  puts "handoff_check: core_clk_out arrives [format %.1f $forward_ps] ps after the PLL pin"
} elseif {$step eq "model"} {
  # read the model alone under a wrapper, as the chip top would place it
  read_liberty $folder/column/tmt_column_[string tolower $corner].lib
  read_verilog $::env(HANDOFF_CHECK_WRAPPER)
  link_design tmt_column_wrapper
  create_clock -name core_clk -period 1000 [get_pins u_column/core_clk_out]
  set_propagated_clock [all_clocks]
  set forward_ps 0
} else {
  error "handoff_check: unknown step $step"
}

# Take every figure from the edge at core_clk_out: the setup margin and clock-to-output delay as the period less the
# setup slack, the hold margin as the negated hold slack, and the earliest output as the output's hold slack.
set_load 10 [get_ports $outputs]
set_input_delay $forward_ps -clock core_clk [get_ports $inputs]
set_output_delay [expr {-$forward_ps}] -clock core_clk [get_ports $outputs]
proc slack {side direction port} {
  set ends [find_timing_paths -$direction [get_ports $port] -path_delay $side -group_path_count 1 -unique_paths_to_endpoint]
  if {![llength $ends]} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}
set figures [open $figures_file w]
foreach port $inputs {
  set setup [slack max from $port]
  set hold [slack min from $port]
  puts $figures [join [list $port setup [expr {$setup eq "" ? "none" : [format %.1f [expr {1000 - $setup}]]}]] \t]
  puts $figures [join [list $port hold [expr {$hold eq "" ? "none" : [format %.1f [expr {-$hold}]]}]] \t]
}
foreach port $outputs {
  set late [slack max to $port]
  set early [slack min to $port]
  puts $figures [join [list $port clock_to_output [expr {$late eq "" ? "none" : [format %.1f [expr {1000 - $late}]]}]] \t]
  puts $figures [join [list $port earliest_output [expr {$early eq "" ? "none" : [format %.1f $early]}]] \t]
}
close $figures
puts "handoff_check: wrote $figures_file"
