# auckland_tic build
SHELL := /bin/bash
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
PYTHON_EXE ?= python3
# release 2.0 is built at the 1.1 GHz grade and the same database is judged at both grades; the team scripts that read
# the constraints read them at the grade's fast period in ps
export FAST_PERIOD_PS ?= 909
CONFIG := signoff/auckland_tic_1100.toml
CONFIG_1000 := signoff/auckland_tic.toml
WORK := $(CURDIR)/build/flow
RESULTS := $(WORK)/results/asap7/auckland_tic/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES)

# the RTL and the database that the team scripts read
RTL ?= rtl
RTL_TARGET ?=
FINAL ?= $(RESULTS)
FINAL_TARGET ?= finish

.PHONY: all test ci cases lint bench function restart-bench reset-x memory-gates status-read scan-flush clock-report timing-report picture block-picture layout-picture stamp synth floorplan place cts grt route finish early check-floorplan views views-check ir-mirrored drc-draws die-rules die-rules-test cut-search grid-vias design-1000 signoff signoff-1.2 signoff-1.1 clean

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

# the restart bench alone, each run at the 1.1 GHz grade's period; the coverage and mutation checks run it too, and
# the faults check undoes each repair in a copy of the project, where this target must fail
RESTART_RUNS := first_apply first_arm first_mem first_status reset_mem reset_apply snap_restart snap_stopped \
  snap_underflow snap_overflow apb_command snap_stop_arm reset_stopped
