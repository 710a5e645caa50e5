# Relock ECO: fill

source flow/common/platform.tcl
set build $::env(ECO_BUILD)
read_db $build/3_routed.odb
set db [ord::get_db]
set block [ord::get_db_block]

# the new cells' spans, row by row
set file [open $build/kept_cells.txt]
foreach name [split [string trim [read $file]] "\n"] {
  set kept($name) 1
}
close $file
set spans [dict create]
foreach inst [$block getInsts] {
  if {[info exists kept([$inst getName])]} continue
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}

# Lay each filler back where no new cell stands, under its own name.
set restored 0
set left {}
set file [open $build/fill_before.tsv]
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] name master x y orient status
  set master [$db findMaster $master]
  set free 1
  if {[dict exists $spans $y]} {
    set right [expr {$x + [$master getWidth]}]
    foreach span [dict get $spans $y] {
      if {$x < [lindex $span 1] && $right > [lindex $span 0]} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    lappend left $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
close $file
puts "fill: laid back $restored fillers, left out [llength $left] under new cells"
set file [open $build/fill_left_out.txt w]
puts $file [join $left "\n"]
close $file

# Fill the rest, where new cells moved aside or removed gates stood.
set fillers {}
foreach vt $vt_list {
  lappend fillers FILLERxp5_ASAP7_75t_$vt_tag($vt) FILLER_ASAP7_75t_$vt_tag($vt)
}
set before [llength [$block getInsts]]
filler_placement -prefix ECO_RELOCK_FILLER_ $fillers
puts "fill: added [expr {[llength [$block getInsts]] - $before}] fillers"
global_connect
check_placement -verbose
write_db $build/6_eco.odb
puts "fill: wrote $build/6_eco.odb"
