# Urtica-REN global placement

source [file join [file dirname [info script]] setup.tcl]
load_stage scan

# Place the cells, each in its fence. Timing-driven mode is left out: at this size its virtual rebuffering takes
# over ten minutes at each reweighting, and repair at placement does that work once.
# Routability-driven mode routes globally as it places and inflates the cells where the router overflows. The
# overflow lies over and between the checkpoint macros, whose rows leave horizontal tracks only on M6 and in the gaps
# between rows: in run r09 the first global route after the clock tree overflowed by 10,382 and its 31 repair
# iterations cost 14% of wire length and 700 ps of setup slack. The placer judges with the global-route stage's
# derating of run r09 (M5 to M7 at 0.20, stricter than that stage's 0.10 now), so that it spreads that logic
# further: with 0.20 the first global route of the placement overflowed by 1,935, with 0.10 by 5,127, against 6,870
# without this mode (record 10).
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.20
global_placement -density 0.52 -overflow 0.15 -routability_driven

save_stage global_place
