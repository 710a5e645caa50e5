# Clock arrivals across both levels, and the balance of the column's taps against the tiles
# needs libraries.tcl (corners), the constraints and propagated clocks; TILE_VIEWS holds the tile's insertion.txt

# Read the tile's own insertion from the clk pin, in ps, by corner: {corner {flops {mean min max} srams {...}}}.
proc tile_insertion {} {
  set insertion {}
  set file [open $::env(TILE_VIEWS)/insertion.txt]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\w+) (flops|srams) \d+ (\S+) (\S+) (\S+)$} $line -> corner kind mean first last]} {
      dict set insertion $corner $kind [list $mean $first $last]
    }
  }
  close $file
  return $insertion
}

# Each tile's clk pin arrival at a corner in ps, and the tile registers' mean, first and last arrival from the PLL
# pin, counting the tile's own tree from insertion.txt.
proc tile_register_arrivals {corner} {
  sta::worst_slack_cmd max
  lassign [dict get [tile_insertion] $corner flops] inner_mean inner_first inner_last
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "tmt_tile"} continue
    set pin [get_pins [$inst getName]/clk]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk $corner]
    dict set pins [$inst getName] [expr {1e12 * $arrival}]
  }
  set values [dict values $pins]
  return [dict create pins $pins \
    mean [expr {[tcl::mathop::+ {*}$values] / [llength $values] + $inner_mean}] \
    first [expr {[tcl::mathfunc::min {*}$values] + $inner_first}] \
    last [expr {[tcl::mathfunc::max {*}$values] + $inner_last}]]
}

# The arrivals in ps at a corner of the registers of each tap, of the registers behind the clock gate for the gate's
# tap, and of the forwarded clock's port driver for its tap.
proc tap_arrivals {groups corner} {
  set by_iterm {}
  set gated {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin by_corner} $pins {
      set arrival [expr {1e12 * [dict get $by_corner $corner]}]
      dict set by_iterm [sta::sta_to_db_pin $pin] $arrival
      if {$clock eq "axil_clk"} {
        lappend gated $arrival
      }
    }
  }
  set arrivals {}
  dict for {group members} $groups {
    switch $group {
      gate {
        dict set arrivals $group $gated
      }
      forward {
        dict set arrivals $group [list [forward_arrival $corner]]
      }
      axilforward {
        dict set arrivals $group [list [forward_arrival $corner axil_clk_out axil_clk]]
      }
      default {
        set values {}
        foreach iterm $members {
          if {[dict exists $by_iterm $iterm]} {
            lappend values [dict get $by_iterm $iterm]
          }
        }
        dict set arrivals $group $values
      }
    }
  }
  return $arrivals
}

# A clock's arrival in ps at the cell that drives a forwarded clock's port.
proc forward_arrival {corner {port core_clk_out} {clock core_clk}} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      return [expr {1e12 * [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock $corner]}]
    }
  }
  error "levels: no cell drives $port"
}

# Append the insertion and skew over the registers of both levels, and the forwarded clock's arrival, by corner.
proc levels_summary {stage file} {
  global corners
  set figures {}
  foreach corner $corners {
    set tiles [tile_register_arrivals $corner]
    set top {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
      if {$clock ni {core_clk axil_clk}} continue
      dict for {pin by_corner} $pins {
        lappend top [expr {1e12 * [dict get $by_corner $corner]}]
      }
    }
    set tile_pins [dict values [dict get $tiles pins]]
    set first [expr {min([dict get $tiles first], [tcl::mathfunc::min {*}$top])}]
    set last [expr {max([dict get $tiles last], [tcl::mathfunc::max {*}$top])}]
    lappend figures tile_clock_pin_${corner}_ps \
      "[format %.1f [tcl::mathfunc::min {*}$tile_pins]]..[format %.1f [tcl::mathfunc::max {*}$tile_pins]]"
    lappend figures tile_registers_${corner}_ps \
      "[format %.1f [dict get $tiles first]]..[format %.1f [dict get $tiles last]] mean [format %.1f [dict get $tiles mean]]"
    lappend figures top_registers_${corner}_ps \
      "[format %.1f [tcl::mathfunc::min {*}$top]]..[format %.1f [tcl::mathfunc::max {*}$top]]"
    lappend figures levels_insertion_max_${corner}_ps [format %.1f $last]
    lappend figures levels_skew_${corner}_ps [format %.1f [expr {$last - $first}]]
    lappend figures forward_clock_${corner}_ps [format %.1f [forward_arrival $corner]]
    lappend figures axil_forward_clock_${corner}_ps [format %.1f [forward_arrival $corner axil_clk_out axil_clk]]

    # each forwarded clock against its port registers, once the taps are built
    set groups [tap_groups]
    if {[dict exists $groups forward] && [dict exists $groups axilforward]} {
      set members {}
      dict for {group fields} $groups {
        dict set members $group [dict get $fields members]
      }
      set arrivals [tap_arrivals $members $corner]
      foreach group {forward axilforward} label {forward_offset axil_forward_offset} {
        set offset [expr {[lindex [dict get $arrivals $group] 0] - [port_target $arrivals $group 0]}]
        lappend figures ${label}_${corner}_ps [format %+.1f $offset]
      }
    }
  }

  set summary [open $file a]
  foreach {label value} $figures {
    puts $summary "$label $value"
    puts "$stage: $label $value"
  }
  close $summary
}

