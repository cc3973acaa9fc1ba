# Changed registers into the routed top
# The cones of the new synthesis are built again from new cells beside the
# registers that feed them. Every cell of the released top stays where it
# is. New registers are scan flops on an existing leaf of their clock tree
# and join an existing chain, and the gates that only the old cones of the
# changed registers used are swept. Sourced by eco/eco.tcl.
source $::env(ECO_CONES)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/6_2_insert.txt w]
proc note {text} {
  puts "ECO $text"
  puts $::report $text
}

set start_insts {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Registers of the routed top
# Names match the new synthesis up to the flop kind after the $ sign and the
# database's escapes. The tie cell of a flop without reset carries the
# flop's name too.
proc register_key {name} {
  regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} $name] {} key
  return $key
}

set routed_registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
    dict lappend routed_registers [register_key [$inst getName]] $inst
  }
}

proc routed_register {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst ne "NULL"} { return $inst }
  set key [register_key $name]
  if {![dict exists $::routed_registers $key]} { error "ECO: no register $key" }
  set found [dict get $::routed_registers $key]
  if {[llength $found] != 1} { error "ECO: [llength $found] registers for $key" }
  lindex $found 0
}

# Nets whose pins change, routed again later
set touched_nets {}
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched_nets [$net getName] 1
  }
}

# New registers
# Each is the scan flop that has the synthesis flop's pins, SCD and SCE, and
# its drive strength, as the flow's scan replacement chooses.
proc signal_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { lappend pins [$mterm getName] }
  }
  lsort $pins
}

proc scan_master {name} {
  set plain [[ord::get_db] findMaster $name]
  set pins [lsort [concat [signal_pins $plain] SCD SCE]]
  regexp {_[0-9]+$} $name drive
  set found {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[string match *$drive [$master getName]] && [signal_pins $master] eq $pins} { lappend found $master }
    }
  }
  if {[llength $found] != 1} { error "ECO: [llength $found] scan flops for $name" }
  lindex $found 0
}

set new_registers {}
set references {}
foreach register $eco_new_registers {
  lassign $register name master shared
  if {[$block findInst $name] ne "NULL"} { error "ECO: $name is in the routed top already" }
  set scan [scan_master $master]
  set inst [odb::dbInst_create $block $scan $name]
  lappend new_registers $inst
  dict set references $name $shared
  note "new register $name ([$scan getName])"
}

# Data pins of the changed registers
set old_data_nets {}
foreach target $eco_targets {
  lassign $target kind name master pin net_name
  if {$kind eq "new"} continue
  set iterm [[routed_register $name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend old_data_nets [$iterm getNet]
    touch [$iterm getNet]
    $iterm disconnect
  }
}

# Sweep
# Gates left without loads go, back to the registers that fed them. Each
# input of a swept gate is kept with the chain of plain buffers behind it
# and the gate's place, so that a new cone can tap the same buffered branch
# where the old gate stood.
proc buffer_chain {net} {
  set chain [list [$net getName]]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return {} }
    if {[$driver findITerm CLK] ne "NULL" || [[$driver getMaster] isBlock]} { return $chain }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return {} }
    set net [[$driver findITerm A] getNet]
    lappend chain [$net getName]
  }
}

set removed {}
set old_inputs {}
set queue $old_data_nets
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} continue
  set master [$driver getMaster]
  if {[$master isBlock] || [$driver findITerm CLK] ne "NULL"} continue
  lassign [$driver getLocation] x y
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input eq "NULL" || [$input getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
    lappend queue $input
    touch $input
    set chain [buffer_chain $input]
    if {[llength $chain] > 0} { lappend old_inputs [list $chain $x $y] }
  }
  lappend removed "[$driver getName] ([$master getName])"
  odb::dbInst_destroy $driver
  dict unset touched_nets [$net getName]
  odb::dbNet_destroy $net
}
note "swept: [llength $removed]"
foreach cell $removed { note "  removed $cell" }

