# global routing stops after five extra rounds and leaves what overflow remains to the detailed router
# each round took 2.5 minutes at 125,000 cells, and overflow of this size did not fall in nine of them
export GLOBAL_ROUTE_ARGS = -congestion_iterations 5 -congestion_report_iter_step 5 -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_ndr.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_trunk.tcl
# antenna rules are absent from the kit, so the router's antenna passes have nothing to repair
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export PRE_FILLCELL_TCL = $(FLOW_DIR)/route_eco.tcl
# detailed routing stops after 30 rounds and leaves what remains to the route ECO and the pending list
export DETAILED_ROUTE_END_ITERATION = 30
# the router places V1 vias inside the M1 cell pins, so that no V1 pad juts out of a pin and leaves a gap at its
# short edges under the design rule manual's M1 spacing (trial eol-2 on the platform's gcd example); the route
# ECO and the finish ECO pass the same layers to their own detailed routing
export VIA_IN_PIN_MIN_LAYER = M1
export VIA_IN_PIN_MAX_LAYER = M1
