# Tile clock tree

source flow/common/platform.tcl
set corners {SS FF}

# Quiet the few RVT cells whose fast view has an arc more than the slow one.
suppress_message STA 1111
source flow/common/libraries.tcl
source flow/common/summary.tcl
set build $::env(TILE_BUILD)
set reports $build/reports
set_thread_count $::env(THREADS)

read_db $build/4_place.odb
set block [ord::get_db_block]
set_dont_use $dont_use

# Free the hold buffers, which the platform bars with the other weak xp cells. Hold repair then took 1,274 of them
# where it took 2,203 BUFx2.
unset_dont_use [get_lib_cells */HB*xp67_*]

read_sdc flow/tile/func.sdc
source flow/common/rc.tcl

# Take the SRAM clock pins off the clock net, or the tree builder gives them a macro tree of their own that runs well
# ahead of the registers. They go back onto the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend srams $inst
  }
}
puts "cts: took [llength $srams] SRAM clock pins off the clock net"

# Build the tree from clusters of up to 30 flops within 40 um, without dummy loads, which would drive nothing.
set clock_buffer BUFx12_ASAP7_75t_$primary_tag
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] -sink_clustering_enable \
  -sink_clustering_size 30 -sink_clustering_max_diameter 40 -repair_clock_nets -dont_use_dummy_load

# The tree builder feeds the clock gate through two buffers, and the register branch through as many delay buffers
# and a third buffer to match. Replace both chains by one root buffer, halfway between the clock pin and the gate,
# that drives the gate and the register branch's last single buffer. This takes about 40 ps off the insertion delay.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set gate ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gate $inst
  }
}
set feeders {}
set net [[$gate findITerm CLK] getNet]
while {$net ne $clock_net} {
  set driver [[$net getFirstOutput] getInst]
  lappend feeders $driver
  set net [[$driver findITerm A] getNet]
}
set root [lindex $feeders end]
set chain {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getInst] ne $root} {
    set stage [$iterm getInst]
    set output [[$stage findITerm Y] getNet]
    while {[llength [$output getITerms]] == 2} {
      lappend chain $stage
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          set stage [$iterm getInst]
        }
      }
      set output [[$stage findITerm Y] getNet]
    }
  }
}
if {[llength $feeders] < 1 || [llength $chain] < 1 || [llength [$clock_net getITerms]] != 2} {
  error "cts: unexpected tree root, [llength $feeders] buffers ahead of the clock gate and [llength $chain] on the register branch"
}
set branch [lindex $chain end]
foreach inst [concat [lrange $feeders 0 end-1] [lrange $chain 0 end-1]] {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  puts "cts: removed [$inst getName] from the root"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
[$branch findITerm A] disconnect
[$branch findITerm A] connect [[$root findITerm Y] getNet]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
lassign [$gate getLocation] gate_x gate_y
$root setLocation [expr {([$pin_box xMin] + $gate_x) / 2}] [expr {([$pin_box yMin] + $gate_y) / 2}]

# Give the clock gate the clock buffers' flavour, since the wrapper's RVT gate left the gated flops about 17 ps later
# than the others.
$gate swapMaster [[ord::get_db] findMaster [regsub {_[A-Z]+$} [[$gate getMaster] getName] _$primary_tag]]

# Clock each pair of banks that face each other across a channel from a buffer at the channel's mouth, and feed the
# four from one buffer at their centre on the root's net, so that the SRAMs see about the flops' depth of tree.
set sram_net [odb::dbNet_create $block clknet_sram]
$sram_net setSigType CLOCK
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clkbuf_sram]
[$sram_root findITerm A] connect [[$root findITerm Y] getNet]
[$sram_root findITerm Y] connect $sram_net
array set pair {}
foreach inst $srams {
  regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank_index
  lappend pair($bank_index) [$inst findITerm clk]
}
set center_x 0
set center_y 0
foreach bank_index [lsort [array names pair]] {
  set x 0
  set y 0
  foreach pin $pair($bank_index) {
    lassign [$pin getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $pair($bank_index)]}]
  set y [expr {$y / [llength $pair($bank_index)]}]
  incr center_x $x
  incr center_y $y
  set name clkbuf_sram_bank$bank_index
  set net [odb::dbNet_create $block clknet_sram_bank$bank_index]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] $name]
  [$buffer findITerm A] connect $sram_net
  [$buffer findITerm Y] connect $net
  foreach pin $pair($bank_index) {
    $pin connect $net
  }
  $buffer setLocation $x [expr {$y - [[$buffer getMaster] getHeight] / 2}]
  $buffer setPlacementStatus PLACED
}
set pairs [array size pair]
$sram_root setLocation [expr {$center_x / $pairs}] [expr {$center_y / $pairs}]
$sram_root setPlacementStatus PLACED
puts "cts: [llength $srams] SRAMs clocked through [expr {$pairs + 1}] buffers from the root"

