# Column ECO on the routed database

# Run each corner and mode in a session of its own, as the clock tree does, since with two corners loaded the gated
# axil_clk takes the slow corner's latency at FF and hold repair chases misses that sign-off never sees. The func_SS
# step repairs slew, load and hold at SS, the shift_SS, func_FF and shift_FF steps repair hold, and the route step
# repairs setup at SS, routes and fills. Each check step then reports one mode at one corner on the new wires. A
# repair step hands on a database whose touched nets have new global routes but no wires, so that the next step's
# extraction leaves those nets to the placement estimate.
source flow/common/platform.tcl
set step $::env(COLUMN_ECO_STEP)
switch $step {
  func_SS - shift_SS - func_FF - shift_FF {
    lassign [split $step _] mode corners
  }
  route {
    set mode func
    set corners SS
  }
  check {
    set mode $::env(COLUMN_ECO_MODE)
    set corners $::env(COLUMN_ECO_CORNER)
  }
  default {
    error "eco: unknown step $step"
  }
}

# Quiet the few RVT cells whose fast view has an arc more than the slow one.
suppress_message STA 1111
set build $::env(COLUMN_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# Copy the sequential Liberty of each flavour with the clock gate's arc made unconditional. OpenSTA passes no edge
# through an ICG whose SE is held at 1, so in shift mode the axil_clk registers would otherwise go untimed and their
# hold misses unseen.
set gate_views $build/liberty/$corners
file mkdir $gate_views
foreach lib [liberty_files $corners] {
  if {[string match *_SEQ_* $lib] && ![file exists $gate_views/[file tail $lib]]} {
    exec python3 flow/check/gate_liberty.py $lib $gate_views/[file tail $lib]
  }
}

# read abstracts
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef

# read timing views, the sequential cells from their copies
source $platform_dir/liberty_suppressions.tcl
define_corners $corners
foreach lib [liberty_files $corners] {
  if {[string match *_SEQ_* $lib]} {
    set lib $gate_views/[file tail $lib]
  }
  read_liberty -corner $corners $lib
}
read_liberty -corner $corners $sram_liberty
source flow/column/macros.tcl
source flow/common/summary.tcl
source flow/column/levels.tcl

set inputs {func_SS 6_route.odb shift_SS 6_eco_func_SS.odb func_FF 6_eco_shift_SS.odb shift_FF 6_eco_func_FF.odb
  route 6_eco_shift_FF.odb check 6_eco.odb}
read_db $build/[dict get $inputs $step]
set block [ord::get_db_block]
set_dont_use $dont_use
unset_dont_use [get_lib_cells */HB*xp67_*]
set ::clock_tree_built 1
read_sdc flow/column/$mode.sdc
source flow/common/rc.tcl

# Hold a 10 ps margin at both corners, since hold inside the column reads a few ps worse in flat timing than here and
# the new detailed route moves slack by a few ps, and setup 10 ps at SS for the same reasons.
set hold_margin 10
set setup_margin 10

# Extract the routed wires and read them over the placement estimate, so that a net whose wires an earlier step
# removed keeps its estimate. Then read the constraints again for the extracted arrivals.
proc load_parasitics {name} {
  global build platform_dir corners mode
  estimate_parasitics -placement
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/eco_$name.spef
  read_spef -corner $corners $build/eco_$name.spef
  read_sdc flow/column/$mode.sdc
}

# After an edit that adds cells and nets, lay the placement estimate again and read the extraction over it, so that
# the new nets have the estimate and the rest their extracted wires. Timing on an edit without this stopped with
# EST-0104 (inconsistent parasitics state) after the tie repair in make-signoff-r2.
proc reload_parasitics {name} {
  global build corners mode
  estimate_parasitics -placement
  read_spef -corner $corners $build/eco_$name.spef
  read_sdc flow/column/$mode.sdc
}

proc logic_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    incr count
  }
  return $count
}

# Write a figure to the log and to this step's summary.
proc figure {label value} {
  global summary step
  puts "eco: $step $label $value"
  puts $summary "$step $label $value"
}

set summary [open $reports/eco_$step[expr {$step eq "check" ? "_${mode}_$corners" : ""}].txt w]

# check step: report one mode at one corner on the final wires
if {$step eq "check"} {
  load_parasitics ${mode}_$corners
  figure "${mode}_${corners}_setup_ps" [format %.1f [worst_slack -max]]
  figure "${mode}_${corners}_tns_ps" [format %.1f [total_negative_slack -max]]
  figure "${mode}_${corners}_hold_ps" [format %.1f [worst_slack -min]]
  figure "${mode}_${corners}_slew_misses" [sta::max_slew_violation_count]
  figure "${mode}_${corners}_capacitance_misses" [sta::max_capacitance_violation_count]
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  figure "${mode}_${corners}_clock_pin_slew_ps" "[format %.1f $worst] at $worst_pin"
  figure cells [logic_cells]
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout input_pin} -digits 1 \
    > $reports/eco_paths_${mode}_$corners.txt
  report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/eco_hold_${mode}_$corners.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_${mode}_$corners.txt
  close $summary
  exit
}

