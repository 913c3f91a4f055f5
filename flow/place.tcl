# Urtica-REN placement repair and legalization

source [file join [file dirname [info script]] setup.tcl]
load_stage global_place
estimate_parasitics -placement
report_worst_slack -max -digits 1

# Buffer every port that switches
buffer_ports

# Repair slew, capacitance and fanout
repair_design
claim_copy_cells
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# Repair setup at the slow corner
repair_timing -setup -repair_tns 100
claim_copy_cells
detailed_placement
optimize_mirroring
check_placement -verbose

source [file join $project_dir flow report.tcl]
save_stage place
