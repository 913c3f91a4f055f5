# Clock network cells

# Find the cells that drive clock nets: buffers and clock gates
proc clock_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

# Leaf clock nets that the global router took round the congestion
#
# The global router keeps a clock net on M4 to M7 only above the last buffer: a net that reaches register clock
# pins counts as a leaf and is routed like a signal, on M2 to M7. Among u_checker's crowded map registers run r25's
# router took two leaf nets round the congestion, one of them on M2 and M3 (90 and 107 um of wire for bounding
# boxes of 32 and 27 um), and five clock pins came to 71.9 and 63.8 ps of slew at TT against the 60 ps that
# sign-off allows ASAP7's clock pins. The same five pins stood out on run r25's global routes, at 64.7 to 84.3 ps at
# SS, with the next at 51.8 ps. So after the global route, each leaf net that has a clock pin above the limit at SS
# is made short, and the wire that it spanned goes to the net above it, which is a clock net on M4 to M7: its
# buffer moves to the middle of its registers, or, where those spread over more than split_span, it serves the
# registers on one side of their widest gap and a copy of it, driven by the same net, serves the other side.
# The clock cells given stay where they are. The cells that it added or moved end with the placement status given,
# set inside the incremental route, and are returned.
proc repair_clock_leaves {clock_cells limit split_span passes status} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set touched {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    # Leaf nets with a flop's clock pin above the limit
    set nets {}
    set worst 0.0
    foreach pin [get_pins -hierarchical */CLK] {
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $limit} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
      set worst [expr {max($worst, $slew)}]
      set net [$iterm getNet]
      if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
    }
    puts [format "clock_leaves: pass %d, %d leaf nets with clock pins above %.0f ps at SS, worst %.1f ps" \
      $pass [llength $nets] $limit $worst]
    if {[llength $nets] == 0} { return $touched }
    if {$pass == $passes} {
      puts "clock_leaves: [llength $nets] leaf nets are still above the limit after [expr {$passes - 1}] passes"
      return $touched
    }

    global_route -start_incremental
    set moved {}
    foreach net $nets {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "clock_leaves: [$net getName] has no driving cell"
      }
      set buffer [$driver getInst]
      set input [$buffer findITerm A]
      if {![string match BUF* [[$buffer getMaster] getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
        puts "clock_leaves: [$net getName] is driven by [[$buffer getMaster] getName] [$buffer getName], which is left alone"
        continue
      }
      set sinks {}
      set others 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend sinks $iterm
          set master [[$iterm getInst] getMaster]
          if {![$master isSequential] || [string match ICG* [$master getName]]} { incr others }
        }
      }
      if {$others > 0} {
        puts "clock_leaves: [$net getName] also drives $others clock cells, whose branches the trim has balanced, so it is left alone"
        continue
      }

      # Part the sinks at the widest gap along the longer side of their box, if they spread too far
      set xs {}
      set ys {}
      foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
      set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set groups [list $sinks]
      if {[llength $sinks] > 1 && $dx + $dy > $split_span * $dbu} {
        set axis [expr {$dx >= $dy ? 1 : 2}]
        set order [lsort -integer -index $axis [lmap iterm $sinks {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}]]
        set gap -1
        set cut 1
        for {set i 1} {$i < [llength $order]} {incr i} {
          set step [expr {[lindex $order $i $axis] - [lindex $order [expr {$i - 1}] $axis]}]
          if {$step > $gap} {
            set gap $step
            set cut $i
          }
        }
        set groups [list [lmap entry [lrange $order 0 [expr {$cut - 1}]] {lindex $entry 0}] \
          [lmap entry [lrange $order $cut end] {lindex $entry 0}]]
      }

      # The first group keeps the buffer, and a copy drives the second
      set index 0
      foreach group $groups {
        set cell $buffer
        if {$index > 0} {
          set owner [lindex [split [[[lindex $group 0] getInst] getName] /] 0]
          set prefix [expr {$owner in {u_main u_checker} ? "$owner/" : ""}]
          set count 0
          while {[$block findInst "${prefix}clock_leaf_[incr count]"] ne "NULL"} {}
          set name "${prefix}clock_leaf_$count"
          set cell [odb::dbInst_create $block [$buffer getMaster] $name]
          set leaf [odb::dbNet_create $block "${name}_net"]
          $leaf setSigType CLOCK
          [$cell findITerm A] connect [$input getNet]
          [$cell findITerm Y] connect $leaf
          foreach iterm $group {
            $iterm disconnect
            $iterm connect $leaf
          }
          set region [$buffer getRegion]
          if {$region ne "NULL"} {
            $region addInst $cell
            [lindex [$region getGroups] 0] addInst $cell
          }
        }
        set sx 0
        set sy 0
        foreach iterm $group {
          lassign [$iterm getAvgXY] found x y
          incr sx $x
          incr sy $y
        }
        set n [llength $group]
        set box [[$cell getMaster] getWidth]
        $cell setPlacementStatus PLACED
        $cell setLocation [expr {$sx / $n - $box / 2}] [expr {$sy / $n}]
        lappend moved $cell
        incr index
      }
      puts [format "clock_leaves: %s, %d registers over %.1f um, %s" [$net getName] [llength $sinks] \
        [expr {double($dx + $dy) / $dbu}] [expr {[llength $groups] > 1 ? "split at a gap of [format %.1f [expr {double($gap) / $dbu}]] um" : "buffer moved to their middle"}]]
    }

    # Legalize with the rest of the tree held, and route the changed nets again
    set held {}
    foreach inst $clock_cells {
      if {[lsearch -exact $moved $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
      }
    }
    legalize_in_fences -max_displacement {2000 400}
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    foreach inst $moved {
      $inst setPlacementStatus $status
    }
    if {[catch {global_route -end_incremental} message]} {
      save_stage grt_failed
      puts "clock_leaves: incremental global route overflows ($message)"
      exit 1
    }

    # Estimate once by placement, which clears the estimator's list of edited nets, since a later repair refuses to
    # start while that list holds nets (EST-0104), and estimating on the global routes leaves it as it is
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    foreach inst $moved {
      if {[lsearch -exact $touched $inst] < 0} { lappend touched $inst }
    }
  }
  return $touched
}
