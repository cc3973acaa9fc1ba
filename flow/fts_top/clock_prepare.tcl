# fts_top clock tree, before clock_tree_synthesis
# The memories' rows block every vertical layer but Metal5's neighbours, so a
# tree net that joins registers on both sides of a row detours round its end
# and comes out of routing several times longer than the tree builder
# estimated. The register tree is therefore split by region: the hub, each
# channel between the memory rows, the strips west and east of the memory
# column, each clock gate and the tiles get a tap buffer of their own, fed by
# a trunk that runs only through free channels. The tree builder then builds
# a local tree below each tap, and clock.tcl balances the taps.
global column_west column_east column_top channels column_x strip_x hub_y edge_y tile_bottom
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Memory clock pins
# They come off the net here and get a branch of their own after the tree
# is built, so that they lead the registers by a planned amount.
set ::sram_clock_pins {}
set ::sram_clock_net ""
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![string match *CLK [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {$::sram_clock_net eq ""} {
      set ::sram_clock_net [$net getName]
    } elseif {[$net getName] ne $::sram_clock_net} {
      error "memory clock pins on [$net getName] and $::sram_clock_net"
    }
    lappend ::sram_clock_pins $iterm
    $iterm disconnect
  }
}
puts "Memory clock pins taken off $::sram_clock_net: [llength $::sram_clock_pins]"

# Memory column and its channels
set memory_boxes {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend memory_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set column_west [tcl::mathfunc::min {*}[lmap box $memory_boxes { lindex $box 0 }]]
set column_east [tcl::mathfunc::max {*}[lmap box $memory_boxes { lindex $box 2 }]]
set column_top [tcl::mathfunc::max {*}[lmap box $memory_boxes { lindex $box 3 }]]

# A channel is a gap of more than 50 um between memory rows.
set rows [lsort -integer -index 1 $memory_boxes]
set channels {}
set row_top [lindex $rows 0 3]
foreach box [lrange $rows 1 end] {
  lassign $box x0 y0 x1 y1
  if {$y0 - $row_top > 50 * $units} {
    lappend channels [list $row_top $y0]
  }
  set row_top [expr {max($row_top, $y1)}]
}
puts "Memory column [expr {$column_west / double($units)}] to [expr {$column_east / double($units)}] um, [llength $channels] channels"

proc clock_region {x y} {
  upvar #0 column_west west column_east east column_top top channels channels
  if {$y >= $top} { return hub }
  if {$x < $west} { return west }
  if {$x > $east} { return east }
  set best ""
  set best_distance 0
  set index 0
  foreach channel $channels {
    lassign $channel low high
    set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best channel$index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Home of a clock gate: the west strip when most of its registers lie there,
# else the hub
proc gate_home {inst} {
  set counts {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    dict incr counts [clock_region $x $y]
  }
  set best hub
  set most 0
  dict for {region count} $counts {
    if {$count > $most} { set best $region; set most $count }
  }
  expr {$best eq "west" ? "west" : "hub"}
}

# Sinks by group
# The hub is split into parts 500 um wide, so that no local tree spans it,
# and the spine between the tiles is a group of its own.
set tile_bottom [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fts_tile" ? [[$inst getBBox] yMin] : 1e12}
}]]
proc clock_group_key {x y} {
  set region [clock_region $x $y]
  if {$region eq "hub" && $y > $::tile_bottom} { return spine }
  if {$region eq "hub"} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    return hub[expr {int($x / (500.0 * $units))}]
  }
  return $region
}

set clock_net [[$block findBTerm clk] getNet]
set groups {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend groups [$inst getName] $iterm
  } elseif {[string match *lgcp* [$master getName]]} {
    dict lappend groups gates_[gate_home $inst] $iterm
  } else {
    lassign [$iterm getAvgXY] found x y
    dict lappend groups [clock_group_key $x $y] $iterm
  }
}

