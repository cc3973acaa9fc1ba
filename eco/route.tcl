# Routes of the ECO's nets
# Only the nets whose pins the ECO changed are routed again, with the
# flow's routing layers and blockages. Antenna repair and fill follow, each
# with every other cell standing still. Sourced by eco/eco.tcl, after the
# edits that the incremental global router has followed since it started.
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/6_3_route.txt w]

proc unroute {names} {
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "ECO: no net $name" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}

# Nets without wires
# A net left without a wire at the end stops the step.
proc open_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend nets $net }
  }
  return $nets
}

set rerouted [dict keys $touched_nets]
unroute $rerouted
global_route -end_incremental
unblock $blockages

set route_args [list -output_drc $::env(REPORTS_DIR)/6_3_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Antennas
# A net can need a few rounds, because its new route is longer than the one
# that the diodes were sized for.
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

for {set round 0} {$round < 5} {incr round} {
  if {[check_antennas -report_file $::env(REPORTS_DIR)/6_3_antennas.log] == 0} break
  set places [cell_places]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas -ratio_margin 20
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  set blockages [block_memories]
  global_route -start_incremental
  set diode_nets {}
  foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set diode_nets [$net getName] 1 }
    }
  }
  puts $report "antenna round $round: [dict size $diode_nets] nets with new diodes"
  lappend rerouted {*}[dict keys $diode_nets]
  unroute [dict keys $diode_nets]
  global_route -end_incremental
  unblock $blockages
  detailed_route {*}$route_args
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/6_3_antennas.log] > 0} {
  error "antenna violations left after the ECO"
}
set open [open_nets]
if {[llength $open] > 0} {
  error "ECO: [llength $open] nets without wires, [[lindex $open 0] getName] first"
}

# Fill
foreach obstruction [$block getObstructions] {
  if {[$obstruction isSystemReserved]} continue
  odb::dbObstruction_destroy $obstruction
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

puts $report "nets rerouted: [llength [lsort -unique $rerouted]]"
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_routed.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
