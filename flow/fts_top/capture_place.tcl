# Read registers of the coefficient memories beside their pins
# Each coefficient memory's 64 read outputs go to the sequencer's capture
# register. Placed freely, those registers follow the logic that reads them:
# in the release 1.1 build 19 of coefficient memory 3's stood behind its row,
# in the channel below, and 36 of memories 0 and 1 two rows away from their
# pins. Such a read net must run round the row's end, and these nets crowd the
# channel between coefficient memories 2 and 3 and its east mouth. With clock
# gates on the capture registers, whose gated nets pull each memory's register
# group together, 28 of memory 3's stood behind the row and global routing
# overflowed there (the router's placer regions diverged on this floorplan).
# So, before global placement, each read register is put just outside its
# memory's pin keep-out, at its pin, and held there while the placer places
# the logic round it; after global placement (scan_stitch.tcl) they are
# released to the legalizer and the repairs like every other cell.
#
# With ::capture_release set, the registers held here are released.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The register that a memory output drives, through any buffers in series,
# or NULL where it drives more than one cell or a port
proc capture_register {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { lappend loads $load }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} { return NULL }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {![string match *_buf_* $master]} {
      return [expr {[string match *df* $master] ? $inst : "NULL"}]
    }
    set net [[$inst findITerm X] getNet]
  }
  return NULL
}

# Every coefficient memory output with its register; a memory output without
# a register of its own stops the flow.
set captures {}
set memories 0
foreach memory [$block getInsts] {
  if {![string match RM_IHPSG13_1P_* [[$memory getMaster] getName]]} continue
  incr memories
  foreach iterm [$memory getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set register [capture_register $iterm]
    if {$register eq "NULL"} {
      error "[$memory getName]/[[$iterm getMTerm] getName] drives no register of its own"
    }
    lappend captures [list $memory $iterm $register]
  }
}
if {$memories != 4 || [llength $captures] != 256} {
  error "coefficient memories $memories with [llength $captures] read registers, not 4 with 256"
}

if {[info exists ::capture_release]} {
  set released 0
  foreach capture $captures {
    set register [lindex $capture 2]
    if {[$register getPlacementStatus] eq "FIRM"} {
      $register setPlacementStatus PLACED
      incr released
    }
  }
  if {$released != 256} { error "read registers released: $released, not 256" }
  puts "Coefficient memory read registers released after global placement: $released"
  unset ::capture_release
  return
}

# Two rows outside the pin keep-out (15 um), the even outputs in the nearer:
# the pins stand 11.24 um apart, closer than a register is wide.
set near [expr {round(18.0 * $units)}]
set far [expr {round(22.5 * $units)}]
set placed 0
foreach memory [lsort -unique [lmap capture $captures { lindex $capture 0 }]] {
  set box [$memory getBBox]
  set outputs {}
  foreach capture $captures {
    lassign $capture owner iterm register
    if {$owner ne $memory} continue
    lassign [$iterm getAvgXY] found x y
    lappend outputs [list $x $y $register]
  }
  set index 0
  foreach output [lsort -integer -index 0 $outputs] {
    lassign $output x y register
    set master [$register getMaster]
    set offset [expr {$index % 2 ? $far : $near}]
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set row_y [expr {[$box yMin] - $offset - [$master getHeight]}]
    } else {
      set row_y [expr {[$box yMax] + $offset}]
    }
    $register setLocation [expr {round($x - [$master getWidth] / 2.0)}] $row_y
    $register setPlacementStatus FIRM
    incr placed
    incr index
  }
}
puts "Coefficient memory read registers held beside their pins for global placement: $placed"
