# Post-route timing repair, the functional session of the ECO on the routed database
#
# It starts from the shift session's database (flow/eco_shift.tcl), repairs slew, setup and hold in the functional
# mode, then legalizes every cell that either session added or changed, destroys the wires of their nets and global
# routes them again. flow/eco_route.tcl routes them in detail.

source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
load_corners_stage eco_shift
set block [ord::get_db_block]

# Pass the routed database on unchanged when ECO_REPAIR is 0, for a first look at a capped routing run whose
# rerouting would take another full pass
if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) == 0} {
  puts "eco: ECO_REPAIR is 0, the routed database is passed on unchanged"
  save_stage eco_repaired
  exit
}

# Every cell's master and place on the routed database, as the shift session noted them
set before {}
set handle [open [file join $build_dir eco_before.txt]]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line name master x y
  dict set before $name [list $master [list $x $y]]
}
close $handle
if {[dict size $before] == 0} {
  error "eco: no cells in eco_before.txt"
}
proc changed_since_route {} {
  global before block
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Give every tie load that repair shared out its own tie cell
puts "eco: [split_tie_nets] tie loads given their own tie cell"

# Time on extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef [file join $build_dir eco_start.spef]
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_corners eco_start

# Repair slew and capacitance on the routed wires, then setup and hold at both corners
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# The global router follows the changes made in this session only. Connect the pins of the cells that the shift
# session added or changed again, so that their nets are routed anew with this session's.
set shift_changed [changed_since_route]
foreach inst $shift_changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    $iterm disconnect
    $iterm connect $net
  }
}
puts "eco: [llength $shift_changed] cells added or changed by the shift session"
if {[llength $shift_changed] > [dict size $before] / 20} {
  error "eco: [llength $shift_changed] cells differ from the routed database, which is more than a repair changes"
}

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 5
report_corners eco_repaired

# Legalize only the new and resized cells. Each is first claimed by its copy's fence and moved into it.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed [list $inst {*}[$inst getLocation]]
  } else {
    $inst setPlacementStatus LOCKED
  }
}
legalize_in_fences -max_displacement {2000 400}
set moves {}
foreach entry $changed {
  lassign $entry inst x y
  lassign [$inst getLocation] new_x new_y
  lappend moves [list [expr {(abs($new_x - $x) + abs($new_y - $y)) / double([$block getDbUnitsPerMicron])}] [$inst getName]]
}
set moves [lsort -real -decreasing -index 0 $moves]
puts "eco: largest legalization moves (um): [lrange $moves 0 4]"
set changed [lmap entry $changed {lindex $entry 0}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
puts "eco: [llength $changed] cells added or resized"

# Reroute every net that touches a changed cell
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
    dict set rerouted [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} {
    odb::dbWire_destroy [$net getWire]
    dict set rerouted [$net getName] 1
  }
}
puts "eco: [dict size $rerouted] nets to reroute"
global_route -end_incremental -congestion_report_file [file join $report_dir eco_congestion.rpt]

# Save the repaired database with its new guides. The detailed route runs in a session of its own
# (flow/eco_route.tcl): in this one the timing data and parasitics of both corners stay loaded, and with them the
# router on a routed database of this size went over the machine's 47 GB and was killed (run r11).
save_stage eco_repaired