load_parasitics ${step}_input

# Note each signal and clock net's pins and each cell's master and place, to find what repair touches.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
proc note_design {} {
  global block nets_before cells_before
  set nets_before [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets_before [$net getName] [net_pins $net]
    }
  }
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}

# Legalize only new and resized cells, with every other cell locked where it is, so that few wires change.
proc legalize_new_cells {} {
  global block cells_before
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
  check_placement -verbose
}

# the nets whose pins changed, or whose cells were added, resized or moved, since note_design
proc touched_nets {} {
  global block nets_before cells_before
  set touched {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [$inst getName]
      if {![dict exists $cells_before $cell]
          || [dict get $cells_before $cell] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        set changed 1
      }
    }
    if {$changed} {
      lappend touched $name
    }
  }
  return $touched
}

# Remove the given nets' wires.
proc destroy_wires {names} {
  global block
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

note_design
figure cells_before [logic_cells]

# Start an incremental global route from the guides in the database, so that only the nets that repair touches get
# new guides and every other net keeps its route.
if {$step eq "func_SS"} {
  remove_fillers
  file delete $build/eco_touched.txt
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

if {$step eq "func_SS"} {
  figure setup_ps_before [format %.1f [worst_slack -max]]
  figure slew_misses_before [sta::max_slew_violation_count]
  figure capacitance_misses_before [sta::max_capacitance_violation_count]

  # Give each load of a tie cell its own tie cell where the tie net breaks the slew limit. Repair leaves a tie net
  # alone because it carries a constant, and one tie-high cell drove the synchronizers' unused sets along the spine.
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_report [sta::redirect_string_end]
  set tie_repairs 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_TIEHIGH CORE_TIELOW}} continue
    set output [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set over 0
    foreach iterm [$net getITerms] {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] "
      if {[$iterm isInputSignal] && [string first $pin $slew_report] >= 0} {
        incr over
      }
    }
    if {$over == 0} continue
    set library [get_name [get_property [lindex [get_lib_cells [$master getName]] 0] library]]
    puts "eco: [$inst getName] ([$master getName]) breaks the slew limit at $over of its loads on [$net getName]"
    repair_tie_fanout -separation 1.0 $library/[$master getName]/[[$output getMTerm] getName]
    incr tie_repairs
  }
  if {$tie_repairs} {
    reload_parasitics ${step}_input
  }

  # Split a leaf clock net whose far sinks miss the clock slew limit, as at the global route, for what the wires
  # still break.
  set splits [split_far_sinks 60.0 40.0]
  if {$splits} {
    reload_parasitics ${step}_input
  }

  # Repair slew and load with the test controls let go, as the route step does, since repair skips the nets that
  # case analysis holds constant. Keep 20% in hand, since the route step lays every wire anew: in make-signoff-r3 the
  # new wires left 38 pins at SS up to 11% over the slew limit after this step had repaired every miss.
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design -slew_margin 20 -cap_margin 20
  read_sdc flow/column/$mode.sdc
  figure slew_misses_repaired [sta::max_slew_violation_count]
  figure capacitance_misses_repaired [sta::max_capacitance_violation_count]

  # Trim both forwarded clocks once more on the extracted wires, as at the global route, here at SS and in the
  # func_FF step at FF.
  dict for {group offsets} [trim_forward_taps SS {} [list reload_parasitics ${step}_input] $build/trim_eco_SS.tsv] {
    figure ${group}_offset_SS_ps [format %+.1f [lindex $offsets 0]]
  }
}

if {$step eq "func_FF"} {
  dict for {group offsets} [trim_forward_taps FF {} [list reload_parasitics ${step}_input] "" $build/trim_eco_SS.tsv] {
    figure ${group}_offset_FF_ps [format %+.1f [lindex $offsets 0]]
    figure ${group}_offset_SS_ps [format %+.1f [lindex $offsets 1]]
  }
}

if {$step ne "route"} {
  set hold_before [worst_slack -min]
  figure ${step}_hold_ps_before [format %.1f $hold_before]
  if {$hold_before < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
  }
  figure ${step}_hold_ps_repaired [format %.1f [worst_slack -min]]
}

