# Scan chain stitching by location

set block [ord::get_db_block]

# Follow a clock pin back through clock gates and buffers to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master]} {
      set net [[$inst getFirstInput] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Sort flops into the eight chains: three for each copy, one for the top core domain and one on reg_clk
set chains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  set name [$inst getName]
  if {$port eq "reg_clk"} {
    set domain reg
  } elseif {$port ne "core_clk"} {
    error "stitch: $name is clocked from '$port', not from a clock port"
  } elseif {[string match u_main/* $name]} {
    set domain main
  } elseif {[string match u_checker/* $name]} {
    set domain checker
  } else {
    set domain top
  }
  set box [$inst getBBox]
  dict lappend chains $domain [list [$box xMin] [$box yMin] $inst]
}

# Order flops in a snake across 10 um bands, so that each link is short
proc snake {flops} {
  set band 10000
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set scan_chains {}
foreach {domain parts} {main 3 checker 3 top 1 reg 1} {
  set ordered [snake [dict get $chains $domain]]
  set length [expr {int(ceil(double([llength $ordered]) / $parts))}]
  for {set part 0} {$part < $parts} {incr part} {
    lappend scan_chains [lrange $ordered [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
  }
}

# Create a net on a port that has none
proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {[$port getNet] eq "NULL"} {
    $port connect [odb::dbNet_create $block "${name}_net"]
  }
  return [$port getNet]
}

# Link each chain from scan_in to scan_out. A chain must not end on a synchronizer's first stage, which would
# leave that flop's output unobserved but for the crossing, so such a flop moves one place up.
set report [open [file join $report_dir scan_chains.txt] w]
set chain 0
foreach flops $scan_chains {
  if {[string match *meta* [[lindex $flops end] getName]]} {
    set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
  }
  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    puts $report "$chain [$flop getName]"
  }

  set output [$block findBTerm "scan_out\[$chain\]"]
  $output disconnect
  $output connect $previous
  puts "stitch: chain $chain has [llength $flops] flops"
  incr chain
}
close $report
