# Hold repair in scan shift mode on the global-route database, before detailed routing
#
# The stages before this one time the functional mode only, and signoff times shift as well: on run r11's clean
# route, shift hold missed by 25.1 ps at SS on the core reset synchronizer's first flop, whose data input the reset
# pin drives while scan_mode is high (record 11). The post-route ECO can't add cells, since its incremental reroute
# goes past the machine's memory (record 11), so shift hold is repaired here, where the detailed route still follows.
# OpenSTA can't hold both modes' port budgets in one session (an input delay with a reference pin can't be
# replaced), so this session reads the shift constraints alone.

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] estimates.tcl]
source [file join [file dirname [info script]] clock_cells.tcl]
set ::clock_tree_built 1

read_db [file join $build_dir grt_repair.odb]
read_sdc [file join $project_dir constraints shift.sdc]
source [file join $platform_dir setRC.tcl]
set_dont_use [dont_use_cells]
set_wire_rc -clock -layer M5
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
calibrate_signal_rc
if {![grt::have_routes]} {
  error "grt_shift: the global-route database holds no guides"
}
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -global_routing
report_corners grt_shift_start
report_checks -path_delay min -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

# Repair hold at both corners. Setup in shift has a 10 ns period and is not repaired. The margin is the functional
# session's (flow/grt.tcl), for the same change from global-route to extracted parasitics.
global_route -start_incremental
repair_timing -hold -hold_margin $::grt_hold_margin

# Legalize with the clock cells held, as in flow/grt_repair.tcl
set clock_cells [clock_cells]
foreach inst $clock_cells {
  $inst setPlacementStatus FIRM
}
legalize_in_fences -max_displacement {2000 400}
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}
if {[catch {global_route -end_incremental -congestion_report_file [file join $report_dir congestion_grt_shift.rpt]} message]} {
  save_stage grt_failed
  puts "grt_shift: incremental global route overflows ($message)"
  exit 1
}
estimate_parasitics -global_routing

# The hold repair's legalization can move registers and so route leaf clock nets again: shorten any that the
# global router took round the congestion (flow/clock_cells.tcl)
repair_clock_leaves $clock_cells 50 16 3 PLACED
report_corners grt_shift_repaired
report_checks -path_delay min -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
check_placement -verbose
save_stage grt_shift
