# fts_top routing layers and the blockages over the memories, for the flow's
# global route and the sign-off ECO

# Layers
# Signals use Metal1 to TopMetal1, and TopMetal2 stays free for the chip.
# Detailed routing is slowed most by a crowded Metal2, so the global router
# keeps a reserve there. Over the memories only Metal5 is free (below), and
# the memory channels' mouths need most of Metal3, so the reserves above
# Metal2 stay small. With 30% of Metal3 and 10% of Metal4 kept, release 2.0's
# placements overflowed at the mouths of the channel between the two upper
# coefficient memories by one track, and the nets that could not pass there
# crossed the memories on no free track. 20% of Metal3 and none of Metal4
# routed the same placement without overflow.
set_routing_layers -signal Metal1-TopMetal1
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5-TopMetal1 0.1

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
