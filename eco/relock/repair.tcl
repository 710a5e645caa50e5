# Relock ECO: repair on the new cells alone

# One mode at one corner a session, as the column's own ECO stage runs, since with two corners loaded the gated
# axil_clk takes the slow corner's latency at FF. Every kept cell and net is dont_touch, so repair can only size the
# new gates and buffer their own nets. Kept nets read release 1.1's extraction and changed nets the placement
# estimate. The check step reports one mode at one corner on the database it is given.
source flow/common/platform.tcl
set step $::env(ECO_STEP)
switch $step {
  func_SS - shift_SS - func_FF - shift_FF {
    lassign [split $step _] mode corners
  }
  setup {
    set mode func
    set corners SS
  }
  check {
    set mode $::env(ECO_MODE)
    set corners $::env(ECO_CORNER)
  }
  default {
    error "repair: unknown step $step"
  }
}

suppress_message STA 1111
set build $::env(ECO_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# sequential Liberty with the clock gate's arc unconditional, as in the column's ECO stage
set gate_views $build/liberty/$corners
file mkdir $gate_views
foreach lib [liberty_files $corners] {
  if {[string match *_SEQ_* $lib] && ![file exists $gate_views/[file tail $lib]]} {
    exec python3 flow/check/gate_liberty.py $lib $gate_views/[file tail $lib]
  }
}

# read abstracts and timing views
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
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

set inputs {func_SS 1_patch.odb shift_SS 2_func_SS.odb func_FF 2_shift_SS.odb shift_FF 2_func_FF.odb
  setup 2_shift_FF.odb}
if {$step eq "check"} {
  read_db $::env(ECO_DATABASE)
} else {
  read_db $build/[dict get $inputs $step]
}
set block [ord::get_db_block]
set_dont_use $dont_use
unset_dont_use [get_lib_cells */HB*xp67_*]
set ::clock_tree_built 1
read_sdc flow/column/$mode.sdc
source flow/common/rc.tcl

# the ECO's own cells and nets, by name
proc is_new {name} {
  return [expr {![info exists ::kept_cells($name)]}]
}
set file [open $build/kept_cells.txt]
foreach name [split [string trim [read $file]] "\n"] {
  set kept_cells($name) 1
}
close $file
set file [open $build/kept_nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
  set kept_nets($name) 1
}
close $file

# Kept nets read their extracted parasitics, changed and new nets the estimate.
estimate_parasitics -placement
read_spef -corner $corners $::env(ECO_SPEF)
read_sdc flow/column/$mode.sdc

proc new_cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![info exists ::kept_cells([$inst getName])]} {
      incr count
    }
  }
  return $count
}

# the ECO's own paths: through any new cell
proc new_output_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_new [$inst getName]] && ![[$inst getMaster] isFiller]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
  }
  return $pins
}

proc figure {label value} {
  global summary step
  puts "repair: $step $label $value"
  puts $summary "$step $label $value"
}
set summary [open $reports/repair_$step[expr {$step eq "check" ? "_$::env(ECO_LABEL)_${mode}_$corners" : ""}].txt w]

if {$step eq "check"} {
  set label $::env(ECO_LABEL)
  figure "${label}_${mode}_${corners}_setup_ps" [format %.1f [worst_slack -max]]
  figure "${label}_${mode}_${corners}_hold_ps" [format %.1f [worst_slack -min]]
  figure "${label}_${mode}_${corners}_slew_misses" [sta::max_slew_violation_count]
  figure "${label}_${mode}_${corners}_capacitance_misses" [sta::max_capacitance_violation_count]

  set pins [new_output_pins]
  figure "${label}_${mode}_${corners}_new_cells" [llength $pins]
  set worst_setup [get_property [lindex [find_timing_paths -through $pins -path_delay max] 0] slack]
  set worst_hold [get_property [lindex [find_timing_paths -through $pins -path_delay min] 0] slack]
  figure "${label}_${mode}_${corners}_new_setup_ps" [format %.1f $worst_setup]
  figure "${label}_${mode}_${corners}_new_hold_ps" [format %.1f $worst_hold]
  report_checks -through $pins -path_delay max -group_path_count 5 -fields {slew cap fanout input_pin} -digits 1 \
    > $reports/repair_${label}_paths_${mode}_$corners.txt
  report_checks -through $pins -path_delay min -group_path_count 5 -digits 1 \
    > $reports/repair_${label}_hold_${mode}_$corners.txt
  close $summary
  exit
}

