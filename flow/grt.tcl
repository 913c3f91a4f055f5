# Global routing, with timing repaired on global-route parasitics before detailed routing

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] estimates.tcl]
set ::clock_tree_built 1
load_corners_stage cts
reserve_loop_margin
calibrate_signal_rc

# Route signals on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only the grid.
set_routing_layers -signal M2-M7 -clock M4-M7

# Derate M2 and M3 harder than the layers above. M2 holds the cells' pin access and the followpin rails, and at a
# flat 0.25 it carried half the demand and most of the detailed router's violations in run r04.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
# M5 to M7 at 0.10: over the macros M6 is the only horizontal layer, and at 0.20 the global router overflowed there
# (record 10), while run r08's route used 39%, 28% and 15% of these layers' derated tracks.
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.10

# Route globally, and stop on overflow with the congestion report
proc route_globally {name} {
  global report_dir
  set congestion [file join $report_dir congestion_$name.rpt]
  if {[catch {global_route -congestion_report_file $congestion -congestion_iterations 50 -verbose} message]} {
    save_stage grt_failed
    puts "grt: global route overflows ($message), see $congestion"
    exit 1
  }
}

# Rebuild the routes of the nets that repair or legalization touched
proc route_changes {name} {
  global report_dir
  set congestion [file join $report_dir congestion_$name.rpt]
  if {[catch {global_route -end_incremental -congestion_report_file $congestion} message]} {
    save_stage grt_failed
    puts "grt: incremental global route overflows ($message), see $congestion"
    exit 1
  }
}

pin_access
route_globally grt
estimate_parasitics -global_routing
report_corners global_route
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

# Repair slew, capacitance and fanout on the routed wires, then legalize in the fences. In run r04, 41 pins broke
# the slew limit after this repair without margins and 419 on extracted parasitics, hence the margins. The scan
# controls are free for the repair, as in placement: the functional mode holds them constant, and a constant net has
# no slew, so in run r11 the scan enable tree went unrepaired here and 2,810 of the 2,935 slew misses at SS on the
# clean route were scan enable pins (worst 455 ps against 320).
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -global_routing
repair_design -slew_margin $::grt_slew_margin -cap_margin $::grt_slew_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
global_route -start_incremental
legalize_in_fences -max_displacement {2000 400}
route_changes repair_design
estimate_parasitics -global_routing
report_corners global_route_repair_design

# Repair setup at SS and hold at FF on the routed wires. The margins cover the change to extracted parasitics that
# remains after the calibration of the wire estimate (flow/corners.tcl gives the figures).
repair_timing -setup -setup_margin $::grt_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $::grt_hold_margin
global_route -start_incremental
legalize_in_fences -max_displacement {2000 400}
route_changes repair_timing
estimate_parasitics -global_routing
report_corners global_route_repair_timing

# Repair antennas by the technology's rules; the diodes take part in the routes
repair_antennas -iterations 5
check_antennas
estimate_parasitics -global_routing
report_corners global_route_final
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -violators
check_placement -verbose
report_loop_margin grt
save_stage grt
