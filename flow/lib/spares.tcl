# Spare cells for fixes in metal only
# Groups of spare cells are placed where the level's logic lies after global
# placement, fixed, with every input tied low and every output open.

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# A second run tops up: it keeps the groups in place and adds groups for
# the cells that later steps put out of reach (repair buffers, clock trunks).
set top_up [expr {[info exists ::spare_top_up] && $::spare_top_up}]
set existing {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d\d)_} [$inst getName]]} continue
  if {!$top_up} {
    error "spare cells are in the design already, [$inst getName] first"
  }
  lappend existing $inst
}
if {$top_up && ![llength $existing]} {
  error "no spare group to top up"
}

# Content of every group
# The flops come first, because the ties take the inputs in this order.
set content {
  sg13g2_sdfrbpq_1 2
  sg13g2_inv_1     3
  sg13g2_nand2_1   2
  sg13g2_nor2_1    2
  sg13g2_and2_1    1
  sg13g2_or2_1     1
  sg13g2_a21oi_1   1
  sg13g2_o21ai_1   1
  sg13g2_mux2_1    1
  sg13g2_xor2_1    1
  sg13g2_buf_8     1
  sg13g2_antennanp 2
  sg13g2_tielo     5
}
set tie_master sg13g2_tielo
set tie_fanout 8
set flop_pins {D SCD SCE CLK RESET_B}

# Shape of a group
# The cells go, widest first, to the row with less width so far, and each
# row keeps the order of the table.
set cells {}
foreach {master_name count} $content {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend cells [list [llength $cells] $master_name $index [$master getWidth]]
  }
}
set row_widths {0 0}
set row_cells {{} {}}
foreach cell [lsort -integer -decreasing -index 3 $cells] {
  set row [expr {[lindex $row_widths 1] < [lindex $row_widths 0] ? 1 : 0}]
  lset row_widths $row [expr {[lindex $row_widths $row] + [lindex $cell 3]}]
  lset row_cells $row [concat [lindex $row_cells $row] [list $cell]]
}
set row_cells [lmap row $row_cells { lsort -integer -index 0 $row }]

set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set row_height [$site getHeight]
namespace eval spare {
  variable width
  variable height
  variable site
  variable places
  variable bottoms
}
set spare::width [tcl::mathfunc::max {*}$row_widths]
set spare::height [expr {2 * $row_height}]
set spare::site [$site getWidth]

