# Urtica-REN placement repair and legalization

source [file join [file dirname [info script]] setup.tcl]
load_stage global_place
reserve_loop_margin
estimate_parasitics -placement
report_worst_slack -max -digits 1

# Buffer every port that switches, and give each tie load its own tie cell
buffer_ports
puts "place: [split_tie_nets] tie loads given their own tie cell"

# Repair slew, capacitance and fanout, with the scan controls free for the run, so that the scan enable net,
# which the functional mode holds constant, gets its buffer tree too. Placement estimates leave out detours and
# vias, and in run r04 synthesis's BUFx2 and INVx1 drivers of ten loads passed here and broke the slew limit once
# routed, so the repair keeps a fifth of each limit in hand.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
legalize_in_fences -max_displacement {2000 400}
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# Repair setup at the slow corner, with a margin for the clock tree's skew, which ideal clocks leave out
repair_timing -setup -setup_margin 30 -repair_tns 100
legalize_in_fences -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose

report_loop_margin place
save_stage place
source [file join $project_dir flow report.tcl]
