# Column clock tree

# Run each corner in a session of its own. With both loaded, OpenSTA gives the gated axil_clk the slow corner's slew
# at the clock gate at the fast corner too, which puts its registers about 100 ps late there, so hold repair would
# chase misses that sign-off never sees. The tree step builds and balances the tree and repairs at SS, the hold step
# repairs hold at FF, and the report step reports the result at SS.
source flow/common/platform.tcl
set step $::env(COLUMN_CTS_STEP)
set corners [expr {$step eq "hold" ? "FF" : "SS"}]

# Quiet the few RVT cells whose fast view has an arc more than the slow one.
suppress_message STA 1111
source flow/common/libraries.tcl
source flow/column/macros.tcl
source flow/common/summary.tcl
source flow/column/levels.tcl
set build $::env(COLUMN_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

if {$step ne "tree"} {
  read_db $build/[expr {$step eq "hold" ? "5_1_tree.odb" : "5_cts.odb"}]
  set block [ord::get_db_block]
  set_dont_use $dont_use
  unset_dont_use [get_lib_cells */HB*xp67_*]
  set ::clock_tree_built 1
  read_sdc flow/column/func.sdc
  source flow/common/rc.tcl
  estimate_parasitics -placement

  if {$step eq "hold"} {
    # Trim both forwarded clocks for the worse of SS and FF, from the tree step's offsets at SS.
    trim_forward_taps FF {} {estimate_parasitics -placement} "" $build/trim_tree_SS.tsv

    # Repair hold with a margin that routing and flat timing take later.
    repair_timing -hold -hold_margin 15
    global_connect
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
    write_db $build/5_cts.odb
    puts "cts: wrote $build/5_cts.odb"
  } else {
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout input_pin} -digits 1 \
      > $reports/cts_paths.txt
  }

  # summary of this corner
  report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/cts_hold_$corners.txt
  stage_summary cts $reports/cts_summary_$corners.txt
  levels_summary cts $reports/cts_summary_$corners.txt
  exit
}

read_db $build/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use

# Free the hold buffers, which the platform bars with the other weak xp cells.
unset_dont_use [get_lib_cells */HB*xp67_*]

read_sdc flow/column/func.sdc
source flow/common/rc.tcl

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# Place a clock buffer centred on a point given in microns, driven by one net and driving a new one.
proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set box [$buffer getBBox]
  $buffer setLocation [expr {[dbu $x] - [$box getDX] / 2}] [expr {[dbu $y] - [$box getDY] / 2}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# find the PLL, the scan clock mux at its output, the tiles and the clock gate by master and connection
set pll ""
set tiles {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    tmt_pll { set pll $inst }
    tmt_tile { lappend tiles $inst }
  }
}
set pll_pin [$pll findITerm clk_out]
set mux ""
foreach iterm [[$pll_pin getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set mux [$iterm getInst]
  }
}
set mux_output ""
foreach iterm [$mux getITerms] {
  if {[$iterm isOutputSignal]} {
    set mux_output $iterm
  }
}
set core_net [$mux_output getNet]
set gate ""
set forward ""
set sinks {}
foreach iterm [$core_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "tmt_tile"} continue
  if {[string match ICG* [$master getName]]} {
    set gate $iterm
  } elseif {[string match BUF* [$master getName]]} {
    set forward $iterm
  } else {
    lappend sinks $iterm
  }
}
if {$pll eq "" || $mux eq "" || [llength $tiles] != 8 || $gate eq "" || $forward eq ""} {
  error "cts: expected the PLL, its clock mux, 8 tiles, the clock gate and the forwarded clock's buffer on [$core_net getName]"
}
puts "cts: [$core_net getName] from [$mux getName] feeds 8 tiles, [llength $sinks] registers, [[$gate getInst] getName]\
  and [[$forward getInst] getName]"