# Taps
# A register's net is read at the buffered branch that reached a swept gate,
# the nearest one to the register that still stands.
set taps {}
set anchors {}
foreach entry $old_inputs {
  lassign $entry chain x y
  set tap ""
  foreach name $chain {
    if {[$block findNet $name] ne "NULL"} { set tap $name; break }
  }
  if {$tap eq ""} continue
  set source [lindex $chain end]
  if {![dict exists $taps $source]} { dict set taps $source $tap }
  if {[dict get $taps $source] eq $tap} { dict lappend anchors $tap [list $x $y] }
}
dict for {source tap} $taps {
  if {$source ne $tap} { note "tap of $source: $tap" }
}

# Nets of the cones
# A boundary net is the net on the routed register's or block's pin, or its
# tap. Every other net of a cone is new.
set nets {}
proc cone_net {name} {
  global nets eco_boundary block taps
  if {[dict exists $nets $name]} { return [dict get $nets $name] }
  if {[dict exists $eco_boundary $name]} {
    lassign [dict get $eco_boundary $name] kind inst_name pin
    if {$kind eq "port"} {
      set net [[$block findBTerm $inst_name] getNet]
    } else {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { set inst [routed_register $inst_name] }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_[string map {/ _ \\ {} [ _ ] _ $ _ . _} $inst_name]_$pin]
        $iterm connect $net
      }
      if {[dict exists $taps [$net getName]]} {
        set net [$block findNet [dict get $taps [$net getName]]]
      }
    }
  } else {
    set net [odb::dbNet_create $block eco_net_[dict size $nets]]
  }
  dict set nets $name $net
  return $net
}

# Cone gates
set count 0
set new_cells {}
dict for {name cell} $eco_cells {
  lassign $cell master pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_cell_$count]
  lappend new_cells $inst
  foreach {pin net_name} $pins {
    set net [cone_net $net_name]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  incr count
}
note "cone gates: [llength $new_cells]"
note "boundary nets: [dict size $eco_boundary]"

# Data pins from the new cones
foreach target $eco_targets {
  lassign $target kind name master pin net_name
  set inst [expr {$kind eq "new" ? [$block findInst $name] : [routed_register $name]}]
  [$inst findITerm $pin] connect [cone_net $net_name]
  note "data pin [$inst getName]/$pin from the new cone"
}

# Outputs of the new registers
# Each register's net was made where the cones read it, so the new flop
# drives that net.
foreach inst $new_registers {
  set net ""
  dict for {name net_ref} $nets {
    if {![dict exists $eco_boundary $name]} continue
    lassign [dict get $eco_boundary $name] kind inst_name pin
    if {$kind eq "pin" && $inst_name eq [$inst getName] && $pin eq "Q"} { set net $net_ref }
  }
  if {$net eq ""} { error "ECO: nothing reads [$inst getName]" }
  [$inst findITerm Q] connect $net
}

# Places
# Each new cell starts at the mean of the pins that it connects to. The
# cones' inner nets pull their gates together over a few rounds, and the
# legalizer then takes the nearest free sites. A tapped net counts at the
# swept gates' places instead of its driver's. The memories' read registers
# stand in the memory channels, and gates drawn there by their pins left two
# of their nets unroutable across a memory between the macro grid's straps,
# while the swept gates stood where the old routes reached them.
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $x $y
}

# A cell moves to the mean of the pins on its nets, leaving out nets of the
# given signal types and new cells not placed yet.
proc move_to_pins {inst skipped} {
  global anchors is_new placed
  set sum_x 0.0
  set sum_y 0.0
  set n 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in $skipped} continue
    set net_name [$net getName]
    if {[dict exists $anchors $net_name]} {
      foreach anchor [dict get $anchors $net_name] {
        lassign $anchor x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr n
      }
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[dict exists $anchors $net_name] && [$other isOutputSignal]} continue
      if {[dict exists $is_new [$other_inst getName]] && ![dict exists $placed [$other_inst getName]]} continue
      lassign [pin_xy $other] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr n
    }
  }
  if {$n == 0} { return 0 }
  $inst setLocation [expr {round($sum_x / $n)}] [expr {round($sum_y / $n)}]
  $inst setPlacementStatus PLACED
  dict set placed [$inst getName] 1
  return 1
}

