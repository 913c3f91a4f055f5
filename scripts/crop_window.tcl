# Cut a window out of a global-route database, for quick trials of the detailed router
#
# Usage: CROP_SRC=db CROP_OUT=db CROP_WINDOW="x0 y0 x1 y1" [CROP_SPREAD=f] openroad -no_init -exit scripts/crop_window.tcl
#
# A trial tool for run records, not part of the flow. It keeps the cells that lie wholly inside the window (um),
# removes every other cell, every port and every signal net left with fewer than two pins, keeps the rows inside
# the window and shrinks the die to the window and 2 um around it, so that the routers work only there. Nets
# that left the window are cut at its edge, so the window routes somewhat more easily than the same place in the
# block. CROP_SPREAD moves the kept cells away from the window's centre by that factor (rows and die grow with
# it) and legalizes them, which lowers the density and keeps the netlist.
set src $::env(CROP_SRC)
set out $::env(CROP_OUT)
lassign $::env(CROP_WINDOW) wx0 wy0 wx1 wy1
read_db $src
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach v {wx0 wy0 wx1 wy1} {
  set $v [expr {int([set $v] * $dbu)}]
}
set kept 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] >= $wx0 && [$box xMax] <= $wx1 && [$box yMin] >= $wy0 && [$box yMax] <= $wy1} {
    incr kept
  } else {
    odb::dbInst_destroy $inst
  }
}
if {$kept == 0} {
  error "crop_window: no cell lies inside the window"
}
foreach bterm [$block getBTerms] {
  odb::dbBTerm_destroy $bterm
}
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} {
    odb::dbNet_destroy $net
  } else {
    incr nets
  }
}
set spread [expr {[info exists ::env(CROP_SPREAD)] ? $::env(CROP_SPREAD) : 1.0}]
if {$spread != 1.0} {
  set cx [expr {($wx0 + $wx1) / 2}]
  set cy [expr {($wy0 + $wy1) / 2}]
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} continue
    lassign [$inst getLocation] x y
    $inst setLocation [expr {int($cx + ($x - $cx) * $spread)}] [expr {int($cy + ($y - $cy) * $spread)}]
  }
  set wx0 [expr {int($cx - ($cx - $wx0) * $spread)}]
  set wx1 [expr {int($cx + ($wx1 - $cx) * $spread)}]
  set wy0 [expr {int($cy - ($cy - $wy0) * $spread)}]
  set wy1 [expr {int($cy + ($wy1 - $cy) * $spread)}]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $wy0 || [$box yMax] > $wy1} {
    odb::dbRow_destroy $row
  }
}
set margin [expr {2 * $dbu}]
$block setDieArea [odb::new_Rect [expr {$wx0 - $margin}] [expr {$wy0 - $margin}] [expr {$wx1 + $margin}] \
  [expr {$wy1 + $margin}]]
if {$spread != 1.0} {
  detailed_placement
}
puts "crop_window: kept $kept cells and $nets signal nets"
write_db $out
