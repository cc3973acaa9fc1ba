# fts_top floorplan: L outline, tile row, memory strips, keep-outs

set block [ord::get_db_block]
set db [ord::get_db]

# Margins (um)
set edge 10.0
set tile_channel 20.0
set spine_min 160.0
set hub 240.0
set bist_strip 90.0
set strip_channel_min 110.0
set pair_gap 4.0
set back_gap 4.0
set east_min 200.0

# The core edges of the L lie on the site and row grid.
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_w [ord::dbu_to_microns [$site getWidth]]
set row_h [ord::dbu_to_microns [$site getHeight]]
proc grid_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }
set edge_x [grid_up $edge $site_w]
set edge_y [grid_up $edge $row_h]
set tile_channel [grid_up $tile_channel $site_w]
set bist_strip [grid_up $bist_strip $site_w]
set pair_gap [grid_up $pair_gap $site_w]
set back_gap [grid_up $back_gap $row_h]

# Masters
set tile_master [$db findMaster fts_tile]
set delay_master [$db findMaster RM_IHPSG13_2P_512x16_c2_bm_bist]
set coef_master [$db findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
proc width_um {master} { ord::dbu_to_microns [$master getWidth] }
proc height_um {master} { ord::dbu_to_microns [$master getHeight] }
set tile_w [width_um $tile_master]
set tile_h [height_um $tile_master]
set delay_w [width_um $delay_master]
set delay_h [height_um $delay_master]
set coef_w [width_um $coef_master]
set coef_h [height_um $coef_master]

# Memory strips, south to north. Each row names its memories west to east and
# the side its pins face. Rows face each other in pairs across a channel, so
# every memory has its pins on a channel, and the four coefficient memories,
# whose 64-bit read data feed the tiles, lie nearest the hub. The northern
# row faces the hub itself: a memory there facing south sent its nets back
# over itself on TopMetal1, the only free layer, which the router could not
# clear. The delay memories sit two to a row, so the column is no wider than
# one coefficient memory and leaves a wide region east of it for the logic
# and for the nets that leave the channels for the hub.
set rows {
  {north u_dmem0 u_dmem1}
  {south u_dmem2 u_dmem3}
  {north u_cmem0}
  {south u_cmem1}
  {north u_cmem2}
  {north u_cmem3}
}
set column_w [expr {max(2 * $delay_w + $pair_gap, $coef_w)}]
# Rows that stand back to back keep a gap, because the memories' Metal4
# supply bars run to their edges, VDD of one against VSS of the next.
set memories_h [expr {2 * $delay_h + 4 * $coef_h + 2 * $back_gap}]

# Outline. The upper half holds the tile row above the hub, the southwest
# quarter the BIST strip along the west edge, the memory column and the
# region east of it. The spine between tile 1 and tile 2 takes whatever width
# the quarter needs beyond the tile row, so the elbow stays at the middle of
# the spine. The hub takes whatever height the memory column needs beyond the
# tile row, and the memory channels share whatever the tile row leaves over.
set half_w [grid_up [expr {max($edge_x + 2 * $tile_w + $tile_channel + $spine_min / 2,
  $edge_x + $bist_strip + $column_w + $east_min + $edge_x)}] $site_w]
set half_h [grid_up [expr {max($edge_y + $tile_h + $hub, $edge_y + $memories_h + 3 * $strip_channel_min)}] $row_h]
set strip_channel [expr {floor(($half_h - $edge_y - $memories_h) / 3.0 / $row_h) * $row_h}]
set strips_h [expr {$memories_h + 3 * $strip_channel}]
set spine [expr {2 * ($half_w - $edge_x - 2 * $tile_w - $tile_channel)}]
set die_w [expr {2 * $half_w}]
set die_h [expr {2 * $half_h}]

# The flow sources this file twice. Before the floorplan exists it only sets
# the outline, which initialize_floorplan reads from the environment.
if {[[$block getDieArea] dx] == 0} {
  set ::env(DIE_AREA) [list 0 0 $half_w 0 $half_w $half_h $die_w $half_h $die_w $die_h 0 $die_h]
  set ::env(CORE_AREA) [list $edge_x $edge_y [expr {$half_w - $edge_x}] $edge_y \
    [expr {$half_w - $edge_x}] [expr {$half_h + $edge_y}] [expr {$die_w - $edge_x}] [expr {$half_h + $edge_y}] \
    [expr {$die_w - $edge_x}] [expr {$die_h - $edge_y}] $edge_x [expr {$die_h - $edge_y}]]
  puts [format "Outline %.2f x %.2f um, notch %.2f x %.2f um, spine %.2f um, hub %.2f um, memory channels %.2f um" \
    $die_w $die_h $half_w $half_h $spine [expr {$die_h - $edge_y - $tile_h - $half_h}] $strip_channel]
  return
}
if {abs([ord::dbu_to_microns [[$block getDieArea] dx]] - $die_w) > 0.01} {
  error "the outline does not match the tile and memory views"
}

# Macro origins are computed on the site grid, so they are placed exactly.
proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "%s at %.2f %.2f %s" [$inst getName] $x $y $orient]
}

