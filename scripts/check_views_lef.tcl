# Abstract of the routed fts_top, for the view check until the hand-off LEF exists
foreach name {CHECK_DB CHECK_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
read_db $::env(CHECK_DB)
write_abstract_lef -bloat_occupied_layers $::env(CHECK_LEF)
