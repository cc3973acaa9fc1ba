# fts_top routing layers and antenna cells at the tiles' edges

# Layers
# Signals use Metal1 to TopMetal1, and TopMetal2 stays free for the chip.
# Detailed routing is slowed most by a crowded Metal2, so the global router
# keeps a reserve there. Over the memories only Metal5 is free (below), and
# the memory channels' mouths need most of Metal3, so the reserves above
# Metal2 stay small.
set_routing_layers -signal Metal1-TopMetal1
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-TopMetal1 0.1

# Memories
# A memory leaves gaps in its Metal4 obstructions that its VDDARRAY! bars
# fill, and its TopMetal1 crossings lie between the block's straps with
# room for about three wires in 15 um. The router took both for free tracks
# and could not clear the shorts, so Metal4 and TopMetal1 over each memory
# are blocked, and the memories' nets leave their channels at the mouths.
# Metal5 stays open over a memory for nets that pass, but not within 10 um
# of its pin edge: a net that the global router ran there had to drop to
# Metal4 inside the memory to reach the channel.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set edge_band [expr {round(10.0 * $units)}]
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  foreach layer {Metal4 TopMetal1} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  if {[$inst getOrient] eq "MX"} {
    set band_south [expr {[$box yMax] - $edge_band}]
    set band_north [$box yMax]
  } else {
    set band_south [$box yMin]
    set band_north [expr {[$box yMin] + $edge_band}]
  }
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal5] \
    [$box xMin] $band_south [$box xMax] $band_north
}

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
