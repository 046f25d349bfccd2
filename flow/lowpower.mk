# Chehalis-GZC release 1.2 flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Sources
# Release 1.2's RTL is written by make lowpower-src.
export VERILOG_FILES := $(addprefix $(REPO_DIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REPO_DIR)/lowpower/design.json))

# Pins
# Every signal pin takes release 1.1's place, layer and size
# (lowpower/pins.tcl, written by make lowpower-pins from release 1.1's
# signed-off database), ahead of the pin placer, which then has none left.
export PRE_IO_PLACEMENT_TCL := $(REPO_DIR)/lowpower/pins.tcl

# Clock tree
# Buffers are sized by load: 8x on the trunks and inside the gated trees, 4x
# at the leaves, and no dummy loads. The leaves are then regrouped to the
# fanout limit of 8 and sized again (flow/lowpower_cts_leaves.tcl), and the
# trunk above the first branch is delayed to release 1.1's published mean
# arrival, which the placement estimate reads long by the ratio below.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 200 \
	-sink_clustering_size 8 -sink_clustering_max_diameter 60 \
	-buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8 \
	-sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load
export POST_CTS_TCL         = $(FLOW_DIR)/lowpower_cts_post.tcl
export CLOCK_LEAF_SPAN      = 200
export CLOCK_ESTIMATE_RATIO = 0.903
