# hand-off views of the final database, for the chip's four copies
VIEWS := build/views
VIEWS_CORNERS := SS TT FF
VIEWS_KIT_SS := WC
VIEWS_KIT_TT := TC
VIEWS_KIT_FF := BC

# each corner's Liberty as the flow's configuration names it, macros included
views_libs = $(filter %.lib %.lib.gz,$(shell $(ORFS) print-$(VIEWS_KIT_$(1))_NLDM_LIB_FILES print-ADDITIONAL_LIBS))

# one session a corner, since a model written with several corners loaded takes the slow clock to output at the fast one
define views_model
	set -o pipefail; VIEWS_ODB=$(FINAL)/6_final.odb VIEWS_SPEF=$(VIEWS)/auckland_tic_$(1).spef VIEWS_CORNER=$(1) \
	  VIEWS_LIBS="$(call views_libs,$(1))" VIEWS_DIR=$(VIEWS) \
	  openroad -no_init -exit -threads $(NUM_CORES) flow/views.tcl | tee $(VIEWS)/logs/views_$(1).log

endef

define views_timing
	set -o pipefail; VIEWS_DIR=$(VIEWS) VIEWS_CORNER=$(1) VIEWS_CHECK_SIDE=$(2) VIEWS_CHECK_MODE=$(3) \
	  VIEWS_CHECK_OUT=$(VIEWS)/check/$(2)_$(3)_$(1).tsv VIEWS_LIBS="$(call views_libs,$(1))" \
	  sta -no_init -exit -threads $(NUM_CORES) flow/views_check.tcl | tee $(VIEWS)/logs/check_$(2)_$(3)_$(1).log

endef

# the kit has one extraction rule set, so the final SPEF serves every corner
views: $(FINAL_TARGET)
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/logs
	cp $(FINAL)/6_final.gds $(VIEWS)/auckland_tic.gds
	cp $(FINAL)/6_final.v $(VIEWS)/auckland_tic.v
	for corner in $(VIEWS_CORNERS); do cp $(FINAL)/6_final.spef $(VIEWS)/auckland_tic_$$corner.spef; done
	$(foreach corner,$(VIEWS_CORNERS),$(call views_model,$(corner)))
	set -o pipefail; VIEWS_ODB=$(FINAL)/6_final.odb VIEWS_DIR=$(VIEWS) \
	  openroad -no_init -exit flow/views_layout.tcl | tee $(VIEWS)/logs/views_layout.log
	set -o pipefail; VIEWS_DIR=$(VIEWS) openroad -no_init -exit flow/views_sdc.tcl | tee $(VIEWS)/logs/views_sdc.log

# every port path through the model and through the netlist with its SPEF, and the abstract and pin order against the database
views-check: views
	rm -rf $(VIEWS)/check
	mkdir -p $(VIEWS)/check
	$(foreach mode,func shift,$(foreach corner,$(VIEWS_CORNERS),$(foreach side,model netlist,$(call views_timing,$(corner),$(side),$(mode)))))
	set -o pipefail; VIEWS_ODB=$(FINAL)/6_final.odb VIEWS_DIR=$(VIEWS) VIEWS_CHECK_DIR=$(VIEWS)/check \
	  openroad -no_init -exit flow/views_compare.tcl | tee $(VIEWS)/logs/views_check.log
