# Clock tree synthesis

source [file join [file dirname [info script]] corners.tcl]
load_corners_stage scan_stitch
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# Time with the tree from here on, which moves the port budgets to the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc [file join $project_dir constraints func.sdc]
reserve_loop_margin
estimate_parasitics -placement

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
  set region [$inst getRegion]
  if {$region ne "NULL"} {
    $region addInst $buffer
    [lindex [$region getGroups] 0] addInst $buffer
  }
  lappend clock_buffers [list $buffer $root]
}

# Collect the nets of a tree below its root, leaving out the SRAM branches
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

# Tap each SRAM clock buffer from the tree net that brings the SRAM pins 110 ps ahead of the registers' mean at
# SS. The tap is refined twice with the delay measured through the buffer. Each micron to the tap counts as
# 0.3 ps, so that a near net wins over a slightly better far one.
set early 110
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

# Input pin of a tree cell that carries the clock
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return NULL
}

# Group the flops of a clock by the nearest clock gate above them, or by their leaf net where no gate is above or
# the gate is listed in split. Each group is {kind loads arrivals}, and its loads are where a delay chain goes in.
proc trim_groups {clock split} {
  set groups {}
  foreach pin [all_registers -clock_pins] {
    set clocks {}
    foreach found [get_property $pin clocks] { lappend clocks [get_name $found] }
    if {$clocks ne $clock} continue
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue

    # Walk up to the nearest clock gate, passing over the delay chain of the leaf
    set net [$iterm getNet]
    set leaf $net
    set gate NULL
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set upper [$driver getInst]
      if {[string match ICG* [[$upper getMaster] getName]]} {
        set gate $upper
        break
      }
      set input [clock_input $upper]
      if {$input eq "NULL"} break
      if {[string match *clock_trim_* [$upper getName]] && $net eq $leaf} {
        set leaf [$input getNet]
      }
      set net [$input getNet]
    }

    if {$gate ne "NULL" && [$gate getName] ni $split} {
      set key [$gate getName]
      if {![dict exists $groups $key]} { dict set groups $key [list gate [list [$gate findITerm CLK]] {}] }
    } else {
      set key [$leaf getName]
      if {![dict exists $groups $key]} { dict set groups $key [list leaf {} {}] }
      dict set groups $key [lreplace [dict get $groups $key] 1 1 [concat [lindex [dict get $groups $key] 1] [list $iterm]]]
    }
    set entry [dict get $groups $key]
    dict set groups $key [lreplace $entry 2 2 [concat [lindex $entry 2] [get_property $pin arrival_max_rise]]]
  }
  return $groups
}

# Put a buffer in front of pins that share a net, beside them and in the fence of their copy
proc trim_insert {pins master} {
  global trim_count
  set block [ord::get_db_block]
  set net [[lindex $pins 0] getNet]
  set name "clock_trim_[incr trim_count]"
  set owner [lindex [split [[[lindex $pins 0] getInst] getName] /] 0]
  if {$owner in {u_main u_checker}} { set name "$owner/$name" }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  set x 0
  set y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
    $pin disconnect
    $pin connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# Delay each early group with a chain of buffers until its mean arrival meets the latest group's. A gate whose own
# branches spread by more than 15 ps is trimmed at its leaf nets instead. Chains are never shortened, so the first
# pass leaves room for the first buffer, which drives the whole group, and later passes add a buffer only where a
# group is short by more than 0.7 of one.
proc trim_clock_tree {clock passes} {
  global trim_count
  set trim_count 0
  set unit 22.0
  set heads {}
  set added {}
  set split {}
  set target ""
  for {set pass 0} {$pass < $passes} {incr pass} {
    set groups [trim_groups $clock $split]
    if {$pass == 0} {
      dict for {key entry} $groups {
        set values [lindex $entry 2]
        if {[lindex $entry 0] eq "gate" && [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] > 15.0} {
          lappend split $key
        }
      }
      set groups [trim_groups $clock $split]
    }

    # Measure each group and the delay that one buffer of the last pass added
    set means {}
    set all {}
    dict for {key entry} $groups {
      set values [lindex $entry 2]
      dict set means $key [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
      lappend all {*}$values
    }
    if {$target eq ""} { set target [tcl::mathfunc::max {*}[dict values $means]] }
    set gained 0.0
    set count 0
    dict for {key record} $added {
      lassign $record before buffers
      set gained [expr {$gained + [dict get $means $key] - $before}]
      incr count $buffers
    }
    if {$count > 0 && $gained > 0} { set unit [expr {$gained / $count}] }
    puts [format "cts: trim pass %d, %d groups, flops %.1f to %.1f ps, target %.1f ps, %.1f ps a buffer" $pass \
      [dict size $groups] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $target $unit]

    # Lengthen the chains
    set added {}
    set inserted 0
    dict for {key entry} $groups {
      set short [expr {$target - [dict get $means $key]}]
      set buffers [expr {int(floor(($pass == 0 ? $short - 15.0 : $short + 0.3 * $unit) / $unit))}]
      if {$buffers <= 0} continue
      dict set added $key [list [dict get $means $key] $buffers]
      for {set i 0} {$i < $buffers} {incr i} {
        if {[dict exists $heads $key]} {
          dict set heads $key [trim_insert [list [dict get $heads $key]] BUFx2_ASAP7_75t_L]
        } else {
          set loads [lindex $entry 1]
          set size [expr {[llength $loads] > 8 ? 8 : ([llength $loads] > 2 ? 4 : 2)}]
          dict set heads $key [trim_insert $loads BUFx${size}_ASAP7_75t_L]
        }
        incr inserted
      }
    }
    puts "cts: trim pass $pass added $inserted buffers, $trim_count in all"
    if {$inserted == 0} break
    estimate_parasitics -placement
  }
}

# Legalize the tree, with each buffer in the fence of the copy it serves
claim_copy_cells
pull_into_fences
legalize_in_fences -max_displacement {2000 400}
estimate_parasitics -placement

# Balance the gated and free branches, which the tree builder leaves up to 110 ps apart in a copy (117.5 ps in
# u_main and 123.6 ps over the block on the clock-tree database of run r06 without the trim, 38.3 ps with it). The
# trim delays the early flops and so moves their mean by about 55 ps, which leaves the SRAM clocks 163 to 182 ps
# ahead at SS and at least 90 ps at FF. Tapping the SRAMs again after the trim unloaded the upper tree nets that
# the trim had been measured with, and the block's skew came back to 122 ps, so the taps stay before it.
trim_clock_tree core_clk 4
report_clock_skew

# Repair setup and hold at both corners
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 15

# Legalize the repairs
claim_copy_cells
pull_into_fences
legalize_in_fences -max_displacement {2000 400}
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
report_corners cts
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_loop_margin cts
save_stage cts
