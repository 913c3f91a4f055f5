# Detailed route of the ECO's changes, in a session of its own
#
# flow/eco.tcl repaired the routed database, destroyed the wires of every net that touches a new or resized cell
# and global routed those nets again, and saved the result with its guides. This session holds no timing data, so
# that the router, which holds every wire of the block, fits in the machine's memory.

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set build_dir [file join $project_dir build flow]
if {[info exists ::env(FLOW_TRIAL)]} {
  set build_dir [file join $build_dir $::env(FLOW_TRIAL)]
}
set report_dir [file join $build_dir reports]
file mkdir $report_dir
read_db [file join $build_dir eco_repaired.odb]
set block [ord::get_db_block]

if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) == 0} {
  puts "eco_route: ECO_REPAIR is 0, the routed database is passed on unchanged"
  write_db [file join $build_dir eco.odb]
  exit
}
if {![grt::have_routes]} {
  error "eco_route: the repaired database holds no guides"
}

# The layers of the main route (flow/route.tcl)
set_routing_layers -signal M2-M7 -clock M4-M7

# Ten threads, pinned so that the result repeats: on 14 the router's peak on this block is 44.6 GB of the
# machine's 47 (run r11's route), and an ECO route starts with every wire already loaded
set_thread_count [expr {[info exists ::env(ECO_ROUTE_THREADS)] ? $::env(ECO_ROUTE_THREADS) : 10}]
set end_pass [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : ""}]

# The router's repair passes, as flow/route.tcl lists them for a resumed route: only that procedure is taken from it
set handle [open [file join $project_dir flow route.tcl]]
set text [read $handle]
close $handle
set first [string first "proc repair_schedule" $text]
set command ""
foreach line [split [string range $text $first end] "\n"] {
  append command $line "\n"
  if {[info complete $command]} break
}
if {$first < 0 || ![info complete $command]} {
  error "eco_route: no repair_schedule procedure in flow/route.tcl"
}
eval $command

# With wires in the database the router's own schedule runs its first three passes in incremental mode, and on
# this block the first of them (which routes the nets without wires) did 10% of the die in 4 min 50 s on 8 threads
# (run r11), and on a window the other two repaired nothing (record 10). So the router is stepped as for a resumed route: one incremental pass, then
# its repair passes from pass 3 until no marker is left.
proc route_changes {report} {
  global end_pass
  detailed_route -single_step_dr -output_drc $report -verbose 1
  puts "eco_route: incremental pass"
  drt::step_dr 7 0 3 8 0 8 0.95 3 1
  set schedule [repair_schedule]
  set pass 3
  while {[drt::detailed_route_num_drvs] > 0 && ($end_pass eq "" || $pass <= $end_pass)} {
    set row [expr {$pass - 3}]
    if {$row >= [llength $schedule]} {
      break
    }
    puts "eco_route: pass $pass ([lindex $schedule $row]), [drt::detailed_route_num_drvs] violations before it"
    drt::step_dr {*}[lindex $schedule $row]
    incr pass
  }
  set left [drt::detailed_route_num_drvs]
  drt::step_end
  puts "eco_route: $left violations after pass [expr {$pass - 1}]"
}

# The router can stop on a pin without an access point (DRT-1231) on a net that the ECO did not touch, once the
# wires around it have changed. Destroy that net's wires too and route again, up to three times; anything else
# stops the stage.
set log_file [expr {[info exists ::env(ECO_LOG)] ? $::env(ECO_LOG) : ""}]
for {set attempt 1} {1} {incr attempt} {
  puts "eco_route: detailed route, attempt $attempt"
  if {![catch {route_changes [file join $report_dir eco_drc.rpt]} message]} {
    break
  }
  if {$attempt == 3 || ![string match *DRT-1231* $message] || $log_file eq ""} {
    error "eco_route: detailed route failed: $message"
  }
  flush stdout
  set handle [open $log_file]
  set text [read $handle]
  close $handle
  set text [string range $text [string last "eco_route: detailed route, attempt $attempt" $text] end]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {[llength $pins] == 0} {
    error "eco_route: DRT-1231 without a pin that can be read in $log_file"
  }
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_route: DRT-1231 on $pin, which has no net"
    }
    set net [$iterm getNet]
    puts "eco_route: DRT-1231 on $pin, rerouting [$net getName] too"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# The finishing stage reports timing on the extracted parasitics of the routed result
check_antennas -report_file [file join $report_dir eco_antennas.rpt]
write_db [file join $build_dir eco.odb]
puts "flow: wrote [file join $build_dir eco.odb]"
