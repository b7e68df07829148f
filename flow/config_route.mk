# TIMING REPAIR
# Hold is repaired from the clock tree on. The margin covers the step from estimated to extracted wires,
# and the ECO stage takes what is left on the routed database.
export HOLD_SLACK_MARGIN = 8

# CLOCK TREES
# The trees are built from RVT buffers in clusters small enough for the 60 ps clock transition limit.
# Timing repair after the tree runs in POST_CTS_TCL, once the constraints have been read against it.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export FLOW_SDC_FILE = $(FLOW_DIR)/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 20

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl
