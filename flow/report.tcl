# Placement reports

set block [ord::get_db_block]
set prefix [file join $report_dir place]

# Count cells by copy and flavour, without taps and macros
set counts [dict create u_main 0 u_checker 0 top 0]
set flops 0
set slvt 0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set name [$inst getName]
  set copy top
  set region [$inst getRegion]
  foreach candidate {u_main u_checker} {
    if {$region ne "NULL" && [$region getName] eq "[string range $candidate 2 end]_fence"} {
      set copy $candidate
    }
  }
  dict incr counts $copy
  incr cell_count
  if {[string match SDFH* [$master getName]]} {
    incr flops
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set summary [open $prefix.summary w]
puts $summary [format "cells          %7d" $cell_count]
dict for {copy count} $counts {
  puts $summary [format "  %-12s %7d" $copy $count]
}
puts $summary [format "scan flops     %7d" $flops]
puts $summary [format "SLVT cells     %7d (%.1f%%, limit 28%%)" $slvt [expr {100.0 * $slvt / $cell_count}]]

# Report area and the worst setup paths at the slow corner
estimate_parasitics -placement
sta::redirect_string_begin
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
set timing [sta::redirect_string_end]
puts $summary $timing
close $summary
puts [exec cat $prefix.summary]

report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end > $prefix.endpoints.rpt
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {fanout cap slew} -digits 1 > $prefix.setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt

# Save the placement picture without the supply nets, drawn off screen because the flow runs without a display
set ::env(QT_QPA_PLATFORM) offscreen
set image [file join $report_dir place.png]
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
puts "report: wrote $image"
