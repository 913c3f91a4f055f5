# Urtica-REN scan flop swap

source [file join [file dirname [info script]] setup.tcl]
load_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no scan_en net"
}

# Replace every DFFHQN with the SDFH of the same drive and Vt, keeping its name, fence and connections.
# scan_replace crashes on this kit, so the swap is done in the database.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan: no scan twin for $master"
  }

  set name [$inst getName]
  set region [$inst getRegion]
  set group [$inst getGroup]
  set top [expr {[odb::dbBoolProperty_find $inst netlist_top] ne "NULL"}]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable

  # Feed the flop's own output back to its scan input until the chains are stitched after placement, so that
  # no input floats and the output already carries a scan load.
  [$flop findITerm SI] connect [dict get $nets QN]

  if {$region ne "NULL"} {
    $region addInst $flop
  }
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  if {$top} {
    odb::dbBoolProperty_create $flop netlist_top 1
  }
  incr swapped
}
puts "scan: swapped $swapped flops for scan flops"

# Report any flop left without a scan twin
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    puts "scan: [$inst getName] ([$master getName]) has no scan twin"
    incr plain
  }
}
if {$plain > 0} {
  error "scan: $plain flops left without scan"
}

global_connect
save_stage scan
