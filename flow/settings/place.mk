export PLACE_DENSITY = 0.64
# unit guides in global placement piled each unit at its guide's edges, up to 90% of the free area, and global routing
# overflowed there, while without them no 10 um column stood above 62% and placed timing was as good
export UNIT_GUIDES ?= 0
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# the unit guides hold for global placement only, since the legalizer keeps cells outside a group out of every region
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/regions.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/regions.tcl
# timing-driven placement keeps its repair buffers by default, and those join no group, so the placer piled 28,000 of them on one guide's edge
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/clock.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 15
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
