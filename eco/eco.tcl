# Release 1.2 ECO on the routed top
# One session from the start database to the filled one, because the
# incremental global router routes only the nets that change after it
# starts. The database is saved once the new cells are placed and again once
# they are routed and filled.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc

remove_fillers
source flow/fts_top/route_setup.tcl

# Over a memory the macro grid's straps leave Metal5 too few clean tracks
# for a new net to cross, and the detailed router left shorts there. The
# global router therefore keeps the ECO's nets off Metal5 over the memories,
# and the blockage goes again before each detailed route, where the released
# nets that cross a memory stay as they are.
proc block_memories {} {
  set blockages {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal5] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $blockages
}

proc unblock {blockages} {
  foreach obstruction $blockages { odb::dbObstruction_destroy $obstruction }
}

set blockages [block_memories]
global_route -start_incremental

source eco/insert.tcl
orfs_write_db $::env(RESULTS_DIR)/6_2_insert.odb

source eco/route.tcl
