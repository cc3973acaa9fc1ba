# fts_top routing and finishing settings

# Global route
# route.tcl sets the layers and their reserves and puts antenna cells at the
# tiles' edges. route_repair.tcl mends the hold misses that the repair after
# global routing leaves.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_repair.tcl

# Detailed route
# route_done.tcl takes the routing blockages over the memories off again.
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/route_done.tcl

# Fill
# Plain fill cells only. The kit's decap cells break M1.b beside some cells.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Final report
# final.tcl lets the stock report run on the polygon outline.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final.tcl
