# auckland_tic build
SHELL := /bin/bash
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
PYTHON_EXE ?= python3
CONFIG := signoff/auckland_tic.toml
WORK := $(CURDIR)/build/flow
RESULTS := $(WORK)/results/asap7/auckland_tic/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES)

# release 1.2 is an ECO on release 1.1's final database, with the patched RTL copied into build/eco
ECO := build/eco
ECO_CONFIG := signoff/auckland_tic_eco.toml
ECO_RESULTS := $(WORK)/results/asap7/auckland_tic/eco
ECO_NETLIST := $(CURDIR)/$(ECO)/flow/results/asap7/auckland_tic/base/1_2_yosys.v

# the RTL and the database that the team scripts read; release 1.1's are RTL=rtl FINAL=$(RESULTS) FINAL_TARGET=finish
RTL ?= $(ECO)/rtl
RTL_TARGET ?= $(if $(filter $(ECO)/rtl,$(RTL)),eco-rtl)
FINAL ?= $(ECO_RESULTS)
FINAL_TARGET ?= eco

.PHONY: all test ci cases lint bench function reset-x memory-gates status-read scan-flush clock-report timing-report picture block-picture layout-picture stamp synth floorplan place cts route finish early check-floorplan views views-check ir-mirrored drc-draws cut-search grid-vias eco-rtl eco-synth eco eco-function locked-bench signoff signoff-1.1 clean

all: test

test: ci

# reference model and test cases
cases:
	$(PYTHON) model/twiddle.py rtl/tic_twiddle_rom.v
	$(PYTHON) model/make_cases.py

