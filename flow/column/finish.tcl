# Column final database and reports

# Report each corner in a session of its own, as the clock tree does. The write step writes the final files and
# reports at SS, and the fast step reads them back and reports at FF.
source flow/common/platform.tcl
set step $::env(COLUMN_FINISH_STEP)
set corners [expr {$step eq "fast" ? "FF" : "SS"}]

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

if {$step eq "write"} {
  read_db $build/6_eco.odb
  set block [ord::get_db_block]

  # Write the database, the DEF for the GDS and the netlist before extraction, which drops the router's patches.
  global_connect
  write_db $build/final.odb
  write_def $build/final.def

  # Leave fill and taps out of the netlist, since they hold no logic.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $build/final.v
  puts "finish: wrote $build/final.odb, final.def and final.v"

  # Extract once, since the platform has one set of rules.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/final.spef
  puts "finish: wrote $build/final.spef"
} else {
  read_db $build/final.odb
}
read_spef $build/final.spef

# Read the constraints, so that the port budgets count from the extracted arrivals.
source flow/common/rc.tcl
set ::clock_tree_built 1
read_sdc flow/column/func.sdc

# report timing and the tree of both levels on the extracted wires
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout input_pin} -digits 1 \
  > $reports/final_paths_$corners.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/final_hold_$corners.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical_$corners.txt
stage_summary final $reports/final_summary_$corners.txt
levels_summary final $reports/final_summary_$corners.txt
