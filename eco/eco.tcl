# Functional ECO on the routed top
#
# Usage, in this order:
#   1. eco/changed.py BASE.v NEW.v REGISTERS --top fts_top --liberty LIB ...
#      BASE.v is the routed top's own synthesis netlist, NEW.v the synthesis
#      of the changed RTL with the top's flow settings, and LIB the Liberty
#      files of the kit's cells, the tile and the memories. REGISTERS lists
#      every register that is new or whose next state differs, with the pins
#      that differ.
#   2. ECO_SYNTH_ODB=NEW/1_synth.odb ECO_REGISTERS=REGISTERS ECO_CONES=CONES
#      openroad -no_init -exit -threads 1 eco/cones.tcl
#      CONES holds the fan-in cones of those pins. The step stops on an empty
#      list and on a removed register, a changed port, clock or reset.
#   3. ECO_CONES=CONES and the flow's run target with RUN_SCRIPT=eco/eco.tcl,
#      in a flow variant of the top whose results folder holds the top's
#      final database and SDC as 6_0_routed.odb and 6_0_routed.sdc.
#      This session writes 6_2_insert.odb with the new cells placed and
#      connected, 6_1_fill.odb routed and filled, and 6_2_insert.txt and
#      6_3_route.txt in the reports folder. The flow's do-6_report and
#      do-gds follow.
#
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
