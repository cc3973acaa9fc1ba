# Cells out of the notch, ring domain into the spine, the coefficient
# memories' read registers released, buffers at far memory outputs, scan
# chains of the top by placement, spare cells, then the design checks

# Cells in the notch
# Global placement leaves a few cells of the long feed nets from the delay
# memories to the eastern tiles in the notch, up to 600 um from its edges,
# where the legalizer can find no free site within its reach. Each goes to the
# nearer inner edge of the notch first.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set elbow {}
set corners [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [odb::Points_size $corners]} {incr index} {
  set point [odb::Points_get $corners $index]
  if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax]
      && [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
    set elbow [list [$point getX] [$point getY]]
  }
}
if {$elbow eq ""} {
  error "the outline has no notch"
}
lassign $elbow elbow_x elbow_y

set notch_cells 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {([$box xMin] + [$box xMax]) / 2 <= $elbow_x || ([$box yMin] + [$box yMax]) / 2 >= $elbow_y} continue
  if {[$box xMax] - $elbow_x <= $elbow_y - [$box yMin]} {
    $inst setLocation [expr {$elbow_x - [$box getDX]}] [$box yMin]
  } else {
    $inst setLocation [$box xMin] $elbow_y
  }
  incr notch_cells
}
puts "Notch: $notch_cells cells moved to its inner edges"

# Ring domain
# The placer spreads the ring node over the hub towards the bridge. A fence
# makes it diverge, so the ring node and its reset synchronizer are moved into
# the spine here, keeping their order from south to north and from west to
# east, and the legalizer spreads them there.
set spine_west 0
set spine_east [[$block getDieArea] xMax]
set spine_south 0
set ring_clk_x [[[$block findBTerm ring_clk] getBBox] xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fts_tile"} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $ring_clk_x} { set spine_west [expr {max($spine_west, [$box xMax])}] }
  if {[$box xMin] >= $ring_clk_x} { set spine_east [expr {min($spine_east, [$box xMin])}] }
  set spine_south [$box yMin]
}
set spine_north [[$block getCoreArea] yMax]
set margin [expr {round(8.0 * $units)}]
set spine_west [expr {$spine_west + $margin}]
set spine_east [expr {$spine_east - $margin}]
set spine_north [expr {$spine_north - $margin}]

set ring_cells [lmap inst [$block getInsts] {
  if {![regexp {^u_ring_(node|reset_sync)/} [$inst getName]]} continue
  set inst
}]
set count [llength $ring_cells]
set xs [lmap inst $ring_cells { lindex [$inst getLocation] 0 }]
set west [tcl::mathfunc::min {*}$xs]
set east [tcl::mathfunc::max {*}$xs]
set rank 0
foreach entry [lsort -integer -index 1 [lmap inst $ring_cells { list $inst [lindex [$inst getLocation] 1] }]] {
  set inst [lindex $entry 0]
  set x [lindex [$inst getLocation] 0]
  set new_x [expr {round($spine_west + double($x - $west) / max(1, $east - $west) * ($spine_east - $spine_west - [[$inst getMaster] getWidth]))}]
  set new_y [expr {round($spine_south + ($rank + 0.5) / $count * ($spine_north - $spine_south))}]
  $inst setLocation $new_x $new_y
  incr rank
}
puts [format "Ring domain: %d cells moved into the spine, x %.1f to %.1f um, y %.1f to %.1f um" $count \
  [expr {$spine_west / double($units)}] [expr {$spine_east / double($units)}] \
  [expr {$spine_south / double($units)}] [expr {$spine_north / double($units)}]]

# The coefficient memories' read registers, held beside their pins during
# global placement, go to the legalizer like every other cell.
set ::capture_release 1
source flow/fts_top/capture_place.tcl

# Buffers beside the memory outputs whose read registers lie far away
source flow/fts_top/memory_outputs.tcl

# Scan chains
# The tiles and the memories have clocked pins, so all_registers lists them
# among the flops. They are no cells of these chains, so they are left out
# while the chains are stitched.
rename all_registers all_registers_and_macros
proc all_registers {args} {
  lmap register [all_registers_and_macros {*}$args] {
    if {[[[sta::sta_to_db_inst $register] getMaster] isBlock]} continue
    set register
  }
}
foreach chain $::scan_chains {
  stitch_scan_chain {*}$chain $::scan_enable
}
rename all_registers {}
rename all_registers_and_macros all_registers

# The scan enable reaches every flop of the top and the four tiles, so it gets
# a balanced tree rather than the repair's chains of small buffers.
build_buffer_tree $::scan_enable

# Spare cells, once no chain can take their flops
source flow/lib/spares.tcl

check_design_setup
