# tdi_slice: synthesis, floorplan, placement and abstract views in build/tdi_slice
#
# Each stage keeps a hash of what it was built from (the previous stage's hash, its own
# files and settings) and reruns only when that hash changes, whatever the files' dates.

SLICE_ROOT    := $(CURDIR)
SLICE_DESIGN  := $(SLICE_ROOT)/designs/tdi_slice.json
SLICE_BUILD   ?= $(SLICE_ROOT)/build/tdi_slice
SLICE_VERILOG ?= $(addprefix $(SLICE_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SLICE_DESIGN)))
SLICE_CORES   ?= 4

# The platform's list is replaced on the command line, because its config.mk overwrites
# it. DFFHQx4 has no scan twin, so it is kept out of synthesis.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SLICE_ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(SLICE_ROOT)/flow/slice/config.mk \
	WORK_HOME=$(SLICE_BUILD)/orfs \
	SLICE_ROOT=$(SLICE_ROOT) \
	SLICE_VERILOG="$(SLICE_VERILOG)" \
	NUM_CORES=$(SLICE_CORES) \
	DONT_USE_CELLS="$(SLICE_DONT_USE)" \
	SKIP_REPORT_METRICS=1

SLICE_RESULTS = $(SLICE_BUILD)/orfs/results/asap7/tdi_slice/base
SLICE_CONFIG  = $(SLICE_ROOT)/flow/slice/config.mk
SLICE_SCRIPTS = $(SLICE_ROOT)/flow/slice
SLICE_COMMON  = $(SLICE_ROOT)/flow/common

# Stage inputs
# Each stage hashes its own section of config.mk, so that a floorplan setting does not
# repeat synthesis.
SLICE_SYNTH_FILES = $(SLICE_VERILOG) $(SLICE_ROOT)/constraints/tdi_slice.sdc
SLICE_FLOORPLAN_FILES = $(SLICE_SCRIPTS)/floorplan.tcl $(SLICE_SCRIPTS)/scan_swap.tcl \
	$(SLICE_SCRIPTS)/macros.tcl $(SLICE_SCRIPTS)/pdn.tcl $(SLICE_SCRIPTS)/parasitics.tcl \
	$(SLICE_COMMON)/scan.tcl
SLICE_PLACE_FILES = $(SLICE_SCRIPTS)/pins.tcl $(SLICE_SCRIPTS)/scan_stitch.tcl $(SLICE_COMMON)/scan.tcl \
	$(SLICE_SCRIPTS)/clock_entry.tcl $(SLICE_SCRIPTS)/supplies.tcl $(SLICE_SCRIPTS)/report_timing.tcl
SLICE_ABSTRACT_FILES = $(SLICE_SCRIPTS)/abstract.tcl $(SLICE_ROOT)/constraints/tdi_slice.sdc

slice_section = sed -n '/^\# $(1)$$/,/^\# $(2)$$/p' $(SLICE_CONFIG)
slice_hash = $(shell (echo $(1); echo "$(SLICE_DONT_USE)"; $(2); cat $(3)) | sha256sum | cut -c1-16)

# The routing layers already steer the floorplan's tracks and the placer's congestion model.
SLICE_SYNTH_HASH     = $(call slice_hash,synth,sed '/^\# Floorplan$$/q' $(SLICE_CONFIG),$(SLICE_SYNTH_FILES))
SLICE_FLOORPLAN_HASH = $(call slice_hash,$(SLICE_SYNTH_HASH),$(call slice_section,Floorplan,Placement); $(call slice_section,Routing,),$(SLICE_FLOORPLAN_FILES))
SLICE_PLACE_HASH     = $(call slice_hash,$(SLICE_FLOORPLAN_HASH),$(call slice_section,Placement,),$(SLICE_PLACE_FILES))
SLICE_ABSTRACT_HASH  = $(call slice_hash,$(SLICE_PLACE_HASH),true,$(SLICE_ABSTRACT_FILES))

# Stage runner: $(1) stage, $(2) hash, $(3) commands that build it and save its database
define slice_stage
	@mkdir -p $(SLICE_BUILD)
	@if [ -f $(SLICE_BUILD)/$(1).hash ] && [ "$$(cat $(SLICE_BUILD)/$(1).hash)" = "$(2)" ]; then \
		echo "tdi_slice $(1): up to date ($(2))"; \
	else \
		rm -f $(SLICE_BUILD)/$(1).hash; \
		start=$$(date +%s); \
		( $(3) ) || exit 1; \
		echo "$(2)" > $(SLICE_BUILD)/$(1).hash; \
		echo "tdi_slice $(1): built in $$(( $$(date +%s) - start )) s ($(2))" | tee $(SLICE_BUILD)/$(1).time; \
	fi
