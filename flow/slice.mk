# tdi_slice: synthesis to GDS and the hand-off views, in build/tdi_slice
#
# Each stage keeps a hash of what it was built from (the previous stage's hash, its own
# settings and files) and reruns only when that hash changes, whatever the files' dates.
# Comments in config.mk are left out of the hashes.

SLICE_ROOT    := $(CURDIR)
SLICE_DESIGN  := $(SLICE_ROOT)/designs/tdi_slice.json
SLICE_BUILD   ?= $(SLICE_ROOT)/build/tdi_slice
SLICE_VERILOG ?= $(addprefix $(SLICE_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SLICE_DESIGN)))
SLICE_CORES   ?= 4
SLICE_ROUTE_CORES ?= 8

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
SLICE_LOGS    = $(SLICE_BUILD)/orfs/logs/asap7/tdi_slice/base
SLICE_CONFIG  = $(SLICE_ROOT)/flow/slice/config.mk
SLICE_SCRIPTS = $(SLICE_ROOT)/flow/slice
SLICE_COMMON  = $(SLICE_ROOT)/flow/common

# Stage inputs
SLICE_SYNTH_FILES = $(SLICE_VERILOG) $(SLICE_ROOT)/constraints/tdi_slice.sdc
SLICE_FLOORPLAN_FILES = $(SLICE_SCRIPTS)/floorplan.tcl $(SLICE_SCRIPTS)/scan_swap.tcl \
	$(SLICE_SCRIPTS)/macros.tcl $(SLICE_SCRIPTS)/pdn.tcl $(SLICE_SCRIPTS)/parasitics.tcl \
	$(SLICE_COMMON)/scan.tcl
SLICE_PLACE_FILES = $(SLICE_SCRIPTS)/pins.tcl $(SLICE_SCRIPTS)/scan_stitch.tcl $(SLICE_COMMON)/scan.tcl \
	$(SLICE_SCRIPTS)/clock_entry.tcl $(SLICE_SCRIPTS)/supplies.tcl $(SLICE_SCRIPTS)/report_timing.tcl
SLICE_CTS_FILES = $(SLICE_SCRIPTS)/cts_pre.tcl $(SLICE_SCRIPTS)/cts_post.tcl $(SLICE_SCRIPTS)/clock_tree.tcl \
	$(SLICE_SCRIPTS)/report_stage.tcl \
	$(SLICE_ROOT)/constraints/tdi_slice.sdc
SLICE_GRT_FILES = $(SLICE_SCRIPTS)/grt_pre.tcl $(SLICE_SCRIPTS)/grt_post.tcl $(SLICE_SCRIPTS)/clock_tree.tcl \
	$(SLICE_SCRIPTS)/report_stage.tcl $(SLICE_ROOT)/constraints/tdi_slice.sdc
SLICE_ROUTE_FILES = $(SLICE_SCRIPTS)/report_stage.tcl
SLICE_ECO_FILES = $(SLICE_SCRIPTS)/eco_hold.tcl $(SLICE_SCRIPTS)/eco_hold_apply.tcl \
	$(SLICE_ROOT)/constraints/tdi_slice.sdc
SLICE_FINAL_FILES = $(SLICE_SCRIPTS)/extract.tcl $(SLICE_SCRIPTS)/report_stage.tcl $(SLICE_SCRIPTS)/report_area.tcl
SLICE_ABSTRACT_FILES = $(SLICE_SCRIPTS)/abstract.tcl $(SLICE_ROOT)/constraints/tdi_slice.sdc

# Each stage hashes its own sections of config.mk, so that a routing setting does not
# repeat placement. The routing layers also steer the floorplan's tracks and the placer's
# congestion model, so they count from the floorplan on.
slice_settings = grep -v -e '^\#' -e '^$$'
slice_section = sed -n '/^\# $(1)$$/,/^\# $(2)$$/p' $(SLICE_CONFIG) | $(slice_settings)
slice_hash = $(shell (echo $(1); echo "$(SLICE_DONT_USE)"; $(2); cat $(3)) | sha256sum | cut -c1-16)

