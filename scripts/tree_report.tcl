# Clock tree of one level at the tree stage, on the placement estimate
# Usage: TREE_ODB=... TREE_SDC=... TREE_CORNER=slow|typ|fast [TREE_LIBS=...]
#        openroad -no_init -threads 1 -exit scripts/tree_report.tcl
# One corner a session. It prints the clock arrival at the register clock
# pins of each clock (earliest, latest, mean), the largest transition at a
# clock pin, the worst setup and hold slack, and the tree's cells by master,
# so that a tree can be judged before it is routed.
foreach name {TREE_ODB TREE_SDC TREE_CORNER} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
set corner $::env(TREE_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set memory_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty /opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
foreach memory {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${memory}_$memory_corner.lib
}
if {[info exists ::env(TREE_LIBS)]} { foreach library $::env(TREE_LIBS) { read_liberty $library } }
read_db $::env(TREE_ODB)
if {[info exists ::env(TREE_RC)] && $::env(TREE_RC) ne ""} {
  source $::env(TREE_RC)
} else {
  source /opt/orfs/flow/platforms/ihp-sg13g2/setRC.tcl
}
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
# Register latencies as the sign-off's SDC helper measures them (midway
# between early and late arrival of the active edge)
set arrivals {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    dict for {name seconds} $corners { dict lappend arrivals $clock [sta::time_sta_ui $seconds] }
  }
}
set worst_slew 0
set worst_slew_pin ""
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} { set worst_slew $slew; set worst_slew_pin [get_full_name $pin] }
}
dict for {clock values} $arrivals {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "TREE %s %s: %d clock pins, arrival %.3f to %.3f ns (spread %.3f), mean %.3f" \
    $corner $clock [llength $values] $low $high [expr {$high - $low}] $mean]
}
puts [format "TREE %s largest register clock pin transition %.3f ns at %s" $corner $worst_slew $worst_slew_pin]
puts [format "TREE %s worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set masters {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict incr masters [[[$iterm getInst] getMaster] getName] }
  }
}
puts "TREE cells driving clock nets: [lsort -stride 2 -index 0 $masters]"