proc block_region {x1 y1 x2 y2} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbBlockage_create [ord::get_db_block] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

# A keep-out is a frame of placement blockages around an instance, with the
# given margin on its west, south, east and north sides. The frame leaves the
# instance itself out, or the macro placer counts its area twice.
proc keep_out {inst west south east north} {
  set box [$inst getBBox]
  set x1 [ord::dbu_to_microns [$box xMin]]
  set y1 [ord::dbu_to_microns [$box yMin]]
  set x2 [ord::dbu_to_microns [$box xMax]]
  set y2 [ord::dbu_to_microns [$box yMax]]
  if {$west > 0} { block_region [expr {$x1 - $west}] [expr {$y1 - $south}] $x1 [expr {$y2 + $north}] }
  if {$east > 0} { block_region $x2 [expr {$y1 - $south}] [expr {$x2 + $east}] [expr {$y2 + $north}] }
  if {$south > 0} { block_region $x1 [expr {$y1 - $south}] $x2 $y1 }
  if {$north > 0} { block_region $x1 $y2 $x2 [expr {$y2 + $north}] }
}

# Rows across a region are cut back to whole sites on either side of it, so
# no rail is left there without a strap above it.
proc cut_rows_across {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x1 [expr {round($x1 * $dbu)}]
  set x2 [expr {round($x2 * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x1 || [$box xMin] >= $x2} continue
    if {[$box yMax] <= round($y1 * $dbu) || [$box yMin] >= round($y2 * $dbu)} continue
    set site [$row getSite]
    set site_w [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set start [$box xMin]
    set stop [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west [expr {($x1 - $start) / $site_w}]
    if {$west > 0} { odb::dbRow_create $block ${name}_w $site $start $y $orient HORIZONTAL $west $site_w }
    set resume [expr {$start + (($x2 - $start + $site_w - 1) / $site_w) * $site_w}]
    set east [expr {($stop - $resume) / $site_w}]
    if {$east > 0} { odb::dbRow_create $block ${name}_e $site $resume $y $orient HORIZONTAL $east $site_w }
  }
}

proc insts_of {master} {
  lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] ne $master} continue
    set inst
  }]
}

# The memory macro inside a wrapper instance, whatever the hierarchy separator
proc memory_in {wrapper} {
  set found [lmap inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp "^${wrapper}\\W" [$inst getName]]} continue
    set inst
  }]
  if {[llength $found] != 1} { error "[llength $found] memories in $wrapper" }
  return $found
}

# Tiles

# Each tile turns the end of its pin edge with the chain output and the sample
# feed towards the elbow, where the crossbar and the reduction sit, mirrored
# about its own upright axis where needed.
proc pin_centroid {master pattern} {
  set xs {}
  set ys {}
  foreach term [$master getMTerms] {
    if {![string match $pattern [$term getName]]} continue
    set box [$term getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / $dbu}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / $dbu}]
}

