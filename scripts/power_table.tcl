# Power of one level by part, from a database and a workload's activity
# Usage: openroad -no_init -threads 1 -exit scripts/power_table.tcl, with
#   POWER_ODB       database (a tree-stage database or the sign-off's final)
#   POWER_ACTIVITY  the sign-off's activity script of the workload
#                   (build/signoff/NAME/activity/activity.tcl)
#   POWER_LIBS      Liberty files at the power corner (cells, memories)
#   POWER_SPEF      optional: the sign-off's extraction at the power corner;
#                   without it the placement estimate stands in
#   POWER_PORTS     optional: the sign-off's port load script
#   POWER_MACRO_MW  optional: "MASTER mW ..." for blocks counted at their
#                   own run's figure, as the sign-off counts them
#   POWER_OUT       folder for parts.tsv, groups.tsv and gates.tsv
#   POWER_LABEL     what the tables are of, written into their headers
#
# Every pin that the activity names gets its figure. Pins that it does not
# name (a new clock buffer at the tree stage) get the activity of the pin
# that drives their net, followed up the clock network, so that a tree
# built anew is charged at the clock's rate. Each instance's power is
# OpenSTA's instance_power at that activity. The clock network is found by
# following every clock port's net through buffers, inverters, delay cells
# and clock gates to the first pins that are none of these.
foreach name {POWER_ODB POWER_ACTIVITY POWER_LIBS POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
foreach file [list $::env(POWER_ODB) $::env(POWER_ACTIVITY) {*}$::env(POWER_LIBS)] {
  if {![file exists $file]} { error "$file is missing" }
}
set label [expr {[info exists ::env(POWER_LABEL)] ? $::env(POWER_LABEL) : $::env(POWER_ODB)}]
foreach library $::env(POWER_LIBS) { read_liberty $library }
read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set ::block $block
set top [$block getName]

set estimated 0
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  if {![file exists $::env(POWER_SPEF)]} { error "$::env(POWER_SPEF) is missing" }
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
  read_spef $::env(POWER_SPEF)
  sta::set_path_divider /
} else {
  # the wire RC that the flow estimates with (POWER_RC, else the platform's)
  if {[info exists ::env(POWER_RC)] && $::env(POWER_RC) ne ""} {
    source $::env(POWER_RC)
  } else {
    source /opt/orfs/flow/platforms/ihp-sg13g2/setRC.tcl
  }
  estimate_parasitics -placement
  set estimated 1
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
if {[info exists ::env(POWER_PORTS)] && $::env(POWER_PORTS) ne ""} { source $::env(POWER_PORTS) }

# Activity of the workload, by pin name as the sign-off writes it
namespace eval ::so {}
set text [read [set channel [open $::env(POWER_ACTIVITY)]]]
close $channel
# Only the figures are taken; the script's own annotation loop is replaced
# by the one below, which also lists what it could not place.
foreach line [split $text \n] {
  if {[string match {set "::so::activity(*} $line]} { eval $line }
}
if {![array exists ::so::activity]} { error "no activity figures in $::env(POWER_ACTIVITY)" }
proc key_of {object} { string map {\\ {} / .} [get_full_name $object] }
set annotated 0
set pins 0
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd]} continue
  incr pins
  set key [key_of $pin]
  if {[info exists ::so::activity($key)]} {
    sta::set_power_pin_activity $pin {*}$::so::activity($key)
    incr annotated
  }
}
foreach port [get_ports *] {
  set key [key_of $port]
  if {[info exists ::so::activity($key)]} { sta::set_power_input_port_activity $port {*}$::so::activity($key) }
}

# Clock network
proc master_of {inst} { [$inst getMaster] getName }
proc is_clock_cell {master} {
  regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp|dlyb)} $master
}
proc is_gate {master} { string match *lgcp* $master }
proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}
proc sta_pin {iterm} { sta::find_pin [string map {\\ {}} [$iterm getName]] }

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
if {![llength $clock_ports]} {
  foreach name {clk ring_clk} {
    if {[$block findBTerm $name] ne "NULL"} { lappend clock_ports $name }
  }
}
# role of each clock network instance, its depth below the port, and the
# gate above it
array set role {}
array set depth {}
array set gated_by {}
array set sink_gate {}
set queue {}
foreach name $clock_ports {
  set net [[$block findBTerm $name] getNet]
  lappend queue [list $net 0 "" $::so::activity($name) ""]
}
set sinks 0
set unannotated_tree 0
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net level gate activity parent
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [master_of $inst]
    if {[[$inst getMaster] isBlock] || ![is_clock_cell $master] || [[$iterm getMTerm] getName] ni {A CLK}} {
      # a sink: a register, memory or block clock pin
      set sink_gate([string map {\\ {}} $name]) $gate
      incr sinks
      continue
    }
    set out ""
    foreach other [$inst getITerms] { if {[$other isOutputSignal]} { set out $other } }
    # activity of this cell's pins, where the workload did not name them
    set in_pin [sta_pin $iterm]
    set in_key [string map {/ .} [string map {\\ {}} [$iterm getName]]]
    if {![info exists ::so::activity($in_key)]} {
      sta::set_power_pin_activity $in_pin {*}$activity
      incr unannotated_tree
    }
    set out_activity $activity
    if {$out ne "" && [$out getNet] ne "NULL"} {
      set out_key [string map {/ .} [string map {\\ {}} [$out getName]]]
      if {[info exists ::so::activity($out_key)]} {
        set out_activity $::so::activity($out_key)
      } else {
        sta::set_power_pin_activity [sta_pin $out] {*}$activity
      }
    }
    set key [string map {\\ {}} $name]
    set ::inst_of($key) $inst
    if {$parent ne ""} { lappend ::children($parent) $key }
    set depth($key) $level
    set gated_by($key) $gate
    if {[is_gate $master]} {
      set role($key) gate
      # the gate's other inputs keep their own activity
      if {$out ne "" && [$out getNet] ne "NULL"} {
        lappend queue [list [$out getNet] [expr {$level + 1}] $key $out_activity $key]
      }
    } elseif {$out eq "" || [$out getNet] eq "NULL" || [llength [[$out getNet] getITerms]] < 2} {
      set role($key) dummy
    } else {
      set role($key) tree
      lappend queue [list [$out getNet] [expr {$level + 1}] $gate $out_activity $key]
    }
  }
}