SLICE_SYNTH_HASH     = $(call slice_hash,synth,sed '/^\# Floorplan$$/q' $(SLICE_CONFIG) | $(slice_settings),$(SLICE_SYNTH_FILES))
SLICE_FLOORPLAN_HASH = $(call slice_hash,$(SLICE_SYNTH_HASH),$(call slice_section,Floorplan,Placement); $(call slice_section,Routing,Clock tree),$(SLICE_FLOORPLAN_FILES))
SLICE_PLACE_HASH     = $(call slice_hash,$(SLICE_FLOORPLAN_HASH),$(call slice_section,Placement,Routing),$(SLICE_PLACE_FILES))
SLICE_CTS_HASH       = $(call slice_hash,$(SLICE_PLACE_HASH),$(call slice_section,Clock tree,Global route),$(SLICE_CTS_FILES))
SLICE_GRT_HASH       = $(call slice_hash,$(SLICE_CTS_HASH),$(call slice_section,Global route,Detailed route),$(SLICE_GRT_FILES))
SLICE_ROUTE_HASH     = $(call slice_hash,$(SLICE_GRT_HASH),$(call slice_section,Detailed route,Finishing),$(SLICE_ROUTE_FILES))

SLICE_ECO_HASH       = $(call slice_hash,$(SLICE_ROUTE_HASH),echo $(SLICE_ECO_HOLD_MARGIN) $(SLICE_ECO_SETUP_FLOOR),$(SLICE_ECO_FILES))
SLICE_FINAL_HASH     = $(call slice_hash,$(SLICE_ECO_HASH),$(call slice_section,Finishing,),$(SLICE_FINAL_FILES))
SLICE_ABSTRACT_HASH  = $(call slice_hash,$(SLICE_FINAL_HASH),true,$(SLICE_ABSTRACT_FILES))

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

# Timing of a stage's database in every mode at one corner after another, the modes side by
# side: $(1) stage, $(2) parasitics (placement, global_routing or the stage's SPEF)
define slice_reports
	{ for corner in slow fast; do \
		pids=""; \
		for mode in func mbist shift flow; do \
			parasitics=$(2); \
			[ "$$parasitics" = spef ] && parasitics=$(SLICE_BUILD)/$(1)_$$corner.spef; \
			$(SLICE_ORFS) NUM_CORES=1 run RUN_SCRIPT=$(SLICE_SCRIPTS)/report_stage.tcl \
				RUN_LOG_NAME_STEM=report_$(1)_$${mode}_$$corner SDC_MODE=$$mode \
				SLICE_REPORT_CORNER=$$corner SLICE_REPORT_DB=$(SLICE_BUILD)/$(1).odb \
				SLICE_REPORT_PARASITICS=$$parasitics \
				SLICE_REPORT_FILE=$(SLICE_BUILD)/$(1)_timing_$${mode}_$$corner.rpt > /dev/null & \
			pids="$$pids $$!"; \
		done; \
		for pid in $$pids; do wait $$pid || exit 1; done; \
	done; \
	for mode in func mbist shift flow; do for corner in slow fast; do \
		head -5 $(SLICE_BUILD)/$(1)_timing_$${mode}_$$corner.rpt; done; done; }
endef

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-final slice-abstract \
	slice-eco slice-picture slice-hold-report check-floorplan check-floorplan-selftest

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

