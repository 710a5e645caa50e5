# Column abstract and netlists for hand-off

source flow/common/platform.tcl
source flow/common/libraries.tcl
source flow/column/macros.tcl
set_thread_count $::env(THREADS)

set build $::env(COLUMN_BUILD)
set out $::env(HANDOFF_OUT)
file mkdir $out
read_db $build/final.odb
set block [ord::get_db_block]

# list the cells that hold no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP} || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

# write the netlists, with and without fill, taps and decap
write_verilog -remove_cells $physical $out/tmt_column.v
write_verilog -include_pwr_gnd $out/tmt_column_phys.v
puts "handoff_views: wrote $out/tmt_column.v and tmt_column_phys.v"

# write the abstract
write_abstract_lef -bloat_occupied_layers $out/tmt_column_abstract.lef
puts "handoff_views: wrote $out/tmt_column_abstract.lef"

# Record the PLL ring and the supply straps above M7, which the abstract script adds to the LEF.
set dbu [$block getDbUnitsPerMicron]
set shapes [open $out/tmt_column_shapes.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tmt_pll"} continue
  set box [$inst getBBox]
  puts $shapes [format "pll %.3f %.3f %.3f %.3f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
    {expr {double($value) / $dbu}}]]
}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer ni {M8 M9}} continue
      puts $shapes [format "strap %s %s %s %.3f %.3f %.3f %.3f" [$net getName] [$net getSigType] $layer \
        {*}[lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] {expr {double($value) / $dbu}}]]
    }
  }
}
close $shapes
puts "handoff_views: wrote $out/tmt_column_shapes.txt"
