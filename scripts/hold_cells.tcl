# Delay cells of a routed database, by what they delay
# Usage: DB=build/.../6_final.odb openroad -no_init -exit scripts/hold_cells.tcl
# Every sg13g2_dlygate* cell is followed forward through delay cells and
# buffers to the first cells that are neither. It counts for the ring domain
# when one of those is a register on a clock net whose name holds "ring", for
# the memories when one is a kit memory, and as other (compute domain)
# otherwise.
if {![info exists ::env(DB)] || ![file exists $::env(DB)]} { error "DB is not set or missing" }
read_db $::env(DB)
set block [ord::get_db_block]

proc first_sinks {inst depth} {
  if {$depth > 30} { error "more than 30 delay cells and buffers in series after [$inst getName]" }
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} continue
      set cell [$load getInst]
      set master [[$cell getMaster] getName]
      if {[string match sg13g2_dlygate* $master] || [string match sg13g2_buf* $master]} {
        lappend found {*}[first_sinks $cell [expr {$depth + 1}]]
        continue
      }
      set clock [$cell findITerm CLK]
      if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
        lappend found [[$clock getNet] getName]
      } else {
        lappend found $master
      }
    }
  }
  return $found
}

set total 0
set ring 0
set memory 0
set other 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
  incr total
  set sinks [first_sinks $inst 0]
  if {[lsearch -glob $sinks *ring*] >= 0} {
    incr ring
  } elseif {[lsearch -glob $sinks RM_IHPSG13_*] >= 0} {
    incr memory
  } else {
    incr other
  }
}
puts "delay cells $total: ring domain $ring, memory inputs $memory, other $other"
