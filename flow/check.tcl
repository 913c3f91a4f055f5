# Urtica-REN flow check after global placement

source [file join [file dirname [info script]] setup.tcl]
set failures {}

# Read the constraints and catch any object that matches nothing
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "global_place"}]
read_db [file join $build_dir $stage.odb]
sta::redirect_string_begin
read_sdc [file join $project_dir constraints func.sdc]
set sdc_log [sta::redirect_string_end]
puts $sdc_log
foreach line [split $sdc_log "\n"] {
  if {[regexp -nocase {not found|no valid objects|matched nothing} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}

# Catch unconstrained endpoints and other setup faults
sta::redirect_string_begin
check_setup -verbose
set setup_log [sta::redirect_string_end]
puts $setup_log
if {[string trim $setup_log] ne ""} {
  lappend failures "check_setup is not clean"
}

# Check that every macro is placed, fixed, inside its fence and apart from the others
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  set region [$inst getRegion]
  if {$region eq "NULL"} {
    lappend failures "macro $name is in no fence"
  } else {
    set fence [lindex [$region getBoundaries] 0]
    if {[$box xMin] < [$fence xMin] || [$box yMin] < [$fence yMin] || [$box xMax] > [$fence xMax] || [$box yMax] > [$fence yMax]} {
      lappend failures "macro $name lies outside its fence [$region getName]"
    }
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 24} {
  lappend failures "found [llength $macros] macros, expected 24"
}

# Check that every supply pin is on its net. The grid itself is checked where it is built, since cells reach the
# rails only once they are legalized.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "check: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins are unconnected"
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "check: FAIL $failure"
  }
  error "check: [llength $failures] failures"
}
puts "check: constraints, macros and supplies are clean"
