# CLOCK TREE
# Liberty's fanout limit of 8 binds the leaves. Buffers up to 400 um apart on the trunks keep the tree at 12 levels
# from the west port to the far corners. The shortest spacing that the tree builder takes here, 151 um, gave 28
# levels, and 300 um gave 17 levels and 2.6 ns of insertion.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 400

# The flow takes CTS_ARGS in place of the variables above, so they are repeated here. The router's own options,
# such as its skew bound, come in CTS_TOOL_ARGS from the tools' make include.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -distance_between_buffers $(CTS_BUF_DISTANCE) $(CTS_TOOL_ARGS)

# TIMING REPAIR AFTER THE TREE
# Sign-off extracts the slow corner with 12 % more capacitance than the flow's estimate, which cost the register
# file's read multiplexer 0.5 to 0.7 ns, so repair here and after global routing keeps 0.9 ns in hand. Hold into the RAM
# inputs needs 0.1 ns of margin at the fast corner.
export SETUP_SLACK_MARGIN = 0.9
export HOLD_SLACK_MARGIN = 0.1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_CONFIG_DIR)/post_cts.tcl
