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

# Hold the placer's density in the middle of the south strip below the rest. The strip (y 1.08 to 11.07 um, the whole
# core's width) holds the pin stages and the top-level logic between the copies. The placer filled it to 54 to 55% of
# its rows between x 120 and 200 um at this density and left its ends, x 0 to 40 and 220 to 260 um, at 13 and 7%;
# the clock tree then added 642 hold buffers, 280 clock-trim and 126 clock buffers between x 120 and 200 um (78 to 81%
# filled), and the global-route repairs a few points more. The detailed router's last markers of runs r12 and r13
# lay there (records 13 and 14). A blockage that lets the placer fill that span to 80% of the target density is
# taken off again after placement, so that legalization and the later stages do not see it; with 60% it put 30 to
# 33% there and 38% at each end of the strip (record 14).
set strip_middle {115 1.08 205 11.07}
set blockages_before {}
foreach blockage [[ord::get_db_block] getBlockages] {
  lappend blockages_before [$blockage getId]
}
create_blockage -region $strip_middle -max_density 80
global_placement -density 0.52 -overflow 0.15 -routability_driven
set added {}
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[lsearch -exact $blockages_before [$blockage getId]] < 0} {
    lappend added $blockage
  }
}
if {[llength $added] != 1} {
  error "global_place: expected the one strip blockage, found [llength $added] new blockages"
}
odb::dbBlockage_destroy [lindex $added 0]

save_stage global_place
