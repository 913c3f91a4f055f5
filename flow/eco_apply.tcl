# Make the ECO's threshold-voltage swaps on the routed database as the router wrote it
#
# flow/eco.tcl chooses the swaps on extracted parasitics, which rewrite the database's wires and drop the router's
# patches, so it writes no database. This session reads the routed database, which no extraction has touched,
# swaps each listed cell's master, and writes the ECO's database. It times nothing.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] footprint.tcl]
load_stage route
set block [ord::get_db_block]
set db [ord::get_db]

set swap_file [file join $build_dir eco_swaps.txt]
if {![file exists $swap_file]} {
  error "eco_apply: no swap list at $swap_file"
}
set handle [open $swap_file]
set lines [split [string trim [read $handle]] "\n"]
close $handle

set swapped 0
foreach line $lines {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 3} {
    error "eco_apply: unreadable line in $swap_file: $line"
  }
  lassign $line name old_name new_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_apply: $name is not in the routed database"
  }
  set old [$inst getMaster]
  if {[$old getName] ne $old_name} {
    error "eco_apply: $name is [$old getName] in the routed database, not $old_name"
  }
  set new [$db findMaster $new_name]
  if {$new eq "NULL"} {
    error "eco_apply: no master $new_name"
  }
  if {[master_shapes $old] ne [master_shapes $new]} {
    error "eco_apply: $name would go from $old_name to $new_name, whose outline or pins differ"
  }
  if {![$inst swapMaster $new]} {
    error "eco_apply: the database refused to swap $name to $new_name"
  }
  incr swapped
}
puts "eco_apply: $swapped cells swapped on the routed database"
save_stage eco
