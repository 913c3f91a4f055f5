# Detailed routing on the guides of the global-route stage

source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
# ROUTE_RESUME=N continues an unfinished route from the database that the router wrote after its pass N (see below).
# The router then keeps the wires it finds, routes what has none, and repairs from the markers it finds.
set pass_dir [file join $build_dir route_passes]
if {[info exists ::env(ROUTE_RESUME)]} {
  set resume [file join $pass_dir drt_iter$::env(ROUTE_RESUME).odb]
  if {![file exists $resume]} {
    error "route: no database of pass $::env(ROUTE_RESUME) at $resume"
  }
  file copy -force $resume [file join $build_dir route_resume.odb]
  load_corners_stage route_resume
} else {
  load_corners_stage grt
}
if {![grt::have_routes]} {
  error "route: the global-route database holds no guides"
}

set_routing_layers -signal M2-M7 -clock M4-M7

# Route on 14 threads, pinned so that the result repeats. Detailed routing is most of the flow's time, and
# nothing else of the flow runs beside it.
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 14}]
# Write the database after each pass that leaves violations, so that a route longer than a session can go on from its
# last pass in the next one (the router's snapshot debug switch, which writes drt_iterN.odb)
file delete -force $pass_dir
file mkdir $pass_dir
detailed_route_debug -snapshot_dir $pass_dir
set_debug_level DRT snapshot 1
# ROUTE_END_ITER stops the router after that many repair passes, for a first look at a routed database
set passes [expr {[info exists ::env(ROUTE_END_ITER)] ? [list -droute_end_iter $::env(ROUTE_END_ITER)] : {}}]
detailed_route -output_drc [file join $report_dir route_drc.rpt] -verbose 1 \
  -drc_report_iter_step 5 {*}$passes
check_antennas -report_file [file join $report_dir route_antennas.rpt]
save_stage route
