# Own checks beside sign-off: flat timing, slice utilization, SLVT share and idle power

CHECKS_TIMING_SLICE_NETLIST ?= build/checks/inputs/tdi_slice/final.v
CHECKS_TIMING_TOP_NETLIST ?= build/checks/inputs/tdi_top/final.v
CHECKS_TIMING_SLICE_PARASITICS ?= build/checks/inputs/tdi_slice
CHECKS_TIMING_TOP_PARASITICS ?= build/checks/inputs/tdi_top
CHECKS_TIMING_SLICE_ODB ?= build/checks/inputs/tdi_slice/final.odb
CHECKS_TIMING_TOP_SDC ?= constraints/tdi_top.sdc
CHECKS_TIMING_OUT ?= build/checks/timing
CHECKS_TIMING_CASES := tests/cases/checks_timing

# Flat timing runs this many single-threaded sessions at once, and idle-power builds its
# gate-level model with four jobs, so the checks are run one after another (no make -j).
CHECKS_TIMING_JOBS ?= 3

.PHONY: checks-timing checks-timing-selftest checks-timing-estimate flat-timing flat-timing-selftest utilization utilization-selftest \
	vt-share vt-share-selftest idle-power idle-power-selftest

checks-timing: flat-timing utilization vt-share idle-power

checks-timing-selftest: flat-timing-selftest utilization-selftest vt-share-selftest idle-power-selftest

# Commands
FLAT_TIMING = python3 scripts/flat_timing.py --top-netlist $(CHECKS_TIMING_TOP_NETLIST) --slice-netlist $(CHECKS_TIMING_SLICE_NETLIST) \
	--top-spef $(CHECKS_TIMING_TOP_PARASITICS)/CORNER.spef --slice-spef $(CHECKS_TIMING_SLICE_PARASITICS)/CORNER.spef \
	--jobs $(CHECKS_TIMING_JOBS)
UTILIZATION = openroad -python -no_splash -exit -threads 1 scripts/utilization.py
VT_SHARE = python3 scripts/vt_share.py --level tdi_top $(CHECKS_TIMING_TOP_NETLIST) 1
IDLE_POWER = python3 scripts/idle_power.py --top-netlist $(CHECKS_TIMING_TOP_NETLIST) --slice-netlist $(CHECKS_TIMING_SLICE_NETLIST) \
	--top-spef $(CHECKS_TIMING_TOP_PARASITICS)/TT.spef --slice-spef $(CHECKS_TIMING_SLICE_PARASITICS)/TT.spef \
	--sdc $(CHECKS_TIMING_TOP_SDC) --out $(CHECKS_TIMING_OUT)/idle_power --jobs 4

# Selftest runner: $(1) check, $(2) command on the bad input, $(3) the check's own line for a
# measured miss. A check that fails because it could not run does not count as catching it.
define checks_expect_miss
	@mkdir -p $(CHECKS_TIMING_OUT)
	@$(2) > $(CHECKS_TIMING_OUT)/$(1)_selftest.log 2>&1; status=$$?; \
	grep '^$(1): ' $(CHECKS_TIMING_OUT)/$(1)_selftest.log; \
	if [ $$status -eq 0 ]; then echo "$(1)-selftest: FAIL, the check passed the bad input"; exit 1; fi; \
	if ! grep -q '^$(1): FAIL $(3)' $(CHECKS_TIMING_OUT)/$(1)_selftest.log; then \
		echo "$(1)-selftest: FAIL, the check stopped before measuring the bad input"; exit 1; fi; \
	echo "$(1)-selftest: PASS, the bad input failed the check"
endef

# Flat timing
flat-timing:
	$(FLAT_TIMING) --sdc $(CHECKS_TIMING_TOP_SDC) --out $(CHECKS_TIMING_OUT)/flat_timing

# One mode is enough to show that a missed period fails the check.
flat-timing-selftest:
	$(call checks_expect_miss,flat-timing,$(FLAT_TIMING) --sdc $(CHECKS_TIMING_CASES)/flat_timing_unmet_period.sdc \
		--modes func --out $(CHECKS_TIMING_OUT)/flat_timing_selftest,worst setup -)

# Utilization
utilization:
	$(UTILIZATION) --odb $(CHECKS_TIMING_SLICE_ODB)

utilization-selftest:
	@mkdir -p $(CHECKS_TIMING_OUT)
	CASE_DB_IN=$(CHECKS_TIMING_SLICE_ODB) CASE_DB_OUT=$(CHECKS_TIMING_OUT)/utilization_outline_grown.odb \
		openroad -no_splash -exit -threads 1 $(CHECKS_TIMING_CASES)/utilization_outline_grown.tcl > $(CHECKS_TIMING_OUT)/utilization_case.log 2>&1
	$(call checks_expect_miss,utilization,$(UTILIZATION) --odb $(CHECKS_TIMING_OUT)/utilization_outline_grown.odb,[0-9])

# SLVT share
vt-share:
	$(VT_SHARE) --level tdi_slice $(CHECKS_TIMING_SLICE_NETLIST) 4

vt-share-selftest:
	@mkdir -p $(CHECKS_TIMING_OUT)
	sed -E -f $(CHECKS_TIMING_CASES)/vt_share_slvt_swap.sed $(CHECKS_TIMING_SLICE_NETLIST) > $(CHECKS_TIMING_OUT)/vt_share_slvt_swap.v
	$(call checks_expect_miss,vt-share,$(VT_SHARE) --level tdi_slice $(CHECKS_TIMING_OUT)/vt_share_slvt_swap.v 4,SLVT)

# Idle power
idle-power:
	$(IDLE_POWER)

# The reversed pair reuses the dumps of idle-power where those are up to date.
idle-power-selftest:
	$(call checks_expect_miss,idle-power,$(IDLE_POWER) --windows $(CHECKS_TIMING_CASES)/idle_power_windows_reversed.txt,idle)

# Placed levels before routing
# Writes each placed level's netlist and placement-estimated parasitics in the layout that
# sign-off gives its output, so that the checks can be tried early by pointing their inputs
# here (CHECKS_TIMING_SLICE_NETLIST=$(CHECKS_TIMING_OUT)/estimate/tdi_slice/layout/final.v and so on).
# Figures from these inputs are estimates and sign off nothing.
checks-timing-estimate:
	@mkdir -p $(CHECKS_TIMING_OUT)
	ESTIMATE_DB=build/tdi_slice/place.odb ESTIMATE_LIBS= ESTIMATE_OUT=$(CHECKS_TIMING_OUT)/estimate/tdi_slice \
		openroad -no_splash -exit -threads 4 scripts/flat_timing_estimate.tcl > $(CHECKS_TIMING_OUT)/estimate_slice.log 2>&1
	ESTIMATE_DB=build/tdi_top/place.odb ESTIMATE_LIBS=build/tdi_slice/tdi_slice_slow.lib ESTIMATE_OUT=$(CHECKS_TIMING_OUT)/estimate/tdi_top \
		openroad -no_splash -exit -threads 4 scripts/flat_timing_estimate.tcl > $(CHECKS_TIMING_OUT)/estimate_top.log 2>&1
