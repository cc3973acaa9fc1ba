# A buffer beside each delay memory output whose read register lies far away
# A memory's outputs may carry 64 fF at most. The global placer pulls each
# delay memory read register towards the logic that it feeds, and an output
# whose route goes round a memory's corner comes out much longer than the
# estimate (a rebuild of release 1.0 ended one at 64.27 fF). So each output
# whose register (through any buffers in series) lies more than 40 um from its
# pin gets a buffer just outside the pin edge, right after global placement:
# the memory then drives a few microns of wire, and the buffer drives the
# long route, which repair can buffer further. The buffers stand in two rows
# 17 and 21 um outside the pin edge, alternately, since the output pins lie
# closer together than two buffers are wide. The coefficient memories' read
# registers are held beside their pins during global placement
# (capture_place.tcl) and need none.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set read_buffer [[ord::get_db] findMaster sg13g2_buf_4]

# The cell that a memory output drives, through any buffers in series, or
# NULL where the output drives more than one cell
proc memory_read_register {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { lappend loads $load }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} { return NULL }
    set inst [[lindex $loads 0] getInst]
    if {![string match *_buf_* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm X] getNet]
  }
  return NULL
}

set buffered 0
set left {}
foreach memory [$block getInsts] {
  if {![string match RM_IHPSG13_2P_* [[$memory getMaster] getName]]} continue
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
    set register [memory_read_register $iterm]
    set name [$memory getName]/[[$iterm getMTerm] getName]
    if {$register eq "NULL"} {
      lappend left $name
      continue
    }
    lassign [$register getLocation] register_x register_y
    if {abs($register_x - $x) + abs($register_y - $y) <= 40 * $units} continue
    # The buffer takes every load of the output's net.
    set net [$iterm getNet]
    set cell memory_read_buffer_$buffered
    set buffer [odb::dbInst_create $block $read_buffer $cell]
    set buffer_net [odb::dbNet_create $block ${cell}_net]
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      $load disconnect
      $load connect $buffer_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffer_net
    set offset [expr {round((17.0 + ($index % 2) * 4.0) * $units)}]
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set row_y [expr {[$box yMin] - $offset - [$read_buffer getHeight]}]
    } else {
      set row_y [expr {[$box yMax] + $offset}]
    }
    $buffer setLocation [expr {round($x - [$read_buffer getWidth] / 2.0)}] $row_y
    $buffer setPlacementStatus PLACED
    incr buffered
    incr index
  }
}
global_connect
puts "Memory outputs with a buffer beside the pin: $buffered, their read registers more than 40 um away"
if {[llength $left]} {
  puts "Memory outputs without a register of their own, left as placed: [llength $left], [lindex $left 0] first"
}