# Floorplan figures: the spine's centre line, the tiles' top and bottom edges and each tile row's clock pin height.
set west_edge 0
set east_edge [[$block getDieArea] xMax]
set tiles_top 0
set tiles_bottom [[$block getDieArea] yMax]
set rows {}
foreach inst $tiles {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
  set tiles_top [expr {max($tiles_top, [microns [$box yMax]])}]
  set tiles_bottom [expr {min($tiles_bottom, [microns [$box yMin]])}]
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  dict lappend rows [format %.3f [microns $pin_y]] $inst
}
set spine_x [microns [expr {($west_edge + $east_edge) / 2}]]
set row_ys [lsort -real [dict keys $rows]]
puts "cts: spine at x [format %.3f $spine_x] um, tile clock pins at y $row_ys um"

# Move the mux out of the ring to the mouth of the PLL's pin corridor, level with clk_out, where the trunk starts.
set ring_x1 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= [[$pll getBBox] xMin] && [$box xMax] >= [[$pll getBBox] xMax]} {
    set ring_x1 [microns [$box xMax]]
  }
}
lassign [$pll_pin getAvgXY] found pll_pin_x pll_pin_y
set trunk_y [microns $pll_pin_y]
set mux_x [expr {$ring_x1 + 1.0}]
$mux setLocation [dbu $mux_x] [expr {[dbu $trunk_y] - [[$mux getBBox] getDY] / 2}]
$mux setPlacementStatus PLACED

# Split the core clock net: the mux drives the trunk and the clock gate, which stands beside it.
set trunk_net [odb::dbNet_create $block clknet_trunk_0]
$trunk_net setSigType CLOCK
$mux_output disconnect
$mux_output connect $trunk_net
$gate disconnect
$gate connect $trunk_net
[$gate getInst] setLocation [dbu [expr {$mux_x + 2.0}]] [expr {[dbu $trunk_y] - 3 * [[$mux getBBox] getDY] / 2}]
[$gate getInst] setPlacementStatus PLACED

# Lay the trunk east along the north band to the spine and down the spine to the middle of the tile array, with a
# buffer beside the mux, since its AO22 cannot drive the run, and then one at most every 100 um. The mux, the trunk
# and the H are SLVT, which took 66 ps off the tile clock pins at SS against LVT and keeps the tiles' registers inside
# the insertion limit. Every sink shares them, so the skew does not change.
set trunk_master BUFx16f_ASAP7_75t_$vt_tag(SLVT)
regsub {_[A-Z]+$} [[$mux getMaster] getName] _$vt_tag(SLVT) mux_master
$mux swapMaster [[ord::get_db] findMaster $mux_master]
set trunk_step 100.0
set root_y [expr {([lindex $row_ys 0] + [lindex $row_ys end]) / 2}]
set east_run [expr {$spine_x - $mux_x - 2.0}]
set trunk_length [expr {$east_run + $trunk_y - $root_y}]
set segments [expr {int(ceil($trunk_length / $trunk_step))}]
set trunk_nets [list $trunk_net]
set net $trunk_net
set buffer [clock_buffer clkbuf_trunk_0 $trunk_master $net [expr {$mux_x + 2.0}] $trunk_y]
set net [[$buffer findITerm Y] getNet]
lappend trunk_nets $net
for {set index 1} {$index < $segments} {incr index} {
  set distance [expr {$index * $trunk_length / $segments}]
  if {$distance < $east_run} {
    set x [expr {$mux_x + 2.0 + $distance}]
    set y $trunk_y
  } else {
    set x $spine_x
    set y [expr {$trunk_y - ($distance - $east_run)}]
  }
  set buffer [clock_buffer clkbuf_trunk_$index $trunk_master $net $x $y]
  set net [[$buffer findITerm Y] getNet]
  lappend trunk_nets $net
}
puts "cts: trunk of [format %.1f $trunk_length] um in $segments segments to the H root at y [format %.3f $root_y] um"

