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
# release 2.0 is built at the 1.1 GHz grade, whose fast period the constraints take from here
export FAST_PERIOD_PS ?= 909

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
export ABC_CLOCK_PERIOD_IN_PS = $(FAST_PERIOD_PS)

# yosys maps every flop to DFFHQx4, which has no scan twin, and the platform resets this list after this file
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# the kit's technology LEF with the design rule manual's end-of-line spacing on M1 to M3, which make writes into the
# build folder with flow/tech_lef.py before any stage; the platform sets this name after this file
override export TECH_LEF = $(WORK_HOME)/tech/asap7_tech_eol.lef

# routing layers, read by placement and routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# clock nets that drive only buffers and gates route on the wide upper layers; the platform gives M4, where the
# trunk of full-5 took 18 ohm per um and 113 ps over the 206 um pre-root
export MIN_CLK_ROUTING_LAYER = M6

# later stages
include $(FLOW_DIR)/settings/floorplan.mk
include $(FLOW_DIR)/settings/place.mk
include $(FLOW_DIR)/settings/cts.mk
include $(FLOW_DIR)/settings/route.mk
include $(FLOW_DIR)/settings/finish.mk