# Height of a tree cell above the clock pins: 1 for a leaf, one more for each
# level of tree cells below it
array set height {}
proc tree_height {key} {
  upvar #0 height height role role children children
  if {[info exists height($key)]} { return $height($key) }
  set below 0
  if {[info exists children($key)]} {
    foreach child $children($key) {
      if {$role($child) eq "tree"} { set below [expr {max($below, [tree_height $child])}] }
    }
  }
  set height($key) [expr {$below + 1}]
}

# Part of a clock cell, by its place in the network and, at the top, by the
# names that the clock plan gives its own buffers
proc clock_part {key} {
  upvar #0 role role gated_by gated_by
  set kind $role($key)
  if {$kind eq "gate"} { return "clock gates" }
  if {$kind eq "dummy"} { return "clock dummy loads" }
  switch -regexp -- $key {
    {^clock_root$} { return "clock root" }
    {^clock_(hub|column|west)$} { return "clock distributors" }
    {^trunk_} { return "clock trunk repeaters" }
    {^clock_tap_} { return "clock taps" }
    {^clock_gated_} { return "clock gate branch drivers" }
    {^clock_delay_} { return "clock balance cells" }
    {^sram_clock_delay} { return "memory clock delay cells" }
    {^sram_clock_} { return "memory clock branch" }
  }
  set master [master_of $::inst_of($key)]
  if {[string match sg13g2_dlygate* $master]} { return "clock delay cells" }
  set level [tree_height $key]
  set under [expr {$gated_by($key) ne "" ? "gated" : "free"}]
  if {$level == 1} { return "clock tree level 1, leaves ($under)" }
  return "clock tree level $level ($under)"
}

