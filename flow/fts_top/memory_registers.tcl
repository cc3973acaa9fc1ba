# Memory read registers beside the memories' output pins, after global placement
# A memory's outputs may carry 64 fF at most. The global placer pulls each
# read register towards the logic that it feeds, so some of them stood up to
# 200 um from their memory, and the output's net, with the detour round the
# memory's corner, ended at its limit after routing (a rebuild of release 1.0
# found one at 64.27 fF). Each register that a memory output drives alone
# and that the placer left more than 40 um from its pin (95 of 384 in the
# release 1.0 build, up to 415 um away) is moved here beside the pin, before
# the scan chains and the buffer trees are built by placement and before
# repair and legalization: its own output then takes the long wire, which
# repair can buffer. The registers stand in two rows 17 and 21 um outside the
# pin edge, alternately, since the output pins lie closer together than a
# scan flop is wide. Moving all 384 crowded the channels between the
# memories, and global routing overflowed at their ends.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The cell that a memory output drives, through any buffers in series, or
# NULL where the output drives more than one cell
proc memory_read_register {iterm} {
  set net [$iterm getNet]
  set buffers {}
  while {$net ne "NULL"} {
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { lappend loads $load }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} { return [list NULL $buffers] }
    set inst [[lindex $loads 0] getInst]
    if {![string match *_buf_* [[$inst getMaster] getName]]} {
      return [list $inst $buffers]
    }
    lappend buffers $inst
    set net [[$inst findITerm X] getNet]
  }
  list NULL $buffers
}

set moved 0
set left {}
foreach memory [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$memory getMaster] getName]]} continue
  set box [$memory getBBox]
  set outputs {}
  foreach iterm [$memory getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    lappend outputs [list $x $y $iterm]
  }
  set index 0
  foreach output [lsort -integer -index 0 $outputs] {
    lassign $output x y iterm
    lassign [memory_read_register $iterm] register buffers
    set name [$memory getName]/[[$iterm getMTerm] getName]
    if {$register eq "NULL" || ![[$register getMaster] isSequential]} {
      lappend left $name
      continue
    }
    lassign [$register getLocation] register_x register_y
    if {abs($register_x - $x) + abs($register_y - $y) <= 40 * $units} {
      incr index
      continue
    }
    set master [$register getMaster]
    set offset [expr {round((17.0 + ($index % 2) * 4.0) * $units)}]
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set row_y [expr {[$box yMin] - $offset - [$master getHeight]}]
    } else {
      set row_y [expr {[$box yMax] + $offset}]
    }
    $register setLocation [expr {round($x - [$master getWidth] / 2.0)}] $row_y
    $register setPlacementStatus PLACED
    foreach buffer $buffers {
      $buffer setLocation [expr {round($x - [[$buffer getMaster] getWidth] / 2.0)}] $row_y
      $buffer setPlacementStatus PLACED
    }
    incr moved
    incr index
  }
}
puts "Memory read registers moved beside their pins: $moved, more than 40 um away"
if {[llength $left]} {
  puts "Memory outputs without a register of their own, left as placed: [llength $left], [lindex $left 0] first"
}
