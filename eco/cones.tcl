# Fan-in cones of the changed registers in the new synthesis
# Each cone runs back from a register's data pin through logic gates to the
# registers, memories, tiles and ports that feed it, whose names the routed
# top shares. The cones are written as a Tcl list for the ECO to rebuild in
# the routed database, and their size is the estimate of the cells it adds.
read_db $::env(ECO_SYNTH_ODB)
set block [ord::get_db_block]

# A register is named after its RTL signal, and synthesis appends the kind
# of flop after a $ sign, which may differ between two syntheses. The list
# names registers without it and without the database's escapes.
proc register_key {name} {
  regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} $name] {} key
  return $key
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

# The tie cell of a flop without reset can carry the flop's name too.
set registers {}
foreach inst [$block getInsts] {
  if {[is_boundary $inst]} { dict lappend registers [register_key [$inst getName]] $inst }
}

proc find_register {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    error "cones: no single register named $name"
  }
  lindex [dict get $::registers $name] 0
}

# Changed registers
set changes {}
set file [open $::env(ECO_REGISTERS)]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend changes $line
}
close $file
if {[llength $changes] == 0} {
  error "cones: no changed register in $::env(ECO_REGISTERS)"
}
set new_names {}
foreach change $changes {
  lassign $change kind name
  if {$kind ni {new changed}} {
    error "cones: $kind $name, which the ECO does not rebuild"
  }
  if {$kind eq "new"} { dict set new_names $name 1 }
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

# Registers that share a pin's net, through the buffers that synthesis
# leaves between modules, on a pin of the same name. A new register's clock
# and reset are taken from the routed nets of these registers.
proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc shared_pins {iterm} {
  set net [$iterm getNet]
  while {1} {
    lassign [source_of $net] driver
    if {$driver eq "port" || ![is_buffer $driver]} break
    set net [[$driver findITerm A] getNet]
  }
  set pin [[$iterm getMTerm] getName]
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set inst [$load getInst]
      if {[is_buffer $inst]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[[$load getMTerm] getName] eq $pin} {
        set key [register_key [$inst getName]]
        if {![dict exists $::new_names $key]} { lappend found $key }
      }
    }
  }
  return $found
}

# Pins to rebuild
# Every data pin of a new register and the listed pins of a changed one get
# a cone. A new register's clock comes from the tree of the registers that
# share its clock, and its reset likewise where others share it (a flop
# without reset has a tie cell of its own, which its cone copies). A changed
# clock or reset is a change to a tree that the ECO does not rebuild.
set targets {}
set new_registers {}
set queue {}
foreach change $changes {
  set pins [lassign $change kind name]
  set register [find_register $name]
  set references {}
  if {$kind eq "new"} {
    set pins {}
    foreach iterm [$register getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [[$iterm getMTerm] getName]
      set shared [expr {$pin in {CLK RESET_B SET_B} ? [shared_pins $iterm] : {}}]
      if {[llength $shared] > 0} {
        dict set references $pin $shared
      } elseif {$pin eq "CLK"} {
        error "cones: no register shares the clock of $name"
      } else {
        lappend pins $pin
      }
    }
    lappend new_registers [list [$register getName] [[$register getMaster] getName] $references]
  }
  foreach pin $pins {
    if {$kind eq "changed" && $pin in {CLK RESET_B SET_B}} {
      error "cones: $pin of $name changed"
    }
    set net [[$register findITerm $pin] getNet]
    lappend targets [list $kind [$register getName] [[$register getMaster] getName] $pin [$net getName]]
    lappend queue $net
  }
}

set cells {}
set alias {}
set boundary {}
set visited {}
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
  if {[is_buffer $inst]} {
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
set targets [lmap target $targets {
  lreplace $target 4 4 [resolve $alias [lindex $target 4]]
}]

set out [open $::env(ECO_CONES) w]
puts $out "# Written by eco/cones.tcl from $::env(ECO_SYNTH_ODB) and $::env(ECO_REGISTERS)"
puts $out [list set eco_targets $targets]
puts $out [list set eco_new_registers $new_registers]
puts $out [list set eco_cells $cells]
puts $out [list set eco_boundary $boundary]
close $out

puts [format "cones: %d gates, %d buffers joined, %d boundary nets, %d new registers" \
  [dict size $cells] [dict size $alias] [dict size $boundary] [llength $new_registers]]
foreach register $new_registers {
  lassign $register name master references
  dict for {pin shared} $references {
    puts "cones: $pin of $name shared with [llength $shared] registers, [lindex $shared 0] first"
  }
}
puts "cones: estimate of cells added [expr {[dict size $cells] + [llength $new_registers]}]"