# Power of every instance
set frequency [expr {[lindex $::so::activity([lindex $clock_ports 0]) 0] / 2.0}]
array set macro_mw {}
if {[info exists ::env(POWER_MACRO_MW)]} { array set macro_mw $::env(POWER_MACRO_MW) }
array set part_mw {}
array set part_count {}
array set part_masters {}
array set group_mw {}
array set group_bits {}
array set group_toggles {}
array set group_gate {}
set total 0.0
foreach inst [$block getInsts] {
  set master [master_of $inst]
  set key [string map {\\ {}} [$inst getName]]
  if {[info exists macro_mw($master)]} {
    set mw $macro_mw($master)
    set part "blocks ($master, at their own run's figure)"
  } else {
    set sta_inst [sta::find_instance $key]
    if {[[$inst getMaster] isBlock] && [$sta_inst liberty_cell] eq "NULL"} {
      error "block $key ($master) has no Liberty cell: give its figure in POWER_MACRO_MW"
    }
    if {$sta_inst eq "NULL"} {
      if {[regexp {^sg13g2_(fill|decap|antenna)} $master] || [[$inst getMaster] getType] in {CORE_SPACER CORE_ANTENNACELL ENDCAP CORE_WELLTAP}} continue
      error "instance $key is not in the timer's netlist"
    }
    set mw [expr {[lindex [sta::instance_power $sta_inst [sta::cmd_scene]] 3] * 1e3}]
    if {[info exists role($key)]} {
      set part [clock_part $key]
    } elseif {[string match RM_IHPSG13_2P* $master]} {
      set part "delay memories"
    } elseif {[string match RM_IHPSG13_1P* $master]} {
      set part "coefficient memories"
    } elseif {[info exists sink_gate($key)]} {
      set part [expr {$sink_gate($key) ne "" ? "registers (gated)" : "registers (free-running)"}]
      # register group: the name without its bit index and cell suffix
      regsub {\$_.*$} $key {} group
      regsub {\[[0-9]+\]$} $group {} group
      regsub {_reg$} $group {} group
      set group_mw($group) [expr {[info exists group_mw($group)] ? $group_mw($group) + $mw : $mw}]
      incr group_bits($group)
      set q [$inst findITerm Q]
      set density 0.0
      if {$q ne "NULL"} {
        set q_key [string map {/ .} [string map {\\ {}} [$q getName]]]
        if {[info exists ::so::activity($q_key)]} { set density [lindex $::so::activity($q_key) 0] }
      }
      set group_toggles($group) [expr {[info exists group_toggles($group)] ? $group_toggles($group) + $density : $density}]
      set group_gate($group) $sink_gate($key)
    } elseif {[regexp {^sg13g2_(fill|decap|antenna)} $master] || [[$inst getMaster] getType] in {CORE_SPACER CORE_ANTENNACELL ENDCAP CORE_WELLTAP}} {
      set part "fill, taps and antenna cells"
    } else {
      set part "logic and repair buffers"
    }
  }
  set part_mw($part) [expr {[info exists part_mw($part)] ? $part_mw($part) + $mw : $mw}]
  incr part_count($part)
  dict incr part_masters($part) $master
  set total [expr {$total + $mw}]
}

file mkdir $::env(POWER_OUT)
set header "# Generated by scripts/power_table.tcl from $label; do not edit"
set parasitics [expr {$estimated ? "placement estimate" : "extraction $::env(POWER_SPEF)"}]
set channel [open $::env(POWER_OUT)/parts.tsv w]
puts $channel $header
puts $channel "# parasitics: $parasitics; pins annotated by the workload: $annotated of $pins; clock network pins given their driver's activity: $unannotated_tree"
puts $channel "part\tcells\tpower_mw\tshare_pct\tcells_by_master"
foreach part [lsort [array names part_mw]] {
  set masters [join [lmap {m n} [lsort -stride 2 -index 0 $part_masters($part)] { string cat [string map {sg13g2_ {}} $m] " " $n }] ", "]
  puts $channel [format "%s\t%d\t%.3f\t%.1f\t%s" $part $part_count($part) $part_mw($part) [expr {100.0 * $part_mw($part) / $total}] $masters]
}
puts $channel [format "total\t\t%.3f\t100.0\t" $total]
close $channel

# Register groups of eight bits or more, with how often a bit's output
# changes: a lower bound of how often the group loads a new value
set channel [open $::env(POWER_OUT)/groups.tsv w]
puts $channel $header
puts $channel "# Q changes per cycle: mean over the group's bits of the Q pin's transitions per clock cycle ([format %.3f [expr {$frequency / 1e6}]] MHz)"
puts $channel "group\tbits\tpower_mw\tq_changes_per_cycle\tclock_gate"
foreach group [lsort [array names group_mw]] {
  if {$group_bits($group) < 8} continue
  puts $channel [format "%s\t%d\t%.4f\t%.5f\t%s" $group $group_bits($group) $group_mw($group) \
    [expr {$group_toggles($group) / $group_bits($group) / $frequency}] \
    [expr {$group_gate($group) eq "" ? "-" : $group_gate($group)}]]
}
close $channel

# Clock gates: how often each passes a clock pulse
set channel [open $::env(POWER_OUT)/gates.tsv w]
puts $channel $header
puts $channel "gate\tsinks\tpulses_per_cycle\tenable_high_fraction"
foreach key [lsort [array names role]] {
  if {$role($key) ne "gate"} continue
  set inst $::inst_of($key)
  set out [$inst findITerm GCLK]
  set gclk_key [string map {/ .} [string map {\\ {}} [$out getName]]]
  set gate_key [string map {/ .} [string map {\\ {}} [[$inst findITerm GATE] getName]]]
  set count 0
  foreach sink [array names sink_gate] { if {$sink_gate($sink) eq $key} { incr count } }
  set pulses [expr {[info exists ::so::activity($gclk_key)] ? [lindex $::so::activity($gclk_key) 0] / 2.0 / $frequency : -1}]
  set enable [expr {[info exists ::so::activity($gate_key)] ? [lindex $::so::activity($gate_key) 1] : -1}]
  puts $channel [format "%s\t%d\t%.4f\t%.4f" $key $count $pulses $enable]
}
close $channel
puts [format "Power of %s: %.3f mW (%s); sinks %d" $top $total $parasitics $sinks]
