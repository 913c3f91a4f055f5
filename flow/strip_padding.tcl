# Wider gaps between the cells of the south strip's densest square
#
# Every legalization keeps one free site on each side of a cell (flow/setup.tcl), so two neighbours stand at least
# two sites apart. The south strip holds the pin stages, the delay line, the recovery logic and the top-level logic
# between the copies, and is filled to about 80% between x 120 and 190 um. In its square from x 160 to 184 um, 981 of
# the 1,249 gaps between neighbours were exactly those two sites in run r12, and after the router's pass 5 of that run
# 1,214 of its 1,354 violations lay there, mostly M2 shorts and end-of-line rules at the cells' pins; 564 of the 605
# were still there after pass 10 (record 13). The cells in that square, and in the checker fence's rows just above
# it, keep a third free site on their right, so that legalization spreads them by a few microns and the square holds
# fewer pins. Padding the whole strip so instead shoved its middle by up to 25 um towards its empty ends and left
# the recovery logic's paths at -134.9 ps (record 13).
set ::strip_padding_box {158.0 1.08 186.0 15.0}

proc pad_south_strip {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $::strip_padding_box x1 y1 x2 y2
  # Cells that repair added join a fence first, as legalization would have them
  claim_copy_cells
  set padded 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM" || [[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} continue
    dpl::set_padding_inst $inst 1 2
    incr padded
  }
  if {$padded == 0} {
    error "flow: no cell to pad in the south strip's square"
  }
  puts "flow: $padded cells in the south strip's square keep one free site on their left and two on their right"
}