# Find the row under each north bank. Its top rail lies on the macro's halo edge, where the core straps stop, so it
# gets no via to them, and three clock buffers on one such rail gave 1.36% of VSS drop.
set halo 2.16
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_bottom [[$block getCoreArea] yMin]
set bare_rows {}
foreach inst $srams {
  set box [$inst getBBox]
  set edge [expr {[$box yMin] - round($halo * $dbu)}]
  if {$edge > $core_bottom && ($edge - $core_bottom) % $row_height == 0} {
    lappend bare_rows [list [expr {[$box xMin] - round($halo * $dbu)}] [expr {$edge - $row_height}] \
      [expr {[$box xMax] + round($halo * $dbu)}] $edge]
  }
}

proc clock_buffers_on {rows} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set box [$inst getBBox]
    foreach row $rows {
      lassign $row x0 y0 x1 y1
      if {[$box yMin] < $y1 && [$box yMax] > $y0 && [$box xMax] > $x0 && [$box xMin] < $x1} {
        lappend found $inst
      }
    }
  }
  return $found
}

# Legalize the new and moved buffers, then move the clock buffers two rows down from a bare rail and legalize again.
global_connect
detailed_placement
set moved [clock_buffers_on $bare_rows]
foreach inst $moved {
  $inst setLocation [[$inst getBBox] xMin] [expr {[[$inst getBBox] yMin] - 2 * $row_height}]
}
detailed_placement
puts "cts: moved [llength $moved] clock buffers off [llength $bare_rows] rows with a bare rail"

# Read the constraints again, so that the port budgets count from the tree's mean arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc flow/tile/func.sdc

# report the tree before repair
file mkdir $reports
report_clock_latency -include_internal_latency > $reports/cts_latency.txt
report_clock_skew -setup > $reports/cts_skew.txt
report_clock_skew -hold >> $reports/cts_skew.txt

# Repair setup at the slow corner and hold at both, with margins that routing and flat timing take later.
repair_design
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 15

# Buffer each switching port that still meets logic directly, so that every pin sees one buffer's load and drive.
# Placement and hold repair buffered most ports, and this takes the rest.
set clock_ports [lmap source [get_property [get_clocks *] sources] {get_full_name $source}]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$net getSigType] ne "SIGNAL" || [$port getName] in $clock_ports} continue
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match TIE* $master]} {
      set logic 0
      break
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      set logic 1
    }
  }
  if {!$logic} continue
  set name port_buffer_[regsub -all {[][]} [$port getName] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] $name]
  set buffered [odb::dbNet_create $block ${name}_net]
  if {[$port getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
  } else {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $buffered
    [$buffer findITerm Y] connect $net
  }
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [expr {[$pin_box xMin] - 2 * $dbu}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  puts "cts: buffered port [$port getName]"
}

global_connect
detailed_placement
check_placement -verbose
if {[llength [clock_buffers_on $bare_rows]]} {
  error "cts: clock buffers are back on a bare rail"
}

# report timing and the tree after repair
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout input_pin} -digits 1 > $reports/cts_paths.txt
report_checks -path_delay min -scenes FF -group_path_count 20 -digits 1 > $reports/cts_hold.txt
stage_summary cts $reports/cts_summary.txt

write_db $build/5_cts.odb
puts "cts: wrote $build/5_cts.odb"
