# Urtica-REN global placement

source [file join [file dirname [info script]] setup.tcl]
load_stage scan

# Place the cells, each copy inside its fence
global_placement -density 0.60 -timing_driven -overflow 0.2

save_stage global_place
