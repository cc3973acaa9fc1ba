# Fan-in cones of the changed registers in the patched synthesis
# Each cone runs back from a register's data pin through logic gates to the
# registers, memories, tiles and ports that feed it, whose names the routed
# top shares. The cones are written as a Tcl list for the ECO to rebuild in
# the routed database, and their size is the estimate of the cells it adds.
read_db $::env(ECO_SYNTH_ODB)
set block [ord::get_db_block]

# New flags and the read data bits of STATUS that show them
set targets {
  {u_regs/out0_saturated D new}
  {u_regs/out1_saturated D new}
  {{u_regs/cmd_rdata\[18\]} D changed}
  {{u_regs/cmd_rdata\[19\]} D changed}
}

# A register is named after its RTL signal, and synthesis appends the kind of
# flop after a $ sign, which may differ between two syntheses.
proc find_register {block name} {
  set found {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {$inst_name eq $name || [string first "$name\$" $inst_name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "cones: [llength $found] registers named $name"
  }
  lindex $found 0
}

# Flops, latches and clock gates have a clock pin, and the tiles and memories
# are blocks. Each ends a cone.
proc is_boundary {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 1 }
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] in {CLK GATE}} { return 1 }
  }
  return 0
}

# Where a net comes from, as the routed top names it
proc source_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [list port [$bterm getName]]
  }
  error "cones: net [$net getName] has no driver"
}

set cells {}
set alias {}
set boundary {}
set visited {}
set queue {}
set target_list {}
foreach target $targets {
  lassign $target name pin kind
  set register [find_register $block $name]
  set net [[$register findITerm $pin] getNet]
  lappend target_list [list $kind [$register getName] [[$register getMaster] getName] $pin [$net getName]]
  lappend queue $net
}

while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set name [$net getName]
  if {[dict exists $visited $name]} continue
  dict set visited $name 1
  lassign [source_of $net] inst pin
  if {$inst eq "port"} {
    dict set boundary $name [list port $pin]
    continue
  }
  if {[is_boundary $inst]} {
    dict set boundary $name [list pin [$inst getName] $pin]
    continue
  }

  # Buffers that synthesis leaves between modules carry no logic, so the
  # ECO joins their two nets.
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set input [[$inst findITerm A] getNet]
    dict set alias $name [$input getName]
    lappend queue $input
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
    lappend pins [[$iterm getMTerm] getName] [$pin_net getName]
    if {[$iterm isInputSignal]} { lappend queue $pin_net }
  }
  dict set cells [$inst getName] [list [[$inst getMaster] getName] $pins]
}

proc resolve {alias name} {
  while {[dict exists $alias $name]} { set name [dict get $alias $name] }
  return $name
}
dict for {name cell} $cells {
  lassign $cell master pins
  set resolved {}
  foreach {pin net} $pins { lappend resolved $pin [resolve $alias $net] }
  dict set cells $name [list $master $resolved]
}
set target_list [lmap target $target_list {
  lreplace $target 4 4 [resolve $alias [lindex $target 4]]
}]

set out [open $::env(ECO_CONES) w]
puts $out "# Written by eco/cones.tcl from $::env(ECO_SYNTH_ODB)"
puts $out [list set eco_targets $target_list]
puts $out [list set eco_cells $cells]
puts $out [list set eco_boundary $boundary]
close $out

set new_registers [llength [lsearch -all -index 0 $target_list new]]
puts [format "cones: %d gates, %d buffers joined, %d boundary nets, %d new registers" \
  [dict size $cells] [dict size $alias] [dict size $boundary] $new_registers]
puts "cones: estimate of cells added [expr {[dict size $cells] + $new_registers}]"