# Stray registers
# A register that the placer left far from every other register of its region
# would hang on a long leaf wire of that region's tree, which routing makes
# longer still: in the first build of release 1.1 one capture register at the
# west end of a memory row, 750 um from the rest of the west strip's registers,
# arrived 0.1 ns after every other register. Such a register joins the group
# of the nearest register of another region.
set stray_distance [expr {200 * $units}]
proc sink_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  list $x $y
}
set register_groups [lsearch -all -inline -regexp [dict keys $groups] {^(hub[0-9]+|spine|channel[0-9]+|west|east)$}]
set moves {}
foreach group $register_groups {
  # a region of one register, such as the spine, is its own group by plan
  if {[llength [dict get $groups $group]] < 2} continue
  set points [lmap iterm [dict get $groups $group] { sink_xy $iterm }]
  set index 0
  foreach iterm [dict get $groups $group] {
    lassign [lindex $points $index] x y
    set nearest 1e12
    set other_index 0
    foreach point $points {
      if {$other_index != $index} {
        lassign $point px py
        set nearest [expr {min($nearest, abs($px - $x) + abs($py - $y))}]
      }
      incr other_index
    }
    incr index
    if {$nearest <= $stray_distance} continue
    set best ""
    set best_distance $nearest
    foreach other $register_groups {
      if {$other eq $group} continue
      foreach candidate [dict get $groups $other] {
        lassign [sink_xy $candidate] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} { set best $other; set best_distance $distance }
      }
    }
    if {$best ne ""} { lappend moves [list $iterm $group $best $nearest $best_distance] }
  }
}
foreach move $moves {
  lassign $move iterm from to nearest distance
  if {[llength [dict get $groups $from]] < 2} continue
  dict set groups $from [lsearch -all -inline -not -exact [dict get $groups $from] $iterm]
  dict lappend groups $to $iterm
  puts [format "Stray register %s: %.0f um from its region %s, %.0f um from %s, joins %s" \
    [[$iterm getInst] getName] [expr {$nearest / double($units)}] $from [expr {$distance / double($units)}] $to $to]
}

proc add_clock_buffer {name master_name input_net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  # The net takes its own name, because Yosys and the SPEF reader refuse a
  # net named like a cell.
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Repeaters every 250 um or less along a Manhattan path through the given
# corners
proc add_trunk {name input_net corners} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set legs {}
  set total 0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend legs [list $x0 $y0 $x1 $y1 $length]
    set total [expr {$total + $length}]
  }
  set pieces [expr {max(1, int(ceil($total / (250.0 * $units))))}]
  set net $input_net
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set distance [expr {$total * $piece / double($pieces)}]
    foreach leg $legs {
      lassign $leg x0 y0 x1 y1 length
      if {$distance <= $length} {
        set fraction [expr {$length > 0 ? $distance / double($length) : 0}]
        set net [add_clock_buffer ${name}_[expr {$piece - 1}] $::env(FTS_TRUNK_BUF) $net \
          [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
        break
      }
      set distance [expr {$distance - $length}]
    }
  }
  return $net
}

# Path between two points of the floorplan through free ground only. The
# strips west and east of the memory column are the vertical ways, and a
# path takes the one on its own side. It reaches a channel along the channel
# from its mouth, the hub along the hub's lower edge, and crosses between
# the strips along the hub's lower edge.
proc channel_mouth {region} {
  lassign [lindex $::channels [string range $region 7 end]] low high
  expr {($low + $high) / 2}
}

proc clock_side {x y} {
  global column_west column_east
  set region [clock_region $x $y]
  if {$region eq "west"} { return west }
  if {$region eq "east"} { return east }
  expr {$x < ($column_west + $column_east) / 2 ? "west" : "east"}
}

proc clock_path {from to} {
  global column_x strip_x edge_y
  lassign $from x0 y0
  lassign $to x1 y1
  set from_region [clock_region $x0 $y0]
  set to_region [clock_region $x1 $y1]
  set path [list $from]
  if {$from_region eq $to_region} {
    if {[string match channel* $from_region]} {
      set mouth [channel_mouth $from_region]
      lappend path [list $x0 $mouth] [list $x1 $mouth]
    } else {
      lappend path [list $x1 $y0]
    }
    lappend path $to
    return $path
  }
  set way [expr {[clock_side $x0 $y0] eq "west" ? $strip_x : $column_x}]

  # Out to the way
  switch -glob $from_region {
    channel* {
      set mouth [channel_mouth $from_region]
      lappend path [list $x0 $mouth] [list $way $mouth]
    }
    hub { lappend path [list $x0 $edge_y] [list $way $edge_y] }
    default { lappend path [list $way $y0] }
  }

  # Along the ways and in
  switch -glob $to_region {
    channel* {
      set mouth [channel_mouth $to_region]
      lappend path [list $way $mouth] [list $x1 $mouth]
    }
    hub { lappend path [list $way $edge_y] [list $x1 $edge_y] }
    west - east {
      set target_way [expr {$to_region eq "west" ? $strip_x : $column_x}]
      if {$target_way != $way} {
        lappend path [list $way $edge_y] [list $target_way $edge_y]
      }
      lappend path [list $target_way $y1]
    }
  }
  lappend path $to
  return $path
}