# Hold kept cells and nets as they are, and note which flags this step sets, to clear only those. The changed
# registers stay free, since hold repair buffers their data inputs at the pin, and are checked unchanged after it.
set file [open $build/changed_registers.txt]
set registers {}
foreach name [split [string trim [read $file]] "\n"] {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  dict set registers [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
close $file
set flagged {}
foreach inst [$block getInsts] {
  if {![is_new [$inst getName]] && ![dict exists $registers [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend flagged $inst
  }
}
foreach net [$block getNets] {
  if {[info exists kept_nets([$net getName])] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend flagged $net
  }
}

# Note the cells before this step, to legalize only what it adds or resizes.
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

set hold_margin 10
set setup_margin 10

if {$step eq "func_SS"} {
  figure slew_misses_before [sta::max_slew_violation_count]
  figure capacitance_misses_before [sta::max_capacitance_violation_count]

  # Repair slew and load with the test controls let go, since repair skips the nets that case analysis holds.
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design -slew_margin 20 -cap_margin 20
  read_sdc flow/column/$mode.sdc
  figure slew_misses_repaired [sta::max_slew_violation_count]
  figure capacitance_misses_repaired [sta::max_capacitance_violation_count]
}

if {$step ne "setup"} {
  figure hold_ps_before [format %.1f [worst_slack -min]]
  repair_timing -hold -hold_margin $hold_margin
  figure hold_ps_repaired [format %.1f [worst_slack -min]]
} else {
  figure setup_ps_before [format %.1f [worst_slack -max]]
  repair_timing -setup -setup_margin $setup_margin
  figure setup_ps_repaired [format %.1f [worst_slack -max]]
}

# Legalize new and resized cells with every other cell locked where it is.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

dict for {name place} $registers {
  set inst [$block findInst $name]
  if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $place} {
    error "repair: $name changed from $place"
  }
}

# Release the kept cells and nets again, since the flags stay in the database.
foreach object $flagged {
  $object setDoNotTouch 0
}

# Repair leaves a hold miss where the only net it could buffer is a kept one, as from a register output straight
# into a new gate. Put a delay cell ahead of the first new gate on each such path, so that the kept net keeps its
# pins and the setup paths through the gate's other inputs keep their delay.
if {$step ne "setup"} {
  set delay_cell HB2xp67_ASAP7_75t_$primary_tag
  set count 0
  for {set round 0} {$round < 12} {incr round} {
    # Repair leaves every net on the estimate, so read the kept nets' extraction again before each look.
    estimate_parasitics -placement
    read_spef -corner $corners $::env(ECO_SPEF)
    read_sdc flow/column/$mode.sdc
    set targets [dict create]
    foreach path [find_timing_paths -path_delay min -through [new_output_pins] -slack_max $hold_margin \
                    -group_path_count 50 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        set cell [string range $name 0 [expr {[string last / $name] - 1}]]
        if {[get_property $pin direction] eq "input" && [is_new $cell]} {
          dict set targets $name $cell
          break
        }
      }
    }
    if {[dict size $targets] == 0} break
    dict for {name cell} $targets {
      lassign [[$block findInst $cell] getLocation] x y
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name] -buffer_name eco_relock_hold_$step$count \
        -net_name eco_relock_net_hold_$step$count -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      puts "repair: delay cell eco_relock_hold_$step$count ahead of $name"
      incr count
    }
  }
  figure delay_cells $count
  figure hold_ps_mended [format %.1f [worst_slack -min]]
  if {$count} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_relock_hold_* [$inst getName]]} {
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
}

figure new_cells [new_cell_count]
close $summary
write_db $build/2_$step.odb
puts "repair: wrote $build/2_$step.odb"
