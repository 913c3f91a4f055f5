# Post-route setup repair that needs no new routing: threshold-voltage swaps only
#
# A post-route ECO that adds or resizes cells needs an incremental detailed route, and on this block the router's
# incremental mode went past the machine's 47 GB twice (run r11, record 11), so slew, hold and the shift mode are
# repaired before the detailed route (flow/grt.tcl, flow/grt_shift.tcl). What the route still leaves in setup is
# repaired here by swapping cells on the failing paths from LVT to SLVT: the two flavours of a cell have the same
# outline and the same pin shapes, so every wire stays as routed and only the implant in the GDS changes. Clock tree
# cells of a late branch are swapped the same way first (flow/clock_eco.tcl). The session checks that, and that no
# cell was added or removed.
#
# This session times on extracted parasitics, and extraction rewrites every net's wire in the database and drops the
# router's patches (the small metal rectangles that give a via its end enclosure and a short wire its area): run r14's
# and run r17's databases, written by this session, held about 24,000 V1 enclosure markers and wires that the GDS
# lost, which the routed database did not (record 16). So this session writes no database. It writes the swaps to
# build/flow/eco_swaps.txt, and flow/eco_apply.tcl makes them on the routed database as the router wrote it.

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] footprint.tcl]
set ::clock_tree_built 1
load_corners_stage route
set block [ord::get_db_block]

set swap_file [file join $build_dir eco_swaps.txt]
file delete -force $swap_file

# Swap nothing when ECO_REPAIR is 0
if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) == 0} {
  puts "eco: ECO_REPAIR is 0, no cell is swapped"
  close [open $swap_file w]
  exit
}

# Every cell's master on the routed database
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getMaster]
}

# Time on extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef [file join $build_dir eco_start.spef]
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_corners eco_start
report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1

# Repair setup at SS by threshold-voltage swaps alone, with a small margin for the gap to signoff's own timing. A
# swap on a routed database crashes in the global router's callback unless its incremental mode is on (run r11's
# database); no net is routed again, since the swaps keep every pin.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# First bring a late clock branch and a late SRAM clock forward by swaps of clock cells (flow/clock_eco.tcl gives
# why), since that takes setup from the paths into the branch's registers
source [file join [file dirname [info script]] clock_eco.tcl]
set clock_swaps [clock_eco_repair]
repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence vt_swap -skip_last_gasp
report_corners eco_repaired
if {[dict size $clock_swaps] > 0 && [sta::worst_slack_scene [sta::find_scene slow] max] < 0} {
  puts "eco: setup repair did not win back what the clock swaps took, so they are undone"
  clock_eco_undo $clock_swaps
  repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence vt_swap -skip_last_gasp
  report_corners eco_repaired_again
}

# Take the allocation loop on to its reserve by more swaps, then time with the plain constraints again
set hold_before [expr {min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min])}]
set setup_before [sta::worst_slack_scene [sta::find_scene slow] max]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [$inst getMaster]
}
reserve_loop_margin
repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence vt_swap -skip_last_gasp
report_loop_margin eco_reserve
release_loop_margin
report_corners eco_reserve_plain

# Undo those swaps if they cost hold below 5 ps or setup below zero, since a faster cell on the loop also
# shortens the hold paths that share it, and no buffer can be added after the route
set hold_after [expr {min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min])}]
set setup_after [sta::worst_slack_scene [sta::find_scene slow] max]
if {($hold_after < $hold_before && $hold_after < 5e-12) || ($setup_after < $setup_before && $setup_after < 0)} {
  set undone 0
  foreach inst [$block getInsts] {
    set master [dict get $masters_before [$inst getName]]
    if {[$inst getMaster] ne $master} {
      if {![$inst swapMaster $master]} {
        error "eco: [$inst getName] could not go back to [$master getName]"
      }
      incr undone
    }
  }
  puts "eco: the loop's swaps cost hold or setup, so its $undone swaps are undone"
  report_corners eco_reserve_undone
}

# Bring late capture clocks of failing hold paths earlier, by the same swaps of clock cells
set hold_swaps [clock_eco_hold]
puts "eco: [dict size $hold_swaps] clock cells swapped for hold"
report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1

# Check that the repair only swapped flavours, and write the swaps: instance, old master, new master
set swapped 0
set count 0
set lines {}
foreach inst [$block getInsts] {
  incr count
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco: the repair added $name, which would need new routing"
  }
  set old [dict get $before $name]
  set new [$inst getMaster]
  if {$old ne $new} {
    if {[master_shapes $old] ne [master_shapes $new]} {
      error "eco: $name went from [$old getName] to [$new getName], whose outline or pins differ"
    }
    lappend lines [list $name [$old getName] [$new getName]]
    incr swapped
  }
}
if {$count != [dict size $before]} {
  error "eco: the repair removed [expr {[dict size $before] - $count}] cells"
}
set handle [open $swap_file.tmp w]
foreach line $lines {
  puts $handle $line
}
close $handle
file rename -force $swap_file.tmp $swap_file
puts "eco: $swapped cells swapped to another threshold voltage, every one with the same outline and pins, listed in $swap_file"
