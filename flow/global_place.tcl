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

# Hold the placer's density in the south strip below the rest. The strip (y 1.08 to 11.07 um, the whole core's width)
# holds the pin stages and the top-level logic between the copies, and the clock tree and the repairs later add
# hold, clock and slew buffers there. A blockage over x 115 to 200 um alone (run r14) let the compare unit's logic
# cone fill x 90 to 100 um to 75% in run r15, whose route then stalled there at 1,846 markers (record 15). The
# blockages let the placer fill the strip to 80% of the target density and the cone's span, x 75 to 115 um, to 60%,
# which leaves the strip without a peak at global placement (record 15). They are taken off again after placement,
# so that legalization and the later stages do not see them.
set strip {2.16 1.08 261.36 11.07}
set compare_cone {75 1.08 115 11.07}
set blockages_before {}
foreach blockage [[ord::get_db_block] getBlockages] {
  lappend blockages_before [$blockage getId]
}
create_blockage -region $strip -max_density 80
create_blockage -region $compare_cone -max_density 60
global_placement -density 0.52 -overflow 0.15 -routability_driven

# Remove the two blockages
set added {}
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[lsearch -exact $blockages_before [$blockage getId]] < 0} {
    lappend added $blockage
  }
}
if {[llength $added] != 2} {
  error "global_place: expected the two strip blockages, found [llength $added] new blockages"
}
foreach blockage $added {
  odb::dbBlockage_destroy $blockage
}

save_stage global_place