# Repair setup with 60 ps more in hand than elsewhere, and whenever the worst path holds less than that. Repair sees
# the nets that it touches on the placement estimate, and the detailed route below lays every wire anew: the estimate
# read 33 ps optimistic on the row reset path through u_tile2 into the ingress spine once it was routed, and in
# make-signoff-r2 a repair to +40.4 ps on the estimate read -4.8 ps on the new wires, 45 ps apart.
if {$step eq "route"} {
  # Before the setup repair, swap the hold buffers on paths that hold less than its margin for plain buffers of the
  # same flavour, which keeps their nets for the incremental route (remove_buffers stops it on GRT-0703). The hold
  # steps at FF run in sessions of their own, cannot see setup at SS and read the nets that earlier steps touched on
  # the placement estimate: in the first build of release 1.3 they put two hold buffers at s_axis_tlast, 217 ps at
  # SS on the path into the distributor's ready register, which then missed setup by 29 ps on the routed wires with
  # 110 ps of hold to spare at FF. The check steps judge hold on the routed wires.
  set hold_buffers {}
  foreach path_end [find_timing_paths -path_delay max -slack_max [expr {$setup_margin + 60}] -group_path_count 1000 \
                      -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin_name [get_full_name [get_property $point pin]]
      set slash [string last / $pin_name]
      if {$slash < 0} continue
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      if {$inst ne "NULL" && [string match hold* [$inst getName]] && [string match HB*xp67_* [[$inst getMaster] getName]]
          && [$inst getName] ni $hold_buffers} {
        lappend hold_buffers [$inst getName]
      }
    }
  }
  figure hold_buffers_on_setup_paths [llength $hold_buffers]
  foreach name $hold_buffers {
    set inst [$block findInst $name]
    set master [regsub {^HB\dxp67_} [[$inst getMaster] getName] BUFx2_]
    puts "eco: $name from [[$inst getMaster] getName] to $master"
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  if {[llength $hold_buffers]} {
    reload_parasitics ${step}_input
    figure setup_ps_unheld [format %.1f [worst_slack -max]]
  }

  set setup_before [worst_slack -max]
  set route_setup_margin [expr {$setup_margin + 60}]
  figure setup_ps_before [format %.1f $setup_before]
  if {$setup_before < $route_setup_margin} {
    repair_timing -setup -setup_margin $route_setup_margin
  }
  figure setup_ps_repaired [format %.1f [worst_slack -max]]
}

legalize_new_cells
set touched [touched_nets]
figure cells_after [logic_cells]
figure touched_nets [llength $touched]
set file [open $build/eco_touched.txt a]
foreach name $touched {
  puts $file $name
}
close $file

# Remove the touched nets' wires and route them again globally.
destroy_wires $touched
global_route -end_incremental

if {$step ne "route"} {
  close $summary
  write_db $build/6_eco_$step.odb
  puts "eco: wrote $build/6_eco_$step.odb"
  exit
}

# Keep the routed database as it is when no step changed anything.
set file [open $build/eco_touched.txt]
set all_touched [lsort -unique [split [string trim [read $file]] "\n"]]
close $file
if {[llength $all_touched] == 0} {
  close $summary
  file copy -force $build/6_route.odb $build/6_eco.odb
  puts "eco: nothing to repair, copied 6_route.odb to 6_eco.odb"
  exit
}
figure nets_rerouted_for_repair [llength $all_touched]

# Route every signal and clock net again along its guides. A detailed route in a new session does not keep the wires
# already there, so every wire is removed first. A fresh global route instead of the kept guides moved the hold slack
# of a long scan input wire by 23 ps at SS.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
detailed_route -output_drc $reports/eco_drt_violations.rpt -verbose 1

# Check slew and load on the new wires, which the repair above saw only as estimates, and repair what they break. In
# column-r15 one pin read 321.3 ps against the 320 ps limit on the new wires after the func_SS step had repaired with
# 20% in hand. Repair with a 10% margin, then route the touched nets again along new guides, with every other wire
# kept, and check once more. The test controls are let go as in the func_SS step. Extract in a session of its own
# from a saved copy, since extract_parasitics drops the wires' patches, and the database written below would then
# break the minimum area and spacing rules on every net.
proc route_electrical_misses {label} {
  global build corners mode
  set copy $build/eco_route_$label.odb
  write_db $copy
  exec env EXTRACT_DATABASE=$copy EXTRACT_SPEF=$build/eco_route_$label.spef \
    openroad -no_init -exit flow/column/extract.tcl > $build/logs/6_eco_extract_$label.log 2>@1
  file delete $copy
  estimate_parasitics -placement
  read_spef -corner $corners $build/eco_route_$label.spef
  unset_case_analysis [get_ports {test_mode scan_en}]
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  figure routed_${label}_slew_misses [sta::max_slew_violation_count]
  figure routed_${label}_capacitance_misses [sta::max_capacitance_violation_count]
  return $misses
}
if {[route_electrical_misses first]} {
  report_check_types -max_slew -max_capacitance -violators
  note_design
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  read_sdc flow/column/$mode.sdc
  legalize_new_cells
  set touched [touched_nets]
  destroy_wires $touched
  figure routed_repair_touched_nets [llength $touched]
  figure routed_repair_cells [logic_cells]
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drt_violations_repair.rpt -verbose 1
  if {[route_electrical_misses second]} {
    report_check_types -max_slew -max_capacitance -violators
    puts "eco: slew or load misses remain after the routed repair"
  }
}

# fill every row again in every flavour
set fillers {}
foreach vt $vt_list {
  lappend fillers FILLERxp5_ASAP7_75t_$vt_tag($vt) FILLER_ASAP7_75t_$vt_tag($vt)
}
filler_placement $fillers
global_connect
check_placement -verbose
close $summary
write_db $build/6_eco.odb
puts "eco: wrote $build/6_eco.odb"