restart-bench: $(RTL_TARGET)
	mkdir -p build/restart_bench
	verilator --binary --timing -j $(NUM_CORES) -Wno-fatal --Mdir build/restart_bench/obj -o restart_sim \
	  --top-module auckland_tic_restart_tb tests/auckland_tic_restart_tb.v $(RTL)/*.v tb/macros/*.v \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > build/restart_bench/build.log 2>&1
	status=0; for run in $(RESTART_RUNS); do \
	  build/restart_bench/obj/restart_sim +test=$$run +period_ns=0.909 > build/restart_bench/$$run.log 2>&1; \
	  if grep -qx 'BENCH PASS' build/restart_bench/$$run.log && ! grep -q 'BENCH FAIL' build/restart_bench/$$run.log; then \
	    echo "pass $$run"; \
	  else echo "FAIL $$run: $$(grep -m 1 ERROR build/restart_bench/$$run.log)"; status=1; fi; \
	done; exit $$status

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

# clock insertion, skew, gated share, slvt share and utilization of the routed database, at each corner, and the
# layers of the trunk's wires
clock-report: $(FINAL_TARGET)
	set -o pipefail; status=0; for corner in SS TT FF; do \
	  REPORT_ODB=$(FINAL)/6_final.odb REPORT_SPEF=$(FINAL)/6_final.spef REPORT_CORNER=$$corner openroad -no_init -exit -threads $(NUM_CORES) flow/clock_report.tcl \
	    | tee build/flow/clock_report_$$corner.log || status=1; \
	done; \
	REPORT_ODB=$(FINAL)/6_final.odb openroad -python -exit flow/trunk_layers.py | tee build/flow/trunk_layers.log || status=1; \
	exit $$status

# worst slack at each corner and the worst setup path into each unit, for a stage's database (REPORT_STAGE)
REPORT_STAGE ?= 3_place
timing-report:
	set -o pipefail; $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl RUN_LOG_NAME_STEM=timing_$(REPORT_STAGE) \
	  REPORT_STAGE=$(REPORT_STAGE) | grep -E '^(corner|tns|u_|group)'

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

# the run-time technology LEF comes first, so that the results that stamp.sh keeps are dated after it
stamp:
	$(PYTHON) flow/tech_lef.py $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(WORK)/tech/asap7_tech_eol.lef
	flow/stamp.sh $(WORK)

synth: stamp
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

# global route alone, where ideas are judged before detailed routing
grt: cts
	$(ORFS) grt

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
	$(MAKE) --no-print-directory die-rules-test
	$(MAKE) --no-print-directory reset-x
	$(MAKE) --no-print-directory memory-gates
	$(MAKE) --no-print-directory function NUM_CORES=4 & function_job=$$!; \
	$(MAKE) --no-print-directory early check-floorplan; flow_status=$$?; \
	wait $$function_job; function_status=$$?; \
	test $$flow_status -eq 0 -a $$function_status -eq 0

# the 1.0 GHz grade's design file: design.json with the fast clocks at 1.0 ns, so that the bench, and the workload
# power that signoff/auckland_tic.toml judges against its 115 mW goal, run at 1.0 GHz
DESIGN_1000 := build/signoff/design_1000.json
design-1000:
	mkdir -p build/signoff
	$(PYTHON) -c 'import json, sys; design = json.load(open("design.json")); \
	  [clock.update(period_ns=1.0, target_ns=1.0) for clock in design["clocks"] if clock["port"] in ("clk_core", "clk_adc")]; \
	  json.dump(design, sys.stdout, indent=2)' > $(DESIGN_1000)

# the block's share of the 3% per rail, which the configurations hold as a goal that a run with --only does not judge
DROP_SHARE ?= 2.5

# drop check of a copy placed mirrored about x, whose bump rows fall at the block's height less their height
# the configuration is the 1.1 GHz one with the mirrored feed points of signoff/bumps.py in place of the shared ones
ir-mirrored: $(FINAL_TARGET)
	mkdir -p build/signoff
	$(PYTHON) signoff/bumps.py --mirrored > build/signoff/mirrored_sources.txt
	{ sed 's|, "signoff/auckland_tic_common.toml"||' $(CONFIG); \
	  grep -v '^sources\.' signoff/auckland_tic_common.toml | sed '/^\[power\]/r build/signoff/mirrored_sources.txt'; } \
	  > build/signoff/auckland_tic_mirrored.toml
	signoff run build/signoff/auckland_tic_mirrored.toml --only ir --out build/signoff/ir_mirrored -j $(NUM_CORES)
	$(PYTHON) flow/drop_share.py build/signoff/ir_mirrored/report.json $(DROP_SHARE)

# more draws of the DRC deck's sampled windows on the final GDS, each into its own folder, three at a time,
# and the distinct windows that they and the whole run's draw cover
DRC_CONFIG ?= $(CONFIG)
DRC_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14
DRC_JOBS ?= 3
drc-draws: $(FINAL_TARGET)
	printf '%s\n' $(DRC_SEEDS) | xargs -P $(DRC_JOBS) -I SEED sh -c \
	  'signoff run $(DRC_CONFIG) --only drc --seed SEED --out build/signoff/drc_seedSEED -j 2 > build/signoff/drc_seedSEED.log 2>&1 \
	   || { echo "drc draw SEED failed"; exit 1; }'
	$(PYTHON_EXE) flow/drc_windows.py --def $(FINAL)/6_final.def $(wildcard build/signoff/auckland_tic_1100) $(foreach seed,$(DRC_SEEDS),build/signoff/drc_seed$(seed))

# the kit's gaps at short edges (M1 to M3) and even widths (M4 to M7) measured over the whole die of the final GDS,
# where the sign-off deck reads sampled windows; die-rules-test shows the script failing on a layout drawn with one
# fault of each kind and passing on the same shapes at the rules' values
die-rules: $(FINAL_TARGET)
	mkdir -p build/die_rules
	$(PYTHON_EXE) flow/die_rules.py $(FINAL)/6_final.gds auckland_tic --report build/die_rules/faults.txt

die-rules-test:
	$(PYTHON_EXE) tests/die_rules_test.py build/die_rules_test

# grid cuts outside their own metals in the final GDS, the fault that the finish ECO removes from the database
cut-search: $(FINAL_TARGET)
	$(PYTHON_EXE) flow/cut_search.py $(FINAL)/6_final.gds

# the same fault on the grid stage's database, before the finish ECO removes any such via
GRID_ODB ?= $(RESULTS)/2_4_floorplan_pdn.odb
grid-vias: $(FINAL_TARGET)
	GRID_ODB=$(GRID_ODB) openroad -no_init -exit flow/grid_vias_check.tcl

# release 2.0: the flow to GDS, then the whole runs at 1.1 and 1.0 GHz and the release run at 1.1 GHz one after the
# other, with the team scripts and the views beside them, each with its own log under build/signoff; the target fails at
# the end when any of them failed
# side by side with the team scripts, two sign-off runs were once killed for memory, so they go one at a time
# SIGNOFF_ARGS=--record writes both whole runs' figures to runs/signoff.csv
TEAM_SCRIPTS := reset-x memory-gates status-read scan-flush clock-report views-check ir-mirrored cut-search grid-vias die-rules
TEAM_CORES ?= 2
RUN_CORES ?= 6
signoff: finish design-1000
	mkdir -p build/signoff
	{ status=0; for target in $(TEAM_SCRIPTS); do \
	    echo "=== $$target"; $(MAKE) --no-print-directory $$target NUM_CORES=$(TEAM_CORES) || { echo "FAILED $$target"; status=1; }; \
	  done; exit $$status; } > build/signoff/team.log 2>&1 & team_job=$$!; \
	status=0; \
	signoff run $(CONFIG) --out build/signoff/auckland_tic_1100 -j $(RUN_CORES) $(SIGNOFF_ARGS) > build/signoff/whole_1100.log 2>&1 || status=1; \
	signoff run $(CONFIG_1000) --out build/signoff/auckland_tic -j $(RUN_CORES) $(SIGNOFF_ARGS) > build/signoff/whole_1000.log 2>&1 || status=1; \
	signoff run $(CONFIG) --release --out build/signoff/release -j $(RUN_CORES) > build/signoff/release.log 2>&1 || status=1; \
	wait $$team_job || status=1; \
	grep -E '^=== |^FAILED' build/signoff/team.log; \
	tail -n 1 build/signoff/whole_1100.log build/signoff/whole_1000.log build/signoff/release.log; \
	exit $$status

# earlier releases, each built and signed off by its own release commit's make signoff in a worktree of that commit
# under build/, with a build folder of its own; release 1.2 rebuilds release 1.1 and then runs its ECO
RELEASE_1_2 := 18cd0e7c86d717432b3d56437a175f27bce88856
RELEASE_1_1 := 698581d89d442c7c3e931c379cf79f26331218ea
release_tree = test -d build/release-$(1) || git worktree add --detach build/release-$(1) $(2)
signoff-1.2:
	$(call release_tree,1.2,$(RELEASE_1_2))
	$(MAKE) -C build/release-1.2 signoff NUM_CORES=$(NUM_CORES) SIGNOFF_ARGS=

signoff-1.1:
	$(call release_tree,1.1,$(RELEASE_1_1))
	$(MAKE) -C build/release-1.1 signoff NUM_CORES=$(NUM_CORES) SIGNOFF_ARGS=

clean:
	rm -rf build/flow build/signoff build/views
