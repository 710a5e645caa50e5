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

  # Count from the edge at each forwarded port, as the model does: inputs change that long after the PLL pin's
  # edge, and outputs are captured that long after it. The earliest edge bounds hold and the latest setup.
  source /opt/signoff/sdc.tcl
  sta::worst_slack_cmd max
  set forward {}
  foreach {port clock group} {core_clk_out core_clk core axil_clk_out axil_clk axil} {
    set vertex [lindex [[sta::find_pin $port] vertices] 0]
    foreach side {min max} {
      set times [::clock_arrival::edges $vertex rise $side]
      if {![dict exists $times [list $clock $corner rise]]} {
        error "handoff_check: $clock has no rising edge at $port"
      }
      dict set forward $group $side [expr {1e12 * [dict get $times [list $clock $corner rise]]}]
    }
    puts "handoff_check: $port arrives [format %.1f [dict get $forward $group min]] to\
      [format %.1f [dict get $forward $group max]] ps after the PLL pin"
  }

  # Launch and capture the AXI4-Lite ports on an ideal copy of axil_clk. A budget on axil_clk itself would share
  # its path up to the clock gate with the port registers and take a reconvergence credit that the model lacks.
  create_clock -name axil_port -period 2000 -waveform {0 500}
  set_false_path -from [get_clocks ref_clk] -to [get_clocks axil_port]
  set clocks {core core_clk axil axil_port}
} elseif {$step eq "model"} {
  # read the late and early models under a wrapper, as the chip top would place them
  read_liberty -max $folder/column/tmt_column_[string tolower $corner].lib
  read_liberty -min $folder/column/tmt_column_[string tolower $corner]_early.lib
  read_verilog $::env(HANDOFF_CHECK_WRAPPER)
  link_design tmt_column_wrapper
  create_clock -name core_clk -period 1000 [get_pins u_column/core_clk_out]
  create_clock -name axil_port -period 2000 -waveform {0 500} [get_pins u_column/axil_clk_out]
  set_propagated_clock [all_clocks]
  set forward {core {min 0 max 0} axil {min 0 max 0}}
  set clocks {core core_clk axil axil_port}
} else {
  error "handoff_check: unknown step $step"
}

# Take every figure from the edge at the port's forwarded clock: the setup margin and clock-to-output delay as the
# period less the setup slack, the hold margin as the negated hold slack, and the earliest output as the output's
# hold slack.
set_load 10 [get_ports $outputs]
set periods {core 1000 axil 2000}
proc port_group {port} {
  return [expr {[string match s_axil_* $port] ? "axil" : "core"}]
}
foreach port $inputs {
  set group [port_group $port]
  set clock [dict get $clocks $group]
  set_input_delay -clock $clock -max [dict get $forward $group max] [get_ports $port]
  set_input_delay -clock $clock -min [dict get $forward $group min] [get_ports $port]
}
foreach port $outputs {
  set group [port_group $port]
  set clock [dict get $clocks $group]
  set_output_delay -clock $clock -max [expr {-[dict get $forward $group min]}] [get_ports $port]
  set_output_delay -clock $clock -min [expr {-[dict get $forward $group max]}] [get_ports $port]
}
proc slack {side direction port} {
  set ends [find_timing_paths -$direction [get_ports $port] -path_delay $side -group_path_count 1 -unique_paths_to_endpoint]
  if {![llength $ends]} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}
set figures [open $figures_file w]
if {$step eq "flat"} {
  foreach {port group} {core_clk_out core axil_clk_out axil} {
    set mean [expr {([dict get $forward $group min] + [dict get $forward $group max]) / 2}]
    puts $figures [join [list $port forward [format %.1f $mean]] \t]
  }
}
foreach port $inputs {
  set period [dict get $periods [port_group $port]]
  set setup [slack max from $port]
  set hold [slack min from $port]
  puts $figures [join [list $port setup [expr {$setup eq "" ? "none" : [format %.1f [expr {$period - $setup}]]}]] \t]
  puts $figures [join [list $port hold [expr {$hold eq "" ? "none" : [format %.1f [expr {-$hold}]]}]] \t]
}
foreach port $outputs {
  set period [dict get $periods [port_group $port]]
  set late [slack max to $port]
  set early [slack min to $port]
  puts $figures [join [list $port clock_to_output [expr {$late eq "" ? "none" : [format %.1f [expr {$period - $late}]]}]] \t]
  puts $figures [join [list $port earliest_output [expr {$early eq "" ? "none" : [format %.1f $early]}]] \t]
}
close $figures
puts "handoff_check: wrote $figures_file"

# list the ports' constant values and loads, then measure the forwarded clocks for the chip-top constraints
if {$step eq "flat"} {
  set ports_file $::env(HANDOFF_CHECK_PORTS)
  source flow/column/handoff_ports.tcl
  set offsets_file $::env(HANDOFF_CHECK_OFFSETS)
  source flow/column/handoff_offsets.tcl
}
