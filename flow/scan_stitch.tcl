# Scan chain stitching

source [file join [file dirname [info script]] corners.tcl]
load_corners_stage place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a net back through buffers, inverters and clock gates to its port or register
proc driver_root {net {depth 0}} {
  if {$net == "NULL" || $depth > 40} { return "" }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB\dx|INV|CKINVDC)} $master]} {
      return [driver_root [[$inst findITerm A] getNet] [expr {$depth + 1}]]
    }
    if {[regexp {^ICGx} $master]} {
      return [driver_root [[$inst findITerm CLK] getNet] [expr {$depth + 1}]]
    }
    return [list cell [$inst getName]]
  }
  return ""
}

proc clock_root {inst} {
  return [driver_root [[$inst findITerm CLK] getNet]]
}

# A first stage samples an asynchronous pin or a register of another clock
proc first_stage {inst} {
  set source [driver_root [[$inst findITerm D] getNet]]
  if {$source eq ""} { return 0 }
  lassign $source kind name
  if {$kind eq "port"} { return [expr {$name in {core_rst_n reg_rst_n reg_req}}] }
  set driver [[ord::get_db_block] findInst $name]
  if {$driver == "NULL" || [$driver findITerm CLK] == "NULL"} { return 0 }
  return [expr {[clock_root $driver] ne [clock_root $inst]}]
}

proc partition {name} {
  set name [string map {\\ ""} $name]
  foreach copy {u_main u_checker} {
    if {[string match "$copy/*" $name] || [string match "$copy.*" $name]} { return $copy }
  }
  return top
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops in a loop that leaves the port end along the longer side and returns beside itself
proc loop_order {flops port} {
  set points {}
  foreach inst $flops { lappend points [list $inst {*}[centre $inst]] }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width > $height} {
    set along 1
    set across 2
    set start [lindex $port 0]
  } else {
    set along 2
    set across 1
    set start [lindex $port 1]
  }
  set low [tcl::mathfunc::min {*}[lmap point $points { lindex $point $along }]]
  set high [tcl::mathfunc::max {*}[lmap point $points { lindex $point $along }]]
  set outward [expr {abs($start - $low) <= abs($start - $high) ? 1 : -1}]

  # Split across the loop at the median, so each leg holds half the flops
  set sorted [lsort -integer -index $across $points]
  set half [expr {[llength $sorted] / 2}]
  set legs [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]

  # Walk each leg in bins of 2 um, turning at every bin
  set bin [expr {2 * $::dbu}]
  set order {}
  foreach leg $legs direction [list $outward [expr {-$outward}]] {
    set bins {}
    foreach point $leg {
      dict lappend bins [expr {$direction * int(([lindex $point $along] - $low) / $bin)}] $point
    }
    set turn 0
    foreach key [lsort -integer [dict keys $bins]] {
      set row [lsort -integer -index $across [dict get $bins $key]]
      if {$turn} { set row [lreverse $row] }
      set turn [expr {!$turn}]
      foreach point $row { lappend order [lindex $point 0] }
    }
  }
  return $order
}

# Input side of a port, past its port buffer. A port without one gets a buffer beside it, as every switching
# port has.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "${name}_pin"]
    $bterm connect $net
  }
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} { return [[$inst getFirstOutput] getNet] }
  }
  if {[llength $loads] > 0} { return $net }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "[string map {[ _ ] {}} $name]_buffer"]
  [$buffer findITerm A] connect $net
  set inside [odb::dbNet_create $block "[string map {[ _ ] {}} $name]_buffered"]
  [$buffer findITerm Y] connect $inside
  lassign [port_centre $name] x y
  $buffer setLocation $x [expr {[[$block getCoreArea] yMin] + [$block getDbUnitsPerMicron]}]
  $buffer setPlacementStatus PLACED
  return $inside
}

# Remove a net that drives nothing, with the tie cells and buffers left behind it
proc remove_dead_net {net} {
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { return } }
  if {[llength [$net getBTerms]]} { return }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE} $master]} {
      odb::dbInst_destroy $inst
    } elseif {[regexp {^BUF} $master]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$input != "NULL"} { remove_dead_net $input }
    }
  }
  odb::dbNet_destroy $net
}