# The column's taps by name, from the tree that the clock tree stage built: {group {head instance members clock
# pins}}. A tap's buffers are named clkbuf_tap_GROUP_INDEX, and the delay that balancing adds clkbuf_tap_GROUP_delayN.
proc tap_groups {} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_tap_([a-z]+[0-9]*)_} [$inst getName] -> group]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_tap_${group}_* [[$driver getInst] getName]]} {
      dict set groups $group head $inst
      dict set groups $group members {}
    }
  }

  # Trace each register's clock back through the leaf tree to the tap that feeds it.
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set stage [$driver getInst]
      if {[regexp {^clkbuf_tap_([a-z]+[0-9]*)_} [$stage getName] -> group]} {
        dict set groups $group members [concat [dict get $groups $group members] [list $iterm]]
        break
      }
      set input [$stage findITerm A]
      if {$input eq "NULL"} {
        set input [$stage findITerm CLK]
      }
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
  }
  return $groups
}

# The arrival that a tap aims at: the tiles' registers' mean, except for the forwarded clocks, whose rising edges the
# port budgets take as the mean arrival at their port registers. core_clk_out aims at the stream ports' registers in
# the foot tap, axil_clk_out at the AXI4-Lite registers behind the clock gate.
proc port_target {arrivals_by_group group target} {
  set port_groups {forward foot axilforward gate}
  if {![dict exists $port_groups $group]} {
    return $target
  }
  set arrivals [dict get $arrivals_by_group [dict get $port_groups $group]]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# The loads that a delay buffer at a tap's head takes over. The axil_clk_out tap hangs from the gate tap after its
# delay chain, so a delay added to the gate tap goes ahead of both.
proc head_loads {group head} {
  if {$group ne "gate"} {
    return [list [$head findITerm A]]
  }
  set loads {}
  foreach iterm [[[$head findITerm A] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Bring each tap's mean arrival at a corner to the tiles' registers' mean. Each round adds buffers of the given
# master at the head of a tap that arrives earlier by more than half a buffer's delay, as many as the gap holds, and
# takes added buffers out of a tap that arrives as much later, between the scripts before and after, which must
# bracket the changes for the global router and update the parasitics. A tap named in chain_masters takes its own
# master for the added buffers. Returns the number of buffers added, less those taken out.
proc balance_taps {corner master step before after {chain_masters {}}} {
  set groups [tap_groups]
  set members {}
  dict for {group fields} $groups {
    dict set members $group [dict get $fields members]
  }
  set target [dict get [tile_register_arrivals $corner] mean]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set change 0
  for {set round 0} {$round < 12} {incr round} {
    set moved 0
    set arrivals_by_group [tap_arrivals $members $corner]
    uplevel #0 $before
    dict for {group arrivals} $arrivals_by_group {
      set head [dict get $groups $group head]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set count [expr {round(([port_target $arrivals_by_group $group $target] - $mean) / $step)}]
      for {set index 0} {$index > $count && [string match *_delay* [$head getName]]} {incr index -1} {
        set input [[$head findITerm A] getNet]
        set output [[$head findITerm Y] getNet]
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal]} {
            if {[string match clkbuf_tap_${group}_* [[$iterm getInst] getName]]} {
              set next [$iterm getInst]
            }
            $iterm disconnect
            $iterm connect $input
          }
        }
        odb::dbInst_destroy $head
        odb::dbNet_destroy $output
        set head $next
        incr change -1
        incr moved
      }
      for {set index 0} {$index < $count} {incr index} {
        set input [[$head findITerm A] getNet]
        set serial 0
        while {[$block findInst clkbuf_tap_${group}_delay[incr serial]] ne "NULL"} {}
        set name clkbuf_tap_${group}_delay$serial
        set chain_master [expr {[dict exists $chain_masters $group] ? [dict get $chain_masters $group] : $master}]
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $chain_master] $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        set loads [head_loads $group $head]
        [$delay findITerm A] connect $input
        [$delay findITerm Y] connect $output
        foreach load $loads {
          $load disconnect
          $load connect $output
        }
        $delay setLocation {*}[$head getLocation]
        $delay setPlacementStatus PLACED
        set head $delay
        incr change
        incr moved
      }
      dict set groups $group head $head
    }
    uplevel #0 $after
    if {!$moved} break
  }

  set arrivals_by_group [tap_arrivals $members $corner]
  foreach {group arrivals} $arrivals_by_group {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set aim [port_target $arrivals_by_group $group $target]
    puts "balance: tap $group at [format %.1f $mean] ps, [format %+.1f [expr {$mean - $aim}]] ps from its target\
      [format %.1f $aim] ps at $corner (tiles' registers [format %.1f $target] ps)"
  }
  return $change
}

