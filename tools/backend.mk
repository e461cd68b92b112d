# Options of the router's own for the stages after placement, read by flow/backend.mk.

# CLOCK TREE
# The tree builder trades skew for slack unless -max_skew bounds it. 0.4 ns keeps 0.2 ns of the
# 0.6 ns limit for routing. CTS_ARGS replaces the cluster size, so it is given again.
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew 0.4