# Clock tree, then port budgets and repair at both corners against the built tree
slice-cts: slice-place
	$(call slice_stage,cts,$(SLICE_CTS_HASH),\
		cp $(SLICE_BUILD)/place.odb $(SLICE_RESULTS)/3_place.odb && \
		cp $(SLICE_BUILD)/place.sdc $(SLICE_RESULTS)/3_place.sdc && \
		$(SLICE_ORFS) clean_cts && \
		$(SLICE_ORFS) do-cts && \
		cp $(SLICE_RESULTS)/4_cts.odb $(SLICE_BUILD)/cts.odb && \
		cp $(SLICE_RESULTS)/4_cts.sdc $(SLICE_BUILD)/cts.sdc && \
		$(call slice_reports,cts,placement))

# Global route with repair. The router stops on any overflow, so detailed routing only
# starts from a clean global route.
slice-grt: slice-cts
	$(call slice_stage,grt,$(SLICE_GRT_HASH),\
		cp $(SLICE_BUILD)/cts.odb $(SLICE_RESULTS)/4_cts.odb && \
		cp $(SLICE_BUILD)/cts.sdc $(SLICE_RESULTS)/4_cts.sdc && \
		$(SLICE_ORFS) clean_route && \
		$(SLICE_ORFS) NUM_CORES=$(SLICE_ROUTE_CORES) do-5_1_grt && \
		cp $(SLICE_RESULTS)/5_1_grt.odb $(SLICE_BUILD)/grt.odb && \
		cp $(SLICE_RESULTS)/5_1_grt.sdc $(SLICE_BUILD)/grt.sdc && \
		{ grep -h -A14 'Final congestion report' $(SLICE_LOGS)/5_1_grt.log | tail -15 || true; } && \
		$(call slice_reports,grt,global_routing))

slice-route: slice-grt
	$(call slice_stage,route,$(SLICE_ROUTE_HASH),\
		cp $(SLICE_BUILD)/grt.odb $(SLICE_RESULTS)/5_1_grt.odb && \
		cp $(SLICE_BUILD)/grt.sdc $(SLICE_RESULTS)/5_1_grt.sdc && \
		rm -f $(SLICE_RESULTS)/5_2_route.odb && \
		$(SLICE_ORFS) NUM_CORES=$(SLICE_ROUTE_CORES) do-5_2_route && \
		cp $(SLICE_RESULTS)/5_2_route.odb $(SLICE_BUILD)/route.odb && \
		{ grep -h 'Number of violations\|Total wire length\|Total number of vias' $(SLICE_LOGS)/5_2_route.log | tail -3 || true; })

# Hold swaps on the routed database: the swap list from a timing session on its extraction,
# then the swaps on the database as routed
SLICE_ECO_HOLD_MARGIN ?= 3
SLICE_ECO_SETUP_FLOOR ?= 10

slice-eco: slice-route
	$(call slice_stage,eco,$(SLICE_ECO_HASH),\
		$(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_SCRIPTS)/eco_hold.tcl RUN_LOG_NAME_STEM=eco_hold \
			SLICE_ECO_INPUT=$(SLICE_BUILD)/route.odb SLICE_ECO_SWAPS=$(SLICE_BUILD)/eco_swaps.txt \
			SLICE_ECO_HOLD_MARGIN=$(SLICE_ECO_HOLD_MARGIN) SLICE_ECO_SETUP_FLOOR=$(SLICE_ECO_SETUP_FLOOR) > /dev/null && \
		grep -h 'FLW-099[0-4]' $(SLICE_LOGS)/eco_hold.log && \
		$(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_SCRIPTS)/eco_hold_apply.tcl RUN_LOG_NAME_STEM=eco_hold_apply \
			SLICE_ECO_INPUT=$(SLICE_BUILD)/route.odb SLICE_ECO_SWAPS=$(SLICE_BUILD)/eco_swaps.txt \
			SLICE_ECO_OUTPUT=$(SLICE_BUILD)/eco.odb > /dev/null && \
		grep -h 'FLW-0995' $(SLICE_LOGS)/eco_hold_apply.log)

