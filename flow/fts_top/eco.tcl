# Sign-off ECO on the routed top
# The flow repairs against estimated wires. Once extracted, a few long nets
# of the memory column and the crossbar still break a slew, load or timing
# limit. This stage reads the sign-off's own parasitics, repairs on them and
# routes only the nets that changed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Extracted parasitics
# The files name their divider (|). Left at the reader's default, it finds
# every net, the clock nets with a / in their names too.
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  read_spef -corner $corner $::env(FTS_ECO_PARASITICS)/$name.spef
}

# Misses on the extracted nets
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3

# Cells, their masters and places before a change
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
  }
  return $places
}

# Cells that a change left where they were stand still while the placer
# legalizes the rest.
proc lock_unchanged {places} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name] &&
        [dict get $places $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Signal nets on every new, resized or moved cell
proc changed_nets {places} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] &&
        [dict get $places $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

proc unroute {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "ECO nets to route again: [llength $nets]"
}

remove_fillers
set places [cell_places]

# Routing setup as in the flow's global route
source flow/fts_top/route_setup.tcl

global_route -start_incremental

# Clock taps balanced on the extraction
# The tree stage balanced the taps on estimated wires, and the routed tree
# leaves each group's mean up to 0.2 ns from there. The first round adds
# delay at the early taps, timed on the sign-off's extraction.
if {$::env(FTS_ECO_FIRST_ROUND)} {
  source /opt/signoff/sdc.tcl
  source flow/fts_top/clock_balance.tcl
  delay_early_registers 0.1 3 4 {} extracted
  balance_clock_taps 0.07 {} extracted
}

# Clock pins with slow edges
# A register at the far end of a long gated leaf net can miss the clock-pin
# slew limit (150 ps at the typical corner, about 180 ps at the slow one).
# The registers of such a net get a buffer of their own at their centre.
set clock_slew_max 0.17
set slow_pins {}
foreach inst [$block getInsts] {
  set clock_term [$inst findITerm CLK]
  if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} continue
  set pin [get_pins [$inst getName]/CLK]
  if {[get_property $pin slew_max] > $clock_slew_max} {
    dict lappend slow_pins [[$clock_term getNet] getName] $pin
  }
}
set count 0
dict for {net pins} $slow_pins {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set n [llength $pins]
  puts "ECO clock net $net: $n register clock pins over $clock_slew_max ns"
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
    -location [list [expr {$x / $n / double($units)}] [expr {$y / $n / double($units)}]] \
    -buffer_name eco_clock_$count -net_name eco_clock_${count}_net
  incr count
}

# Slew and load limits on the extracted nets, with a margin
# repair_design below judges every net it changes by estimate, which for a
# long net reads far below the extracted figure, so the pins that lie within
# FTS_ECO_MARGIN percent of a slew or load limit on the extraction are mended
# here first, missed limits among them. The margin is twice the one that the
# own check of the limits asks at sign-off, so that a later round's reroutes
# or a rebuild's small changes keep clear of the limits. A memory input with
# a slow edge gets a buffer just outside its pin edge, a memory output with
# too much load gets its read register moved beside the pin (or a buffer
# there), and any other overloaded output, or one whose net reaches a cell
# input with a slow edge, a buffer halfway along its net.
set eco_margin $::env(FTS_ECO_MARGIN)
set pin_count [llength [get_pins -hierarchical *]]

# Pins within the margin of a kind of limit: {name pin} pairs, worst first.
# report_check_types lists every pin with its limit, value and slack; a line
# that does not read so stops the round.
proc pins_within_margin {kind margin pin_count} {
  sta::redirect_string_begin
  report_check_types -max_$kind -max_count [expr {$pin_count + 1}] -digits 6
  set lines [split [sta::redirect_string_end] \n]
  set rows {}
  set in_table 0
  foreach line $lines {
    set line [string trimright $line]
    if {$line eq "" || $line eq "max $kind" || [string match "Pin *" $line]} continue
    if {[regexp {^-+$} $line]} { set in_table 1; continue }
    if {!$in_table || ![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\((MET|VIOLATED)\)$} $line -> name limit value slack]} {
      error "ECO: unparsed $kind line: $line"
    }
    if {$limit <= 0} { error "ECO: $kind limit of $name is $limit" }
    set percent [expr {100.0 * $slack / $limit}]
    if {$percent < $margin} {
      puts [format "ECO %s %s: %.4f of %.4f, %.2f%% of the limit in hand" $kind $name $value $limit $percent]
      lappend rows [list $percent $name]
    }
  }
  lmap row [lsort -real -index 0 $rows] { lindex $row 1 }
}

