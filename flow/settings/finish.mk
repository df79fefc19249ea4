export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/finish_eco.tcl
# the finish ECO places and routes a few cells again; the flow clears the route stage's variables before it
export ECO_FILL_CELLS = $(FILL_CELLS)
export ECO_ROUTING_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export ECO_CLOCK_LAYERS = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