# the kit's clock-gate model draws blocking-assignment and undriven-notifier warnings of its own
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-BLKSEQ -Wno-UNDRIVEN \
	  --top-module auckland_tic rtl/*.v tb/macros/*.v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# function checks: bench, coverage and mutants; the goals are judged in the whole run, since the outline goal reads the layout
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(NUM_CORES)

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(NUM_CORES)

# four-state simulation: no control output unknown after each reset, with run low
reset-x: $(RTL_TARGET)
	mkdir -p build/reset_x
	iverilog -g2012 -o build/reset_x/sim -s reset_x_tb tests/reset_x_tb.v $(RTL)/*.v tb/macros/*.v \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
	vvp -n build/reset_x/sim | tee build/reset_x/reset_x.log
	grep -q '^reset_x: all passed' build/reset_x/reset_x.log

# edges counted on the twelve gated memory clock pins while streaming, in host accesses, set switches, stops, resets and shift
memory-gates: $(RTL_TARGET)
	mkdir -p build/memory_gates
	iverilog -g2012 -o build/memory_gates/sim -s memory_gates_tb tests/memory_gates_tb.v $(RTL)/*.v tb/macros/*.v \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
	vvp -n build/memory_gates/sim | tee build/memory_gates/memory_gates.log
	grep -q '^memory_gates: all passed' build/memory_gates/memory_gates.log

# status reads across set switches, with each synchronizer's bits skewed as unequal routes would skew them
status-read: $(RTL_TARGET)
	mkdir -p build/status_read
	iverilog -g2012 -o build/status_read/sim -s status_read_tb tests/status_read_tb.v tests/skew_sync.v \
	  $$(ls $(RTL)/*.v | grep -v '/tic_sync\.v$$') tb/macros/*.v \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
	vvp -n build/status_read/sim | tee build/status_read/status_read.log
	grep -q '^status_read: all passed' build/status_read/status_read.log

SCAN_FLUSH := build/scan_flush
SCAN_FLUSH_LIBS := $(foreach family,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_TT_nldm_*.lib*)))

# scan shift through every chain of the final netlist
# the memory models' same-address check fires on shifted data, so their errors do not stop the run
scan-flush: $(FINAL_TARGET)
	mkdir -p $(SCAN_FLUSH)
	SCAN_FLUSH_ODB=$(FINAL)/6_final.odb SCAN_FLUSH_DIR=$(SCAN_FLUSH) openroad -no_init -exit tests/scan_flush.tcl
	yosys -q -p "read_liberty -ignore_miss_func $(SCAN_FLUSH_LIBS); write_verilog -noattr $(SCAN_FLUSH)/cells.v"
	verilator --binary -j $(NUM_CORES) -O1 --top-module scan_flush_tb -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --Mdir $(SCAN_FLUSH)/obj -o scan_flush_sim tests/scan_flush_tb.v $(SCAN_FLUSH)/auckland_tic.v $(SCAN_FLUSH)/models.v \
	  $(SCAN_FLUSH)/cells.v tb/macros/*.v
	$(SCAN_FLUSH)/obj/scan_flush_sim +verilator+error+limit+1000000000 +table=$(SCAN_FLUSH)/scan_chains.hex \
	  | grep -v 'in the same cycle' | tee $(SCAN_FLUSH)/scan_flush.log
	grep -q '^scan_flush: all passed' $(SCAN_FLUSH)/scan_flush.log

# clock insertion, skew, gated share, slvt share and utilization of the routed database, at each corner
clock-report: $(FINAL_TARGET)
	set -o pipefail; status=0; for corner in SS TT FF; do \
	  REPORT_ODB=$(FINAL)/6_final.odb REPORT_SPEF=$(FINAL)/6_final.spef REPORT_CORNER=$$corner openroad -no_init -exit -threads $(NUM_CORES) flow/clock_report.tcl \
	    | tee build/flow/clock_report_$$corner.log || status=1; \
	done; exit $$status

# worst slack at each corner and the worst setup path into each unit, for a stage's database (REPORT_STAGE)
REPORT_STAGE ?= 3_place
timing-report:
	set -o pipefail; $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl RUN_LOG_NAME_STEM=timing_$(REPORT_STAGE) \
	  REPORT_STAGE=$(REPORT_STAGE) | grep -E '^(corner|tns|u_)'

# picture of the placed layout, cells coloured by the unit guide they had in global placement
picture: place
	mkdir -p build/picture
	RENDER_ODB=$(RESULTS)/3_3_place_gp.odb RENDER_TXT=build/picture/units.txt openroad -no_init -exit flow/picture_dump.tcl
	RENDER_ODB=$(RESULTS)/3_place.odb RENDER_TXT=build/picture/placed.txt openroad -no_init -exit flow/picture_dump.tcl
	RENDER_UNITS=build/picture/units.txt RENDER_TXT=build/picture/placed.txt RENDER_PNG=runs/placed.png RENDER_PX_PER_UM=2 \
	  $(PYTHON) flow/picture.py

# small picture of the final placement for the README: macros, units by instance name, regional gates and the trunk
block-picture: $(FINAL_TARGET)
	mkdir -p build/picture
	RENDER_ODB=$(FINAL)/6_final.odb RENDER_TXT=build/picture/final.txt openroad -no_init -exit flow/picture_dump.tcl
	RENDER_BY_NAME=1 RENDER_TXT=build/picture/final.txt RENDER_PNG=runs/block.png RENDER_PX_PER_UM=2 $(PYTHON) flow/picture.py

# picture of the final layout from the GDS
layout-picture: $(FINAL_TARGET)
	RENDER_GDS=$(FINAL)/6_final.gds RENDER_PNG=runs/layout.png $(PYTHON_EXE) flow/render_gds.py

stamp:
	flow/stamp.sh $(WORK)

synth: stamp
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

finish: route
	$(ORFS) finish

# constraints and taps on the placed database
early: place
	signoff run $(CONFIG) --early $(RESULTS)/3_place.odb --out build/signoff/early -j $(NUM_CORES)

# floorplan and scan targets on the placed database
check-floorplan: place
	CHECK_RESULTS=$(RESULTS) openroad -no_init -exit -threads $(NUM_CORES) flow/check_floorplan.tcl

include flow/views.mk

# the function checks take four cores beside the flow's eight: at eight, on a loaded machine, the sign-off tool once
# failed to start one of its own bench scripts (Text file busy)
ci:
	$(MAKE) --no-print-directory reset-x
	$(MAKE) --no-print-directory memory-gates
	{ status=0; \
	  $(MAKE) --no-print-directory eco-function NUM_CORES=4 || status=1; \
	  $(MAKE) --no-print-directory locked-bench NUM_CORES=4 || status=1; \
	  exit $$status; } & \
	function_job=$$!; \
	$(MAKE) --no-print-directory early check-floorplan; flow_status=$$?; \
	wait $$function_job; function_status=$$?; \
	test $$flow_status -eq 0 -a $$function_status -eq 0

# drop check of a copy placed mirrored about x, whose bump rows fall at the block's height less their height
# the configuration is the ECO's with the mirrored feed points of signoff/bumps.py in place of the shared ones
MIRRORED_CONFIG ?= $(ECO_CONFIG)
ir-mirrored: $(FINAL_TARGET)
	mkdir -p build/signoff
	$(PYTHON) signoff/bumps.py --mirrored > build/signoff/mirrored_sources.txt
	{ sed 's|^include = .*|include = "signoff/auckland_tic.limits.toml"|' $(MIRRORED_CONFIG); \
	  grep -v '^sources\.' signoff/auckland_tic_common.toml | sed '/^\[power\]/r build/signoff/mirrored_sources.txt'; } \
	  > build/signoff/auckland_tic_mirrored.toml
	signoff run build/signoff/auckland_tic_mirrored.toml --only ir --out build/signoff/ir_mirrored -j $(NUM_CORES)

# more draws of the DRC deck's sampled windows on the final GDS, each into its own folder, three at a time,
# and the distinct windows that they and the whole run's draw cover
DRC_CONFIG ?= $(ECO_CONFIG)
DRC_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14
DRC_JOBS ?= 3
drc-draws: $(FINAL_TARGET)
	printf '%s\n' $(DRC_SEEDS) | xargs -P $(DRC_JOBS) -I SEED sh -c \
	  'signoff run $(DRC_CONFIG) --only drc --seed SEED --out build/signoff/drc_seedSEED -j 2 > build/signoff/drc_seedSEED.log 2>&1 \
	   || { echo "drc draw SEED failed"; exit 1; }'
	$(PYTHON_EXE) flow/drc_windows.py $(wildcard build/signoff/auckland_tic-eco) $(foreach seed,$(DRC_SEEDS),build/signoff/drc_seed$(seed))

# grid cuts outside their own metals in the final GDS, the fault that the finish ECO removes from the database
cut-search: $(FINAL_TARGET)
	$(PYTHON_EXE) flow/cut_search.py $(FINAL)/6_final.gds

# the same fault on the grid stage's database, before the finish ECO removes any such via
GRID_ODB ?= $(RESULTS)/2_4_floorplan_pdn.odb
grid-vias:
	GRID_ODB=$(GRID_ODB) openroad -no_init -exit flow/grid_vias_check.tcl

# release 1.2: the patched copies of the RTL and of the locked bench, where files of unchanged content keep their dates
eco-rtl:
	rm -rf $(ECO)/patched
	mkdir -p $(ECO)/patched/tb $(ECO)/rtl $(ECO)/tb
	cp -r rtl $(ECO)/patched/
	cp tb/auckland_tic_tb.v $(ECO)/patched/tb/
	patch -d $(ECO)/patched -p1 --quiet --no-backup-if-mismatch < eco/out_saturated.patch
	patch -d $(ECO)/patched -p1 --quiet --no-backup-if-mismatch < eco/auckland_tic_tb.patch
	rsync -rc --delete $(ECO)/patched/rtl/ $(ECO)/rtl/
	rsync -rc --delete $(ECO)/patched/tb/ $(ECO)/tb/

# synthesis of the patched copy with the flow's own settings, again only when its inputs' content changes
eco-synth: eco-rtl
	sum=$$(cat $(ECO)/rtl/*.v flow/config.mk flow/auckland_tic.sdc constraints/*.sdc | sha1sum); \
	if [ "$$sum" != "$$(cat $(ECO)/synth.sha1 2>/dev/null)" ] || [ ! -f $(ECO_NETLIST) ]; then \
	  rm -rf $(ECO)/flow $(ECO)/synth.sha1; \
	  $(ORFS) WORK_HOME=$(CURDIR)/$(ECO)/flow VERILOG_FILES="$$(ls $(CURDIR)/$(ECO)/rtl/*.v | tr '\n' ' ')" synth \
	    && echo "$$sum" > $(ECO)/synth.sha1; \
	fi

# the ECO on release 1.1's final database, then the flow's final report and GDS for it
eco: finish eco-synth
	sum=$$(cat $(RESULTS)/6_final.odb $(ECO_NETLIST) eco/*.tcl flow/config.mk flow/settings/*.mk | sha1sum); \
	if [ "$$sum" != "$$(cat $(ECO)/eco.sha1 2>/dev/null)" ] || [ ! -f $(ECO_RESULTS)/6_final.gds ]; then \
	  rm -rf $(ECO_RESULTS) $(ECO)/eco.sha1; \
	  mkdir -p $(ECO_RESULTS); \
	  ECO_DIR=$(CURDIR)/$(ECO) ECO_SCRIPTS=$(CURDIR)/eco ECO_NETLIST=$(ECO_NETLIST) \
	    $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=eco \
	  && $(ORFS) FLOW_VARIANT=eco do-6_report do-gds \
	  && echo "$$sum" > $(ECO)/eco.sha1; \
	fi
	test -f $(ECO)/eco.sha1

# function checks of the ECO configuration: the patched bench on the patched RTL, coverage and mutants
eco-function: eco-rtl
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco_function -j $(NUM_CORES)

# release 1.1's bench and its nine runs, unchanged, on the patched RTL
# the design file is eco/design.json with the bench of design.json put back, and the configuration names it
LOCKED_DESIGN := $(ECO)/locked_design.json
LOCKED_CONFIG := $(ECO)/auckland_tic_locked.toml
locked-bench: eco-rtl
	$(PYTHON) -c 'import json, sys; design = json.load(open("eco/design.json")); \
	  design["bench"] = json.load(open("design.json"))["bench"]; json.dump(design, sys.stdout, indent=2)' > $(LOCKED_DESIGN)
	printf '%s\n' 'include = ["signoff/auckland_tic.limits.toml", "signoff/auckland_tic_common.toml"]' \
	  'name = "auckland_tic-locked"' 'patience = 3' 'design = "$(LOCKED_DESIGN)"' > $(LOCKED_CONFIG)
	signoff run $(LOCKED_CONFIG) --only lock,design,bench --out build/signoff/locked_bench -j $(NUM_CORES)

# the team scripts go beside the whole run and then the release run, each with its own log under build/signoff,
# and the target fails at the end when any of them failed
# the two sign-off runs go one after the other: side by side with the team scripts, one was killed for memory
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
TEAM_SCRIPTS := reset-x memory-gates locked-bench scan-flush clock-report views-check ir-mirrored cut-search
TEAM_CORES ?= 2
RUN_CORES ?= 6
signoff: eco
	mkdir -p build/signoff
	{ status=0; for target in $(TEAM_SCRIPTS); do \
	    echo "=== $$target"; $(MAKE) --no-print-directory $$target NUM_CORES=$(TEAM_CORES) || { echo "FAILED $$target"; status=1; }; \
	  done; exit $$status; } > build/signoff/team.log 2>&1 & team_job=$$!; \
	status=0; \
	signoff run $(ECO_CONFIG) --out build/signoff/auckland_tic-eco -j $(RUN_CORES) $(SIGNOFF_ARGS) > build/signoff/whole.log 2>&1 || status=1; \
	signoff run $(ECO_CONFIG) --release --out build/signoff/release -j $(RUN_CORES) > build/signoff/release.log 2>&1 || status=1; \
	wait $$team_job || status=1; \
	grep -E '^=== |^FAILED' build/signoff/team.log; tail -n 1 build/signoff/whole.log build/signoff/release.log; \
	exit $$status

# release 1.1's checks on the frozen design, with its own configuration
signoff-1.1: finish
	status=0; \
	for target in reset-x memory-gates scan-flush clock-report views-check ir-mirrored; do \
	  $(MAKE) --no-print-directory $$target RTL=rtl FINAL=$(RESULTS) FINAL_TARGET=finish MIRRORED_CONFIG=$(CONFIG) || status=1; \
	done; \
	signoff run $(CONFIG) --out build/signoff/auckland_tic -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff build/views build/eco
