# Outline, instances, pins and top straps of a database, as text for layout_picture.py
# Usage: openroad -exit -no_init scripts/layout_dump.tcl  (env ODB, DUMP, optional NEW_CELLS)
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(DUMP) w]

# outline
set points [[$block getDieAreaPolygon] getPoints]
set coords {}
for {set i 0} {$i < [odb::Points_size $points]} {incr i} {
  set point [odb::Points_get $points $i]
  lappend coords [$point getX] [$point getY]
}
puts $out "die $coords"

# instances, with those that NEW_CELLS names (glob patterns) marked
set new_patterns [expr {[info exists ::env(NEW_CELLS)] ? $::env(NEW_CELLS) : {}}]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [string match "*fill*" [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  foreach pattern $new_patterns {
    if {[string match $pattern [$inst getName]]} { set kind new }
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# signal pins
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
