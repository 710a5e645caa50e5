# Tile timing ECO on the routed database

source flow/common/platform.tcl
set corners {SS FF}

# Quiet the few RVT cells whose fast view has an arc more than the slow one.
suppress_message STA 1111
source flow/common/libraries.tcl
source flow/common/summary.tcl
set build $::env(TILE_BUILD)
set reports $build/reports
set_thread_count $::env(THREADS)

read_db $build/6_route.odb
set block [ord::get_db_block]
set_dont_use $dont_use
unset_dont_use [get_lib_cells */HB*xp67_*]
set ::clock_tree_built 1
read_sdc flow/tile/func.sdc
source flow/common/rc.tcl

# Rename each net that carries a port's name but no longer reaches that port. The netlist would otherwise join the two
# nets by name, giving the port two drivers and a loop through its buffer. The clock tree step keeps each buffered port
# on its own net, so none is expected.
set renamed 0
foreach port [$block getBTerms] {
  set net [$block findNet [$port getName]]
  if {$net ne "NULL" && $net ne [$port getNet]} {
    $net rename [$port getName]_internal
    incr renamed
    puts "eco: renamed net [$port getName] to [$port getName]_internal"
  }
}

# Save the database before extraction, which drops the router's patches, so that it stands if nothing needs repair.
write_db $build/6_eco.odb

# Extract the routed wires and read them at each corner, then the constraints again for the extracted arrivals.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco_input.spef
foreach corner $corners {
  read_spef -corner $corner $build/eco_input.spef
}
read_sdc flow/tile/func.sdc

# Hold a 10 ps margin at FF, since a tile's hold reads 4 to 6 ps worse in flat timing of the column than alone.
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: before, setup [format %.1f $setup_before] ps, hold [format %.1f $hold_before] ps, $electrical slew or capacitance misses"
set hold_margin 10
file mkdir $reports
if {$setup_before >= 0 && $hold_before >= $hold_margin && $electrical == 0} {
  puts "eco: nothing to repair"
  stage_summary eco $reports/eco_summary.txt
  puts "eco: wrote $build/6_eco.odb with $renamed nets renamed and no repair"
  exit
}

# Note each signal net's pins and each cell's master and place, to find what repair touches.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair on the extracted wires
remove_fillers
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin [expr {$hold_margin + 5}]

# Legalize only new and resized cells, with every other cell locked where it is, so that few wires change.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Count the nets that repair touched, for the log.
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    incr touched
  }
}
puts "eco: repair touched $touched nets"

# Route every signal and clock net again from the repaired global route. A detailed route in a new session does not keep the
# wires already there: with them left in place it reported over 300,000 violations in its first pass.
global_route -end_incremental
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
detailed_route -output_drc $reports/eco_drt_violations.rpt -verbose 1

# fill every row again in every flavour
set fillers {}
foreach vt $vt_list {
  lappend fillers FILLERxp5_ASAP7_75t_$vt_tag($vt) FILLER_ASAP7_75t_$vt_tag($vt)
}
filler_placement $fillers
global_connect
check_placement -verbose
write_db $build/6_eco.odb

# report on the new wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco_output.spef
foreach corner $corners {
  read_spef -corner $corner $build/eco_output.spef
}
read_sdc flow/tile/func.sdc
puts "eco: after, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
stage_summary eco $reports/eco_summary.txt
puts "eco: wrote $build/6_eco.odb"
