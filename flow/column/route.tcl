# Column routing

# Run each corner in a session of its own, as the clock tree does, since with both loaded the gated axil_clk takes
# the slow corner's slew at its gate at FF. The balance step balances the taps again on the global routes, the trim
# step trims the forwarded clocks at FF against the balance step's offsets at SS, the global step repairs at SS, the hold step repairs hold at FF, the check step repairs setup once more and judges
# the result at SS, and the detail step routes and fills. Repair runs in a session of its own after balancing, since it stops on the
# parasitics that the incremental routes of balancing leave (EST-0104).
source flow/common/platform.tcl
set step $::env(COLUMN_ROUTE_STEP)
set corners [expr {$step in {trim hold} ? "FF" : "SS"}]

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

# Route signals from M2, above the cells' pins and rails, to M7, the column's top signal layer, and clocks from M4,
# where the clock wire estimate lies.
set bottom_layer M2
set top_layer M7

if {$step eq "detail"} {
  read_db $build/6_1_grt.odb
  set block [ord::get_db_block]
  set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer

  # detailed route, saved before fill
  detailed_route -output_drc $reports/drt_violations.rpt -verbose 1
  write_db $build/6_2_droute.odb

  # Fill every row with plain fillers of each flavour, which carry only the rails, so that they cannot break the
  # routed wires' spacing and each gap keeps its neighbours' implant.
  set fillers {}
  foreach vt $vt_list {
    lappend fillers FILLERxp5_ASAP7_75t_$vt_tag($vt) FILLER_ASAP7_75t_$vt_tag($vt)
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose

  write_db $build/6_route.odb
  puts "route: wrote $build/6_route.odb"
  exit
}

read_db $build/[dict get {balance 5_cts.odb trim 6_1_balanced.odb global 6_1_trimmed.odb hold 6_1_setup.odb
  check 6_1_hold.odb} $step]
set block [ord::get_db_block]
set_dont_use $dont_use
unset_dont_use [get_lib_cells */HB*xp67_*]
set ::clock_tree_built 1
read_sdc flow/column/func.sdc
source flow/common/rc.tcl

# Keep a quarter of each layer free for the detailed router, as the platform does.
set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer 0.25

# global route
pin_access
global_route -congestion_report_file $reports/grt_congestion_$step.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Balance the taps again on the routed clock wires, which run longer on the trunk than the placement estimate.
if {$step eq "balance"} {
  set change [balance_taps SS BUFx12_ASAP7_75t_$primary_tag 22.0 {global_route -start_incremental} {
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
  } [dict create head BUFx12_ASAP7_75t_$vt_tag(SLVT) gate BUFx12_ASAP7_75t_$vt_tag(SLVT)]]
  puts "route: [format %+d $change] tap delay buffers"

  # Split the leaf clock nets whose far sinks miss the clock slew limit here, so that the detailed route lays their
  # wires and the ECO stage repairs hold on them as routed. In column-r16 the ECO stage split two leaf nets, and a hold
  # path that it repaired to +10.8 ps at FF, with the touched nets on their estimate, read -6.1 ps on the new wires.
  global_route -start_incremental
  puts "route: [split_far_sinks 60.0 40.0] clock split buffers"
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing

  # Trim both forwarded clocks again by their last buffers at SS, as at the clock tree, and at FF in the hold step.
  trim_forward_taps SS {global_route -start_incremental} {
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
  } $build/trim_grt_SS.tsv
  check_placement -verbose
  write_db $build/6_1_balanced.odb
  puts "route: wrote $build/6_1_balanced.odb"
  exit
}

# Repair on the global routes' parasitics, rerouting the nets that repair and legalization touched.
if {$step eq "global"} {
  # Repair slew and load with a fifth in hand for the detailed routes, with the test controls let go as at the clock
  # tree, since repair skips the nets that case analysis holds constant.
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design -slew_margin 20 -cap_margin 20
  read_sdc flow/column/func.sdc
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 10
  repair_timing -hold -hold_margin 15
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  check_placement -verbose
  write_db $build/6_1_setup.odb
  puts "route: wrote $build/6_1_setup.odb"
  exit
}

# Trim both forwarded clocks for the worse of SS and FF, from the balance step's offsets at SS. Like balancing, this
# runs in a session of its own, ahead of repair.
if {$step eq "trim"} {
  trim_forward_taps FF {global_route -start_incremental} {
    detailed_placement
    global_route -end_incremental
  } "" $build/trim_grt_SS.tsv
  check_placement -verbose
  write_db $build/6_1_trimmed.odb
  puts "route: wrote $build/6_1_trimmed.odb"
  exit
}

if {$step eq "hold"} {
  repair_timing -hold -hold_margin 15
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  check_placement -verbose
  write_db $build/6_1_hold.odb
  puts "route: wrote $build/6_1_hold.odb"
  estimate_parasitics -global_routing
  report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/grt_hold_FF.txt
  stage_summary grt $reports/grt_summary_FF.txt
  levels_summary grt $reports/grt_summary_FF.txt
  exit
}

# Repair setup once more at SS, since hold repair at FF cannot see what its buffers cost there. The clock tree's hold
# buffer on s_axis_tvalid took 108 ps at SS on a path with 30 ps to spare.
repair_timing -setup -setup_margin 5
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing

# Stop before detailed routing while timing is far from closed, since routing will not recover it.
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout input_pin} -digits 1 > $reports/grt_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/grt_hold_SS.txt
stage_summary grt $reports/grt_summary_SS.txt
levels_summary grt $reports/grt_summary_SS.txt
if {[worst_slack -max] < -50 || [worst_slack -min] < -10} {
  error "route: timing at global route is too far off to route ([worst_slack -max] ps setup, [worst_slack -min] ps hold)"
}

# The technology LEF carries no antenna rules, so the check has nothing to judge and no diode is needed.
check_antennas

write_db $build/6_1_grt.odb
puts "route: wrote $build/6_1_grt.odb"
