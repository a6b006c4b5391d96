# Hand-off views of both levels from their final databases, in build/views

# Every view depends on the final databases' files only, so that no stage of either flow
# reruns for it. Another run's views are written by pointing these at its files.
VIEWS_OUT ?= build/views
VIEWS_SLICE_FINAL ?= build/tdi_slice
VIEWS_TOP_FINAL ?= build/tdi_top
VIEWS_CORES ?= 2
VIEWS_CORNERS := slow typical fast
VIEWS_MODES := func mbist shift

VIEWS_SLICE = $(VIEWS_OUT)/tdi_slice
VIEWS_TOP = $(VIEWS_OUT)/tdi_top
VIEWS_SCRIPTS = $(CURDIR)/flow/views
VIEWS_SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x34.lib

# Each level's own ORFS settings, with logs kept under build/views. The top is timed
# against the slice views written here.
VIEWS_SLICE_ORFS = $(SLICE_ORFS) WORK_HOME=$(abspath $(VIEWS_OUT))/orfs/tdi_slice NUM_CORES=$(VIEWS_CORES)
VIEWS_TOP_ORFS = $(TOP_ORFS) WORK_HOME=$(abspath $(VIEWS_OUT))/orfs/tdi_top NUM_CORES=$(VIEWS_CORES) \
	SLICE_VIEWS=$(abspath $(VIEWS_SLICE))

views_files = $(addprefix $(1)/$(2),.gds .lef .v $(VIEWS_CORNERS:%=_%.lib) $(VIEWS_CORNERS:%=_%.spef) $(VIEWS_MODES:%=_%.sdc))
VIEWS_SLICE_FILES = $(call views_files,$(VIEWS_SLICE),tdi_slice)
VIEWS_TOP_FILES = $(call views_files,$(VIEWS_TOP),tdi_top)

.PHONY: views check-views check-views-selftest

# Layout, netlist and parasitics
$(VIEWS_SLICE)/tdi_slice.gds: $(VIEWS_SLICE_FINAL)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_SLICE)/tdi_slice.v: $(VIEWS_SLICE_FINAL)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_SLICE)/tdi_slice_%.spef: $(VIEWS_SLICE_FINAL)/final_%.spef
	@mkdir -p $(@D)
	cp $< $@

# The top's GDS, with the slices' layout merged in, is copied along with its database,
# because top.mk's rule for final.gds would bring the whole top flow in as prerequisites.
$(VIEWS_TOP)/tdi_top.gds: $(VIEWS_TOP_FINAL)/final.odb
	@mkdir -p $(@D)
	test -s $(VIEWS_TOP_FINAL)/final.gds
	cp $(VIEWS_TOP_FINAL)/final.gds $@

$(VIEWS_TOP)/tdi_top.v: $(VIEWS_TOP_FINAL)/final.v
	@mkdir -p $(@D)
	cp $< $@

# The kit has one set of extraction rules, so every corner takes the same parasitics.
$(VIEWS_TOP)/tdi_top_%.spef: $(VIEWS_TOP_FINAL)/final.spef
	@mkdir -p $(@D)
	cp $< $@

