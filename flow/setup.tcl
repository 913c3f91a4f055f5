# Flow stage setup

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set build_dir [file join $project_dir build flow]

# Keep a trial's databases, and the final revision's netlist and databases, apart from the main run
if {[info exists ::env(FLOW_TRIAL)]} {
  set build_dir [file join $build_dir $::env(FLOW_TRIAL)]
}
set netlist [file join $build_dir 1_synth.v]
set report_dir [file join $build_dir reports]
file mkdir $report_dir
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir [file join $platform_dir lib NLDM]

# Pin the thread count, so that a run repeats exactly. Two trials side by side take 4 each.
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 12}]

# Read the slow corner views
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob [file join $lib_dir asap7sc7p5t_${group}_${vt}_SS_nldm_2*]] 0]
  }
}
read_liberty [file join $lib_dir fakeram_32x46.lib]
read_liberty [file join $lib_dir fakeregfile_32x46.lib]

proc load_stage {stage} {
  global build_dir project_dir platform_dir
  read_db [file join $build_dir $stage.odb]
  read_sdc [file join $project_dir constraints func.sdc]
  source [file join $platform_dir setRC.tcl]

  # Keep repair off the cells that synthesis may not use either (flow/dont_use.txt gives each reason)
  set_dont_use [dont_use_cells]
}

# The cell patterns of flow/dont_use.txt
proc dont_use_cells {} {
  global project_dir
  set handle [open [file join $project_dir flow dont_use.txt]]
  set patterns {}
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend patterns $line
    }
  }
  close $handle
  if {[llength $patterns] == 0} {
    error "flow: no cell patterns in flow/dont_use.txt"
  }
  return $patterns
}

# Hold the allocation loop to its reserve in every repair before the route. The specification keeps 100 ps of setup
# slack at SS on the loop for the final revision's second forwarding level, and repair works only on slack below
# its margin, so the loop's registers get the sign-off uncertainty (40 ps) plus the reserve as their own setup
# uncertainty (flow/eco.tcl adds the same step to the ECO's swaps). Hold repair then keeps its buffers off the loop, since it inserts none that would take a load's
# setup slack below zero. The finishing stage, the views and sign-off time with the plain constraints.
proc loop_registers {} {
  return {
  u_main/u_rename_stage.g_entry*entry_q* u_checker/u_rename_stage.g_entry*entry_q*
  u_main/u_int_freelist.head_tag* u_main/u_int_freelist.head_slot* u_main/u_int_freelist.head_count*
  u_main/u_fp_freelist.head_tag* u_main/u_fp_freelist.head_slot* u_main/u_fp_freelist.head_count*
  u_checker/u_int_freelist.head_tag* u_checker/u_int_freelist.head_slot* u_checker/u_int_freelist.head_count*
  u_checker/u_fp_freelist.head_tag* u_checker/u_fp_freelist.head_slot* u_checker/u_fp_freelist.head_count*
  }
}

proc loop_clock_pins {} {
  set clock_pins {}
  foreach pattern [loop_registers] {
    set found [get_pins -quiet $pattern/CLK]
    if {[llength $found] == 0} {
      error "flow: no allocation loop register matches $pattern"
    }
    lappend clock_pins {*}$found
  }
  return $clock_pins
}

proc reserve_loop_margin {} {
  set clock_pins [loop_clock_pins]
  set_clock_uncertainty -setup [expr {40 + 100}] $clock_pins

  # Keep the hold uncertainty too, because a pin's uncertainty replaces the clock's for both checks
  set_clock_uncertainty -hold 8 $clock_pins
  puts "flow: [llength $clock_pins] allocation loop registers held to the 100 ps reserve"
}

# Return the loop's registers to the plain constraints
proc release_loop_margin {} {
  unset_clock_uncertainty -setup -hold [loop_clock_pins]
}

