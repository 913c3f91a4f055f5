# Post-route timing repair

source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
load_corners_stage final
set block [ord::get_db_block]

# Time on extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef [file join $build_dir eco_start.spef]
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_corners eco_start

# Note every cell's master and place, to find what the repair adds or changes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair setup, then hold, at both corners
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 5
claim_copy_cells
pull_into_fences

# Legalize only the new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } else {
    $inst setPlacementStatus LOCKED
  }
}
legalize_in_fences -max_displacement {2000 400}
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
puts "eco: [dict size $rerouted] nets to reroute"
global_route -end_incremental -congestion_report_file [file join $report_dir eco_congestion.rpt]
detailed_route -output_drc [file join $report_dir eco_drc.rpt] -verbose 1

# Refill and save
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
global_connect
check_placement -verbose
save_stage eco
write_def [file join $build_dir eco.def]

# Report the repaired timing on fresh parasitics
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef [file join $build_dir eco.spef]
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_corners eco
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
