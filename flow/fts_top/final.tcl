# Final report on the polygon outline
# OpenROAD keeps the area outside the L as system obstructions, and the stock
# deleteRoutingObstructions stops on them (ODB-1111) before the DEF is
# written. Its file is read here as a version that leaves them.
rename source fts_source_file
proc source {args} {
  if {[file tail [lindex $args end]] ne "deleteRoutingObstructions.tcl"} {
    return [uplevel 1 [list fts_source_file {*}$args]]
  }
  proc ::deleteRoutingObstructions {} {
    foreach obstruction [[ord::get_db_block] getObstructions] {
      if {[$obstruction isSystemReserved]} continue
      odb::dbObstruction_destroy $obstruction
    }
  }
}