proc centre {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Clock gates
# Every gate moves beside the hub's distributor, so that its branches start
# where the others do and take the same trunks. Their enables have most of a
# period to spare.
set gate_count 0
set port_box [[$block findBTerm clk] getBBox]
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} continue
  if {[gate_home $inst] eq "west"} {
    $inst setLocation [expr {round($column_west / 2 + 10 * $units)}] [expr {$column_top + 40 * $units}]
  } else {
    $inst setLocation [expr {([$port_box xMin] + (40 + 12 * $gate_count) * $units)}] \
      [expr {$column_top + 52 * $units}]
    incr gate_count
  }
}

# Trunk
# The root stands at the clock port on the hub's lower edge and feeds three
# distributors, which keeps every net within the fanout limit of 8: one for
# the hub, its gates and the tiles, one at the top of the free strip east of
# the memory column, and one on the hub's lower edge towards the west strip.
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} { $iterm disconnect }
}
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {$column_top + 12 * $units}]
set hub_y [expr {$column_top + 40 * $units}]
set edge_y [expr {$column_top + 25 * $units}]
set column_x [expr {$column_east + 20 * $units}]
set strip_x [expr {$column_west / 2}]
set root_net [add_clock_buffer clock_root sg13g2_buf_16 $clock_net $port_x $root_y]
set distributors [dict create \
  root [list $root_net $port_x $root_y] \
  hub [list [add_clock_buffer clock_hub sg13g2_buf_16 $root_net $port_x $hub_y] $port_x $hub_y] \
  column [list [add_clock_buffer clock_column sg13g2_buf_16 $root_net $column_x $hub_y] $column_x $hub_y] \
  west [list [add_clock_buffer clock_west sg13g2_buf_16 $root_net [expr {$port_x - 200 * $units}] $edge_y] \
    [expr {$port_x - 200 * $units}] $edge_y]]

set ::clock_taps {}
proc add_tap {group net from iterms x y} {
  set tap_net [add_clock_buffer clock_tap_$group $::env(FTS_TAP_BUF) \
    [add_trunk trunk_$group $net [clock_path $from [list $x $y]]] $x $y]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap_net
  }
  dict set ::clock_taps $group $tap_net
  puts [format "Clock tap %-44s %5d sinks at %.1f %.1f um" $group [llength $iterms] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# A channel's tap stands on the channel's middle line above its registers'
# centre, which the trunk reaches along the channel.
proc tap_place {region iterms} {
  global strip_x
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [centre $iterms] x y
  switch -glob $region {
    gates* { return [list $x [expr {$y + 10 * $units}]] }
    channel* { return [list $x [channel_mouth $region]] }
    west { return [list $strip_x $y] }
    default { return [list $x $y] }
  }
}

dict for {group iterms} $groups {
  lassign [tap_place $group $iterms] x y
  set region [clock_region $x $y]
  if {$region eq "west"} {
    set distributor west
  } elseif {$group eq "gates_west"} {
    set distributor west
  } elseif {$group in {gates_hub spine}} {
    set distributor root
  } elseif {$region eq "hub" || [string match u_tile* $group]} {
    set distributor hub
  } else {
    set distributor column
  }
  lassign [dict get $distributors $distributor] net from_x from_y
  add_tap $group $net [list $from_x $from_y] $iterms $x $y
}

# Gated branches
# Below each clock gate the registers are split by region in the same way,
# and each region's part gets a tap fed from the gate along free ground.
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  set name [string map {/ _ \\ {} [ {} ] {} . _} [$inst getName]]
  set regions {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend regions [clock_group_key $x $y] $iterm
  }
  # The gate's own output is weak: a buffer beside it drives the branches.
  lassign [[$inst findITerm GCLK] getAvgXY] found gate_x gate_y
  set branch_net [add_clock_buffer clock_gated_$name sg13g2_buf_16 $gated_net $gate_x [expr {$gate_y + 8 * $units}]]
  dict for {region iterms} $regions {
    lassign [tap_place $region $iterms] x y
    add_tap ${name}_$region $branch_net [list $gate_x $gate_y] $iterms $x $y
  }
}

# Local trees
# Each tap net and the ring clock get a tree of their own; the trunks are
# left as built.
set tree_nets [dict values $::clock_taps]
lappend tree_nets [[$block findBTerm ring_clk] getNet]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -balance_levels \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter 50 \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -sink_clustering_buffer $::env(CTS_SINK_BUF) -dont_use_dummy_load \
  -clk_nets [join [lmap net $tree_nets { $net getName }]]]
puts "Local clock trees on [llength $tree_nets] nets"
