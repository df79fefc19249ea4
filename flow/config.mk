export FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = auckland_tic
export PLATFORM = asap7
export WORK_HOME ?= $(PROJECT_DIR)/build/flow
export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1

# design
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE = $(FLOW_DIR)/auckland_tic.sdc
export FUNC_SDC = $(PROJECT_DIR)/constraints/auckland_tic_func.sdc
export FLOW_SDC = $(FLOW_DIR)/auckland_tic.sdc

# memories
MEMORIES = fakeram7_128x64 fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
# the flow constraints source the project's constraints, so abc takes the core period from here
export ABC_CLOCK_PERIOD_IN_PS = 1000

# yosys maps every flop to DFFHQx4, which has no scan twin, and the platform resets this list after this file
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# floorplan
export DIE_AREA = 0 0 413.964 105.03
export CORE_AREA = 1.08 1.08 412.884 103.95
export FOOTPRINT_TCL = $(FLOW_DIR)/io.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.08
export POST_TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.64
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

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
