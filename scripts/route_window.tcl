# Route a window cut by scripts/crop_window.tcl: pin access, global route and the detailed router's first passes
#
# Usage: CROP_DB=db [CROP_ITER=n] [CROP_THREADS=n] openroad -no_init -exit scripts/route_window.tcl
#
# A trial tool for run records. It uses the flow's routing layers and global-route adjustments
# (flow/grt.tcl), lets global routing end with overflow (the cut nets can crowd a window's edge), and runs the
# detailed router up to pass CROP_ITER (default 0, the first), writing the markers to CROP_DB.drc.rpt.
read_db $::env(CROP_DB)
set_thread_count [expr {[info exists ::env(CROP_THREADS)] ? $::env(CROP_THREADS) : 1}]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.20
pin_access
global_route -verbose -allow_congestion
set start [clock milliseconds]
detailed_route -droute_end_iter [expr {[info exists ::env(CROP_ITER)] ? $::env(CROP_ITER) : 0}] -verbose 1 \
  -output_drc $::env(CROP_DB).drc.rpt
puts "route_window: detailed route took [expr {([clock milliseconds] - $start) / 1000.0}] s"
