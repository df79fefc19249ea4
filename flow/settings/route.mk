# antenna rules are absent from the kit, so the router's antenna passes have nothing to repair
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export PRE_FILLCELL_TCL = $(FLOW_DIR)/route_eco.tcl
