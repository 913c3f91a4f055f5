# Urtica-REN global placement

source [file join [file dirname [info script]] setup.tcl]
load_stage scan

# Place the cells, each copy inside its fence
global_placement -density 0.60 -timing_driven

# Stitch the scan chains in placement order
source [file join $project_dir flow stitch.tcl]

save_stage global_place
