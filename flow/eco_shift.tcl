# Post-route hold repair in scan shift mode, the first session of the ECO on the routed database
#
# The stages time the functional mode only, and signoff times shift as well: run r06 missed hold in shift by
# 50.2 ps at SS on the core reset synchronizer's first flop, whose data input the reset pin drives. OpenSTA can't
# hold both modes' port budgets in one session (an input delay with a reference pin can't be replaced), so this
# session reads the shift constraints alone and repairs hold. The functional session that follows (flow/eco.tcl)
# legalizes and reroutes what both sessions changed.

source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1

# The stage loader reads the functional constraints; this one reads the shift constraints in their place and
# otherwise sets up as load_corners_stage does
read_db [file join $build_dir route.odb]
read_sdc [file join $project_dir constraints shift.sdc]
source [file join $platform_dir setRC.tcl]
set_dont_use [dont_use_cells]
set_wire_rc -clock -layer M5
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set block [ord::get_db_block]

# Note every cell's master and place on the routed database, one Tcl list a line since names hold brackets and
# backslashes, from which the functional session finds what the repairs of both sessions added or changed
set before_file [file join $build_dir eco_before.txt]
set handle [open $before_file w]
foreach inst [$block getInsts] {
  puts $handle [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
}
close $handle

if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) == 0} {
  puts "eco_shift: ECO_REPAIR is 0, the routed database is passed on unchanged"
  save_stage eco_shift
  exit
}

# Time on extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef [file join $build_dir eco_shift_start.spef]
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_corners eco_shift_start
report_checks -path_delay min -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

# Repair hold at both corners. Setup in shift has a 10 ns period and is not repaired here. The margin covers the
# gap to signoff's own timing: on run r06's capped route this session read -32.0 ps at SS on the reset
# synchronizer's flop, where signoff read -50.2 ps.
repair_timing -hold -hold_margin 25
report_corners eco_shift_repaired
report_checks -path_delay min -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

# Save unlegalized: the functional session legalizes and reroutes
save_stage eco_shift
