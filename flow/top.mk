# tdi_top physical flow through placement (OpenROAD-flow-scripts with the top's own hooks)

TOP_CONFIG := flow/top/config.mk
TOP_BUILD := build/tdi_top
TOP_RESULTS := $(TOP_BUILD)/results/asap7/tdi_top/base
TOP_NUM_CORES ?= $(NUM_CORES)

# The platform sets DONT_USE_CELLS itself, so the list is given on the command
# line. DFFHQx4 has no scan twin, so synthesis must not pick it.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) NUM_CORES=$(TOP_NUM_CORES) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' SKIP_REPORT_METRICS=1 $(TOP_ORFS_ARGS)

# The slice's LEF and Liberty views come from its own flow.
TOP_SLICE_ABSTRACT ?= slice-abstract
TOP_SLICE_VIEWS ?= build/tdi_slice/tdi_slice.lef build/tdi_slice/tdi_slice_slow.lib build/tdi_slice/tdi_slice_fast.lib

TOP_RTL = designs/tdi_top.json $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tdi_top.json"))["files"]))' 2>/dev/null)
TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_CONFIG) constraints/tdi_top.sdc $(TOP_SLICE_VIEWS)
TOP_FLOORPLAN_INPUTS = flow/top/outline.tcl flow/top/floorplan.tcl flow/top/pins.tcl flow/top/macros.tcl \
	flow/top/pdn.tcl flow/top/scan_swap.tcl $(wildcard flow/common/*.tcl)
TOP_PLACE_INPUTS = flow/top/scan_stitch.tcl flow/top/place_repair.tcl flow/top/report_timing.tcl \
	$(wildcard flow/common/*.tcl)

.PHONY: top-synth top-floorplan top-place FORCE

top-synth: $(TOP_SLICE_ABSTRACT) $(TOP_BUILD)/synth.v
top-floorplan: top-synth $(TOP_BUILD)/floorplan.odb
top-place: top-floorplan $(TOP_BUILD)/place.odb

# content stamps
# Each stamp is rewritten only when the sum of its inputs changes, so a stage
# reruns on a change of content and not of a time stamp alone.
$(TOP_BUILD)/%.sum: FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(TOP_BUILD)/synth.sum: $(TOP_SYNTH_INPUTS)
$(TOP_BUILD)/floorplan.sum: $(TOP_FLOORPLAN_INPUTS)
$(TOP_BUILD)/place.sum: $(TOP_PLACE_INPUTS)

# stages
# Each stage keeps its database under build/tdi_top and its run time in a .time file.
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.sum
	start=$$(date +%s) && \
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
	cp $(TOP_RESULTS)/1_2_yosys.v $@ && \
	cp $(TOP_RESULTS)/1_synth.odb $(TOP_BUILD)/synth.odb && \
	cp $(TOP_BUILD)/reports/asap7/tdi_top/base/synth_stat.txt $(TOP_BUILD)/synth_stat.txt && \
	echo "tdi_top synth: $$(( $$(date +%s) - start )) s" | tee $(TOP_BUILD)/synth.time

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v $(TOP_BUILD)/floorplan.sum
	start=$$(date +%s) && \
	$(TOP_ORFS) do-floorplan && \
	cp $(TOP_RESULTS)/2_floorplan.odb $@ && \
	echo "tdi_top floorplan: $$(( $$(date +%s) - start )) s" | tee $(TOP_BUILD)/floorplan.time

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/place.sum
	start=$$(date +%s) && \
	$(TOP_ORFS) do-place && \
	cp $(TOP_RESULTS)/3_place.odb $@ && \
	for mode in func mbist shift; do \
		SIGNOFF_MODE=$$mode TOP_REPORT_DB=$(abspath $@) $(TOP_ORFS) run \
			RUN_SCRIPT=$(CURDIR)/flow/top/report_timing.tcl RUN_LOG_NAME_STEM=3_timing_$$mode > /dev/null || exit 1; \
		cp $(TOP_BUILD)/reports/asap7/tdi_top/base/place_timing_$$mode.rpt $(TOP_BUILD)/ && \
		head -4 $(TOP_BUILD)/place_timing_$$mode.rpt; \
	done && \
	echo "tdi_top place: $$(( $$(date +%s) - start )) s" | tee $(TOP_BUILD)/place.time
