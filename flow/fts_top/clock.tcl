# fts_top clock tree, after clock_tree_synthesis
# The tree builder has built a local tree below each tap. The memories get
# their branch here, the port budgets are read again against the built tree,
# and the taps are balanced before timing repair.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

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

# Memory branch
# The memories read late (6.5 ns of the 8.7 ns period at the slow corner), and
# their inputs need up to 1.05 ns of hold at the slow corner, which the pin
# registers' clock to output does not give. Their clock therefore leads the
# registers: a branch from the clock port, one buffer at the elbow, one for
# the delay memories and one for the coefficient memories beside the column,
# and one beside each memory's clock pins. Delay cells at its root bring the
# lead down to the planned figure.
set port_net [[$block findBTerm clk] getNet]
set port_box [[$block findBTerm clk] getBBox]
set port_x [$port_box xMin]
set port_y [$port_box yMin]
set column_east 0
foreach iterm $::sram_clock_pins {
  set column_east [expr {max($column_east, [[[$iterm getInst] getBBox] xMax])}]
}
set root_net [add_clock_buffer sram_clock_root sg13g2_buf_16 $port_net $port_x [expr {$port_y + 4 * $units}]]

foreach {kind pattern} {delay RM_IHPSG13_2P_* coefficient RM_IHPSG13_1P_*} {
  set memories {}
  foreach iterm $::sram_clock_pins {
    set inst [$iterm getInst]
    if {![string match $pattern [[$inst getMaster] getName]]} continue
    dict lappend memories $inst $iterm
  }
  set ys [lmap inst [dict keys $memories] { expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2} }]
  set trunk_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set trunk_net [add_clock_buffer sram_clock_$kind sg13g2_buf_16 $root_net \
    [expr {$column_east + 12 * $units}] $trunk_y]

  # Each leaf stands in the pin channel, outside the memory's keep-out.
  dict for {inst iterms} $memories {
    set xs {}
    set pin_ys {}
    foreach iterm $iterms {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set pin_y [expr {[tcl::mathop::+ {*}$pin_ys] / [llength $pin_ys]}]
    set box [$inst getBBox]
    if {2 * $pin_y > [$box yMin] + [$box yMax]} {
      set y [expr {[$box yMax] + 10 * $units}]
    } else {
      set y [expr {[$box yMin] - 10 * $units}]
    }
    set leaf_net [add_clock_buffer [string map {/ _} [$inst getName]]_clock sg13g2_buf_8 $trunk_net $x $y]
    foreach iterm $iterms {
      $iterm connect $leaf_net
    }
  }
}
global_connect

# Registers far from their tree buffer
# Reported only: a repeater of its own would make such a register late.
set far [expr {round(250.0 * $units)}]
set far_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] || [$master isBlock] || [regexp {_(buf|inv)_} [$master getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far} { incr far_count }
  }
}
puts "Registers over 250 um from their clock driver: $far_count"

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(FTS_SDC_FILE)
estimate_parasitics -placement

# Balance of the taps on the placement estimate, after the registers far
# ahead of their groups are delayed
source flow/fts_top/clock_balance.tcl
delay_early_registers 0.1 3 4 {estimate_parasitics -placement} tree
balance_clock_taps 0.05 {estimate_parasitics -placement} tree
global_connect

# Lead of the memory clock pins over the registers at the slow corner
proc memory_lead {} {
  set register_mean [expr {[mean_clock_arrival clk slow] * 1e-9}]
  set times {}
  foreach iterm $::sram_clock_pins {
    set pin [sta::get_port_pin_error pin [sta::find_pin [$iterm getName]]]
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
      lappend times [dict get $corners slow]
    }
  }
  expr {($register_mean - [tcl::mathop::+ {*}$times] / [llength $times]) * 1e9}
}

set planned_lead $::env(FTS_SRAM_CLOCK_LEAD)
set step 0
while {[set lead [memory_lead]] > $planned_lead + 0.05 && $step < 12} {
  set gap [expr {$lead - $planned_lead}]
  if {$gap > 0.6} {
    set delay_master sg13g2_dlygate4sd3_1
  } elseif {$gap > 0.3} {
    set delay_master sg13g2_dlygate4sd1_1
  } elseif {$gap > 0.12} {
    set delay_master sg13g2_buf_1
  } else {
    set delay_master sg13g2_buf_4
  }
  set root_buffer [$block findInst sram_clock_root]
  set input_net [[$root_buffer findITerm A] getNet]
  set delay_net [add_clock_buffer sram_clock_delay$step $delay_master $input_net $port_x [expr {$port_y + (8 + 4 * $step) * $units}]]
  [$root_buffer findITerm A] disconnect
  [$root_buffer findITerm A] connect $delay_net
  global_connect
  estimate_parasitics -placement
  incr step
}
puts [format "Memory clock lead at the slow corner: %.3f ns (planned %.2f ns, %d delay cells)" [memory_lead] $planned_lead $step]

# Timing repair, setup at the slow corner and hold at both
repair_timing_helper
detailed_placement
source flow/fts_top/hold_mend.tcl
if {[mend_hold $::env(HOLD_SLACK_MARGIN) placement]} {
  detailed_placement
}

# Spare groups for the trunk repeaters, taps and hold cells, which go where
# the placement had no logic. They come after the repair, whose hold cells
# push neighbours aside by up to 30 um.
set ::spare_top_up 1
source flow/lib/spares.tcl
detailed_placement
estimate_parasitics -placement
check_placement -verbose

report_clock_latency -clock clk -include_internal_latency