# LEF and Liberty
# One session per corner. Each view is removed first and must exist afterwards, so that a
# session that stops early leaves no stale view behind. The LEF comes with the slow corner.
$(VIEWS_SLICE)/tdi_slice_%.lib: $(VIEWS_SLICE_FINAL)/final.odb $(VIEWS_SLICE_FINAL)/final_%.spef \
		flow/slice/abstract.tcl constraints/tdi_slice.sdc
	@mkdir -p $(@D)
	rm -f $@
	$(VIEWS_SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/slice/abstract.tcl RUN_LOG_NAME_STEM=abstract_$* \
		SLICE_ABSTRACT_CORNER=$* SLICE_ABSTRACT_DB=$(abspath $<) SLICE_ABSTRACT_SPEF=$(abspath $(word 2,$^)) \
		SLICE_ABSTRACT_DIR=$(abspath $(@D)) > /dev/null
	test -s $@

$(VIEWS_TOP)/tdi_top_%.lib: $(VIEWS_TOP_FINAL)/final.odb $(VIEWS_TOP_FINAL)/final.spef $(VIEWS_SLICE)/tdi_slice_%.lib \
		flow/views/top_abstract.tcl constraints/tdi_top.sdc
	@mkdir -p $(@D)
	rm -f $@
	$(VIEWS_TOP_ORFS) run RUN_SCRIPT=$(VIEWS_SCRIPTS)/top_abstract.tcl RUN_LOG_NAME_STEM=abstract_$* \
		VIEWS_CORNER=$* VIEWS_DB=$(abspath $<) VIEWS_SPEF=$(abspath $(word 2,$^)) \
		VIEWS_MACRO_LIBS="$(VIEWS_SRAM_LIB) $(abspath $(word 3,$^))" VIEWS_SLICE_LIB=$(abspath $(word 3,$^)) \
		VIEWS_CONSTRAINTS=$(CURDIR)/constraints/tdi_top.sdc VIEWS_DIR=$(abspath $(@D)) > /dev/null
	test -s $@

$(VIEWS_SLICE)/tdi_slice.lef: $(VIEWS_SLICE)/tdi_slice_slow.lib
	test -s $@

$(VIEWS_TOP)/tdi_top.lef: $(VIEWS_TOP)/tdi_top_slow.lib
	test -s $@

# SDC per mode, resolved at the slow corner
$(VIEWS_SLICE)/tdi_slice_%.sdc: $(VIEWS_SLICE_FINAL)/final.odb $(VIEWS_SLICE_FINAL)/final_slow.spef \
		flow/views/write_sdc.tcl constraints/tdi_slice.sdc
	@mkdir -p $(@D)
	rm -f $@
	$(VIEWS_SLICE_ORFS) run RUN_SCRIPT=$(VIEWS_SCRIPTS)/write_sdc.tcl RUN_LOG_NAME_STEM=sdc_$* \
		VIEWS_MODE=$* VIEWS_DB=$(abspath $<) VIEWS_SPEF=$(abspath $(word 2,$^)) \
		VIEWS_CONSTRAINTS=$(CURDIR)/constraints/tdi_slice.sdc VIEWS_SDC=$(abspath $@) > /dev/null
	test -s $@

$(VIEWS_TOP)/tdi_top_%.sdc: $(VIEWS_TOP_FINAL)/final.odb $(VIEWS_TOP_FINAL)/final.spef $(VIEWS_SLICE)/tdi_slice_slow.lib \
		flow/views/write_sdc.tcl constraints/tdi_top.sdc
	@mkdir -p $(@D)
	rm -f $@
	$(VIEWS_TOP_ORFS) run RUN_SCRIPT=$(VIEWS_SCRIPTS)/write_sdc.tcl RUN_LOG_NAME_STEM=sdc_$* \
		VIEWS_MODE=$* VIEWS_DB=$(abspath $<) VIEWS_SPEF=$(abspath $(word 2,$^)) \
		VIEWS_CONSTRAINTS=$(CURDIR)/constraints/tdi_top.sdc VIEWS_SDC=$(abspath $@) > /dev/null
	test -s $@

# Agreement of the views
CHECK_VIEWS = python3 scripts/check_views.py
check_views_level = $(CHECK_VIEWS) --name $(2) --lef $(1)/$(2).lef --netlist $(1)/$(2).v \
	--liberty $(VIEWS_CORNERS:%=$(1)/$(2)_%.lib)

views: $(VIEWS_SLICE_FILES) $(VIEWS_TOP_FILES)
	$(MAKE) --no-print-directory check-views

check-views:
	@status=0; \
	$(call check_views_level,$(VIEWS_SLICE),tdi_slice) || status=1; \
	$(call check_views_level,$(VIEWS_TOP),tdi_top) || status=1; \
	exit $$status

# The good case must pass, and each bad view in place of its good one must fail on the
# mismatch it carries, not because the check could not read it.
# $(1) LEF, $(2) netlist, $(3) fast Liberty, $(4) the expected finding
CHECK_VIEWS_CASES := tests/cases/checks_views
check_views_case = $(CHECK_VIEWS) --name views_case --lef $(CHECK_VIEWS_CASES)/$(1).lef --netlist $(CHECK_VIEWS_CASES)/$(2).v \
	--liberty $(CHECK_VIEWS_CASES)/good_slow.lib $(CHECK_VIEWS_CASES)/$(3).lib
check_views_expect_fail = log=$(VIEWS_OUT)/selftest/$(1)_$(2)_$(3).log; \
	$(call check_views_case,$(1),$(2),$(3)) > $$log 2>&1; status=$$?; cat $$log; \
	if [ $$status -eq 0 ]; then echo "check-views-selftest: FAIL, $(1).lef, $(2).v and $(3).lib passed"; exit 1; fi; \
	if ! grep -q "^check-views: views_case: $(4)" $$log; then \
		echo "check-views-selftest: FAIL, $(1).lef, $(2).v and $(3).lib did not fail on $(4)"; exit 1; fi

check-views-selftest:
	@mkdir -p $(VIEWS_OUT)/selftest
	@$(call check_views_case,good,good,good_fast) || { echo "check-views-selftest: FAIL, the good views failed"; exit 1; }
	@$(call check_views_expect_fail,missing_bit,good,good_fast,port data.7. is missing from missing_bit.lef)
	@$(call check_views_expect_fail,good,good,direction_fast,port ready has direction input in direction_fast.lib)
	@$(call check_views_expect_fail,good,width,good_fast,bus data has width 8 in .*; 9 in width.v)
	@echo "check-views-selftest: PASS, the good views passed and each bad view failed the check"