# Split as an H along the spine: each node sits midway between the halves of the tile rows below it, so that every
# tile clock pin lies at the same depth and the same wire length from the root. A node drives each of its two
# branches from a buffer of its own, which took 8 ps off the tile clock pins against one buffer for both.
proc h_node {name master input row_ys} {
  global spine_x h_nets row_nets
  set y [expr {([lindex $row_ys 0] + [lindex $row_ys end]) / 2}]
  if {[llength $row_ys] == 1} {
    set buffer [clock_buffer ${name}row $master $input $spine_x $y]
    dict set row_nets [lindex $row_ys 0] [[$buffer findITerm Y] getNet]
    return
  }
  set half [expr {[llength $row_ys] / 2}]
  foreach side {0 1} rows [list [lrange $row_ys 0 $half-1] [lrange $row_ys $half end]] {
    set buffer [clock_buffer $name$side $master $input $spine_x $y]
    set output [[$buffer findITerm Y] getNet]
    lappend h_nets $output
    h_node $name$side $master $output $rows
  }
}
set h_nets {}
set row_nets {}
set root_net $net
h_node clkbuf_h_ $trunk_master $net $row_ys

# Hang each row's two tiles on its node.
dict for {row_y row_tiles} $rows {
  foreach inst $row_tiles {
    set pin [$inst findITerm clk]
    $pin disconnect
    $pin connect [dict get $row_nets $row_y]
  }
}

# Give the trunk and the H twice the spacing on their layers, against coupling. Their width stays, so that the M5
# estimate that balances the taps below holds once they are routed.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
foreach net [concat $trunk_nets $h_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "cts: [llength $trunk_nets] trunk and [llength $h_nets] H nets on the clock_trunk rule"

# Share the top registers out by place: the north band to the head tap, the south channel, where the stream ports'
# registers sit, to the foot tap, and every other register to the tap of the tile row nearest in height. The
# registers behind the clock gate form the gate tap and the forwarded clock's buffer the forward tap.
set gated_net [[[$gate getInst] findITerm GCLK] getNet]
set groups {}
set axil_forward ""
foreach iterm [$gated_net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set axil_forward $iterm
  } else {
    dict lappend groups gate $iterm
  }
}
if {$axil_forward eq ""} {
  error "cts: no buffer for axil_clk_out on [$gated_net getName]"
}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set y [microns $y]
  if {$y > $tiles_top} {
    dict lappend groups head $iterm
    continue
  }
  if {$y < $tiles_bottom} {
    dict lappend groups foot $iterm
    continue
  }
  set nearest 0
  for {set row 1} {$row < [llength $row_ys]} {incr row} {
    if {abs($y - [lindex $row_ys $row]) < abs($y - [lindex $row_ys $nearest])} {
      set nearest $row
    }
  }
  dict lappend groups row$nearest $iterm
}
dict set groups forward [list $forward]

# The reference domain's registers form the ref tap, at the output of the reference clock's own mux. In shift mode
# scan_clk drives both muxes, so this tap is balanced like the others, although the two clocks are asynchronous in
# functional mode, or the paths from the reference domain into the core domains miss hold by the core tree's depth.
set reference_mux ""
foreach iterm [[[$block findBTerm ref_clk] getNet] getITerms] {
  if {[string match AO22* [[[$iterm getInst] getMaster] getName]]} {
    set reference_mux [$iterm getInst]
  }
}
if {$reference_mux eq ""} {
  error "cts: no clock mux on ref_clk"
}
foreach iterm [$reference_mux getITerms] {
  if {[$iterm isOutputSignal]} {
    set reference_net [$iterm getNet]
  }
}
foreach iterm [$reference_net getITerms] {
  if {[$iterm isInputSignal]} {
    dict lappend groups ref $iterm
  }
}

# Buffer the reference clock port, which drives the PLL and the mux, so that the pin sees one buffer's load.
set reference_port [$block findBTerm ref_clk]
set reference_input [$reference_port getNet]
set buffered [odb::dbNet_create $block ref_clk_buffered]
$buffered setSigType CLOCK
foreach iterm [$reference_input getITerms] {
  $iterm disconnect
  $iterm connect $buffered
}
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary_tag] ref_clk_buffer]
[$port_buffer findITerm A] connect $reference_input
[$port_buffer findITerm Y] connect $buffered
set pin_box [[lindex [$reference_port getBPins] 0] getBBox]
$port_buffer setLocation [expr {[$pin_box xMax] + [dbu 1.0]}] [$pin_box yMin]
$port_buffer setPlacementStatus PLACED