lassign [pin_centroid $tile_master chain_out_*] chain_x chain_y
lassign [pin_centroid $tile_master feed_*] feed_x feed_y
set link_x [expr {($chain_x + $feed_x) / 2}]
set link_y [expr {($chain_y + $feed_y) / 2}]
if {$link_y > $tile_h / 2} {
  error "fts_tile has its chain and feed pins on the north half; the tile row expects them on the south edge"
}

set tile_y [expr {$die_h - $edge_y - $tile_h}]
set tile_xs [list $edge_x [expr {$edge_x + $tile_w + $tile_channel}] \
  [expr {$half_w + $spine / 2}] [expr {$half_w + $spine / 2 + $tile_w + $tile_channel}]]
foreach index {0 1 2 3} tile_x $tile_xs {
  set inst [$block findInst u_tile$index]
  if {$inst eq "NULL"} { error "u_tile$index not found" }
  set orient R0
  if {abs($tile_x + $link_x - $half_w) > abs($tile_x + $tile_w - $link_x - $half_w)} { set orient MY }
  place_at $inst $tile_x $tile_y $orient
}

# The plain channels between tiles have no rows, and every tile keeps a small
# margin free for pin access.
set tile_keepout 5.0
cut_rows_across [expr {$edge_x + $tile_w}] $tile_y [expr {$edge_x + $tile_w + $tile_channel}] $die_h
cut_rows_across [expr {$die_w - $edge_x - $tile_w - $tile_channel}] $tile_y [expr {$die_w - $edge_x - $tile_w}] $die_h
foreach index {0 1 2 3} {
  keep_out [$block findInst u_tile$index] $tile_keepout $tile_keepout $tile_keepout 0
}

# Memory strips

# The column's north edge meets the hub, and each macro keeps a wider margin
# on its pin side for the router's access to the pins. Elsewhere the margin
# is 3 um: at 2 um a cell's n-well stood 1.79 um from a delay memory's
# (NW.b1 wants 1.8 um). A coefficient memory
# has about 330 pins along its edge, which all leave on Metal2 and Metal3
# through that margin. At 6 um the router left shorts along the busiest
# edges, so the margin is 15 um.
set column_x [expr {$edge_x + $bist_strip}]
set memory_keepout 3.0
set pin_keepout 15.0
set y [expr {$half_h - $strips_h}]
set previous_face ""
foreach row $rows {
  set face [lindex $row 0]
  if {$previous_face eq "south" && $face eq "north"} {
    set y [expr {$y + $back_gap}]
  }
  set previous_face $face
  set x $column_x
  set height 0.0
  foreach wrapper [lrange $row 1 end] {
    if {$x > $column_x} {
      cut_rows_across [expr {$x - $pair_gap}] $y $x [expr {$y + $height}]
    }
    set inst [memory_in $wrapper]
    set master [$inst getMaster]
    set height [expr {max($height, [height_um $master])}]
    if {$face eq "north"} {
      place_at $inst $x $y MX
      keep_out $inst $memory_keepout $memory_keepout $memory_keepout $pin_keepout
    } else {
      place_at $inst $x $y R0
      keep_out $inst $memory_keepout $pin_keepout $memory_keepout $memory_keepout
    }
    set x [grid_up [expr {$x + [width_um $master] + $pair_gap}] $site_w]
  }
  set channel [expr {$face eq "north" && $row ne [lindex $rows end] ? $strip_channel : 0.0}]
  set y [expr {$y + $height + $channel}]
}

# Every tile and memory must now be placed.
foreach master [list $tile_master $delay_master $coef_master] {
  set loose [lmap inst [insts_of $master] { if {[$inst isFixed]} continue; $inst getName }]
  if {[llength $loose]} { error "not placed: $loose" }
}
