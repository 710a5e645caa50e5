# Column floorplan

source flow/common/platform.tcl
source flow/common/libraries.tcl
source flow/column/macros.tcl
set build $::env(COLUMN_BUILD)
set_thread_count $::env(THREADS)

read_verilog $build/synth.v
link_design tmt_column
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# grids
set site_width 0.054
set row_height 0.27
set m4_pitch 0.048
set m4_offset 0.012
set m5_pitch 0.048
set m5_offset 0.012

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# find the macros by master
set tiles {}
set plls {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    tmt_tile { lappend tiles $inst }
    tmt_pll { lappend plls $inst }
  }
}
if {[llength $tiles] != 8 || [llength $plls] != 1} {
  error "floorplan: found [llength $tiles] tiles and [llength $plls] PLLs, not 8 and 1"
}
set pll [lindex $plls 0]
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set pll_width [microns [[$pll getMaster] getWidth]]
set pll_height [microns [[$pll getMaster] getHeight]]

# Derive the die from the tile. Two columns of tiles face a spine of at most 12 um, four rows stand on a channel of
# at most 12 um along the south edge, and the north band holds the PLL in its 10 um ring with a 20 um pin strip
# below. Macros start on whole sites and on whole M4 tracks, so that their pins lie on the tracks.
set spine 12.0
set channel 12.0
set ring 10.0
set strip 20.0
set tile_pitch_y [snap_up $tile_height $m4_pitch]
set west_x 0.0
set east_x [snap_down [expr {$tile_width + $spine}] $site_width]
set tiles_bottom [snap_down $channel $m4_pitch]
set tiles_top [expr {$tiles_bottom + 3 * $tile_pitch_y + $tile_height}]
set pll_x [snap_up $ring $site_width]
set pll_y [snap_up [expr {$tiles_top + $strip + $ring}] $m4_pitch]
set die_width [expr {$east_x + $tile_width}]
set die_height [expr {$pll_y + $pll_height + $ring}]
# The core starts two rows above the south edge, so that the first rail's vias lie inside the die.
set core_bottom [expr {2 * $row_height}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_bottom $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um from tiles of\
  [format %.3f $tile_width] x [format %.3f $tile_height] um"
puts "floorplan: spine [format %.3f [expr {$east_x - $tile_width}]] um, south channel [format %.3f $tiles_bottom] um,\
  north band [format %.3f [expr {$die_height - $tiles_top}]] um"

# Place tile 2r in the west column and tile 2r+1 mirrored in the east column of row r, row 0 at the spine's foot.
foreach inst $tiles {
  if {![regexp {^u_tile(\d+)$} [$inst getName] -> index]} {
    error "floorplan: no tile index in [$inst getName]"
  }
  set row [expr {$index / 2}]
  set y [expr {$tiles_bottom + $row * $tile_pitch_y}]
  if {$index % 2} {
    place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation R0
  }
}

# place the PLL in the north-west corner, pins east
place_macro -macro_name [$pll getName] -location [list $pll_x $pll_y] -orientation R0

# check the macros: fixed, in the die, on the row and site grid, apart
set die [$block getDieArea]
set macros [concat $tiles [list $pll]]
foreach inst $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "floorplan: $name lies outside the die"
  }
  if {[$box xMin] % round($site_width * $dbu) || [$box yMin] % round($m4_pitch * $dbu)} {
    error "floorplan: $name is off the placement grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: $name overlaps [$other getName]"
    }
  }
  puts "floorplan: $name at [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]"
}

# Keep the ring clear of cells: a placement blockage over the PLL and its ring.
set ring_box [list 0.0 [expr {$pll_y - $ring}] [expr {$pll_x + $pll_width + $ring}] $die_height]
lassign $ring_box ring_x0 ring_y0 ring_x1 ring_y1
set ring_blockage [odb::dbBlockage_create $block [expr {round($ring_x0 * $dbu)}] [expr {round($ring_y0 * $dbu)}] \
  [expr {round($ring_x1 * $dbu)}] [expr {round($ring_y1 * $dbu)}]]
puts "floorplan: PLL ring $ring_x0 $ring_y0 $ring_x1 $ring_y1 um"

# Keep the ring clear of routes below M8, apart from a corridor in front of the PLL's pins on M4 and M5 where its
# own signal nets enter. The corridor spans the pin group with 1 um to spare at each end.
set pin_low $die_height
set pin_high 0.0
foreach mterm [[$pll getMaster] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set pin_box [$mterm getBBox]
  set pin_low [expr {min($pin_low, $pll_y + [microns [$pin_box yMin]])}]
  set pin_high [expr {max($pin_high, $pll_y + [microns [$pin_box yMax]])}]
}
set corridor_y0 [expr {$pin_low - 1.0}]
set corridor_y1 [expr {$pin_high + 1.0}]
set pll_x1 [expr {$pll_x + $pll_width}]
set pll_y1 [expr {$pll_y + $pll_height}]
set ring_parts [list \
  [list $ring_x0 $ring_y0 $pll_x $ring_y1] \
  [list $pll_x $pll_y1 $pll_x1 $ring_y1] \
  [list $pll_x $ring_y0 $pll_x1 $pll_y] \
  [list $pll_x1 $ring_y0 $ring_x1 $corridor_y0] \
  [list $pll_x1 $corridor_y1 $ring_x1 $ring_y1]]