# Run each tap from where it starts towards the middle of its registers in steps of at most 60 um. A row's tap
# starts at the row's node, and the foot and forward taps at the bottom row's. The head tap starts at the H root, so
# that its registers share the SLVT trunk with the tiles and track them from corner to corner: started at the trunk's
# first buffer, its LVT chain put the port registers of the north band 56 ps early at FF against a tap balanced at SS.
# The gate tap starts at the clock gate beside the mux, since the AXI4-Lite registers stand near it: started at the
# H root, it ran 150 ps late at SS. The chain's last buffer drives the tap net, on which the tree builder grows the
# leaf tree.
set tap_master BUFx12_ASAP7_75t_$primary_tag
set tap_step 60.0
set tap_nets {}
set tap_heads {}
dict for {group members} $groups {
  switch $group {
    head {
      set net $root_net
    }
    gate {
      set net $gated_net
    }
    foot - forward {
      set net [dict get $row_nets [lindex $row_ys 0]]
    }
    ref {
      set net $reference_net
    }
    default {
      set net [dict get $row_nets [lindex $row_ys [string range $group 3 end]]]
    }
  }
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] start_x start_y
  set start_x [microns $start_x]
  set start_y [microns $start_y]
  set x 0.0
  set y 0.0
  foreach iterm $members {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + [microns $pin_x]}]
    set y [expr {$y + [microns $pin_y]}]
  }
  set x [expr {$x / [llength $members]}]
  set y [expr {$y / [llength $members]}]
  set run [expr {abs($x - $start_x) + abs($y - $start_y)}]
  set steps [expr {max(1, int(ceil($run / $tap_step)))}]
  for {set index 0} {$index < $steps} {incr index} {
    set share [expr {($index + 1.0) / $steps}]
    set buffer [clock_buffer clkbuf_tap_${group}_$index $tap_master $net \
      [expr {$start_x + $share * ($x - $start_x)}] [expr {$start_y + $share * ($y - $start_y)}]]
    if {$index == 0} {
      dict set tap_heads $group $buffer
    }
    set net [[$buffer findITerm Y] getNet]
  }
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $net
  }
  if {$group ne "forward"} {
    lappend tap_nets $net
  }
  puts "cts: tap $group of [llength $members] sinks, $steps buffers over [format %.1f $run] um"
}
odb::dbNet_destroy $core_net

# Build the leaf trees on the taps, from clusters of up to 30 registers within 40 um.
clock_tree_synthesis -root_buf $tap_master -buf_list [list $tap_master] -clk_nets [lmap net $tap_nets {$net getName}] \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 40 -repair_clock_nets \
  -dont_use_dummy_load -apply_ndr none

# Count the buffers from the gate tap's head to each AXI4-Lite register, its run and its leaf tree.
set gate_head [dict get $tap_heads gate]
set gate_start [[$gate_head findITerm A] getNet]
set depths {}
foreach register [dict get $groups gate] {
  set depth 0
  set net [$register getNet]
  while {$net ne $gate_start && $depth < 32} {
    set stage [[$net getFirstOutput] getInst]
    incr depth
    set net [[$stage findITerm A] getNet]
  }
  lappend depths $depth
}
set gate_depth [lindex [lsort -integer $depths] [expr {[llength $depths] / 2}]]
puts "cts: AXI4-Lite registers [tcl::mathfunc::min {*}$depths] to [tcl::mathfunc::max {*}$depths] buffers below the\
  gate tap's head, median $gate_depth"

# Hang the axil_clk_out tap beside the gate tap's head, after the chain that balancing adds there. With the clock
# root's buffer and the port buffer it has as many cells as the median AXI4-Lite register has buffers above it, so
# that its cells and wire track the registers' from corner to corner. The clock root's buffer goes beside the pin,
# where the port buffer stands, so that the port wire is short.
set axil_port_buffer [$axil_forward getInst]
set pin_box [[lindex [[$block findBTerm axil_clk_out] getBPins] 0] getBBox]
set buffer_box [$axil_port_buffer getBBox]
$axil_port_buffer setLocation [expr {[$pin_box xMax] + [dbu 1.0]}] \
  [expr {([$pin_box yMin] + [$pin_box yMax] - [$buffer_box getDY]) / 2}]
