# Clock tap balance, sourced by the tree stage and the sign-off ECO
# Each tap group's registers are timed at the slow corner, and every group
# that arrives early gets delay at its tap's input until its mean lies
# within the tolerance of the latest group's. The smallest step, a buf_4
# before the tap, adds about 0.12 ns, so the tolerance should not be much
# below half of that. A tile's registers sit FTS_TILE_CLOCK_INSERTION behind
# its clock pin, the figure of the tile's slow timing view.

# Tap that a clock pin hangs from, found up the tree
proc clock_group_of {iterm} {
  set guard 0
  while {$guard < 60} {
    incr guard
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[regexp {^clock_tap_(.*)$} [$inst getName] -> group]} { return $group }
    set iterm ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set iterm $input }
    }
    if {$iterm eq ""} { return "" }
  }
  return ""
}

proc clock_pin_latency {iterm} {
  set pin [sta::get_port_pin_error pin [sta::find_pin [$iterm getName]]]
  set times {}
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    lappend times [dict get $corners slow]
  }
  if {![llength $times]} { error "no slow clock arrival at [$iterm getName]" }
  expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e9}
}

proc clock_group_pins {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set iterm [$inst findITerm clk]
    } else {
      set iterm [$inst findITerm CLK]
      if {$iterm eq "NULL" || [string match *lgcp* [$master getName]] || [string match RM_* [$master getName]]} continue
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set group [clock_group_of $iterm]
    if {$group ne ""} { dict lappend groups $group $iterm }
  }
  return $groups
}

proc clock_group_latency {group iterms} {
  sta::worst_slack_cmd max
  set values [lmap iterm $iterms { clock_pin_latency $iterm }]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  if {[string match u_tile* $group]} {
    if {![string is double -strict $::env(FTS_TILE_CLOCK_INSERTION)]} {
      error "FTS_TILE_CLOCK_INSERTION is '$::env(FTS_TILE_CLOCK_INSERTION)': the tile's slow view log gives no insertion delay"
    }
    set mean [expr {$mean + $::env(FTS_TILE_CLOCK_INSERTION)}]
  }
  return $mean
}

# A cell on a clock net, its output on a net of its own
proc insert_clock_cell {name master_name input_net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  return $net
}

# $refresh runs after each new cell, to time it again.
proc balance_clock_taps {tolerance refresh label} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set groups [clock_group_pins]
  set latencies {}
  dict for {group iterms} $groups { dict set latencies $group [clock_group_latency $group $iterms] }
  set target [tcl::mathfunc::max {*}[dict values $latencies]]
  set low [tcl::mathfunc::min {*}[dict values $latencies]]
  puts [format "Clock groups %s: %d, means %.3f to %.3f ns" $label [dict size $groups] $low $target]
  set added 0
  dict for {group latency} $latencies {
    set step 0
    set before $latency
    while {$target - $latency > $tolerance && $step < 16} {
      set gap [expr {$target - $latency}]
      if {$gap > 0.6} {
        set master sg13g2_dlygate4sd3_1
      } elseif {$gap > 0.3} {
        set master sg13g2_dlygate4sd1_1
      } elseif {$gap > 0.2} {
        set master sg13g2_buf_1
      } else {
        set master sg13g2_buf_4
      }
      set tap [$block findInst clock_tap_$group]
      set input [$tap findITerm A]
      lassign [$input getAvgXY] found x y
      set name clock_delay_${group}_[string map {" " _} $label]_$step
      set net [insert_clock_cell $name $master [$input getNet] [expr {$x - 6 * $units}] $y]
      $input disconnect
      $input connect $net
      incr step
      incr added
      eval $refresh
      set latency [clock_group_latency $group [dict get $groups $group]]
    }
    puts [format "Clock group %-48s %4d sinks, mean %.3f ns, %.3f ns after %d delay cells" \
      $group [llength [dict get $groups $group]] $before $latency $step]
  }
  puts "Clock balance $label: $added delay cells, target $target ns"
  return $added
}

# Registers far ahead of their group
# The tree builder hangs a few lone registers on short branches near their
# tap, up to 0.2 ns before the rest of their group (eight in hub parts 1 and
# 2 and channel 0 at the tree stage of release 1.1.1's first build), and
# these set the early end of the top's register spread. Each register more
# than the threshold before its group's mean gets delay cells in front of
# its clock pin, one at a time, until it lies within the threshold. Every
# cell is a buf_4, the larger step in front of one clock pin (about 0.13 ns
# at the slow corner, against 0.10 ns for a buf_1).
# A register still early after register_limit cells, or a leaf net whose
# registers take more than leaf_limit cells, stops the stage. Such a leaf
# arrives early as a whole, and a cell for each of its registers would only
# hide that.
proc delay_early_registers {threshold register_limit leaf_limit refresh label} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set added 0
  set registers 0
  dict for {group iterms} [clock_group_pins] {
    if {[string match u_tile* $group] || [llength $iterms] < 2} continue
    sta::worst_slack_cmd max
    set values [lmap iterm $iterms { clock_pin_latency $iterm }]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]

    # Early registers by leaf net
    set leaves {}
    foreach iterm $iterms value $values {
      if {$mean - $value > $threshold} {
        dict lappend leaves [[$iterm getNet] getName] [list $iterm $value]
      }
    }

    dict for {leaf early} $leaves {
      set leaf_cells 0
      foreach register $early {
        lassign $register iterm value
        set before $value
        set step 0
        while {$mean - $value > $threshold && $step < $register_limit} {
          lassign [$iterm getAvgXY] found x y
          set name clock_delay_[string map {/ _ \\ {} [ {} ] {} . _ $ {}} [[$iterm getInst] getName]]_${label}_$step
          set net [insert_clock_cell $name sg13g2_buf_4 [$iterm getNet] [expr {$x - 6 * $units}] $y]
          $iterm disconnect
          $iterm connect $net
          incr step
          incr added
          eval $refresh
          sta::worst_slack_cmd max
          set value [clock_pin_latency $iterm]
        }
        incr registers
        incr leaf_cells $step
        set report [format "Clock pin %s of %s: %.3f ns before the group's mean, %.3f ns after %d delay cells" \
          [$iterm getName] $group [expr {$mean - $before}] [expr {$mean - $value}] $step]
        if {$mean - $value > $threshold} {
          error "$report, over the threshold of $threshold ns after the last cell allowed"
        }
        puts $report
      }
      if {$leaf_cells > $leaf_limit} {
        error "Leaf net $leaf of $group: $leaf_cells delay cells for [llength $early] early registers, over the limit of $leaf_limit"
      }
    }
  }
  puts "Early registers $label: $registers, $added delay cells"
  return $added
}
