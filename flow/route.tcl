# Global and detailed routing

source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
load_corners_stage cts

# Route signals on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only the grid.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Route globally, and stop on overflow with the congestion report
pin_access
set congestion [file join $report_dir congestion.rpt]
if {[catch {global_route -congestion_report_file $congestion -congestion_iterations 50 -verbose} message]} {
  save_stage route_failed
  puts "route: global route overflows ($message), see $congestion"
  exit 1
}
write_guides [file join $build_dir route.guide]

# Report timing on global-route parasitics
estimate_parasitics -global_routing
report_corners global_route

# Repair antennas by the technology's rules
repair_antennas -iterations 5
check_antennas

# Route in detail
detailed_route -output_drc [file join $report_dir route_drc.rpt] -output_maze [file join $build_dir maze.log] -verbose 1
check_antennas -report_file [file join $report_dir route_antennas.rpt]
save_stage route
