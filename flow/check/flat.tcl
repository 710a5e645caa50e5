# Flat timing of the column and its tiles

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set session $::env(CHECK_SESSION)
puts "flat: session $mode $corner"

# read cells, SRAM and PLL views of this corner, the sequential cells from their copies with whole gate arcs
source flow/common/platform.tcl
suppress_msg 1212
foreach lib [liberty_files $corner] {
  if {[string match *_SEQ_* $lib]} {
    set lib $::env(CHECK_GATE_LIBERTY)/[file tail $lib]
  }
  read_liberty $lib
}
read_liberty $sram_liberty
read_liberty views/tmt_pll/tmt_pll_[string tolower $corner].lib

# link the column through the tile netlist
read_verilog $::env(CHECK_TILE_NETLIST)
read_verilog $::env(CHECK_COLUMN_NETLIST)
link_design tmt_column
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == tmt_tile" *] { get_full_name $cell }]]
puts "flat: tiles [llength $tiles] $tiles"

# read the column's parasitics, then each tile's at its instance
read_spef $::env(CHECK_COLUMN_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(CHECK_TILE_SPEF)
}

# constrain with propagated clocks
# The SDC measures its port budgets from the mean clock arrival, which counts the built tree only when this is set.
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  puts "flat: constraints $sdc"
  source $sdc
}
set_propagated_clock [all_clocks]

# The SRAMs have only a typical view, so their delays take twice the derate, as in the tile's own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# count the drivers without parasitics
# A driver whose net reaches no other pin, such as an unused address bit or a tree's dummy load, has nothing to
# annotate and is counted apart.
sta::redirect_file_begin $session/annotation.rpt
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set annotation [read [open $session/annotation.rpt]]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  error "flat: no driver count in $session/annotation.rpt"
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat: no partial driver count in $session/annotation.rpt"
}
set unannotated {}
set unloaded 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend unannotated $name
    continue
  }
  set reached 0
  if {[$pin net] ne "NULL"} {
    set iterator [[$pin net] connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {$other ne $pin} {
        incr reached
      }
    }
    $iterator finish
  }
  if {$reached} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
puts "flat: listed_unannotated_drivers $listed"
puts "flat: unloaded_drivers $unloaded"
puts "flat: unannotated_drivers [llength $unannotated]"
puts "flat: partially_unannotated_drivers $partial"
foreach name [lrange $unannotated 0 19] {
  puts "flat: unannotated $name"
}

# list endpoints without a check
# OpenSTA lists the inputs that only a set_max_delay bounds, and the forwarded clocks' ports, so those are let through.
sta::redirect_file_begin $session/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock
sta::redirect_file_end
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set unconstrained {}
set bounded 0
set unclocked 0
foreach line [split [read [open $session/check_setup.rpt]] "\n"] {
  if {[regexp {unclocked} $line]} {
    incr unclocked
  }
  if {![regexp {^\s+(\S+)$} $line -> name] || $name in $clock_sources} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    set ends [find_timing_paths -to $pins -path_delay max]
    if {[llength $ends] && [[lindex $ends 0] is_path_delay]} {
      incr bounded
      continue
    }
  }
  lappend unconstrained $name
}
puts "flat: bounded_by_max_delay $bounded"
puts "flat: unclocked_warnings $unclocked"
puts "flat: unconstrained_endpoints [llength $unconstrained]"
foreach name [lrange $unconstrained 0 19] {
  puts "flat: unconstrained $name"
}

# report slack
foreach {check side} {setup max hold min} {
  puts "flat: wns_${check}_ps [format %.1f [worst_slack -$side]]"
  puts "flat: tns_${check}_ps [format %.1f [total_negative_slack -$side]]"
  sta::redirect_file_begin $session/$check.rpt
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
  sta::redirect_file_end
  sta::redirect_file_begin $session/${check}_paths.rpt
  report_checks -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -format summary -digits 1
  sta::redirect_file_end
}

# tabulate the clock arrival at every register and SRAM clock pin
# Each arrival is the late one of the clock's rising source edge, so it counts from the clock's own source pin.
set table [open $session/clock_pins.tsv w]
set pins 0
foreach pin [all_registers -clock_pins] {
  set master [get_property [$pin instance] ref_name]
  if {[string match ICG* $master]} {
    continue
  }
  incr pins
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set iterator [$vertex path_iterator $transition max]
      while {[$iterator has_next]} {
        set path [$iterator next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind] || $mark ne "^"} {
          continue
        }
        set arrival [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
        puts $table [join [list [get_full_name $pin] $master $clock $kind [format %.2f [sta::time_sta_ui $arrival]]] \t]
      }
      $iterator finish
    }
  }
}
close $table
puts "flat: clock_pins $pins"

# tabulate the forwarded clocks and the port registers
# Each time is midway between the early and the late arrival of the rising edge, as the port budgets take it: each
# forwarded clock at its own port on the clock whose budgets it carries, and each clock at the registers that the
# stream and AXI4-Lite ports reach.
if {$mode eq "func"} {
  set register_clocks {}
  foreach pin [all_registers -clock_pins] {
    dict set register_clocks [get_full_name [$pin instance]] $pin
  }
  set table [open $session/forward.tsv w]
  # OpenSTA stops a master clock at a port where a clock is generated, and gives the generated clock the master's
  # arrival there as its source latency. The port's own clock stands in where the clock it carries is stopped.
  foreach {port carried} {core_clk_out core_clk axil_clk_out axil_clk} {
    set port_pin [sta::get_port_pin_error pin [get_ports $port]]
    set arrivals [::clock_arrival::at_vertex [lindex [$port_pin vertices] 0] rise]
    set measured none
    foreach clock [list $port $carried] {
      if {[dict exists $arrivals $clock]} {
        set measured $clock
      }
    }
    if {$measured ne "none"} {
      dict for {at time} [dict get $arrivals $measured] {
        puts $table [join [list port $port $measured [format %.2f [sta::time_sta_ui $time]]] \t]
      }
    }
    puts "flat: forwarded_$port on $measured, clocks at the port [lsort [dict keys $arrivals]]"
  }
  set port_groups {
    stream {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tdest[*] m_axis_tready s_axis_tready m_axis_tdata[*]
      m_axis_tvalid m_axis_tlast m_axis_tid[*] m_axis_tuser}
    axil {s_axil_*}
  }
  dict for {group patterns} $port_groups {
    set ports [get_ports $patterns]
    set reached {}
    set inputs [lsearch -all -inline -exact -not [lmap port $ports {
      expr {[get_property $port direction] eq "input" ? $port : ""}
    }] ""]
    set outputs [lsearch -all -inline -exact -not [lmap port $ports {
      expr {[get_property $port direction] eq "output" ? $port : ""}
    }] ""]
    # Take each search's path ends before the next search, which frees them.
    foreach {kind ports_of_kind count} [list -from $inputs 1 -to $outputs 10] {
      if {![llength $ports_of_kind]} continue
      foreach end [find_timing_paths $kind $ports_of_kind -path_delay max -group_path_count 100000 \
          -endpoint_path_count $count] {
        foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
          set instance [$pin instance]
          if {$instance eq "NULL"} continue
          set name [get_full_name $instance]
          if {[dict exists $register_clocks $name]} {
            dict set reached $name [dict get $register_clocks $name]
          }
        }
      }
    }
    dict for {instance pin} $reached {
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        dict for {at time} $corners {
          puts $table [join [list $group [get_full_name $pin] $clock [format %.2f [sta::time_sta_ui $time]]] \t]
        }
      }
    }
    puts "flat: port_registers_$group [dict size $reached]"
  }
  close $table
}
puts "flat: done"
