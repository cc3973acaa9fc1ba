# fts_top clock tree and timing repair settings

# Clock tree
# Liberty's fanout limit of 8 binds the tree too. The memories' clock pins
# leave the net before the tree is built and get a branch of their own that
# leads the registers by FTS_SRAM_CLOCK_LEAD (ns, slow corner).
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# Buffers are sized to their nets. Without a list the tree builder made every
# local tree buffer a buf_16, and the plan's trunk repeaters and taps were
# buf_16 too: 12 mW of the clock's power. A leaf drives at most eight clock
# pins within 50 um, which a buf_2 carries within the clock slew limit; the
# branches of a local tree span up to 500 um of hub, where buf_4 branches
# spread the registers of one tap by 0.3 ns on the placement estimate and
# buf_8 branches by 0.2 ns, so the branches and roots are buf_8. A trunk
# repeater drives at most 250 um of wire and one buffer, and a tap one local
# root or a tile's clock pin: buf_8 for both. The distributors, the gated
# branch drivers and the memory branch stay buf_16. No dummy loads: the taps
# are balanced by delay cells at their inputs.
export CTS_BUF_LIST = sg13g2_buf_8 sg13g2_buf_4
export CTS_ROOT_BUF = sg13g2_buf_8
export CTS_SINK_BUF = sg13g2_buf_2
export FTS_TRUNK_BUF = sg13g2_buf_8
export FTS_TAP_BUF = sg13g2_buf_8
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW)/clock_prepare.tcl
export POST_CTS_TCL = $(TOP_FLOW)/clock.tcl
export FTS_SRAM_CLOCK_LEAD = 1.2
# Registers of a tile sit behind its clock pin by the insertion delay that the
# session of the tile's slow timing view measures and prints.
FTS_TILE_VIEW_LOG = $(subst /results/,/logs/,$(TILE_VIEWS))/6_9_views_slow.log
export FTS_TILE_CLOCK_INSERTION = $(shell sed -n 's/^Insertion delay of clk at slow: \([0-9.]*\) ns$$/\1/p' $(FTS_TILE_VIEW_LOG) 2>/dev/null)

# Timing repair
# With 0.05 ns of hold margin, 45 endpoints missed by up to 0.06 ns at the
# fast corner once extracted, so the margin is 0.12 ns, and setup keeps
# 0.2 ns for the same reason.
export HOLD_SLACK_MARGIN = 0.12
export SETUP_SLACK_MARGIN = 0.2
