# fts_top routing and finishing settings

# Global route
# route.tcl sets the layers and their reserves and puts antenna cells at the
# tiles' edges. route_repair.tcl mends the hold misses that the repair after
# global routing leaves.
# The channel between the two upper coefficient memories, whose Metal4 is
# blocked over the memories on both sides, ended the stock 30 rounds of the
# global router with 19 to 34 overflows in 2.0's placements, with or without
# spare cells, still falling by a few each round. The router gets 100 rounds,
# and what it leaves goes to the detailed router, whose result the sign-off's
# routing check judges.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -allow_congestion -verbose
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