set corridor [list $pll_x1 $corridor_y0 $ring_x1 $corridor_y1]
set tech [ord::get_db_tech]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  set boxes $ring_parts
  if {$layer_name ni {M4 M5}} {
    lappend boxes $corridor
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbObstruction_create $block $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
}
puts "floorplan: routing blockages on M1 to M7 over the ring, corridor $corridor um on M4 and M5"

# Place a group of pins along an edge in the given order, on whole tracks at the given pitch from the given start.
proc place_edge_pins {ports edge start pitch} {
  set position $start
  foreach port $ports {
    if {$edge eq "west"} {
      place_pin -pin_name $port -layer M4 -location [list 0.072 $position] -pin_size {0.144 0.024}
      set position [expr {$position - $pitch}]
    } else {
      place_pin -pin_name $port -layer M5 -location [list $position 0.072] -pin_size {0.024 0.144}
      set position [expr {$position + $pitch}]
    }
  }
}

# Expand port patterns into names in bit order.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_full_name $port]
    }
    if {![llength $matched]} {
      error "floorplan: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# West edge, in the strip between the top tiles and the ring, from north to south: reference and resets next to
# the PLL, then test, then AXI4-Lite, led by its forwarded clock, the AXI4-Lite pin nearest the clock root. Groups are
# four slots apart.
set west_groups [list \
  [port_names {ref_clk ref_rst_n core_rst_n}] \
  [port_names {test_mode scan_en scan_clk scan_in[*] scan_out[*]}] \
  [port_names {axil_clk_out axil_rst_n s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r* s_axil_irq}]]
set west_slots [expr {4 * ([llength $west_groups] - 1)}]
foreach group $west_groups {
  incr west_slots [llength $group]
}
set strip_low [expr {$tiles_top + 1.0}]
set strip_high [expr {$ring_y0 - 1.0}]
set west_pitch [snap_down [expr {($strip_high - $strip_low) / ($west_slots - 1)}] $m4_pitch]
set west_start [expr {$m4_offset + [snap_down [expr {$strip_high - $m4_offset}] $m4_pitch]}]
puts "floorplan: [expr {$west_slots}] west pin slots at [format %.3f $west_pitch] um"
foreach group $west_groups {
  place_edge_pins $group west $west_start $west_pitch
  set west_start [expr {$west_start - ([llength $group] + 4) * $west_pitch}]
}

# South edge, centred on the spine's foot: ingress to the west, the forwarded clock in the middle, egress to the east.
set ingress [port_names {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tdest[*] s_axis_tready}]
set egress [port_names {m_axis_tready m_axis_tvalid m_axis_tlast m_axis_tid[*] m_axis_tuser m_axis_tdata[*]}]
set south_pitch [expr {4 * $m5_pitch}]
set spine_middle [expr {($tile_width + $east_x) / 2}]
set clock_x [expr {$m5_offset + [snap_down [expr {$spine_middle - $m5_offset}] $m5_pitch]}]
place_edge_pins [lreverse $ingress] south [expr {$clock_x - [llength $ingress] * $south_pitch - $south_pitch}] $south_pitch
place_edge_pins [port_names core_clk_out] south $clock_x $south_pitch
place_edge_pins $egress south [expr {$clock_x + 2 * $south_pitch}] $south_pitch
puts "floorplan: [llength $ingress] ingress and [llength $egress] egress pins at [format %.3f $south_pitch] um\
  around x [format %.3f $clock_x]"

# every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: ports without a pin: $unplaced"
}

# Cut the rows out of the ring, since its placement blockage keeps placed cells out but not taps.
set ring_x1_dbu [expr {round($ring_x1 * $dbu)}]
set ring_y0_dbu [expr {round($ring_y0 * $dbu)}]
set site_dbu [expr {round($site_width * $dbu)}]
set start_x [expr {(($ring_x1_dbu + $site_dbu - 1) / $site_dbu) * $site_dbu}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $ring_y0_dbu || [$box xMin] >= $ring_x1_dbu} continue
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set y [$box yMin]
  set sites [expr {([$box xMax] - $start_x) / $site_dbu}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $start_x $y $orient HORIZONTAL $sites $site_dbu
  incr cut
}
puts "floorplan: cut $cut rows at the ring"

# Cut rows around the macros with a 1.08 um halo, then add taps.
set halo 1.08
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $halo -halo_width_y $halo

write_db $build/2_floorplan.odb
puts "floorplan: wrote $build/2_floorplan.odb"