# Legalizer on the given cells, with every other cell locked
proc legalize {cells} {
  set moving {}
  foreach inst $cells { dict set moving [$inst getName] 1 }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $moving [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose -report_file_name $::env(REPORTS_DIR)/6_2_insert_placement.rpt
}

set movable [concat $new_cells $new_registers]
set is_new {}
set placed {}
foreach inst $movable { dict set is_new [$inst getName] 1 }
for {set round 0} {$round < 30} {incr round} {
  foreach inst $movable {
    move_to_pins $inst {POWER GROUND CLOCK RESET SCAN}
  }
}
foreach inst $movable {
  if {[$inst getPlacementStatus] ne "PLACED"} { error "ECO: no place for [$inst getName]" }
}
legalize $movable

# Clock, reset and scan of the new flops
# Each joins the nearest leaf of its clock's tree that has room for every
# new flop under the fanout limit, takes its reset from the nearest net of
# the trees that reset the registers sharing its reset in the synthesis,
# enters the scan chain just before a flop of that leaf, and takes its scan
# enable from the nearest branch of that flop's scan enable tree. Reset and
# scan enable nets, too, must have room under the fanout limit.
proc tree_root {net} {
  # Up the tree through buffers, inverters, delay cells and clock gates to
  # a port or to the first other cell, with the first clock gate passed
  set name [$net getName]
  if {[dict exists $::tree_roots $name]} { return [dict get $::tree_roots $name] }
  set gate ""
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      set root [expr {[llength $bterms] == 1 ? [[lindex $bterms 0] getName] : ""}]
      break
    }
    set master [[$driver getMaster] getName]
    if {$gate eq "" && [string match *lgcp* $master]} { set gate [$driver getName] }
    set root [$driver getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} $master]} break
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set input [$iterm getNet] }
    }
    if {$input eq "" || $input eq "NULL"} break
    set net $input
  }
  dict set ::tree_roots $name [list $root $gate]
  return [list $root $gate]
}
set tree_roots {}

