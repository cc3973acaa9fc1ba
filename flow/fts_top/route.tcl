# fts_top routing setup and antenna cells at the tiles' edges
source flow/fts_top/route_setup.tcl

# Antenna cells
# The tile's abstract has no antenna values, so a top net into a tile input
# or from a tile output can break the rule in the GDS while check_antennas
# passes. A diode goes beside each tile input pin and beside each gate that a
# tile output drives.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

proc add_diode {net x y} {
  upvar 1 block block diode diode count count
  set inst [odb::dbInst_create $block $diode tile_antenna_$count]
  [$inst findITerm A] connect $net
  $inst setLocation [expr {round($x - [$diode getWidth] / 2.0)}] [expr {round($y - [$diode getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  incr count
}

foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "fts_tile"} continue
  set tile_box [$tile getBBox]
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$tile_box yMin] - 8 * $units}]
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
      set box [$load getBBox]
      add_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}
puts "Antenna cells at the tiles' edges: $count"

global_connect
detailed_placement
check_placement -verbose
