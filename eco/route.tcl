# Routes of the ECO's nets
# Only the nets whose pins the ECO changed are routed again, with the
# flow's routing layers and blockages. Antenna repair and fill follow, each
# with every other cell standing still.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_2_insert.odb 6_0_routed.sdc

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/6_3_route.txt w]

proc unroute {names} {
  set count 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "ECO: no net $name" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr count
  }
  return $count
}

proc read_lines {path} {
  set stream [open $path]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  return $lines
}

source flow/fts_top/route_setup.tcl

# Over a memory the macro grid's straps leave Metal5 too few clean tracks
# for a new net to cross, and the detailed router left shorts there. The
# global router therefore keeps the ECO's nets off Metal5 over the memories,
# and the blockage goes again before detailed routing, where the released
# nets that cross a memory stay as they are.
set memory_blockages {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend memory_blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal5] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

global_route -start_incremental
set rerouted [read_lines $::env(RESULTS_DIR)/6_2_insert_nets.txt]
unroute $rerouted
global_route -end_incremental
foreach obstruction $memory_blockages { odb::dbObstruction_destroy $obstruction }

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
  detailed_route {*}$route_args
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/6_3_antennas.log] > 0} {
  error "antenna violations left after the ECO"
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