# Print the loop's worst setup slack, against the reserve and under the plain constraints
proc report_loop_margin {stage} {
  set data_pins {}
  foreach pattern [loop_registers] {
    lappend data_pins {*}[get_pins -quiet $pattern/D]
  }
  set path [lindex [find_timing_paths -path_delay max -to $data_pins -group_path_count 1] 0]
  set slack [get_property $path slack]
  puts [format "%s: allocation loop setup %.1f ps against the reserve (%.1f ps plain), %s to %s" $stage $slack \
    [expr {$slack + 100}] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc save_stage {stage} {
  global build_dir
  write_db [file join $build_dir $stage.odb]
  puts "flow: wrote [file join $build_dir $stage.odb]"
}

# Move each cell that repair or the clock tree added into a fence: a copy's fence when every fenced neighbour is in
# it, else the south strip with the top-level logic. A port counts as the strip. Chains of new cells are resolved
# over repeated passes, and a cell with no placed neighbour at all joins the strip. A cell between fences joins the
# one that it already lies in, else the strip.
proc claim_copy_cells {} {
  set block [ord::get_db_block]
  set strip NULL
  set candidates {}
  foreach region [$block getRegions] {
    if {[$region getName] eq "south_strip"} {
      set strip $region
    }
  }
  # Give a cell that repair named into a copy to that copy's fence, so the copies keep their separation
  set copy_fences [dict create]
  foreach region [$block getRegions] {
    switch [$region getName] {
      main_fence { dict set copy_fences u_main $region }
      checker_fence { dict set copy_fences u_checker $region }
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL"} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set owner [lindex [split [$inst getName] /] 0]
    if {[dict exists $copy_fences $owner]} {
      set region [dict get $copy_fences $owner]
      $region addInst $inst
      [lindex [$region getGroups] 0] addInst $inst
      continue
    }
    lappend candidates $inst
  }

  set claimed 0
  set changed 1
  while {[llength $candidates] > 0} {
    if {!$changed} {
      set unresolved [lindex $candidates 0]
      set candidates [lrange $candidates 1 end]
      $strip addInst $unresolved
      [lindex [$strip getGroups] 0] addInst $unresolved
      incr claimed
    }
    set changed 0
    set remaining {}
    foreach inst $candidates {
      set regions {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[llength [$net getBTerms]] > 0} {
          dict set regions south_strip $strip
        }
        foreach other [$net getITerms] {
          set region [[$other getInst] getRegion]
          if {$region ne "NULL"} {
            dict set regions [$region getName] $region
          }
        }
      }
      if {[dict size $regions] == 0} {
        lappend remaining $inst
        continue
      }
      set region $strip
      if {[dict size $regions] == 1} {
        set region [lindex [dict values $regions] 0]
      } else {
        lassign [$inst getLocation] x y
        dict for {name candidate} $regions {
          set box [lindex [$candidate getBoundaries] 0]
          if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            set region $candidate
          }
        }
      }
      $region addInst $inst
      [lindex [$region getGroups] 0] addInst $inst
      incr claimed
      set changed 1
    }
    set candidates $remaining
  }
  puts "flow: moved $claimed added cells into fences"
  return $claimed
}

# Legalize with every cell kept in its fence. The legalizer's own fence mode anneals each group and takes hours at
# this size, so the fences are taken down and each fence's cells are legalized in turn with the rest of the core
# blocked. Every cell is checked against its fence afterwards.
# Every legalization keeps one site free on each side of a cell. Run r05's router left 53,379 violations after its
# first pass, most of them M2 end-of-line keep-outs, end-of-line spacing and shorts at the pins of abutting cells,
# spread over the whole die (record 06); the gap gives each pin room for its M2 access.
proc legalize_in_fences {args} {
  set_placement_padding -global -left 1 -right 1
  claim_copy_cells
  set block [ord::get_db_block]

  # Move each cell that lies outside its fence to the nearest place inside it
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    foreach inst [$region getRegionInsts] {
      if {[$inst isFixed]} continue
      set cell [$inst getBBox]
      set x [expr {min(max([$cell xMin], [$box xMin]), [$box xMax] - [$cell getDX])}]
      set y [expr {min(max([$cell yMin], [$box yMin]), [$box yMax] - [$cell getDY])}]
      if {$x != [$cell xMin] || $y != [$cell yMin]} {
        $inst setLocation $x $y
      }
    }
  }

  # Take the fences down, keeping their boxes and cells
  set fences {}
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend fences [list [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      [$region getRegionInsts]]
  }
  foreach fence $fences {
    set region [$block findRegion [lindex $fence 0]]
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }

  # Legalize one fence at a time, with the other fences' cells held and the rest of the core blocked
  set core [$block getCoreArea]
  foreach fence $fences {
    lassign $fence name box insts
    lassign $box x1 y1 x2 y2
    set held {}
    foreach other $fences {
      if {[lindex $other 0] eq $name} continue
      foreach inst [lindex $other 2] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus FIRM
          lappend held $inst
        }
      }
    }
    set blockages {}
    foreach {bx1 by1 bx2 by2} [list \
      [$core xMin] [$core yMin] $x1 [$core yMax] \
      $x2 [$core yMin] [$core xMax] [$core yMax] \
      $x1 [$core yMin] $x2 $y1 \
      $x1 $y2 $x2 [$core yMax]] {
      if {$bx2 > $bx1 && $by2 > $by1} {
        lappend blockages [odb::dbBlockage_create $block $bx1 $by1 $bx2 $by2]
      }
    }

    puts "flow: legalizing $name"
    detailed_placement {*}$args

    foreach blockage $blockages {
      odb::dbBlockage_destroy $blockage
    }
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
  }

  # Put the fences back
  foreach fence $fences {
    lassign $fence name box insts
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
      $region addInst $inst
      $group addInst $inst
    }
  }

  # Check every cell against its fence
  set outside 0
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    foreach inst [$region getRegionInsts] {
      set cell [$inst getBBox]
      if {[$cell xMin] < [$box xMin] || [$cell yMin] < [$box yMin] || [$cell xMax] > [$box xMax] || [$cell yMax] > [$box yMax]} {
        incr outside
        if {$outside <= 10} {
          puts [format "flow: %s at (%.3f, %.3f) lies outside %s" [$inst getName] [expr {[$cell xMin] / 1000.0}] \
            [expr {[$cell yMin] / 1000.0}] [$region getName]]
        }
      }
    }
  }
  if {$outside > 0} {
    error "flow: $outside cells lie outside their fence after legalization"
  }
  puts "flow: every cell lies inside its fence"
}

