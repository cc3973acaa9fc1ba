# fts_tile clock tree and timing repair settings

# Clock tree
# Liberty's fanout limit of 8 binds the tree too, so a leaf buffer takes at
# most eight sinks and the trunk gets a buffer every 100 um.
# The tree builder takes the first buffer of its list for the root and, unless
# told otherwise, for the leaves too, so with buf_8 first every buffer was a
# buf_8, and dummy loads balanced the levels. The buffers are sized to their
# nets instead: a leaf drives at most eight clock pins within 50 um, which a
# buf_2 carries within the clock slew limit, and the branches and root are
# buf_4. No dummy loads: the spread that they would mend is left to hold
# repair, which costs less than a load on every clock edge.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_2
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter 50 \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -buf_list {$(CTS_BUF_LIST)} \
  -root_buf sg13g2_buf_4 -sink_clustering_buffer sg13g2_buf_2 -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_DIR)/clock.tcl

# Timing repair, setup and hold at both corners
# Repair aims 50 ps past zero on both sides, as room for the difference
# between the flow's parasitics and sign-off's extraction.
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05
