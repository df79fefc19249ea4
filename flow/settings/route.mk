# global routing stops after five extra rounds and leaves what overflow remains to the detailed router
# each round took 2.5 minutes at 125,000 cells, and overflow of this size did not fall in nine of them
export GLOBAL_ROUTE_ARGS = -congestion_iterations 5 -congestion_report_iter_step 5 -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_ndr.tcl
# antenna rules are absent from the kit, so the router's antenna passes have nothing to repair
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export PRE_FILLCELL_TCL = $(FLOW_DIR)/route_eco.tcl