endef

.PHONY: slice-synth slice-floorplan slice-place slice-abstract check-floorplan check-floorplan-selftest

slice-synth:
	$(call slice_stage,synth,$(SLICE_SYNTH_HASH),\
		$(SLICE_ORFS) clean_synth && \
		$(SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
		cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_BUILD)/synth.v && \
		cp $(SLICE_RESULTS)/1_synth.odb $(SLICE_BUILD)/synth.odb && \
		cp $(SLICE_BUILD)/orfs/reports/asap7/tdi_slice/base/synth_stat.txt $(SLICE_BUILD)/synth_stat.txt)

slice-floorplan: slice-synth
	$(call slice_stage,floorplan,$(SLICE_FLOORPLAN_HASH),\
		$(SLICE_ORFS) clean_floorplan && \
		$(SLICE_ORFS) do-floorplan && \
		cp $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_BUILD)/floorplan.odb && \
		cp $(SLICE_RESULTS)/2_floorplan.sdc $(SLICE_BUILD)/floorplan.sdc)

slice-place: slice-floorplan
	$(call slice_stage,place,$(SLICE_PLACE_HASH),\
		$(SLICE_ORFS) clean_place && \
		$(SLICE_ORFS) do-place && \
		cp $(SLICE_RESULTS)/3_place.odb $(SLICE_BUILD)/place.odb && \
		cp $(SLICE_RESULTS)/3_place.sdc $(SLICE_BUILD)/place.sdc && \
		for mode in func mbist shift; do \
			$(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_SCRIPTS)/report_timing.tcl RUN_LOG_NAME_STEM=report_$$mode \
				SDC_MODE=$$mode SLICE_REPORT_CORNER=slow SLICE_REPORT_DB=$(SLICE_BUILD)/place.odb \
				SLICE_REPORT_FILE=$(SLICE_BUILD)/place_timing_$$mode.rpt > /dev/null || exit 1; \
			head -3 $(SLICE_BUILD)/place_timing_$$mode.rpt; \
		done)

# One session for each corner, so that no view takes another corner's clock-to-output.
slice-abstract: slice-place
	$(call slice_stage,abstract,$(SLICE_ABSTRACT_HASH),\
		for corner in slow typical fast; do \
			$(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_SCRIPTS)/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
				SLICE_ABSTRACT_CORNER=$$corner SLICE_ABSTRACT_DB=$(SLICE_BUILD)/place.odb \
				SLICE_ABSTRACT_DIR=$(SLICE_BUILD) || exit 1; \
		done)

# Floorplan and scan targets of the placed slice
SLICE_CHECK = openroad -python -no_splash -exit $(SLICE_ROOT)/scripts/check_floorplan.py \
	--limits $(SLICE_ROOT)/signoff/tdi_slice.limits.toml

check-floorplan: slice-place
	$(SLICE_CHECK) --odb $(SLICE_BUILD)/place.odb --settings $(SLICE_CONFIG)

# The check must fail on each of the two bad inputs in tests/cases.
check-floorplan-selftest: slice-place
	@if $(SLICE_CHECK) --odb $(SLICE_BUILD)/place.odb \
		--settings $(SLICE_CONFIG) $(SLICE_ROOT)/tests/cases/floorplan_top_layer_m7.mk; then \
		echo "check-floorplan-selftest: routing on M7 was not caught"; exit 1; fi
	@CASE_DB_IN=$(SLICE_BUILD)/place.odb CASE_DB_OUT=$(SLICE_BUILD)/pin_moved.odb \
		openroad -no_splash -exit -threads 1 $(SLICE_ROOT)/tests/cases/floorplan_pin_moved.tcl
	@if $(SLICE_CHECK) --odb $(SLICE_BUILD)/pin_moved.odb --settings $(SLICE_CONFIG); then \
		echo "check-floorplan-selftest: a pin off the spine edge was not caught"; exit 1; fi
	@echo "check-floorplan-selftest: both bad inputs failed the check"