proc release {iterm} {
  set net [$iterm getNet]
  if {$net == "NULL"} { return }
  $iterm disconnect
  remove_dead_net $net
}

# Sort the scan flops by partition and clock
set chains {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} { continue }
  set root [clock_root $inst]
  if {[lindex $root 0] ne "port"} { error "scan flop [$inst getName] has no clock port behind it ($root)" }
  dict lappend chains [list [partition [$inst getName]] [lindex $root 1]] $inst
}
dict for {key flops} $chains { puts "scan: [join $key { on }] holds [llength $flops] flops" }
foreach key {{u_main core_clk} {u_checker core_clk} {top core_clk} {top reg_clk}} {
  if {![dict exists $chains $key]} { error "no scan flops in [join $key { on }]" }
}
if {[dict size $chains] != 4} { error "scan flops fall in [dict size $chains] groups: [dict keys $chains]" }

# Split each copy into three stripes west to east, one chain each
set plan {}
foreach copy {u_main u_checker} {
  set flops [lsort -integer -index 1 [lmap inst [dict get $chains [list $copy core_clk]] { list $inst {*}[centre $inst] }]]
  set count [llength $flops]
  for {set stripe 0} {$stripe < 3} {incr stripe} {
    set first [expr {$stripe * $count / 3}]
    set last [expr {($stripe + 1) * $count / 3 - 1}]
    lappend plan [lmap point [lrange $flops $first $last] { lindex $point 0 }]
  }
}
lappend plan [dict get $chains {top core_clk}]
lappend plan [dict get $chains {top reg_clk}]

# Connect the scan enable of every scan flop
set enable_net [port_net scan_en]
set se_count 0
foreach flops $plan {
  foreach inst $flops {
    set pin [$inst findITerm SE]
    release $pin
    $pin connect $enable_net
    incr se_count
  }
}
puts "scan: scan_en drives $se_count scan enables on [$enable_net getName]"

# Stitch each chain from its scan input to its scan output
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set chain_file [open [file join $build_dir scan_chains.txt] w]
puts $chain_file "# chain position instance inverted"
puts $chain_file "# Every SDFH flop shows its scan input inverted on QN, so inverted is 1 where QN holds the complement of the bit that entered at scan_in."
set index 0
foreach flops $plan {
  set in_port "scan_in\[$index\]"
  set out_port "scan_out\[$index\]"
  set order [loop_order $flops [port_centre $in_port]]

  # Keep a synchronizer's first stage off the end of the chain
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [first_stage [lindex $order $last]]} { incr last -1 }
  if {$last < 0} { error "chain $index holds only synchronizer first stages" }
  if {$last != [llength $order] - 1} {
    set moved [lindex $order $last]
    set order [concat [lreplace $order $last $last] [list $moved]]
  }

  set previous [port_net $in_port]
  set position 0
  foreach inst $order {
    set pin [$inst findITerm SI]
    release $pin
    $pin connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
    puts $chain_file "$index $position [$inst getName] [expr {($position + 1) % 2}]"
    incr position
  }

  # Drive the scan output from the last flop through a buffer at the port
  set out_bterm [$block findBTerm $out_port]
  set old_net [$out_bterm getNet]
  if {$old_net != "NULL"} {
    $out_bterm disconnect
    remove_dead_net $old_net
  }
  set port_wire [odb::dbNet_create $block "scan_out_${index}_port"]
  $out_bterm connect $port_wire
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_${index}_buffer"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_wire
  lassign [port_centre $out_port] x y
  set core [$block getCoreArea]
  $buffer setLocation $x [expr {[$core yMin] + $dbu}]
  $buffer setPlacementStatus PLACED

  puts "scan: chain $index $in_port to $out_port, [llength $order] flops, [expr {[llength $order] % 2 ? "inverting" : "non-inverting"}]"
  incr index
}
close $chain_file

# Buffer the scan enable and the new chain nets. Free scan_en first, because a net held by case analysis has no
# slew, so repair would leave it unbuffered.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

# Legalize, with the new buffers in the fences of the copies they serve
claim_copy_cells
pull_into_fences
legalize_in_fences -max_displacement {2000 400}
check_placement -verbose
save_stage scan_stitch
