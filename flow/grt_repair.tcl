# Second repair round on the global routes, with the clock tree where the clock-tree stage left it
#
# The first round's legalization (flow/grt.tcl) shoves the clock tree's cells in the crowded south strip, since they
# are placed cells like any other: in run r12 it moved 255 of them by up to 20 um, and the clock of u_checker_pins'
# held data came 19.6 ps later (record 12). The worst setup slack went from the repair's +15.0 ps to -87.6 ps on the
# global routes of its changes, and a repair round that moved them again left hold at -6.6 ps at FF. This round
# puts every clock cell back where the clock-tree database has it and holds it there, then repairs again.

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] estimates.tcl]
source [file join [file dirname [info script]] clock_cells.tcl]
set ::clock_tree_built 1
load_corners_stage grt
reserve_loop_margin
calibrate_signal_rc
set_routing_layers -signal M2-M7 -clock M4-M7
if {![grt::have_routes]} {
  error "grt_repair: the global-route database holds no guides"
}
set block [ord::get_db_block]

# Route globally the nets that changed, and stop on overflow
proc route_changes {name} {
  global report_dir
  if {[catch {global_route -end_incremental -congestion_report_file [file join $report_dir congestion_$name.rpt]} message]} {
    save_stage grt_failed
    puts "grt_repair: incremental global route overflows ($message)"
    exit 1
  }
}

set clock_cells [clock_cells]

# Put the clock cells back at their clock-tree places and hold them there
global_route -start_incremental
set cts_db [odb::dbDatabase_create]
odb::read_db $cts_db [file join $build_dir cts.odb]
set cts_block [[$cts_db getChip] getBlock]
set restored 0
foreach inst $clock_cells {
  set original [$cts_block findInst [$inst getName]]
  if {$original eq "NULL"} {
    error "grt_repair: clock cell [$inst getName] is not in the clock-tree database"
  }
  if {[$original getLocation] ne [$inst getLocation] || [$original getOrient] ne [$inst getOrient]} {
    $inst setOrient [$original getOrient]
    $inst setLocation {*}[$original getLocation]
    incr restored
  }
  $inst setPlacementStatus FIRM
}
odb::dbDatabase_destroy $cts_db
puts "grt_repair: [llength $clock_cells] clock cells held, $restored of them put back at their clock-tree places"
legalize_in_fences -max_displacement {2000 400}
route_changes grt_clock
estimate_parasitics -global_routing

# Shorten the leaf clock nets that the global router took round the congestion (flow/clock_cells.tcl), and hold
# their buffers with the rest of the tree
foreach inst [repair_clock_leaves $clock_cells 50 16 3 FIRM] {
  if {[lsearch -exact $clock_cells $inst] < 0} { lappend clock_cells $inst }
}
report_corners grt_repair_start
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end

# Repair slew and capacitance with the scan controls free, then setup and hold. The global router's incremental mode
# is on before the repair, so that it follows every net that the repair changes and the repair times its new nets on
# their global routes. Setup is repaired by threshold-voltage swaps alone, which keep every cell's outline and pins,
# so that no cell moves and no net is routed again for it. In runs r12 and r13 the setup repair's buffers and larger
# cells went into the south strip, where the repair's +15.0 ps became -20.5 ps (run r12) and -46.5 ps (run r13) once
# legalized and routed; the legalization of run r13's further round moved cells up to 26 um along the strip, and a
# global route of every net with flow/grt.tcl's layer adjustments then overflowed there by 4,364 against 103 after
# flow/grt.tcl (record 14). Slew and hold repair still add buffers.
proc repair_round {name} {
  global_route -start_incremental
  unset_case_analysis [get_ports {scan_en scan_mode}]
  estimate_parasitics -global_routing
  repair_design -slew_margin $::grt_slew_margin -cap_margin $::grt_slew_margin
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $::grt_setup_margin -repair_tns 100 -sequence vt_swap -skip_last_gasp
  repair_timing -hold -hold_margin $::grt_hold_margin

  # Legalize and route the changes
  legalize_in_fences -max_displacement {2000 400}
  route_changes $name
  estimate_parasitics -global_routing
  report_corners $name
}
repair_round grt_repair_routed

# One round only. A further round of the same kind took run r14's setup from -20.5 ps to -51.4 ps: its 36 slew
# buffers were legalized in the south strip beside the recovery logic's flops, whose paths then missed (record 14).
# What setup still misses is left to the threshold-voltage swaps of the post-route ECO (flow/eco.tcl).

# Repair antennas on the new routes
repair_antennas -iterations 5
check_antennas
estimate_parasitics -global_routing
report_corners grt_repair_final
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -violators
check_placement -verbose

# Free the clock cells again
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}
report_loop_margin grt_repair
save_stage grt_repair
