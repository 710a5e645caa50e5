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

# The core clock's arrival in ps at the cell that drives the core_clk_out port.
proc forward_arrival {corner} {
  set net [[[ord::get_db_block] findBTerm core_clk_out] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      return [expr {1e12 * [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk $corner]}]
    }
  }
  error "levels: no cell drives core_clk_out"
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

# The arrival that a tap aims at: the tiles' registers' mean, except for the forwarded clock, whose rising edge the
# port budgets take as the mean arrival at the port registers. It aims midway between the stream ports' registers in
# the foot tap and the AXI4-Lite registers behind the clock gate.
proc port_target {arrivals_by_group group target} {
  if {$group ne "forward"} {
    return $target
  }
  set means {}
  foreach port_group {foot gate} {
    set arrivals [dict get $arrivals_by_group $port_group]
    lappend means [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  return [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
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
            set next [$iterm getInst]
          }
        }
        [$next findITerm A] disconnect
        [$next findITerm A] connect $input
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
        [$delay findITerm A] connect $input
        [$delay findITerm Y] connect $output
        [$head findITerm A] disconnect
        [$head findITerm A] connect $output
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