# Obstructions
# Placement blockages (the macros' keep-outs among them), fixed cells and
# macros with their halos, the plain channels between blocks, and a margin
# along each die edge that holds pins
set obstructions {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set blocks {}
set macro_margin [expr {round(20.0 * $units)}]
foreach inst [$block getInsts] {
  if {![$inst isFixed] && ![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend obstructions [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
  if {[[$inst getMaster] isBlock]} {
    # The rows along a macro's edges hold its capture registers and the wires
    # that run along it, where the top's global route overflowed with groups
    # beside the memories, so groups keep 20 um from every macro.
    lappend obstructions [list [expr {[$box xMin] - $macro_margin}] [expr {[$box yMin] - $macro_margin}] \
      [expr {[$box xMax] + $macro_margin}] [expr {[$box yMax] + $macro_margin}]]
    lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# A gap of up to 30 um between blocks standing side by side is a plain
# channel.
set channel_limit [expr {round(30.0 * $units)}]
foreach west $blocks {
  lassign $west west_x1 west_y1 west_x2 west_y2
  foreach east $blocks {
    lassign $east east_x1 east_y1 east_x2 east_y2
    set bottom [expr {max($west_y1, $east_y1)}]
    set top [expr {min($west_y2, $east_y2)}]
    if {$east_x1 < $west_x2 || $east_x1 - $west_x2 > $channel_limit || $top <= $bottom} continue
    lappend obstructions [list $west_x2 $bottom $east_x1 $top]
  }
}

# Outline edges as {x1 y1 x2 y2}, x1 <= x2 and y1 <= y2. The core's
# outline has a point at every row, so points on a straight run are left
# out.
proc spare_edges {polygon} {
  set points [$polygon getPoints]
  set all {}
  for {set index 0} {$index < [odb::Points_size $points]} {incr index} {
    set point [odb::Points_get $points $index]
    set xy [list [$point getX] [$point getY]]
    if {$xy ne [lindex $all end]} {
      lappend all $xy
    }
  }
  if {[lindex $all 0] eq [lindex $all end]} {
    set all [lrange $all 0 end-1]
  }
  set corners {}
  foreach before [concat [lrange $all end end] [lrange $all 0 end-1]] point $all \
          after [concat [lrange $all 1 end] [lrange $all 0 0]] {
    lassign $before x0 y0
    lassign $point x1 y1
    lassign $after x2 y2
    if {($x0 == $x1 && $x1 == $x2) || ($y0 == $y1 && $y1 == $y2)} continue
    lappend corners $point
  }
  set edges {}
  foreach corner $corners next [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
    lassign $corner x1 y1
    lassign $next x2 y2
    if {$x1 != $x2 || $y1 != $y2} {
      lappend edges [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
    }
  }
  return $edges
}

# Edges with pins keep the groups 30 um away.
set pin_edge_margin [expr {round(30.0 * $units)}]
set pin_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach edge [spare_edges [$block getDieAreaPolygon]] {
  lassign $edge edge_x1 edge_y1 edge_x2 edge_y2
  foreach box $pin_boxes {
    lassign $box box_x1 box_y1 box_x2 box_y2
    if {$box_x1 <= $edge_x2 && $edge_x1 <= $box_x2 && $box_y1 <= $edge_y2 && $edge_y1 <= $box_y2} {
      lappend obstructions [list [expr {$edge_x1 - $pin_edge_margin}] [expr {$edge_y1 - $pin_edge_margin}] \
        [expr {$edge_x2 + $pin_edge_margin}] [expr {$edge_y2 + $pin_edge_margin}]]
      break
    }
  }
}

# Legal places
# A group stands on two abutting rows that share a site grid. Each place is
# a row pair's bottom with the range of origins on the site grid at which
# the group meets no obstruction, and the orientations of the two rows.
set rows_at {}
foreach row $rows {
  dict lappend rows_at [[$row getBBox] yMin] $row
}
set places {}
foreach lower $rows {
  set lower_box [$lower getBBox]
  set bottom [$lower_box yMin]
  if {![dict exists $rows_at [$lower_box yMax]]} continue
  foreach upper [dict get $rows_at [$lower_box yMax]] {
    set upper_box [$upper getBBox]
    if {[$upper getSite] ne [$lower getSite]
        || ([$upper_box xMin] - [$lower_box xMin]) % $spare::site} continue
    set spans [list [list [expr {max([$lower_box xMin], [$upper_box xMin])}] \
                          [expr {min([$lower_box xMax], [$upper_box xMax])}]]]
    foreach obstruction $obstructions {
      lassign $obstruction x1 y1 x2 y2
      if {$y1 >= $bottom + $spare::height || $y2 <= $bottom} continue
      set spans [concat {*}[lmap span $spans {
        lassign $span from to
        if {$x2 <= $from || $x1 >= $to} {
          list $span
        } else {
          list [list $from $x1] [list $x2 $to]
        }
      }]]
    }
    set grid [$lower_box xMin]
    foreach span $spans {
      lassign $span from to
      set from [expr {$grid + (($from - $grid + $spare::site - 1) / $spare::site) * $spare::site}]
      set to [expr {$grid + (($to - $grid) / $spare::site) * $spare::site}]
      if {$to - $from < $spare::width} continue
      lappend places [list $bottom $from [expr {$to - $spare::width}] [$lower getOrient] [$upper getOrient]]
    }
  }
}
if {![llength $places]} {
  error "no legal place for a spare group"
}
set spare::places [lsort -integer -index 0 [lsort -integer -index 1 $places]]
set spare::bottoms [lmap place $spare::places { lindex $place 0 }]

# Logic cells, by their centres
set xs {}
set ys {}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]]
      || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match spare_* [$inst getName]]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  if {[$master getType] eq "CORE_ANTENNACELL" || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {![llength $xs]} {
  error "no placed logic cell for the spare groups to reach"
}

# Global placement can leave cells outside an L-shaped core, in the notch.
# Such a cell counts at the nearest point of the core's edge, where the
# legalizer will take it.
set core_edges [spare_edges [$block getCoreAreaPolygon]]
set index 0
foreach x $xs y $ys {
  set crossings 0
  foreach edge $core_edges {
    lassign $edge x1 y1 x2 y2
    if {$x1 == $x2 && $x1 > $x && $y1 <= $y && $y < $y2} {
      incr crossings
    }
  }
  if {$crossings % 2 == 0} {
    set nearest {}
    foreach edge $core_edges {
      lassign $edge x1 y1 x2 y2
      set edge_x [expr {min($x2, max($x1, $x))}]
      set edge_y [expr {min($y2, max($y1, $y))}]
      set distance [expr {abs($edge_x - $x) + abs($edge_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $edge_x $edge_y]
      }
    }
    lset xs $index [lindex $nearest 1]
    lset ys $index [lindex $nearest 2]
  }
  incr index
}

# Global placement also leaves cells over the macros. Such a cell counts at
# the nearest point of the macro's edge.
set index 0
foreach x $xs y $ys {
  foreach box $blocks {
    lassign $box x1 y1 x2 y2
    if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} continue
    set edges [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
                    [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance edge_x edge_y
    lset xs $index $edge_x
    lset ys $index $edge_y
    break
  }
  incr index
}

# Bins
# In u = x + y and v = x - y a Manhattan ball is a square. The cells are
# gathered into 10 um squares there, each bin keeping the extent of its
# cells as {u_low u_high v_low v_high}, and the groups are chosen on the
# bins: a bin in reach has all of its cells in reach.
set bin_size [expr {round(10.0 * $units)}]
set bins {}
foreach x $xs y $ys {
  set u [expr {$x + $y}]
  set v [expr {$x - $y}]
  set key [list [expr {$u / $bin_size}] [expr {$v / $bin_size}]]
  if {[dict exists $bins $key]} {
    lassign [dict get $bins $key] u_low u_high v_low v_high
    dict set bins $key [list [expr {min($u_low, $u)}] [expr {max($u_high, $u)}] \
                             [expr {min($v_low, $v)}] [expr {max($v_high, $v)}]]
  } else {
    dict set bins $key [list $u $u $v $v]
  }
}
set boxes [dict values $bins]

# Centres of groups {x y} in u and v
proc spare::centres {groups} {
  variable width
  variable height
  set centres {}
  foreach group $groups {
    lassign $group x y
    set x [expr {$x + $width / 2}]
    set y [expr {$y + $height / 2}]
    lappend centres [expr {$x + $y}] [expr {$x - $y}]
  }
  return $centres
}

# The legal place from which a group's centre best reaches a box, avoiding
# the groups in taken: {x y radius}, with the origin and the largest
# distance from the centre to the box, or empty when no place is free. The
# least radius that a row pair can give grows away from the box's centre,
# so the search runs outwards from there and stops on each side where that
# bound reaches the best radius found.
proc spare::place {taken box} {
  variable width
  variable height
  variable site
  variable places
  variable bottoms
  lassign $box u_low u_high v_low v_high
  set half [expr {$width / 2}]
  set rise [expr {$height / 2}]
  set middle [expr {($u_low + $u_high - $v_low - $v_high) / 4 - $rise}]
  set start [expr {max(0, [lsearch -integer -sorted -bisect $bottoms $middle])}]
  set best {}
  foreach step {-1 1} first [list $start [expr {$start + 1}]] {
    for {set index $first} {$index >= 0 && $index < [llength $places]} {incr index $step} {
      lassign [lindex $places $index] bottom from to
      set y [expr {$bottom + $rise}]
      # The radius is max(x + rising, falling - x) for a centre at x.
      set rising [expr {max($y - $u_low, -$y - $v_low)}]
      set falling [expr {max($u_high - $y, $v_high + $y)}]
      if {$best ne "" && $rising + $falling >= 2 * [lindex $best 2]} break
      set wanted [expr {$from + round((($falling - $rising) / 2.0 - $half - $from) / $site) * $site}]
      set candidates [list [expr {min($to, max($from, $wanted))}]]
      set clashes {}
      foreach group $taken {
        lassign $group group_x group_y
        if {abs($group_y - $bottom) < $height} {
          lappend clashes $group_x
          lappend candidates [expr {$group_x - $width}] [expr {$group_x + $width}]
        }
      }
      foreach x $candidates {
        if {$x < $from || $x > $to || ($x - $from) % $site} continue
        set clear 1
        foreach group_x $clashes {
          if {abs($x - $group_x) < $width} {
            set clear 0
            break
          }
        }
        if {!$clear} continue
        set radius [expr {max($x + $half + $rising, $falling - $x - $half)}]
        if {$best eq "" || $radius < [lindex $best 2]} {
          set best [list $x $bottom $radius]
        }
      }
    }
  }
  return $best
}

# Each bin goes to its nearest group. Gives the largest distance, the bin
# farthest from its group, and the extent of each group's bins.
proc spare::clusters {boxes groups} {
  set centres [spare::centres $groups]
  set extents [lrepeat [llength $groups] {}]
  set worst -1
  set worst_box {}
  foreach box $boxes {
    lassign $box u_low u_high v_low v_high
    set nearest inf
    set index 0
    foreach {u v} $centres {
      set radius [expr {max($u - $u_low, $u_high - $u, $v - $v_low, $v_high - $v)}]
      if {$radius < $nearest} {
        set nearest $radius
        set owner $index
      }
      incr index
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_box $box
    }
    set extent [lindex $extents $owner]
    if {$extent eq ""} {
      lset extents $owner $box
    } else {
      lassign $extent extent_u_low extent_u_high extent_v_low extent_v_high
      lset extents $owner [list [expr {min($extent_u_low, $u_low)}] [expr {max($extent_u_high, $u_high)}] \
                                [expr {min($extent_v_low, $v_low)}] [expr {max($extent_v_high, $v_high)}]]
    }
  }
  list $worst $worst_box $extents
}

# Groups move to the places that best reach their bins, round after round,
# until every bin is in reach or the rounds run out. A group left without
# bins goes, and the groups in fixed stay where they are.
proc spare::relocate {boxes groups fixed reach rounds} {
  for {set round 0} {1} {incr round} {
    lassign [spare::clusters $boxes $groups] worst worst_box extents
    if {$worst <= $reach || $round == $rounds} {
      return [list $groups $worst $worst_box]
    }
    set moved {}
    foreach extent $extents {
      if {$extent eq ""} continue
      set place [spare::place [concat $fixed $moved] $extent]
      if {$place ne ""} {
        lappend moved [lrange $place 0 1]
      }
    }
    set groups $moved
  }
}

# Nearest group of each bin, and the number of bins that each group alone
# reaches
proc spare::owners {boxes groups reach} {
  set centres [spare::centres $groups]
  set owners {}
  set alone [lrepeat [llength $groups] 0]
  foreach box $boxes {
    lassign $box u_low u_high v_low v_high
    set nearest inf
    set reaching {}
    set index 0
    foreach {u v} $centres {
      set radius [expr {max($u - $u_low, $u_high - $u, $v - $v_low, $v_high - $v)}]
      if {$radius < $nearest} {
        set nearest $radius
        set owner $index
      }
      if {$radius <= $reach} {
        lappend reaching $index
      }
      incr index
    }
    lappend owners $owner
    if {[llength $reaching] == 1} {
      lset alone $reaching [expr {[lindex $alone $reaching] + 1}]
    }
  }
  list $owners $alone
}

# Coverage
# Every logic cell must lie within 200 um (Manhattan) of a group's centre.
# Groups are chosen for 190 um, which leaves 10 um for the legalizer's
# moves.
set reach_limit [expr {round(200.0 * $units)}]
set reach [expr {round(190.0 * $units)}]

# Groups in place
# A top-up keeps the groups where they are and adds one for the farthest
# cell out of reach until none is left.
set pitch [expr {round(170.0 * $units)}]
set kept {}
foreach inst $existing {
  regexp {^spare_(\d\d)_} [$inst getName] -> label
  lassign [$inst getLocation] x y
  if {[dict exists $kept $label]} {
    lassign [dict get $kept $label] kept_x kept_y
    set x [expr {min($x, $kept_x)}]
    set y [expr {min($y, $kept_y)}]
  }
  dict set kept $label [list $x $y]
}
if {$top_up} {
  set groups {}
  while {1} {
    lassign [spare::clusters $boxes [concat [dict values $kept] $groups]] worst worst_box
    if {$worst <= $reach} break
    set place [spare::place [concat [dict values $kept] $groups] $worst_box]
    if {$place eq "" || [lindex $place 2] > $reach} {
      lassign $worst_box u_low u_high v_low v_high
      error [format "logic cells near %.1f %.1f um have no legal place for a spare group within %.1f um" \
        [ord::dbu_to_microns [expr {($u_low + $v_low) / 2}]] [ord::dbu_to_microns [expr {($u_low - $v_low) / 2}]] \
        [ord::dbu_to_microns $reach]]
    }
    lappend groups [lrange $place 0 1]
  }
} else {
  # Seed
  # The lattice points of pitch P with x/P + y/P even form a square grid of
  # pitch 2P in u and v, whose balls of radius P tile the plane. Each bin
  # keeps its nearest point, and each kept point becomes a group at the legal
  # place nearest to it.
  set span [expr {2 * $pitch}]
  set points {}
  foreach box $boxes {
    lassign $box u_low u_high v_low v_high
    dict set points [list [expr {round(($u_low + $u_high) / 2.0 / $span)}] \
                          [expr {round(($v_low + $v_high) / 2.0 / $span)}]] 1
  }
  set groups {}
  foreach point [lsort -integer -index 1 [lsort -integer -index 0 [dict keys $points]]] {
    lassign $point i j
    set u [expr {$i * $span}]
    set v [expr {$j * $span}]
    set place [spare::place $groups [list $u $u $v $v]]
    if {$place ne ""} {
      lappend groups [lrange $place 0 1]
    }
  }

  # Full coverage
  # The groups move towards their bins, and a group is added for the bin
  # farthest out while any is out of reach.
  while {1} {
    lassign [spare::relocate $boxes $groups {} $reach 10] groups worst worst_box
    if {$worst <= $reach} break
    set place [spare::place $groups $worst_box]
    if {$place eq "" || [lindex $place 2] > $reach} {
      lassign $worst_box u_low u_high v_low v_high
      error [format "logic cells near %.1f %.1f um have no legal place for a spare group within %.1f um" \
        [ord::dbu_to_microns [expr {($u_low + $v_low) / 2}]] [ord::dbu_to_microns [expr {($u_low - $v_low) / 2}]] \
        [ord::dbu_to_microns $reach]]
    }
    lappend groups [lrange $place 0 1]
  }

  # Fewest groups
  # Each group is taken out in turn, those reaching fewest bins alone first,
  # and the groups within four reaches of it move over its bins. A removal
  # that leaves a bin out of reach is undone and not tried again from the
  # same place.
  set failed {}
  set neighbourhood [expr {4 * $reach}]
  while {1} {
    lassign [spare::owners $boxes $groups $reach] owners alone
    set removed 0
    foreach entry [lsort -integer -index 1 [lmap group $groups count $alone { list $group $count }]] {
      set candidate [lindex $entry 0]
      if {$candidate in $failed} continue
      lassign $candidate candidate_x candidate_y
      set neighbours {}
      set others {}
      set local {}
      set index 0
      foreach group $groups {
        lassign $group x y
        if {$group eq $candidate} {
          lappend local $index
        } elseif {abs($x - $candidate_x) + abs($y - $candidate_y) <= $neighbourhood} {
          lappend neighbours $group
          lappend local $index
        } else {
          lappend others $group
        }
        incr index
      }
      set local_boxes {}
      foreach box $boxes owner $owners {
        if {$owner in $local} {
          lappend local_boxes $box
        }
      }
      if {![llength $neighbours] && [llength $local_boxes]} {
        lappend failed $candidate
        continue
      }
      lassign [spare::relocate $local_boxes $neighbours $others $reach 10] moved worst
      if {$worst <= $reach} {
        set groups [concat $others $moved]
        set removed 1
        break
      }
      lappend failed $candidate
    }
    if {!$removed} break
  }
}

# Farthest logic cell from its nearest group
set centres [spare::centres [concat [dict values $kept] $groups]]
set farthest 0
foreach x $xs y $ys {
  set u [expr {$x + $y}]
  set v [expr {$x - $y}]
  set nearest inf
  foreach {group_u group_v} $centres {
    set nearest [expr {min($nearest, max(abs($u - $group_u), abs($v - $group_v)))}]
  }
  set farthest [expr {max($farthest, $nearest)}]
}
if {$farthest > $reach_limit} {
  error [format "spare groups leave a logic cell %.1f um away" [ord::dbu_to_microns $farthest]]
}

# Groups, numbered south to north, then west to east
# Groups in place take their new numbers under a passing name first, so that
# no two cells or nets share a name on the way.
set all_groups [lsort -integer -index 1 [lsort -integer -index 0 [concat [dict values $kept] $groups]]]
set spare_area 0
set spare_count 0
set renames {}
dict for {label origin} $kept {
  set new_label [format %02d [lsearch -exact $all_groups $origin]]
  foreach inst $existing {
    if {![string match spare_${label}_* [$inst getName]]} continue
    set master [$inst getMaster]
    incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
    incr spare_count
    if {$new_label eq $label} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match spare_${label}_tie_* [$net getName]] && [$iterm isOutputSignal]} {
        lappend renames $net net [string map [list spare_${label}_ spare_${new_label}_] [$net getName]]
      }
    }
    lappend renames $inst cell [string map [list spare_${label}_ spare_${new_label}_] [$inst getName]]
  }
}
foreach {object kind name} $renames {
  $object setDoNotTouch 0
  $object rename passing_$name
}
foreach {object kind name} $renames {
  $object rename $name
  if {$kind eq "net" || [$object findITerm SCD] eq "NULL"} {
    $object setDoNotTouch 1
  }
}
set number 0
foreach group $all_groups {
  lassign $group group_x group_y
  if {$group ni $groups} {
    incr number
    continue
  }
  foreach place $spare::places {
    lassign $place bottom from to lower_orient upper_orient
    if {$bottom == $group_y && $from <= $group_x && $group_x <= $to} break
  }
  set label [format %02d $number]
  set members {}
  foreach row {0 1} orient [list $lower_orient $upper_orient] {
    set x $group_x
    set y [expr {$group_y + $row * $row_height}]
    foreach cell [lindex $row_cells $row] {
      lassign $cell rank master_name index width
      set master [$db findMaster $master_name]
      set kind [string range $master_name [string length sg13g2_] end]
      set inst [odb::dbInst_create $block $master spare_${label}_${kind}_$index]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict set members $rank $inst
      set x [expr {$x + $width}]
      incr spare_area [expr {$width * [$master getHeight]}]
      incr spare_count
    }
  }

  # Ties
  # The flops keep their clock, reset and scan pins low, so they are no
  # clock sinks, stay in reset and join no scan chain.
  set loads {}
  set ties {}
  foreach rank [lsort -integer [dict keys $members]] {
    set inst [dict get $members $rank]
    set master [$inst getMaster]
    if {[$master getName] eq $tie_master} {
      lappend ties $inst
      continue
    }
    if {[$inst findITerm SCD] ne "NULL"} {
      set pins $flop_pins
    } else {
      set pins [lsort [lmap mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
        $mterm getName
      }]]
    }
    foreach pin $pins {
      lappend loads [$inst findITerm $pin]
    }
  }
  if {[llength $loads] > [llength $ties] * $tie_fanout} {
    error "[llength $loads] spare inputs for [llength $ties] ties of $tie_fanout"
  }
  set tie_index 0
  foreach tie $ties {
    set net [odb::dbNet_create $block spare_${label}_tie_$tie_index]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $loads [expr {$tie_index * $tie_fanout}] [expr {($tie_index + 1) * $tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    incr tie_index
  }
  incr number
}

# dont_touch refuses every later connection, the supplies' too, so it comes
# after global_connect. The flops are left free of it, because the tree
# builder stops on a dont_touch flop (ODB-0370).
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm SCD] eq "NULL"} {
    $inst setDoNotTouch 1
  }
}

# Summary
# Spare cells may take at most 5% of the standard-cell area.
set area_limit 0.05
set share [expr {double($spare_area) / ($cell_area + $spare_area)}]
puts [format "Spare cells: %d groups, %d cells, %.0f um2 (%.1f%% of standard-cell area), farthest logic cell %.1f um from a group, lattice pitch %.0f um" \
  [llength $all_groups] $spare_count [expr {double($spare_area) / $units / $units}] [expr {100 * $share}] \
  [ord::dbu_to_microns $farthest] [ord::dbu_to_microns $pitch]]
if {$share > $area_limit} {
  error [format "spare cells take %.1f%% of the standard-cell area" [expr {100 * $share}]]
}
