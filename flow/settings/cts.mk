export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export PRE_CTS_TCL = $(FLOW_DIR)/trunk.tcl
