# Relock ECO: cone swap on the routed column

package require json
source flow/common/platform.tcl
set build $::env(ECO_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]

# Netlists write bus bits plain, and the database holds them with their brackets escaped.
proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set file [open $build/cone.json]
set cone [json::json2dict [read $file]]
close $file

# Note the kept cells and nets, which repair must leave as they are.
set file [open $build/kept_cells.txt w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    puts $file [$inst getName]
  }
}
close $file
set file [open $build/kept_nets.txt w]
foreach net [$block getNets] {
  puts $file [$net getName]
}
close $file

# Note each net's pins, to find the nets whose pins change.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# Take the fill out and note it, so that the fill stage can lay each filler back where no new cell stands.
set file [open $build/fill_before.tsv w]
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    puts $file [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]] "\t"]
    incr fill_count
  }
}
close $file
remove_fillers
puts "patch: removed $fill_count fill cells"

# old cone: the gates behind the changed registers' data inputs
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} {
    return 0
  }
  return [expr {![string match {*DFF*} [$master getName]] && ![string match {SDF*} [$master getName]]
                && ![string match {DHL*} [$master getName]] && ![string match {DLL*} [$master getName]]
                && ![string match {ICG*} [$master getName]]}]
}
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set old_cone [dict create]
set pending {}
dict for {register entry} [dict get $cone registers] {
  lappend pending [dict get $entry old_net]
}
while {[llength $pending]} {
  set pending [lassign $pending name]
  set net [$block findNet [odb_name $name]]
  if {$net eq "NULL"} continue
  set inst [driver_inst $net]
  if {$inst eq "" || ![is_logic $inst] || [dict exists $old_cone [$inst getName]]} continue
  dict set old_cone [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [[$iterm getNet] getName]
    }
  }
}
puts "patch: the old cone holds [dict size $old_cone] gates"

# new gates and their inner nets
set added {}
foreach cell [dict get $cone cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "patch: no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  lappend added $inst
  dict for {pin name} [dict get $cell pins] {
    set net [$block findNet [odb_name $name]]
    if {$net eq "NULL"} {
      if {![string match eco_relock_net_* $name]} {
        error "patch: boundary net $name is missing from the layout"
      }
      set net [odb::dbNet_create $block $name]
    }
    [$inst findITerm $pin] connect $net
  }
}

# Hand each changed register its new data input.
set changed_registers [dict create]
foreach register [dict keys [dict get $cone registers]] {
  dict set changed_registers [string map {\\ {}} [odb_name $register]] 1
  dict set changed_registers [odb_name $register] 1
}
set file [open $build/changed_registers.txt w]
puts $file [join [dict keys [dict get $cone registers]] "\n"]
close $file
dict for {register entry} [dict get $cone registers] {
  set inst [$block findInst [odb_name $register]]
  set iterm [$inst findITerm D]
  $iterm disconnect
  $iterm connect [$block findNet [odb_name [dict get $entry net]]]
  puts "patch: $register/D from [dict get $entry old_net] to [dict get $entry net]"
}

# Remove the old cone's gates that drive nothing now, until none is left, and the nets left without a pin.
set removed {}
set removed_nets {}
set changed 1
while {$changed} {
  set changed 0
  foreach name [dict keys $old_cone] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        set loaded 1
      }
    }
    if {$loaded} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
        lappend nets [$iterm getNet]
      }
    }
    lappend removed "$name [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        lappend removed_nets [$net getName]
        odb::dbNet_destroy $net
      }
    }
    set changed 1
  }
}

# Place the new gates where the squared wire length to their neighbours is least, by moving each to the mean place
# of its neighbours until the places settle: the drivers of the kept nets that it reads, and every pin of the new
# nets. The loads of a kept net are left out, since the gate hangs on that net as one more load and their places
# say nothing of where it belongs.
proc pin_place {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc neighbour_places {inst new_names {fixed_only 0}} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[dict exists $new_names [$net getName]]} {
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        set kept [expr {![dict exists $::new_cells [[$other getInst] getName]]}]
        if {$fixed_only && !$kept} continue
        foreach copy [lrepeat [expr {$kept && [$other isInputSignal] ? 4 : 1}] x] {
          lappend places [pin_place $other]
        }
      }
    } elseif {[$iterm isInputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend places [pin_place $other]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $places
}
set new_nets [dict create]
set new_cells [dict create]
foreach cell [dict get $cone cells] {
  dict set new_cells [dict get $cell name] 1
  dict for {pin name} [dict get $cell pins] {
    if {[string match eco_relock_net_* $name]} {
      dict set new_nets $name 1
    }
  }
}

# Start from the mean of the kept neighbours, then the mean of the gates placed so far.
set started [dict create]
foreach pass {1 2 3 4} {
  foreach inst $added {
    if {[dict exists $started [$inst getName]]} continue
    set x 0
    set y 0
    set count 0
    foreach place [neighbour_places $inst $new_nets] {
      incr x [lindex $place 0]
      incr y [lindex $place 1]
      incr count
    }
    if {$count == 0 || ($pass == 1 && [llength [neighbour_places $inst $new_nets 1]] == 0)} continue
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    dict set started [$inst getName] 1
  }
}
proc settle {movable} {
  global new_nets
  for {set pass 0} {$pass < 200} {incr pass} {
    set moved 0
    foreach inst $movable {
      set places [neighbour_places $inst $new_nets]
      set x 0
      set y 0
      foreach place $places {
        incr x [lindex $place 0]
        incr y [lindex $place 1]
      }
      set place [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
      lassign [$inst getLocation] old_x old_y
      set moved [expr {max($moved, abs([lindex $place 0] - $old_x) + abs([lindex $place 1] - $old_y))}]
      $inst setLocation {*}$place
    }
    if {$moved < 100} break
  }
  puts "patch: new gates placed in [expr {$pass + 1}] passes"
}
settle $added

# A kept net cannot be buffered, so where its new loads lie far from its driver, give them a buffer of their own
# beside the driver. The kept net then only grows a short stub, and repair can buffer the new net behind it.
set movable $added
set taps 0
set kept_inputs {}
dict for {name entry} [dict get $cone boundary] {
  lappend kept_inputs [dict get $entry net]
}
dict for {name layout_net} [dict get $cone inverted] {
  lappend kept_inputs $layout_net
}
foreach name [lsort -unique $kept_inputs] {
  set net [$block findNet [odb_name $name]]
  set source ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [pin_place $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set source [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set loads {}
  set far 0
  foreach iterm [$net getITerms] {
    set load [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && ([dict exists $new_cells $load]
                                   || ([dict exists $changed_registers $load] && [[$iterm getMTerm] getName] eq "D"))} {
      lappend loads $iterm
      lassign [pin_place $iterm] x y
      if {abs($x - [lindex $source 0]) + abs($y - [lindex $source 1]) > 40000} {
        set far 1
      }
    }
  }
  if {!$far} continue
  set tap [odb::dbInst_create $block [$db findMaster $buffer_cell] eco_relock_tap_$taps]
  set tap_net [odb::dbNet_create $block eco_relock_net_tap_$taps]
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $tap_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tap_net
  }
  $tap setLocation {*}$source
  lappend added $tap
  dict set new_cells [$tap getName] 1
  dict set new_nets [$tap_net getName] 1
  puts "patch: tap buffer [$tap getName] on [$net getName] for [llength $loads] loads"
  incr taps
}
if {$taps} {
  settle $movable
}
foreach inst $added {
  $inst setPlacementStatus PLACED
}

# Legalize the new gates with every kept cell locked where it is.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the nets whose pins changed, and the new ones
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    lappend touched $name
  }
}
set touched [lsort $touched]

# Their wires no longer reach every pin: take them out for the route stage.
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set file [open $build/patch_added.txt w]
foreach inst $added {
  puts $file "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
close $file
set file [open $build/patch_removed.txt w]
puts $file [join $removed "\n"]
close $file
set file [open $build/patch_nets.txt w]
puts $file [join $touched "\n"]
close $file
set file [open $build/patch_removed_nets.txt w]
puts $file [join $removed_nets "\n"]
close $file

set summary [open $reports/patch.txt w]
foreach {label value} [list cells_added [llength $added] cells_removed [llength $removed] \
    nets_changed [llength $touched] nets_removed [llength $removed_nets] old_cone_gates [dict size $old_cone]] {
  puts "patch: $label $value"
  puts $summary "$label $value"
}
close $summary
write_db $build/1_patch.odb
puts "patch: wrote $build/1_patch.odb"
