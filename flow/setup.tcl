# Flow stage setup

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set build_dir [file join $project_dir build flow]
set netlist [file join $build_dir 1_synth.v]

# Keep a trial floorplan's databases apart from the main run
if {[info exists ::env(FLOW_TRIAL)]} {
  set build_dir [file join $build_dir $::env(FLOW_TRIAL)]
}
set report_dir [file join $build_dir reports]
file mkdir $report_dir
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir [file join $platform_dir lib NLDM]

# Pin the thread count, so that a run repeats exactly. Two trials side by side take 4 each.
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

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

  # Keep repair off the cells that the platform bars, the scan flops, the clock gates and the flop without a
  # scan twin
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

proc save_stage {stage} {
  global build_dir
  write_db [file join $build_dir $stage.odb]
  puts "flow: wrote [file join $build_dir $stage.odb]"
}

# Move each cell that repair or the clock tree added into a fence: a copy's fence when every fenced neighbour is in
# it, else the south strip with the top-level logic. A port counts as the strip. Chains of new cells are resolved
# over repeated passes, and a cell with no placed neighbour at all joins the strip.
proc claim_copy_cells {} {
  set block [ord::get_db_block]
  set strip NULL
  set candidates {}
  foreach region [$block getRegions] {
    if {[$region getName] eq "south_strip"} {
      set strip $region
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL"} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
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
      set region [expr {[dict size $regions] == 1 ? [lindex [dict values $regions] 0] : $strip}]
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
# this size, so the fences are taken down for the run. Cells stay near where global placement put them, inside their
# fences, while blockages close the borders between fences, and every cell is checked against its fence afterwards.
proc legalize_in_fences {args} {
  claim_copy_cells
  set block [ord::get_db_block]

  # Take the fences down, keeping their boxes and cells, and block the borders between them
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
  set boxes [dict create]
  foreach fence $fences {
    dict set boxes [lindex $fence 0] [lindex $fence 1]
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set blockages {}
  foreach name {main_fence checker_fence} {
    lassign [dict get $boxes $name] x1 y1 x2 y2
    lappend blockages [odb::dbBlockage_create $block $x1 $y1 $x2 [expr {$y1 + $row_height}]]
  }
  lassign [dict get $boxes main_fence] - y1 gap_x1 y2
  lassign [dict get $boxes checker_fence] gap_x2
  lappend blockages [odb::dbBlockage_create $block $gap_x1 $y1 $gap_x2 $y2]

  detailed_placement {*}$args

  # Put the fences back
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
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
          puts "flow: [$inst getName] lies outside [$region getName]"
        }
      }
    }
  }
  if {$outside > 0} {
    error "flow: $outside cells lie outside their fence after legalization"
  }
  puts "flow: every cell lies inside its fence"
}
