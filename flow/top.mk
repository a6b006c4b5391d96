# tdi_top physical flow (OpenROAD-flow-scripts with the top's own hooks)

TOP_CONFIG := flow/top/config.mk
TOP_BUILD := build/tdi_top
TOP_RESULTS := $(TOP_BUILD)/results/asap7/tdi_top/base
# Detailed routing takes most threads. Pinned, so that a run beside the
# slice's own flow keeps to its share of the machine.
TOP_NUM_CORES ?= 4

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
TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_CONFIG) constraints/tdi_top.sdc $(TOP_SLICE_VIEWS) flow/top/synth_flatten.tcl
TOP_FLOORPLAN_INPUTS = flow/top/outline.tcl flow/top/floorplan.tcl flow/top/pins.tcl flow/top/macros.tcl \
	flow/top/pdn.tcl flow/top/scan_swap.tcl $(wildcard flow/common/*.tcl)
TOP_PLACE_INPUTS = flow/top/global_place_post.tcl flow/top/reset_place.tcl flow/top/scan_stitch.tcl flow/top/place_repair.tcl flow/top/report_timing.tcl \
	flow/top/parasitics.tcl $(wildcard flow/common/*.tcl)
TOP_CTS_INPUTS = flow/top/cts_pre.tcl flow/top/cts_post.tcl flow/top/report_stage.tcl
TOP_ROUTE_INPUTS = flow/top/grt_pre.tcl flow/top/grt_post.tcl
TOP_ECO_INPUTS = flow/top/eco.tcl flow/top/long_wires.tcl flow/top/eco_route.tcl
TOP_ECO_HOLD_INPUTS = flow/top/eco_hold.tcl flow/top/long_wires.tcl flow/top/eco_route.tcl
TOP_ECO_VT_INPUTS = flow/top/eco_vt.tcl flow/top/eco_vt_apply.tcl constraints/tdi_top.sdc
TOP_FINAL_INPUTS = $(TOP_SLICE_GDS)

# The slice's layout from its own flow, merged into the top's GDS
TOP_SLICE_GDS ?= build/tdi_slice/final.gds

.PHONY: top-synth top-floorplan top-place top-cts top-route top-eco top-final top-picture FORCE

top-synth: $(TOP_SLICE_ABSTRACT) $(TOP_BUILD)/synth.v
top-floorplan: top-synth $(TOP_BUILD)/floorplan.odb
top-place: top-floorplan $(TOP_BUILD)/place.odb
top-cts: top-place $(TOP_BUILD)/cts.odb
top-route: top-cts $(TOP_BUILD)/route.odb
top-eco: top-route $(TOP_BUILD)/eco_vt.odb
top-final: top-eco $(TOP_BUILD)/final.gds

# content stamps
# Each stamp is rewritten only when the sum of its inputs changes, so a stage
# reruns on a change of content and not of a time stamp alone. A stage's
# settings from this file (TOP_SETTINGS_stage) are part of its stamp.
$(TOP_BUILD)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); $(if $(TOP_SETTINGS_$*),echo "settings: $(TOP_SETTINGS_$*)";) } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(TOP_BUILD)/synth.sum: $(TOP_SYNTH_INPUTS)
$(TOP_BUILD)/floorplan.sum: $(TOP_FLOORPLAN_INPUTS)
$(TOP_BUILD)/place.sum: $(TOP_PLACE_INPUTS)
$(TOP_BUILD)/cts.sum: $(TOP_CTS_INPUTS)
$(TOP_BUILD)/route.sum: $(TOP_ROUTE_INPUTS)
$(TOP_BUILD)/eco.sum: $(TOP_ECO_INPUTS)
$(TOP_BUILD)/eco_hold.sum: $(TOP_ECO_HOLD_INPUTS)
$(TOP_BUILD)/eco_vt.sum: $(TOP_ECO_VT_INPUTS)
$(TOP_BUILD)/final.sum: $(TOP_FINAL_INPUTS)

# Timing and clock figures of a stage, one session for each mode and corner as
# sign-off times them: $(1) stage, $(2) database, $(3) parasitics (placement
# or a SPEF file)
define top_stage_report
	for mode in func mbist shift; do \
		for corner in slow fast; do \
			SIGNOFF_MODE=$$mode TOP_REPORT_CORNER=$$corner TOP_REPORT_DB=$(abspath $(2)) \
				TOP_REPORT_PARASITICS=$(3) TOP_REPORT_FILE=$(abspath $(TOP_BUILD))/$(1)_timing_$${mode}_$$corner.rpt \
				$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/report_stage.tcl \
				RUN_LOG_NAME_STEM=$(1)_timing_$${mode}_$$corner > /dev/null & \
		done; \
		wait || exit 1; \
		for corner in slow fast; do \
			test -s $(TOP_BUILD)/$(1)_timing_$${mode}_$$corner.rpt || exit 1; \
			head -3 $(TOP_BUILD)/$(1)_timing_$${mode}_$$corner.rpt; \
		done; \
	done
endef

# stages
# Each stage keeps its database under build/tdi_top and its run time in a .time file.
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.sum
	start=$$(date +%s) && \
	$(TOP_ORFS) do-yosys-canonicalize do-yosys && \
	TOP_SYNTH_NETLIST=$(abspath $(TOP_RESULTS))/1_2_yosys.v yosys -q -c flow/top/synth_flatten.tcl && \
	test "$$(grep -c '^module' $(TOP_RESULTS)/1_2_yosys.v)" = 1 && \
	$(TOP_ORFS) do-1_synth && \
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

# The tree is built for the top's own registers with the SRAMs and slices held
# back, the slices get a branch balanced to their views' insertion, and timing
# is repaired against the port budgets of the built tree (cts_pre.tcl,
# cts_post.tcl).
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/place.odb $(TOP_BUILD)/cts.sum
	start=$$(date +%s) && \
	$(TOP_ORFS) do-cts && \
	cp $(TOP_RESULTS)/4_cts.odb $@ && \
	grep -h "FLW-094" $(TOP_BUILD)/logs/asap7/tdi_top/base/4_1_cts.log && \
	$(call top_stage_report,cts,$@,placement) && \
	grep -h "^clock" $(TOP_BUILD)/cts_timing_func_*.rpt && \
	echo "tdi_top cts: $$(( $$(date +%s) - start )) s" | tee $(TOP_BUILD)/cts.time

# Global routing must end without overflow, since the flow stops there on
# congestion; detailed routing follows with antenna repair. The final route
# (the ECO's second round) stops after TOP_ROUTE_ITERATIONS rounds: in
# top-route-3 the violations fell from 8,112 to 122 by the sixth round and
# stayed at 117 to 122 through the twelfth, while each round took longer
# (54 s to 5 min 19 s on 12 threads).
TOP_ROUTE_ITERATIONS ?= 8

# The route of route.odb and the first ECO round's route serve only the
# extraction that the next round reads, and that round removes every signal
# wire and routes the top again from its guides. They stop after the router's
# first round (the option counts rounds from 0): on the route kept in
# top-final-10 that round took 17 of the 56 minutes of detailed routing and
# left 269,725 um of wire with 7,506 markers, against 269,073 um and none
# after all its rounds. Two rounds (top-final-11) took 39 and 35 minutes.
TOP_EXTRACT_ROUTE_ITERATIONS ?= 0
TOP_SETTINGS_route = droute_end_iter $(TOP_EXTRACT_ROUTE_ITERATIONS)
TOP_SETTINGS_eco = droute_end_iter $(TOP_EXTRACT_ROUTE_ITERATIONS)
TOP_SETTINGS_eco_hold = droute_end_iter $(TOP_ECO_ROUTE_ITERATIONS)

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/cts.odb $(TOP_BUILD)/route.sum
	start=$$(date +%s) && \
	$(TOP_ORFS) do-5_1_grt && \
	grep -h -A 14 "Final congestion report" $(TOP_BUILD)/logs/asap7/tdi_top/base/5_1_grt.log | tail -12 && \
	grep -h "FLW-095" $(TOP_BUILD)/logs/asap7/tdi_top/base/5_1_grt.log && \
	$(TOP_ORFS) DETAILED_ROUTE_END_ITERATION=$(TOP_EXTRACT_ROUTE_ITERATIONS) do-5_2_route && \
	cp $(TOP_RESULTS)/5_2_route.odb $@ && \
	grep -h "Number of violations" $(TOP_BUILD)/logs/asap7/tdi_top/base/5_2_route.log | tail -1 && \
	echo "tdi_top route: $$(( $$(date +%s) - start )) s" | tee $(TOP_BUILD)/route.time

# One ECO round on the routed database. eco.tcl repairs slew, skew and hold on
# extracted parasitics, with the crossings' hold check of shift, puts
# repeaters on long wires into slice inputs (long_wires.tcl), and writes the
# placed database with the changed nets' guides. eco_route.tcl then routes
# the whole top again from its guides, because the router did not take the
# routed database as it stood (runs/top_eco.rst). A second round,
# eco_hold.tcl, repairs setup and hold on the extraction of that route, since
# the first round times its own new nets without wires; between the two
# repairs it splits any long wire into slice inputs that is left and steps up
# the drivers of slice inputs over 60 ps of slew at SS. The top is then
# routed again.
TOP_ECO_ROUTE_ITERATIONS ?= $(TOP_ROUTE_ITERATIONS)

$(TOP_BUILD)/eco_routed.odb: $(TOP_BUILD)/route.odb $(TOP_BUILD)/eco.sum
	start=$$(date +%s) && \
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl RUN_LOG_NAME_STEM=eco \
		TOP_ECO_INPUT=$(abspath $(TOP_BUILD))/route.odb TOP_ECO_PLACED=$(abspath $(TOP_BUILD))/eco_placed.odb > /dev/null && \
	grep -h -E "FLW-09(5[789]|6[0-9])" $(TOP_BUILD)/logs/asap7/tdi_top/base/eco.log && \
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_route.tcl RUN_LOG_NAME_STEM=eco_route \
		TOP_ECO_PLACED=$(abspath $(TOP_BUILD))/eco_placed.odb TOP_ECO_OUTPUT=$(abspath $@) \
		TOP_ECO_ROUTE_ITERATIONS=$(TOP_EXTRACT_ROUTE_ITERATIONS) > /dev/null && \
	grep -h "Number of violations" $(TOP_BUILD)/logs/asap7/tdi_top/base/eco_route.log | tail -1 && \
	echo "tdi_top eco, first round: $$(( $$(date +%s) - start )) s" | tee $(TOP_BUILD)/eco_routed.time

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco_routed.odb $(TOP_BUILD)/eco_hold.sum
	start=$$(date +%s) && \
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_hold.tcl RUN_LOG_NAME_STEM=eco_hold \
		TOP_ECO_HOLD_INPUT=$(abspath $(TOP_BUILD))/eco_routed.odb TOP_ECO_HOLD_OUTPUT=$(abspath $(TOP_BUILD))/eco_hold_placed.odb > /dev/null && \
	grep -h -E "FLW-09(5[789]|7[0-9])" $(TOP_BUILD)/logs/asap7/tdi_top/base/eco_hold.log && \
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_route.tcl RUN_LOG_NAME_STEM=eco_hold_route \
		TOP_ECO_PLACED=$(abspath $(TOP_BUILD))/eco_hold_placed.odb TOP_ECO_OUTPUT=$(abspath $@) \
		TOP_ECO_ROUTE_ITERATIONS=$(TOP_ECO_ROUTE_ITERATIONS) > /dev/null && \
	grep -h "Number of violations" $(TOP_BUILD)/logs/asap7/tdi_top/base/eco_hold_route.log | tail -1 && \
	echo "tdi_top eco, second round: $$(( $$(date +%s) - start )) s" | tee $(TOP_BUILD)/eco.time

# Vt swap on the routed database (eco_vt.tcl): the cells on paths with less
# than TOP_VT_SETUP_MARGIN ps of setup at SS take a faster Vt flavor of the
# same footprint, in func and then in mbist, as sign-off times them. No wire
# changes. A swap is taken back where the fast corner's hold slack at the
# cell's output would fall under TOP_VT_HOLD_FLOOR ps. The timing session
# only lists the swaps, since its extraction drops the router's patches from
# the wires; eco_vt_apply.tcl makes them on the routed database as read.
TOP_VT_SETUP_MARGIN ?= 5
TOP_VT_HOLD_FLOOR ?= 10
TOP_SETTINGS_eco_vt = setup margin $(TOP_VT_SETUP_MARGIN) ps, hold floor $(TOP_VT_HOLD_FLOOR) ps

$(TOP_BUILD)/eco_vt.odb: $(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco_vt.sum
	start=$$(date +%s) && \
	input=$(abspath $(TOP_BUILD))/eco.odb && \
	for mode in func mbist; do \
		SIGNOFF_MODE=$$mode $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_vt.tcl RUN_LOG_NAME_STEM=eco_vt_$$mode \
			TOP_VT_INPUT=$$input TOP_VT_SWAPS=$(abspath $(TOP_BUILD))/eco_vt_$$mode.swaps \
			TOP_VT_SETUP_MARGIN=$(TOP_VT_SETUP_MARGIN) TOP_VT_HOLD_FLOOR=$(TOP_VT_HOLD_FLOOR) > /dev/null || exit 1; \
		grep -h "FLW-098[0124]" $(TOP_BUILD)/logs/asap7/tdi_top/base/eco_vt_$$mode.log || exit 1; \
		$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_vt_apply.tcl RUN_LOG_NAME_STEM=eco_vt_apply_$$mode \
			TOP_VT_INPUT=$$input TOP_VT_SWAPS=$(abspath $(TOP_BUILD))/eco_vt_$$mode.swaps \
			TOP_VT_OUTPUT=$(abspath $(TOP_BUILD))/eco_vt_$$mode.odb > /dev/null || exit 1; \
		grep -h "FLW-0985" $(TOP_BUILD)/logs/asap7/tdi_top/base/eco_vt_apply_$$mode.log || exit 1; \
		input=$(abspath $(TOP_BUILD))/eco_vt_$$mode.odb; \
	done && \
	cp $$input $@ && \
	echo "tdi_top eco, Vt swap: $$(( $$(date +%s) - start )) s" | tee $(TOP_BUILD)/eco_vt.time

# Fill, the final report and the GDS. The GDS is streamed by the flow from its
# own final DEF, beside which its layer file finds the LEFs, with the slice's
# layout merged in; the SRAMs have no layout and stay abstract cells.
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/eco_vt.odb $(TOP_BUILD)/final.sum
	start=$$(date +%s) && \
	cp $(TOP_BUILD)/eco_vt.odb $(TOP_RESULTS)/5_2_route.odb && \
	$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish && \
	$(TOP_ORFS) ADDITIONAL_GDS=$(abspath $(TOP_SLICE_GDS)) do-gds && \
	cp $(TOP_RESULTS)/6_final.odb $(TOP_BUILD)/final.odb && \
	cp $(TOP_RESULTS)/6_final.v $(TOP_BUILD)/final.v && \
	cp $(TOP_RESULTS)/6_final.spef $(TOP_BUILD)/final.spef && \
	cp $(TOP_RESULTS)/6_final.gds $@ && \
	$(call top_stage_report,final,$(TOP_BUILD)/final.odb,$(abspath $(TOP_BUILD))/final.spef) && \
	echo "tdi_top final: $$(( $$(date +%s) - start )) s" | tee $(TOP_BUILD)/final.time

# Supply sources of the top's sign-off: the bumps' feed points on the M9
# straps of the floorplan, written into signoff/tdi_top.toml. Run it again
# whenever the die or the grid changes, and commit the file.
.PHONY: top-bumps
top-bumps: top-floorplan
	TOP_BUMP_DB=$(TOP_BUILD)/floorplan.odb openroad -no_splash -exit flow/top/bumps.tcl > $(TOP_BUILD)/bumps.txt
	python3 scripts/update_bumps.py signoff/tdi_top.toml $(TOP_BUILD)/bumps.txt
	grep -h "^# V" $(TOP_BUILD)/bumps.txt

# layout picture of the finished top, committed under runs/
TOP_PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x34.lef $(abspath $(firstword $(TOP_SLICE_VIEWS)))

top-picture: top-final
	PIC_DB=$(TOP_BUILD)/final.odb PIC_DEF=$(TOP_BUILD)/final.def openroad -no_splash -exit scripts/write_def.tcl
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PIC_DEF=$(TOP_BUILD)/final.def PIC_PNG=runs/tdi_top_final.png \
		PIC_LEFS="$(TOP_PICTURE_LEFS)" klayout -zz -r scripts/layout_picture.py