# Give every tie load its own tie cell beside it, in the load's fence. One TIELO drove the 19 output buffers of
# the constant dispatch pins across 190 um of the south strip in run r04, at 430 ps of slew. repair_tie_fanout
# crashes in the detailed placer on a loaded database, so the cells are split here and legalized afterwards. The
# new names take no bus brackets, which the parasitics of run r05 could not match to their cells.
proc split_tie_nets {} {
  set block [ord::get_db_block]
  set split 0
  foreach tie [$block getInsts] {
    if {![string match TIE* [[$tie getMaster] getName]]} continue
    set net [[$tie getFirstOutput] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] < 2 || [llength [$net getBTerms]] > 0} continue
    foreach load $loads {
      set pin [string map {[ _ ] _} [[$load getMTerm] getName]]
      set name "[[$load getInst] getName]_${pin}_tie"
      set cell [odb::dbInst_create $block [$tie getMaster] $name]
      set tie_net [odb::dbNet_create $block "${name}_net"]
      $load disconnect
      $load connect $tie_net
      [$cell getFirstOutput] connect $tie_net
      $cell setLocation {*}[[$load getInst] getLocation]
      $cell setPlacementStatus PLACED
      set region [[$load getInst] getRegion]
      if {$region ne "NULL"} {
        $region addInst $cell
        [lindex [$region getGroups] 0] addInst $cell
      }
      incr split
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  return $split
}
