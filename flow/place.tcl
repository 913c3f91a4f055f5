# Urtica-REN placement repair and legalization

source [file join [file dirname [info script]] setup.tcl]
load_stage global_place
estimate_parasitics -placement
report_worst_slack -max -digits 1

# Buffer every port that switches
buffer_ports

# Repair slew, capacitance and fanout, with the scan controls free for the run, so that the scan enable net,
# which the functional mode holds constant, gets its buffer tree too
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
legalize_in_fences -max_displacement {2000 400}
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# Repair setup at the slow corner
repair_timing -setup -repair_tns 100
legalize_in_fences -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose

save_stage place
source [file join $project_dir flow report.tcl]
