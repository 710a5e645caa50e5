# Relock ECO: list the nets to route and write the DEF for the scratch route

set build $::env(ECO_BUILD)
read_db $build/2_setup.odb
set block [ord::get_db_block]

# Every net with pins to join and no wires: those the patch and repair changed or added
set names {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend names [$net getName]
}
set names [lsort $names]
set file [open $build/route_nets.txt w]
puts $file [join $names "\n"]
close $file
puts "route: [llength $names] nets to route"

# Each net that the patch changed must be among them.
set file [open $build/patch_nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
  if {[lsearch -exact -sorted $names $name] < 0 && [$block findNet $name] ne "NULL"} {
    error "route: changed net $name has wires"
  }
}
close $file

write_def $build/route_in.def
puts "route: wrote $build/route_in.def"
