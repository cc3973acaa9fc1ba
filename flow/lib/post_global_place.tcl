# Scan chains and buffer trees by placement, spare cells, then the design
# checks
foreach chain $::scan_chains {
  stitch_scan_chain {*}$chain $::scan_enable
}
foreach port $::buffer_trees {
  build_buffer_tree $port
}
source flow/lib/spares.tcl
check_design_setup
