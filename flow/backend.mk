# Settings from the clock tree onwards. The stages up to placement read
# config.mk alone, so these change nothing before the tree.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# corners
# Repair from the tree onwards sees both corners. The fakeram views serve
# both, with the constraints' 10% derate on them.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Margins (Sokolovite-SCE flow set-up, Stage margins). Setup: 10 ps on the
# tree stage's estimate, 7 ps at global route, whose repair runs on the
# corrected estimate of route/estimate.tcl. Hold: 15 ps at both, which covers
# the largest optimism of the global-route estimate on the worst hold
# endpoints of r10 (13.5 ps at SS, 7.6 ps at FF).
export SETUP_SLACK_MARGIN = 10
export SCE_GRT_SETUP_SLACK_MARGIN = 7
export HOLD_SLACK_MARGIN = 15
export SCE_GRT_HOLD_SLACK_MARGIN = 15

# clock tree
export SCE_FLOW_SCAN_SDC = $(SCE_FLOW_DIR)/sdc/sce_flow_scan.sdc
export SCE_SCAN_PORT_BUFFER = $(PORT_BUFFER)
export SCE_SCAN_TIE = $(TIE_LOW)
export PRE_CTS_TCL = $(SCE_FLOW_DIR)/cts/pre_cts.tcl
export POST_CTS_TCL = $(SCE_FLOW_DIR)/cts/post_cts.tcl
export SCE_CLOCK_ROOT = $(CLOCK_ROOT_BUFFER)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr half \
	-buf_list {$(CLOCK_BUFFERS)} -root_buf $(CLOCK_ROOT_BUFFER)

# routing
# The stock repair at global route is replaced by route/post_grt.tcl, which
# repairs on the corrected estimate.
export PRE_GLOBAL_ROUTE_TCL = $(SCE_FLOW_DIR)/route/pre_grt.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(SCE_FLOW_DIR)/route/post_grt.tcl
export SKIP_REPORT_METRICS = 1

# final
export GDS_ALLOW_EMPTY = fakeram.*