$axil_port_buffer setPlacementStatus PLACED
lassign [$gate_head getLocation] start_x start_y
set start_x [microns $start_x]
set start_y [microns $start_y]
lassign [$axil_forward getAvgXY] found end_x end_y
set end_x [microns $end_x]
set end_y [microns $end_y]
set net $gate_start
set port_cells 0
set port_net [[$block findBTerm axil_clk_out] getNet]
while {[$port_net getFirstOutput] ne "NULL" && $port_cells < 4} {
  incr port_cells
  set stage [[$port_net getFirstOutput] getInst]
  if {$stage eq $axil_port_buffer} break
  set port_net [[$stage findITerm A] getNet]
}
set axil_steps [expr {max(1, $gate_depth - $port_cells)}]
for {set index 0} {$index < $axil_steps} {incr index} {
  set share [expr {($index + 1.0) / ($axil_steps + 1)}]
  set buffer [clock_buffer clkbuf_tap_axilforward_$index $tap_master $net \
    [expr {$start_x + $share * ($end_x - $start_x)}] [expr {$start_y + $share * ($end_y - $start_y)}]]
  set net [[$buffer findITerm Y] getNet]
}
$axil_forward disconnect
$axil_forward connect $net
puts "cts: tap axilforward of $axil_steps buffers over\
  [format %.1f [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]] um to the axil_clk_out buffer, and\
  $port_cells cells to the port"

# Take tap buffers out while axil_clk_out arrives later than the AXI4-Lite registers by more than half a delay
# buffer, since balancing can only add delay to it.
set_propagated_clock [all_clocks]
while {$axil_steps > 1} {
  estimate_parasitics -placement
  set members {}
  dict for {group fields} [tap_groups] {
    dict set members $group [dict get $fields members]
  }
  set arrivals [tap_arrivals $members SS]
  set offset [expr {[lindex [dict get $arrivals axilforward] 0] - [port_target $arrivals axilforward 0]}]
  puts "cts: axil_clk_out [format %+.1f $offset] ps from the AXI4-Lite registers with $axil_steps tap buffers at SS"
  if {$offset < 11.0} break
  incr axil_steps -1
  set last [$block findInst clkbuf_tap_axilforward_$axil_steps]
  set input [[$last findITerm A] getNet]
  set output [[$last findITerm Y] getNet]
  $axil_forward disconnect
  $axil_forward connect $input
  odb::dbInst_destroy $last
  odb::dbNet_destroy $output
}

# Balance the taps against the tiles' registers at SS, in steps of one tap buffer.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# The delay chains of the head and gate taps stand in for the SLVT trunk and H that the tiles' clock crosses, so they
# are SLVT too. The gate tap's LVT chain put the AXI4-Lite registers 66 ps ahead of the tiles' registers at FF.
set chain_masters [dict create head BUFx12_ASAP7_75t_$vt_tag(SLVT) gate BUFx12_ASAP7_75t_$vt_tag(SLVT)]
set delays [balance_taps SS $tap_master 22.0 {} {estimate_parasitics -placement} $chain_masters]
puts "cts: $delays tap delay buffers"

# Trim both forwarded clocks below one delay buffer's step by the size and flavour of their last buffers, here at SS
# and again at FF in the hold step.
trim_forward_taps SS {} {} $build/trim_tree_SS.tsv

# legalize the trunk, the H, the taps and the leaf trees
global_connect
detailed_placement
check_placement -verbose

# Read the constraints again, so that the port budgets count from the tree's mean arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc flow/column/func.sdc

# report the tree before repair
file mkdir $reports
report_clock_latency -include_internal_latency > $reports/cts_latency.txt
report_clock_skew -setup > $reports/cts_skew.txt
report_clock_skew -hold >> $reports/cts_skew.txt

# Repair setup and hold at the slow corner, with margins that routing and flat timing take later. Repair skips nets
# that case analysis holds constant, so the test controls are let go while slew and load are repaired, since the scan
# enable and test mode trees must meet the limits in shift mode as well.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
read_sdc flow/column/func.sdc
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 15
global_connect
detailed_placement
check_placement -verbose

write_db $build/5_1_tree.odb
puts "cts: wrote $build/5_1_tree.odb"