set slow_inputs {}
set loaded_outputs {}
foreach section {slew capacitance} {
  foreach name [pins_within_margin $section $eco_margin $pin_count] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
    set memory [string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]]
    if {$section eq "slew" && $memory && [sta::pin_direction $pin] eq "input"} {
      dict set slow_inputs $name $pin
    } elseif {$section eq "slew" && [sta::pin_direction $pin] eq "input"} {
      # A slow edge at a cell input is mended at the net's driver.
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} continue
        set driver_name [[$driver getInst] getName]/[[$driver getMTerm] getName]
        dict set loaded_outputs $driver_name [get_pins $driver_name]
      }
    } elseif {[sta::pin_direction $pin] eq "output"} {
      dict set loaded_outputs $name $pin
    }
  }
}

# Where a cell stands just outside a memory's pin edge, level with the pin
proc beside_pin {iterm} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  set offset [expr {17.0 * $units}]
  if {$y - [$box yMin] < [$box yMax] - $y} {
    set y [expr {[$box yMin] - $offset}]
  } else {
    set y [expr {[$box yMax] + $offset}]
  }
  list [expr {$x / double($units)}] [expr {$y / double($units)}]
}

set count 0
dict for {name pin} $slow_inputs {
  puts "ECO memory input $name: buffer at the pin"
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin \
    -location [beside_pin [sta::sta_to_db_pin $pin]] \
    -buffer_name eco_memory_in_$count -net_name eco_memory_in_${count}_net
  incr count
}
dict for {name pin} $loaded_outputs {
  set iterm [sta::sta_to_db_pin $pin]
  set loads {}
  foreach load [[$iterm getNet] getITerms] {
    if {$load ne $iterm} { lappend loads $load }
  }
  set load_pins [lmap load $loads { get_pins [[$load getInst] getName]/[[$load getMTerm] getName] }]
  if {![string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]]} {
    # A cell that drives a long net over the load limit gets a buffer halfway
    # to its loads, which splits the wire between the two.
    lassign [$iterm getAvgXY] found x y
    set load_x 0
    set load_y 0
    foreach load $loads {
      lassign [$load getAvgXY] found pin_x pin_y
      set load_x [expr {$load_x + $pin_x / double([llength $loads])}]
      set load_y [expr {$load_y + $pin_y / double([llength $loads])}]
    }
    puts "ECO output $name: buffer halfway to its loads"
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $load_pins \
      -location [list [expr {($x + $load_x) / 2.0 / $units}] [expr {($y + $load_y) / 2.0 / $units}]] \
      -buffer_name eco_split_$count -net_name eco_split_${count}_net
    incr count
    continue
  }
  lassign [beside_pin $iterm] x y
  set register [[lindex $loads 0] getInst]
  # A register that already stands beside the pin, as the placement stage
  # puts it, gets a buffer at the pin instead.
  lassign [$register getLocation] register_x register_y
  set far [expr {abs($register_x - $x * $units) + abs($register_y - $y * $units) > 10 * $units}]
  if {[llength $loads] == 1 && [[$register getMaster] isSequential] && $far} {
    puts "ECO memory output $name: [$register getName] moved beside the pin"
    set master [$register getMaster]
    $register setLocation [expr {round($x * $units - [$master getWidth] / 2.0)}] \
      [expr {round($y * $units - [$master getHeight] / 2.0)}]
    $register setPlacementStatus PLACED
  } else {
    puts "ECO memory output $name: buffer at the pin"
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $load_pins -location [list $x $y] \
      -buffer_name eco_memory_out_$count -net_name eco_memory_out_${count}_net
    incr count
  }
}

# Repair on the extracted nets
# Only the first round runs repair_design. Its buffers are judged by
# estimate, and the next extraction found some of them over the slew limit,
# so later rounds mend the listed misses above and repair timing alone.
if {$::env(FTS_ECO_FIRST_ROUND)} {
  repair_design -slew_margin 10 -cap_margin 10
}
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
repair_timing -hold -hold_margin 0.05

set locked [lock_unchanged $places]
detailed_placement
unlock $locked
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/6_eco_placement.rpt
unroute [changed_nets $places]
global_route -end_incremental

# Detailed route
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Antennas
# The repair's diodes are legalized with every other cell standing still,
# and the nets that get one are routed again. A net can need a few rounds,
# because its new route is longer than the one that the diodes were sized
# for, so each round aims 20% below the limit.
for {set round 0} {$round < 5} {incr round} {
  if {[check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log] == 0} break
  set places [cell_places]
  set locked [lock_unchanged $places]
  repair_antennas -ratio_margin 20
  detailed_placement
  unlock $locked
  check_placement -verbose -report_file_name $::env(REPORTS_DIR)/6_eco_placement.rpt
  global_route -start_incremental
  unroute [changed_nets $places]
  global_route -end_incremental
  detailed_route {*}$route_args
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log] > 0} {
  error "antenna violations left after the ECO"
}

# Fill
foreach obstruction [$block getObstructions] {
  if {[$obstruction isSystemReserved]} continue
  odb::dbObstruction_destroy $obstruction
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_routed.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
