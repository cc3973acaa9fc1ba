# Liberty view of the routed fts_top at one corner (VIEWS_CORNER)

foreach name {VIEWS_CORNER VIEWS_DB VIEWS_SDC VIEWS_SPEF VIEWS_TILE VIEWS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set corner $::env(VIEWS_CORNER)

# Libraries of the corner
# The memories are characterized at -55 C for the fast corner, the cells at
# -40 C. Both are the kit's fast views.
set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch $corner {
  slow { set cell_corner slow_1p08V_125C; set memory_corner slow_1p08V_125C }
  typ  { set cell_corner typ_1p20V_25C;   set memory_corner typ_1p20V_25C }
  fast { set cell_corner fast_1p32V_m40C; set memory_corner fast_1p32V_m55C }
  default { error "VIEWS_CORNER is $corner, not slow, typ or fast" }
}
set libraries [list $cells/sg13g2_stdcell_$cell_corner.lib $::env(VIEWS_TILE)/fts_tile_$corner.lib]
foreach memory {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  lappend libraries $memories/${memory}_$memory_corner.lib
}
foreach file [concat $libraries $::env(VIEWS_DB) $::env(VIEWS_SDC) $::env(VIEWS_SPEF)] {
  if {![file exists $file]} { error "missing $file" }
}

# Design and constraints
foreach library $libraries { read_liberty $library }
read_db $::env(VIEWS_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# Parasitics
# Sign-off's extraction of this database at the corner. A warning means nets
# left without parasitics, which would make the view optimistic.
sta::redirect_string_begin
read_spef $::env(VIEWS_SPEF)
set messages [sta::redirect_string_end]
set warnings [regexp -all -line -inline {^\[?WARNING.*$|^Warning.*$} $messages]
if {[llength $warnings]} {
  puts [join [lrange $warnings 0 4] \n]
  error "[llength $warnings] warnings reading $::env(VIEWS_SPEF)"
}

# Timing view
# write_timing_model counts the source latency into every arc, so it is
# cleared. The tree's own insertion delay stays in the arcs.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts "Insertion delay of $name at $corner: [format %.3f [mean_clock_arrival $name]] ns"
}
file mkdir $::env(VIEWS_OUT)
write_timing_model -library_name fts_top_$corner $::env(VIEWS_OUT)/fts_top_$corner.lib
puts "wrote $::env(VIEWS_OUT)/fts_top_$corner.lib"
