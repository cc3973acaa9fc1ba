# Balanced buffer trees for high-fanout inputs

# Split points {x y item} into the given number of groups of nearly equal
# size, cutting each time across the longer side of their bounding box
proc split_points {points groups} {
  if {$groups <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $points]
  set first [expr {$groups / 2}]
  set cut [expr {round([llength $sorted] * double($first) / $groups)}]
  return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                 [split_points [lrange $sorted $cut end] [expr {$groups - $first}]]]
}

# Replace whatever buffering an input port has with a tree of equal levels,
# at most fanout loads a buffer, each buffer at the centre of its loads. The
# port then drives one buffer beside its pin.
proc build_buffer_tree {port {fanout 8} {buffer sg13g2_buf_8}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set root [[$block findBTerm $port] getNet]

  # Loads behind the present buffers, which are removed. The nets between
  # them go in the order found: a database handle names a memory address, so
  # an order keyed by handles would change from one run to the next and with
  # it the numbering of the nets that take the freed places.
  set loads {}
  set obsolete {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match *_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
        odb::dbInst_destroy $inst
        if {$output ne "NULL" && $output ne $root && $output ni $obsolete} {
          lappend obsolete $output
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach net $obsolete {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
  }

  set points [lmap iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    list $x $y $iterm
  }]

  # Levels from the loads up to the port
  set level 0
  while {1} {
    set groups [expr {int(ceil([llength $points] / double($fanout)))}]
    set next {}
    set index 0
    foreach group [split_points $points $groups] {
      set name [string map {\[ _ \] _} $port]_tree_${level}_$index
      set inst [odb::dbInst_create $block $master $name]
      # Yosys and the SPEF reader refuse a net named like a cell
      set net [odb::dbNet_create $block ${name}_net]
      [$inst findITerm X] connect $net
      set sum_x 0
      set sum_y 0
      foreach point $group {
        lassign $point x y iterm
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $net
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {round($sum_x / [llength $group]) - [$master getWidth] / 2}]
      set y [expr {round($sum_y / [llength $group]) - [$master getHeight] / 2}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend next [list $x $y [$inst findITerm A]]
      incr index
    }
    set points $next
    incr level
    if {[llength $points] == 1} break
  }
  # The first buffer stands at the pin, so that it and not the outside
  # driver takes the long wire into the block.
  set first [[lindex $points 0 2] getInst]
  set pin [[$block findBTerm $port] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin]))}]
  $first setLocation $x $y
  [lindex $points 0 2] connect $root
  global_connect
  puts "Buffer tree on $port: [llength $loads] loads, $level levels"
}
