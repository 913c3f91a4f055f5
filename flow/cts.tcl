# Clock tree synthesis

set_thread_count 4
read_db build/flow/scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the slow and fast corners in the flavours that the netlist uses
set flavours {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> tag]} { dict set flavours $tag 1 }
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} suffix {SS FF} {
  foreach tag [dict keys $flavours] {
    foreach file [glob $lib_dir/asap7sc7p5t_*_${tag}VT_${suffix}_nldm_2*.lib*] { read_liberty -corner $corner $file }
  }
  read_liberty -corner $corner $lib_dir/fakeram_32x46.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_32x46.lib
}
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Estimate clock wires on M5, since the platform's clock figure is nearly three times M5's resistance
set_wire_rc -clock -layer M5

# Keep the platform's excluded cells out of repair, but free the hold buffers for hold fixing
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Take the SRAM clock pins off their nets. The tree builder would balance them on a separate macro tree, so they
# are hung on the register tree afterwards at a chosen depth instead.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] == "NULL" || ![$iterm isInputSignal]} { continue }
    if {![get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] is_clock]} { continue }
    set net [$iterm getNet]
    set root [$net getFirstOutput]
    if {$root == "NULL"} { set root [lindex [$net getBTerms] 0] }
    dict lappend macro_clocks [list $inst $root] $iterm
    $iterm disconnect
  }
}
puts "cts: [dict size $macro_clocks] SRAM clocks set aside"

# Build the trees
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Time with the tree from here on
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# Collect the nets of the tree below a driver
proc tree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} { continue }
    lappend found {*}[tree_nets [[$inst getFirstOutput] getNet]]
  }
  return $found
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Give each SRAM its own clock buffer beside its pins. A macro clock pin loads 25 fF, which would slow every
# register on a shared tree net.
set clock_buffers {}
dict for {key pins} $macro_clocks {
  lassign $key inst root
  set name "[$inst getName]_clock_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block "[$inst getName]_clock"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins { $iterm connect $net }

  # Stand it just outside the macro edge that holds the pins
  lassign [[lindex $pins 0] getAvgXY] found x y
  set box [$inst getBBox]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set x [expr {[$box xMin] - 2 * $dbu}]
  } else {
    set x [expr {[$box xMax] + $dbu}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend clock_buffers [list $buffer $root]
}

# Collect the nets of a tree below its root
proc tree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]] || [string match *_clock_buffer [$inst getName]]} {
      continue
    }
    lappend found {*}[tree_nets [[$inst getFirstOutput] getNet]]
  }
  return $found
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc net_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver == "NULL"} { return 0.0 }
  return [get_property [sta_pin $driver] arrival_max_rise]
}

# Distance from a point to the nearest pin of a net, other than those of the cell itself
proc net_distance {net x y {self "NULL"}} {
  set nearest ""
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] == $self} { continue }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  return $nearest
}

# Tap each SRAM clock buffer from the tree net that brings the SRAM pins 100 ps ahead of the registers' mean at
# SS. The tap is refined twice with the delay measured through the buffer. Each micron to the tap counts as
# 0.3 ps, so that a near net wins over a slightly better far one.
set early 100
set means {}
foreach clock [all_clocks] {
  dict set means [get_full_name $clock] [mean_clock_arrival [get_full_name $clock] slow]
}
set offsets {}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach entry $clock_buffers {
    lassign $entry buffer root
    set input [$buffer findITerm A]
    set root_net [$root getNet]
    set clock [get_full_name [lindex [get_property [sta_pin [lindex [$root_net getITerms] 0]] clocks] 0]]
    set target [expr {[dict get $means $clock] - $early - ([dict exists $offsets $buffer] ? [dict get $offsets $buffer] : 0)}]
    lassign [$input getAvgXY] found x y
    set best ""
    foreach net [tree_nets $root_net] {
      set cost [expr {abs([net_arrival $net] - $target) + 0.3 * [net_distance $net $x $y $buffer] / $dbu}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net] }
    }
    if {[$input getNet] != "NULL"} { $input disconnect }
    $input connect [lindex $best 1]
  }
  estimate_parasitics -placement

  # Measure the delay from the tap to the SRAM pins
  foreach entry $clock_buffers {
    set buffer [lindex $entry 0]
    set tap [net_arrival [[$buffer findITerm A] getNet]]
    set sram [lindex [[[$buffer findITerm Y] getNet] getITerms] 0]
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] { if {[$iterm isInputSignal]} { set sram $iterm } }
    dict set offsets $buffer [expr {[get_property [sta_pin $sram] arrival_max_rise] - $tap}]
    puts [format "cts: pass %d %s tap %.0f ps, SRAM pin %.0f ps" $pass [$buffer getName] $tap \
      [get_property [sta_pin $sram] arrival_max_rise]]
  }
}
foreach entry $clock_buffers {
  set buffer [lindex $entry 0]
  set tap [[$buffer findITerm A] getNet]
  puts [format "cts: %s taps %s, %.1f um away" [$buffer getName] [$tap getName] \
    [expr {[net_distance $tap {*}[lrange [[$buffer findITerm A] getAvgXY] 1 2] $buffer] / $dbu}]]
}

# Add new buffers to the fence of the copy they drive, so that legalization keeps them there
proc join_fences {} {
  set block [ord::get_db_block]
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] != "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} { continue }
      set group "NULL"
      set fits 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} { continue }
        if {[llength [[$iterm getNet] getBTerms]]} { set fits 0; break }
        foreach sink [[$iterm getNet] getITerms] {
          if {![$sink isInputSignal]} { continue }
          set sink_group [[$sink getInst] getGroup]
          if {$sink_group == "NULL" || ($group != "NULL" && [$sink_group getName] ne [$group getName])} { set fits 0; break }
          set group $sink_group
        }
        if {!$fits} { break }
      }
      if {!$fits || $group == "NULL"} { continue }

      # Start it inside the fence, since legalization searches only near the cell
      $group addInst $inst
      set box [lindex [[$group getRegion] getBoundaries] 0]
      set margin [[ord::get_db_block] getDbUnitsPerMicron]
      lassign [$inst getLocation] x y
      set x [expr {min(max($x, [$box xMin] + $margin), [$box xMax] - $margin)}]
      set y [expr {min(max($y, [$box yMin] + $margin), [$box yMax] - $margin)}]
      $inst setLocation $x $y
      incr joined
      set changed 1
    }
  }
  puts "fences: $joined new cells joined a copy's fence"
}

# Legalize the tree
join_fences
detailed_placement
estimate_parasitics -placement
report_clock_skew

# Repair setup and hold at both corners
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 15

# Legalize the repairs
join_fences
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree and the slack
report_clock_skew
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] == "NULL" || ![$iterm isInputSignal]} { continue }
    if {[get_property [sta_pin $iterm] is_clock]} { lappend macro_clock_pins [sta_pin $iterm] }
  }
}
foreach pin $macro_clock_pins {
  set clock [get_full_name [lindex [get_property $pin clocks] 0]]
  puts [format "cts: %s %.0f ps early at SS, %.0f ps early at FF" [get_full_name $pin] \
    [expr {[mean_clock_arrival $clock slow] - [get_property $pin arrival_max_rise]}] \
    [expr {[mean_clock_arrival $clock fast] - [get_property $pin arrival_min_rise]}]]
}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "cts: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
write_db build/flow/cts.odb
