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

# measure each forwarded clock at its port
source /opt/signoff/sdc.tcl
sta::worst_slack_cmd max
set forwarded {core_clk_out core_clk axil_clk_out axil_clk}
set forward_args {}
foreach {port clock} $forwarded {
  set vertex [lindex [[sta::find_pin $port] vertices] 0]
  set figures {}
  foreach edge {rise fall} {
    foreach side {min max} {
      set times [::clock_arrival::edges $vertex $edge $side]
      set key [list $clock $corner $edge]
      if {![dict exists $times $key]} {
        error "handoff_liberty: $clock has no $edge arrival at $port"
      }
      lappend figures [format %.2f [expr {1e12 * [dict get $times $key]}]]
    }
  }
  lappend forward_args --forward $port=[join $figures ,]
  puts "handoff_liberty: $port arrives [lindex $figures 0] to [lindex $figures 1] ps after the PLL pin's rising edge\
    at $corner (falling edge [lindex $figures 2] to [lindex $figures 3] ps)"
}

# The model can only relate arcs to a clock port, and both forwarded clocks start at the PLL inside the column.
# Make each forwarded port a source of its own clock as well, with its driver cut, or the model would get an arc
# from the port to itself.
set drivers {}
foreach {port clock} $forwarded {
  set driver {}
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [get_cells [[$iterm getInst] getName]]
    }
  }
  if {$driver eq ""} {
    error "handoff_liberty: no cell drives $port"
  }
  lappend drivers $driver
}
set_disable_timing $drivers
create_clock -name core_clk -period 1000 [concat [get_pins u_pll/clk_out] [get_ports core_clk_out]]
create_generated_clock -name axil_clk -source [get_pins u_clock_root.u_axil_gate.u_icg/CLK] -master_clock core_clk \
  -edges {1 2 5} [concat [get_pins u_clock_root.u_axil_gate.u_icg/GCLK] [get_ports axil_clk_out]]
set_clock_groups -asynchronous -group ref_clk -group {core_clk axil_clk}
set_propagated_clock [all_clocks]

# Write the model. write_timing_model ignores a clock's source latency, so its arcs count from the PLL pin and are
# moved to the edge at each forwarded port afterwards.
set name tmt_column_[string tolower $corner]
set work $::env(HANDOFF_WORK)
set raw $work/${name}_pll_edge.lib
write_timing_model -library_name $name -cell_name tmt_column $raw

# Record the earliest and latest arrival at every output, for each clock edge, since the model keeps the latest only.
# The session is as write_timing_model left it, without port delays or loads.
sta::worst_slack_cmd max
set clock_ports {core_clk core_clk_out axil_clk axil_clk_out ref_clk ref_clk}
set arrivals [open $work/${name}_outputs.tsv w]
foreach port [all_outputs] {
  set port_name [get_full_name $port]
  if {[dict exists $forwarded $port_name]} continue
  set found {}
  foreach vertex [[sta::find_pin $port_name] vertices] {
    foreach edge {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) clk_src} [$path tag] -> clock mark]} continue
          if {![dict exists $clock_ports $clock]} continue
          set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time $clock_edge])}]
          set key [list [dict get $clock_ports $clock] $clock_edge $edge $side]
          if {[dict exists $found $key]} {
            set time [expr {"$side" eq "min" ? min($time, [dict get $found $key]) : max($time, [dict get $found $key])}]
          }
          dict set found $key $time
        }
        $paths finish
      }
    }
  }
  dict for {key time} $found {
    puts $arrivals [join [concat $port_name $key [format %.3f $time]] \t]
  }
}
close $arrivals

# list the ports' constant values and loads, for the ports that get no arc
set ports_file $work/${name}_ports.tsv
source flow/column/handoff_ports.tcl

# write the late and early models, counted from the edge at each forwarded port
puts [exec python3 flow/column/handoff.py model $raw $::env(HANDOFF_OUT)/$name.lib $::env(HANDOFF_OUT)/${name}_early.lib \
  --outputs $work/${name}_outputs.tsv --ports $ports_file {*}$forward_args]

# measure the forwarded clocks for the chip-top constraints
unset_disable_timing $drivers
set offsets_file $work/${name}_offsets.tsv
source flow/column/handoff_offsets.tcl