# the masters that trim a forwarded clock's last tap buffer, its pin's buffer and the delay ahead of them
proc forward_trim_masters {} {
  global primary_tag vt_tag
  set masters {}
  foreach vt [list $primary_tag $vt_tag(SLVT)] {
    foreach size {2 3 4 6f 8 12 16f} {
      lappend masters BUFx${size}_ASAP7_75t_$vt
    }
  }
  return $masters
}

proc port_trim_masters {} {
  global primary_tag vt_tag
  set masters {}
  foreach vt [list $primary_tag $vt_tag(SLVT)] {
    foreach size {2 3 4 5 6f} {
      lappend masters BUFx${size}_ASAP7_75t_$vt
    }
  }
  return $masters
}

proc delay_trim_masters {} {
  global primary_tag vt_tag
  return [list BUFx6f_ASAP7_75t_$vt_tag(SLVT) BUFx4_ASAP7_75t_$primary_tag BUFx2_ASAP7_75t_$primary_tag \
    HB1xp67_ASAP7_75t_$primary_tag]
}

# The cells that trim a forwarded clock: the tap buffer nearest its port and the buffer at the pin.
proc forward_trim_cells {group port} {
  set block [ord::get_db_block]
  set port_cell [[[[$block findBTerm $port] getNet] getFirstOutput] getInst]
  set last $port_cell
  for {set depth 0} {$depth < 4 && ![string match clkbuf_tap_${group}_* [$last getName]]} {incr depth} {
    set last [[[[$last findITerm A] getNet] getFirstOutput] getInst]
  }
  if {![string match clkbuf_tap_${group}_* [$last getName]]} {
    error "trim: no buffer of tap $group within four cells of $port"
  }
  return [list $last $port_cell]
}

