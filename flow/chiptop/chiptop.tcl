# Chip top around the column's timing model

set corner $::env(CHIPTOP_CORNER)
set figures [open $::env(CHIPTOP_FIGURES) w]
puts "chiptop: $::env(CHIPTOP_MODE) at $corner"

# read the late and early models and the fabric's registers
source flow/common/platform.tcl
suppress_msg 1212
read_liberty -max $::env(CHIPTOP_LATE)
read_liberty -min $::env(CHIPTOP_EARLY)
read_liberty [lsearch -inline [liberty_files $corner RVT] *_SEQ_*]
read_verilog $::env(CHIPTOP_NETLIST)
link_design chip_top

# The chip top brings each column pin out to a port of its name, but keeps the forwarded clocks inside, so a
# constraint on one of those is taken at the column pin. A budget on a pin of the model instance itself would not
# be timed, because OpenSTA forms no path from an input delay to a check on the same pin. Refuse a pattern or a
# clock that matches nothing, which OpenSTA would only warn about.
rename get_ports get_ports_unchecked
proc get_ports {patterns} {
  set objects {}
  foreach pattern $patterns {
    set found [get_ports_unchecked -quiet $pattern]
    if {![llength $found]} {
      set found [get_pins -quiet u_column/$pattern]
    }
    if {![llength $found]} {
      error "get_ports $pattern matches nothing on the column"
    }
    lappend objects {*}$found
  }
  return $objects
}
rename get_clocks get_clocks_unchecked
proc get_clocks {args} {
  set found [get_clocks_unchecked {*}$args]
  if {![llength $found] && "-quiet" ni $args} {
    error "get_clocks [lindex $args end] matches no clock"
  }
  return $found
}

# read the constraints
puts "chiptop: reading $::env(CHIPTOP_SDC)"
if {[catch {read_sdc $::env(CHIPTOP_SDC)} message]} {
  puts $figures "fault\tconstraints\t$message"
  close $figures
  puts "chiptop: the constraints failed: $message"
  exit
}
puts "chiptop: constraints read"

# run the setup checks of OpenSTA
sta::redirect_file_begin $::env(CHIPTOP_CHECKS)
check_setup -verbose
sta::redirect_file_end

# list the column pins that its model times against a forwarded clock
set inputs {}
set outputs {}
foreach clock_pin {u_column/core_clk_out u_column/axil_clk_out} {
  set edges [[lindex [[sta::find_pin $clock_pin] vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set name [get_full_name [$edge to_pin]]
    if {[$edge role] eq "setup" && $name ni $inputs} {
      lappend inputs $name
    } elseif {[$edge role] eq "Reg Clk to Q" && $name ni $outputs} {
      lappend outputs $name
    }
  }
  $edges finish
}
puts "chiptop: the model times [llength $inputs] inputs and [llength $outputs] outputs against its forwarded clocks"
foreach pin [concat $inputs $outputs] {
  puts $figures "timed\t$pin"
}

# Find a constrained path to every such input and through every such output, for setup and for hold.
foreach pin [concat $inputs $outputs] {
  set direction [expr {$pin in $inputs ? "-to" : "-through"}]
  foreach side {max min} {
    set ends [find_timing_paths $direction [get_pins $pin] -path_delay $side -group_path_count 1]
    if {![llength $ends]} {
      puts $figures "unconstrained\t$pin\t$side"
    } else {
      puts $figures "slack\t$pin\t$side\t[format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]]"
    }
  }
}

# Measure each forwarded clock at a fabric register, where the chip's wires add nothing.
sta::worst_slack_cmd max
foreach {register clock} {u_fabric_core_launch/CLK core_clk_out u_fabric_axil_capture/CLK axil_clk_out} {
  set vertex [lindex [[sta::find_pin $register] vertices] 0]
  foreach side {min max} {
    set time ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ \\S+ \\^$side $clock \\^ \\(clock" [$path tag]]} {
        set time [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
    if {$time eq ""} {
      puts $figures "fault\tclock\t$clock does not reach $register"
    } else {
      puts $figures "latency\t$clock\t$side\t[format %.2f $time]"
    }
  }
}

# report the fabric's own path between the two clocks
foreach side {max min} {
  set ends [find_timing_paths -from [get_pins u_fabric_core_launch/CLK] -to [get_pins u_fabric_axil_capture/D] \
    -path_delay $side]
  if {[llength $ends]} {
    puts $figures "fabric\t$side\t[format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]]"
  }
}
close $figures
puts "chiptop: wrote $::env(CHIPTOP_FIGURES)"