# Fill, the final database, its netlist and GDS, extraction and the final timing
slice-final: slice-eco
	$(call slice_stage,final,$(SLICE_FINAL_HASH),\
		cp $(SLICE_BUILD)/eco.odb $(SLICE_RESULTS)/5_2_route.odb && \
		cp $(SLICE_BUILD)/grt.sdc $(SLICE_RESULTS)/5_1_grt.sdc && \
		$(SLICE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish && \
		$(SLICE_ORFS) do-gds && \
		cp $(SLICE_RESULTS)/6_final.odb $(SLICE_BUILD)/final.odb && \
		cp $(SLICE_RESULTS)/6_final.gds $(SLICE_BUILD)/final.gds && \
		cp $(SLICE_RESULTS)/6_final.v $(SLICE_BUILD)/final.v && \
		cp $(SLICE_RESULTS)/6_final.def $(SLICE_BUILD)/final.def && \
		cp $(SLICE_RESULTS)/6_final.sdc $(SLICE_BUILD)/final.sdc && \
		$(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_SCRIPTS)/extract.tcl RUN_LOG_NAME_STEM=extract \
			SLICE_EXTRACT_DB=$(SLICE_BUILD)/final.odb SLICE_EXTRACT_STEM=$(SLICE_BUILD)/final > /dev/null && \
		$(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_SCRIPTS)/report_area.tcl RUN_LOG_NAME_STEM=area \
			SLICE_AREA_DB=$(SLICE_BUILD)/final.odb > /dev/null && \
		grep -h 'FLW-096' $(SLICE_LOGS)/area.log | tee $(SLICE_BUILD)/final_area.rpt && \
		$(call slice_reports,final,spef))

# LEF and one Liberty view per corner of the final slice, each corner in a session of its
# own, so that no view takes another corner's clock-to-output
slice-abstract: slice-final
	$(call slice_stage,abstract,$(SLICE_ABSTRACT_HASH),\
		for corner in slow typical fast; do \
			$(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_SCRIPTS)/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
				SLICE_ABSTRACT_CORNER=$$corner SLICE_ABSTRACT_DB=$(SLICE_BUILD)/final.odb \
				SLICE_ABSTRACT_SPEF=$(SLICE_BUILD)/final_$$corner.spef \
				SLICE_ABSTRACT_DIR=$(SLICE_BUILD) > /dev/null || exit 1; \
			grep -h 'FLW-094' $(SLICE_LOGS)/abstract_$$corner.log || true; \
		done)

# Layout picture of the final slice
SLICE_PICTURE_PLATFORM = $(FLOW_HOME)/platforms/asap7

slice-picture: slice-final
	PIC_DB=$(SLICE_BUILD)/final.odb PIC_DEF=$(SLICE_BUILD)/picture.def openroad -no_splash -exit $(SLICE_ROOT)/scripts/write_def.tcl
	PLATFORM_DIR=$(SLICE_PICTURE_PLATFORM) PIC_DEF=$(SLICE_BUILD)/picture.def PIC_PNG=$(SLICE_ROOT)/runs/tdi_slice_final.png \
		PIC_LEFS="$(SLICE_PICTURE_PLATFORM)/lef/fakeram_256x64.lef" klayout -zz -r $(SLICE_ROOT)/scripts/layout_picture.py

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

# Hold buffers by what they feed, after the tree's repair and in the final database
slice-hold-report: slice-final
	for stage in cts final; do \
		HOLD_REPORT_DB=$(SLICE_BUILD)/$$stage.odb openroad -no_splash -exit -threads 1 \
			$(SLICE_ROOT)/scripts/report_hold_buffers.tcl > $(SLICE_BUILD)/hold_$$stage.log 2>&1 || exit 1; \
		grep -h 'FLW-0970' $(SLICE_BUILD)/hold_$$stage.log | sed "s/^/$$stage: /" | tee $(SLICE_BUILD)/hold_$$stage.rpt; \
		test -s $(SLICE_BUILD)/hold_$$stage.rpt || exit 1; \
	done
