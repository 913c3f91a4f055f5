# Detailed routing on the guides of the global-route stage

source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
# ROUTE_RESUME=N continues an unfinished route from the database that the router wrote after its pass N, which only a
# first route with ROUTE_SNAPSHOTS=1 writes (see below).
set pass_dir [file join $build_dir route_passes]
set resume [expr {[info exists ::env(ROUTE_RESUME)] ? $::env(ROUTE_RESUME) : ""}]
if {$resume ne ""} {
  if {![string is integer -strict $resume] || $resume < 0} {
    error "route: ROUTE_RESUME must be a pass number, not $resume"
  }
  set resume_db [file join $pass_dir drt_iter$resume.odb]
  if {![file exists $resume_db]} {
    error "route: no database of pass $resume at $resume_db"
  }
  file copy -force $resume_db [file join $build_dir route_resume.odb]
  load_corners_stage route_resume
} else {
  load_corners_stage grt_shift
}
if {![grt::have_routes]} {
  error "route: the global-route database holds no guides"
}

set_routing_layers -signal M2-M7 -clock M4-M7

# Route on 14 threads, pinned so that the result repeats. Detailed routing is most of the flow's time, and
# nothing else of the flow runs beside it.
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 14}]
set report [file join $report_dir route_drc.rpt]
# ROUTE_END_ITER stops the router after that many repair passes, for a first look at a routed database
set end_pass [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : ""}]

# The repair passes of the router's own schedule from its pass 3 on, as its step command takes them: clip size in
# gcells, offset, maze iterations, route shape, marker and fixed shape costs, marker decay, rip-up mode (0 nets in
# markers, 1 all nets, 2 nets near markers), follow guides. The router's route shape cost is 8 and its marker cost 32.
# Passes 3 to 40 are listed; the router's list goes on to pass 64 with longer maze searches, which no route of this
# block has needed. The router widens a region after a congested pass; stepped passes keep the listed size.
proc repair_schedule {} {
  set rows {}
  foreach {shape fixed} {8 16  16 24} {
    foreach offset {0 -1 -2 -3 -4 -5 -6} {
      set f [expr {$offset <= -5 && $shape == 16 ? 32 : $fixed}]
      lappend rows [list 7 $offset 8 $shape 32 $f 0.95 0 0]
    }
  }
  lappend rows {7 -3 8 8 32 32 0.95 1 0}
  foreach {offset shape fixed mode} {0 32 32 0  -1 32 32 0  -2 32 80 0  -3 32 80 0  -4 32 80 0  -5 8 80 2  -6 32 80 0} {
    lappend rows [list 7 $offset 8 $shape 32 $fixed 0.95 $mode 0]
  }
  lappend rows {5 -2 8 8 32 80 0.95 1 0}
  foreach {offset shape marker fixed mode} {0 64 64 80 0  -1 64 64 80 0  -2 64 64 80 0  -3 64 64 80 0
                                            -4 8 32 400 2  -5 64 64 400 0  -6 64 64 400 0} {
    lappend rows [list 7 $offset 8 $shape $marker $fixed 0.95 $mode 0]
  }
  lappend rows {3 -1 8 8 32 400 0.95 1 0}
  foreach {offset shape marker fixed decay mode} {0 128 128 400 0.95 0  -1 128 128 400 0.95 0  -2 128 128 400 0.95 0
                                                  -3 8 32 400 0.95 2  -4 128 128 400 0.95 0  -5 128 128 400 0.95 0
                                                  -6 128 128 800 0.99 0} {
    lappend rows [list 7 $offset 8 $shape $marker $fixed $decay $mode 0]
  }
  return $rows
}

if {$resume eq ""} {
  # A first route runs the router's own schedule. With ROUTE_SNAPSHOTS=1 it also writes the database after each pass
  # that leaves violations (the router's snapshot debug switch, which writes drt_iterN.odb), so that a route longer
  # than a session can go on from its last pass in the next one. The switch is off by default: run r14's route,
  # written with it, ended at 0 violations by the router's count, yet its database held corner-spacing and M2
  # minimum-area markers and wires that did not reach the GDS, which run r11's route, written without it, did not
  # (record 14). In snapshot mode the router writes its wires back to the database after every pass.
  file delete -force $pass_dir
  if {[info exists ::env(ROUTE_SNAPSHOTS)] && $::env(ROUTE_SNAPSHOTS) eq "1"} {
    file mkdir $pass_dir
    detailed_route_debug -snapshot_dir $pass_dir
    set_debug_level DRT snapshot 1
    puts "route: writing the database after each pass to $pass_dir"
  }
  set passes [expr {$end_pass ne "" ? [list -droute_end_iter $end_pass] : {}}]
  detailed_route -output_drc $report -verbose 1 -drc_report_iter_step 5 {*}$passes
} else {
  # A resumed route. The router's own schedule takes wires that it finds in the database for a finished first route
  # and runs its first three passes in incremental mode, which routes only nets without wires and repairs nothing; on
  # a window of this block each such pass took as long as a first pass. So the router is stepped here: one
  # incremental pass over the whole die, which reads the markers, then its repair passes from the one after pass N,
  # until no marker is left. The pass databases stay, so that the same pass can be resumed again.
  detailed_route -single_step_dr -output_drc $report -verbose 1
  puts "route: resumed from pass $resume, incremental pass"
  drt::step_dr 7 0 3 8 0 8 0.95 3 1
  set schedule [repair_schedule]
  set pass [expr {max($resume + 1, 3)}]
  while {[drt::detailed_route_num_drvs] > 0 && ($end_pass eq "" || $pass <= $end_pass)} {
    set row [expr {$pass - 3}]
    if {$row >= [llength $schedule]} {
      break
    }
    puts "route: pass $pass ([lindex $schedule $row]), [drt::detailed_route_num_drvs] violations before it"
    drt::step_dr {*}[lindex $schedule $row]
    incr pass
  }
  drt::step_end
  puts "route: [drt::detailed_route_num_drvs] violations after pass [expr {$pass - 1}]"
}
check_antennas -report_file [file join $report_dir route_antennas.rpt]
save_stage route