# Trees of a pin's net on the registers that a new flop shares it with
proc reference_roots {keys pin} {
  set roots {}
  foreach key $keys {
    set iterm [[routed_register $key] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict set roots [tree_root [$iterm getNet]] 1
  }
  if {[dict size $roots] == 0} { error "ECO: no routed $pin net on [lindex $keys 0] and the others" }
  dict keys $roots
}

proc net_loads {net} {
  llength [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Liberty's fanout limit
set max_fanout 8
set max_leaf_loads [expr {$max_fanout - [llength $new_registers]}]

foreach inst $new_registers {
  set shared [dict get $references [$inst getName]]

  # clock leaf
  set clock_roots [reference_roots [dict get $shared CLK] CLK]
  set best ""
  set best_distance inf
  foreach other [$block getInsts] {
    if {[dict exists $is_new [$other getName]]} continue
    set clock [$other findITerm CLK]
    if {$clock eq "NULL" || [$other findITerm SCD] eq "NULL"} continue
    set net [$clock getNet]
    if {$net eq "NULL" || [net_loads $net] > $max_leaf_loads} continue
    set d [distance $inst $other]
    if {$d >= $best_distance} continue
    if {[tree_root $net] ni $clock_roots} continue
    set best $other
    set best_distance $d
  }
  if {$best eq ""} { error "ECO: no clock leaf for [$inst getName]" }
  set leaf [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  touch $leaf
  note [format "clock of %s: leaf %s, %d loads before, beside %s (%.1f um)" [$inst getName] [$leaf getName] \
    [expr {[net_loads $leaf] - 1}] [$best getName] [expr {$best_distance / double($units)}]]

  # reset, where other registers share it
  foreach pin {RESET_B SET_B} {
    if {![dict exists $shared $pin]} continue
    set reset_roots [reference_roots [dict get $shared $pin] $pin]
    set best_reset ""
    set best_distance inf
    foreach other [$block getInsts] {
      if {[dict exists $is_new [$other getName]]} continue
      set reset [$other findITerm $pin]
      if {$reset eq "NULL" || [$reset getNet] eq "NULL" || [net_loads [$reset getNet]] >= $max_fanout} continue
      set d [distance $inst $other]
      if {$d >= $best_distance} continue
      if {[tree_root [$reset getNet]] ni $reset_roots} continue
      set best_reset [$reset getNet]
      set best_distance $d
    }
    if {$best_reset eq ""} { error "ECO: no $pin net with room for [$inst getName]" }
    [$inst findITerm $pin] connect $best_reset
    touch $best_reset
    note [format "reset of %s: %s (%.1f um)" [$inst getName] [$best_reset getName] [expr {$best_distance / double($units)}]]
  }

  # scan: in front of the neighbour on the leaf
  set next_scan [$best findITerm SCD]
  set previous [$next_scan getNet]
  $next_scan disconnect
  [$inst findITerm SCD] connect $previous
  $next_scan connect [[$inst findITerm Q] getNet]
  touch $previous
  touch [[$inst findITerm Q] getNet]
  note "scan of [$inst getName]: after the driver of [$previous getName], before [$best getName]"

  # scan enable from the nearest branch of the neighbour's tree with room
  set enable_root [tree_root [[$best findITerm SCE] getNet]]
  set best_enable ""
  set best_distance inf
  foreach other [$block getInsts] {
    if {[dict exists $is_new [$other getName]]} continue
    set enable [$other findITerm SCE]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL" || [net_loads [$enable getNet]] >= $max_fanout} continue
    set d [distance $inst $other]
    if {$d >= $best_distance} continue
    if {[tree_root [$enable getNet]] ne $enable_root} continue
    set best_enable [$enable getNet]
    set best_distance $d
  }
  if {$best_enable eq ""} { error "ECO: no scan enable net for [$inst getName]" }
  [$inst findITerm SCE] connect $best_enable
  touch $best_enable
  note [format "scan enable of %s: %s (%.1f um)" [$inst getName] [$best_enable getName] [expr {$best_distance / double($units)}]]
}

# Fanout
# The cones read registers straight from their nets, so a register that
# already drives most of the fanout limit would go over it. Such a net gets
# a buffer that takes the new loads, and as many of the old ones, farthest
# from the driver first, as the limit asks. The buffers stand at the mean of
# their pins and are legalized with everything else locked.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

set buffers {}
set queue [dict keys $touched_nets]
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  if {[llength $loads] <= $max_fanout} continue
  set driver [driver_of $net]
  if {$driver eq ""} { error "ECO: [$net getName] has [llength $loads] loads and no driver" }
  lassign [pin_xy $driver] driver_x driver_y
  set new_loads {}
  set old_loads {}
  foreach iterm $loads {
    if {[dict exists $is_new [[$iterm getInst] getName]]} {
      lappend new_loads $iterm
    } else {
      lassign [pin_xy $iterm] x y
      lappend old_loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm]
    }
  }
  set moved $new_loads
  foreach entry [lsort -real -decreasing -index 0 $old_loads] {
    if {[llength $loads] - [llength $moved] + 1 <= $max_fanout} break
    lappend moved [lindex $entry 1]
  }
  set count [llength $buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] eco_fanout_$count]
  set branch [odb::dbNet_create $block eco_fanout_${count}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $branch
  }
  lappend buffers $buffer
  dict set is_new [$buffer getName] 1
  touch $branch
  note [format "fanout of %s: %d loads, %d of them to %s" [$net getName] [llength $loads] [llength $moved] [$buffer getName]]
  lappend queue [$branch getName]
}

if {[llength $buffers] > 0} {
  foreach buffer $buffers {
    if {![move_to_pins $buffer {POWER GROUND}]} { error "ECO: no place for [$buffer getName]" }
  }
  legalize $buffers
}

# Supplies of the new cells
global_connect

# Cells added and nets to route again
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} { incr added }
}
note "cells added: $added"
note "cells removed: [llength $removed]"
note "nets to route again: [dict size $touched_nets]"
close $report
