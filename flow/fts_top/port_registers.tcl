# Port registers beside their pins, then setup repair on the placed netlist
# The placer pulls the port registers towards the logic they feed, which
# leaves the pin side of each port path long. They are moved here, ahead of
# repair and legalization: the phase input registers beside ph0 and ph1, the
# chirp register into the spine below the chirp pin, and the DAC registers
# above their pins.

proc port_pin_center {port} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The register that captures an input port, and any buffer between them
proc input_register {port} {
  set cells [get_fanout -from [get_ports $port] -endpoints_only -flat -only_cells]
  if {[llength $cells] != 1} {
    error "input_register: $port reaches [llength $cells] registers"
  }
  sta::sta_to_db_inst $cells
}

# The register that drives an output port
proc output_register {port} {
  set cells [get_fanin -to [get_ports $port] -startpoints_only -flat -only_cells]
  if {[llength $cells] != 1} {
    error "output_register: $port comes from [llength $cells] registers"
  }
  sta::sta_to_db_inst $cells
}

# Buffers in series between a port and its register
proc port_buffers {port} {
  set found {}
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match *_buf_* [[$inst getMaster] getName]] || $inst in $found} continue
      if {[$iterm isInputSignal] && [llength [$net getITerms]] == 1} {
        set next [[$inst findITerm X] getNet]
      } elseif {[$iterm isOutputSignal]} {
        set next [[$inst findITerm A] getNet]
      }
      if {$next ne "NULL"} {
        lappend found $inst
        break
      }
    }
    if {$next eq "NULL"} break
    set net $next
  }
  return $found
}

# Put an instance at (x, y) in database units, shifted by (dx, dy) um, inside
# the core
proc place_beside {inst x y dx dy} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set master [$inst getMaster]
  set x [expr {round($x + $dx * $units - [$master getWidth] / 2.0)}]
  set y [expr {round($y + $dy * $units - [$master getHeight] / 2.0)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Phase inputs enter the notch's west-facing edge: registers to the west of
# the pins, at their height.
foreach port [concat [bus_ports ph0] [bus_ports ph1]] {
  lassign [port_pin_center $port] x y
  foreach buffer [port_buffers $port] {
    place_beside $buffer $x $y -4 0
  }
  place_beside [input_register $port] $x $y -12 0
}

# DAC outputs leave through the notch's north-facing edge: registers above
# the pins.
foreach port [concat [bus_ports dac0_i] [bus_ports dac0_q] [bus_ports dac1_i] [bus_ports dac1_q]] {
  lassign [port_pin_center $port] x y
  foreach buffer [port_buffers $port] {
    place_beside $buffer $x $y 0 4
  }
  place_beside [output_register $port] $x $y 0 12
}

# Chirp trigger: its register goes into the spine below the pin on the
# north edge.
lassign [port_pin_center chirp] x y
foreach buffer [port_buffers chirp] {
  place_beside $buffer $x $y 0 -4
}
place_beside [input_register chirp] $x $y 0 -12

source flow/lib/place_repair.tcl

# Spare groups for the repair buffers that landed out of reach
set ::spare_top_up 1
source flow/lib/spares.tcl
