# Routing blockages off the database
# The blockages over the memories steer the router only, so they go once the
# nets are routed and are not read later as metal of the layout. The router
# keeps some of its own, which stay.
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[$obstruction isSystemReserved]} continue
  odb::dbObstruction_destroy $obstruction
}