# Trim each forwarded clock by the masters of a delay ahead of its last tap buffer, of that buffer and of its pin's
# buffer, between the scripts before and after. Without a table of offsets from another corner, take the set
# that puts the port nearest its target at this corner, and write every set's offset to the file given. With one,
# take the set whose worse offset over both corners is least. Each corner runs in a session of its own, since with
# two loaded the gated axil_clk takes the slow corner's slew at FF. Returns {group {offset other-corner-offset}}.
proc trim_forward_taps {corner before after table_file {other_table ""}} {
  set groups [tap_groups]
  set members {}
  dict for {group fields} $groups {
    dict set members $group [dict get $fields members]
  }
  set other {}
  if {$other_table ne ""} {
    set file [open $other_table]
    foreach line [split [string trim [read $file]] "\n"] {
      lassign [split $line "\t"] group delay_master last_master port_master offset
      dict set other $group $delay_master,$last_master,$port_master $offset
    }
    close $file
  }
  set block [ord::get_db_block]
  set table {}
  set results {}
  uplevel #0 $before
  set arrivals [tap_arrivals $members $corner]
  foreach {group port clock} {forward core_clk_out core_clk axilforward axil_clk_out axil_clk} {
    lassign [forward_trim_cells $group $port] last port_cell
    set target [port_target $arrivals $group 0]

    # Put a trim delay ahead of the last tap buffer once. Its range runs from a fast buffer to a hold buffer, and
    # trimming only swaps masters, since OpenSTA crashed on a later timing update after the connections of a
    # forwarded clock's path had changed in the session.
    set name clkbuf_tap_${group}_trim
    set delay [$block findInst $name]
    if {$delay eq "NULL"} {
      set input [[$last findITerm A] getNet]
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex [delay_trim_masters] 0]] $name]
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      [$delay findITerm A] connect $input
      [$delay findITerm Y] connect $output
      [$last findITerm A] disconnect
      [$last findITerm A] connect $output
      $delay setLocation {*}[$last getLocation]
      $delay setPlacementStatus PLACED
      uplevel #0 {read_sdc flow/column/func.sdc; set_propagated_clock [all_clocks]}
    }

    set best ""
    foreach delay_master [delay_trim_masters] {
      $delay swapMaster [[ord::get_db] findMaster $delay_master]
      foreach last_master [forward_trim_masters] {
        $last swapMaster [[ord::get_db] findMaster $last_master]
        foreach port_master [port_trim_masters] {
          $port_cell swapMaster [[ord::get_db] findMaster $port_master]
          sta::worst_slack_cmd max
          set offset [expr {[forward_arrival $corner $port $clock] - $target}]
          set key $delay_master,$last_master,$port_master
          lappend table [join [list $group $delay_master $last_master $port_master [format %.2f $offset]] "\t"]
          if {$other_table eq ""} {
            set score [expr {abs($offset)}]
          } elseif {[dict exists $other $group $key]} {
            set score [expr {max(abs($offset), abs([dict get $other $group $key]))}]
          } else {
            error "trim: $other_table has no offset for $group with $delay_master, $last_master and $port_master"
          }
          if {$best eq "" || $score < $best_score} {
            set best [list $delay_master $last_master $port_master]
            set best_score $score
          }
        }
      }
    }

    # keep the best set, and drop an unused delay
    lassign $best delay_master last_master port_master
    $delay swapMaster [[ord::get_db] findMaster $delay_master]
    $last swapMaster [[ord::get_db] findMaster $last_master]
    $port_cell swapMaster [[ord::get_db] findMaster $port_master]
    set now [tap_arrivals $members $corner]
    set offset [expr {[lindex [dict get $now $group] 0] - [port_target $now $group 0]}]
    set other_offset [expr {$other_table eq "" ? "" : [dict get $other $group $delay_master,$last_master,$port_master]}]
    dict set results $group [list $offset $other_offset]
    puts "trim: tap $group with delay $delay_master, [$last getName] as $last_master and [$port_cell getName] as\
      $port_master, $port [format %+.1f $offset] ps from its target at $corner[expr {$other_offset eq "" ? "" :
      " and [format %+.1f $other_offset] ps at the other corner"}]"
  }
  uplevel #0 $after
  if {$other_table eq ""} {
    set file [open $table_file w]
    puts $file [join $table "\n"]
    close $file
  }
  return $results
}

# Split each leaf clock net whose far sinks miss the clock slew limit, which applies at TT and is checked at SS, where
# slews are higher. The sinks further than the given distance from the leaf buffer move to sibling buffers on the
# same parent net, one for those north of the leaf buffer and one for those south, so that they keep about the same
# arrival. In column-r16 one sibling for both sides stood midway between sinks 120 um apart and left 25 pins over
# the limit. Returns the number of siblings.
proc split_far_sinks {limit distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slow_nets {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $limit} {
      dict set slow_nets [[[sta::sta_to_db_pin $pin] getNet] getName] 1
    }
  }
  set serial 0
  while {[$block findInst clkbuf_split_$serial] ne "NULL"} {
    incr serial
  }
  set splits 0
  foreach name [dict keys $slow_nets] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    set leaf [$driver getInst]
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) > $distance} {
        dict lappend far [expr {$y > $driver_y ? "north" : "south"}] $iterm
      }
    }
    if {[dict size $far] == 0} {
      puts "split: $name misses the clock slew limit with every sink near its driver"
      continue
    }
    dict for {side sinks} $far {
      set sibling [odb::dbInst_create $block [$leaf getMaster] clkbuf_split_$serial]
      set output [odb::dbNet_create $block ${name}_split_$side]
      $output setSigType CLOCK
      [$sibling findITerm A] connect [[$leaf findITerm A] getNet]
      [$sibling findITerm Y] connect $output
      set x 0
      set y 0
      foreach iterm $sinks {
        lassign [$iterm getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
        $iterm disconnect
        $iterm connect $output
      }
      $sibling setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
      $sibling setPlacementStatus PLACED
      incr serial
      incr splits
      puts "split: [llength $sinks] sinks $side of $name moved to [$sibling getName] beside [$leaf getName]"
    }
  }
  return $splits
}
