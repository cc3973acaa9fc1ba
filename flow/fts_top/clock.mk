# fts_top clock tree and timing repair settings

# Clock tree
# Liberty's fanout limit of 8 binds the tree too. The memories' clock pins
# leave the net before the tree is built and get a branch of their own that
# leads the registers by FTS_SRAM_CLOCK_LEAD (ns, slow corner).
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW)/clock_prepare.tcl
export POST_CTS_TCL = $(TOP_FLOW)/clock.tcl
export FTS_SRAM_CLOCK_LEAD = 1.2
# Registers of a tile sit this far behind its clock pin at the slow corner
# in flat timing.
export FTS_TILE_CLOCK_INSERTION = 1.05

# Timing repair
# With 0.05 ns of hold margin, 45 endpoints missed by up to 0.06 ns at the
# fast corner once extracted, so the margin is 0.12 ns, and setup keeps
# 0.2 ns for the same reason.
export HOLD_SLACK_MARGIN = 0.12
export SETUP_SLACK_MARGIN = 0.2
