# Scan, BIST mux and four-state checks of the final netlists, with a selftest each

CHECKS_SCAN_SLICE_NETLIST ?= build/checks/inputs/tdi_slice/final.v
CHECKS_SCAN_TOP_NETLIST ?= build/checks/inputs/tdi_top/final.v
CHECKS_SCAN_SLICE_DB ?= $(dir $(CHECKS_SCAN_SLICE_NETLIST))final.odb
CHECKS_SCAN_TOP_DB ?= $(dir $(CHECKS_SCAN_TOP_NETLIST))final.odb
CHECKS_SCAN_BUILD ?= build/checks/scan
CHECKS_SCAN_CASES := tests/cases/checks
CHECKS_SCAN_PYTHON ?= python3
CHECKS_SCAN_SLICE_SRAM := tb/models/fakeram_256x64.sv
CHECKS_SCAN_TOP_SRAM := tb/models/fakeram7_256x34.sv

.PHONY: checks-scan checks-scan-selftest scan-chains scan-shift bist-mux xprop xprop-rtl xprop-netlist \
	scan-chains-selftest scan-shift-selftest bist-mux-selftest xprop-selftest

checks-scan: scan-chains scan-shift bist-mux xprop

checks-scan-selftest: scan-chains-selftest scan-shift-selftest bist-mux-selftest xprop-selftest

# Every level runs, and the target fails after them if any level failed.
checks_scan_levels = status=0; $(1) || status=1; $(2) || status=1; exit $$status

# A selftest passes only when the check fails on the bad input with the expected error.
# $(1) check command, $(2) log, $(3) expected text
checks_scan_expect_fail = mkdir -p $(dir $(2)); $(1) > $(2) 2>&1; status=$$?; cat $(2); \
	if [ $$status -eq 0 ] || ! grep -q "$(3)" $(2); then \
		echo "selftest: $(notdir $(2:.log=)) was not caught"; exit 1; \
	fi

# Bad netlists, edited from the final databases
$(CHECKS_SCAN_BUILD)/cases/tdi_slice_%.v: $(CHECKS_SCAN_CASES)/%.tcl $(CHECKS_SCAN_SLICE_DB)
	mkdir -p $(@D)
	CASE_DB_IN=$(CHECKS_SCAN_SLICE_DB) CASE_NETLIST_OUT=$@ openroad -no_splash -exit -threads 1 $< > $@.log 2>&1 || (cat $@.log; exit 1)

$(CHECKS_SCAN_BUILD)/cases/tdi_top_%.v: $(CHECKS_SCAN_CASES)/%.tcl $(CHECKS_SCAN_TOP_DB)
	mkdir -p $(@D)
	CASE_DB_IN=$(CHECKS_SCAN_TOP_DB) CASE_NETLIST_OUT=$@ openroad -no_splash -exit -threads 1 $< > $@.log 2>&1 || (cat $@.log; exit 1)

# Chains traced in the netlist
CHECKS_SCAN_CHAINS_SLICE = $(CHECKS_SCAN_PYTHON) scripts/scan_chains.py --name tdi_slice --chains 8 \
	--first-stage '*.meta*' --macro-model $(CHECKS_SCAN_SLICE_SRAM)
CHECKS_SCAN_CHAINS_TOP = $(CHECKS_SCAN_PYTHON) scripts/scan_chains.py --name tdi_top --chains 4 --macro-chains 32 \
	--first-stage '*.meta*' --macro-model $(CHECKS_SCAN_TOP_SRAM) --macro-model $(CHECKS_SCAN_SLICE_NETLIST)

scan-chains:
	@$(call checks_scan_levels,$(CHECKS_SCAN_CHAINS_SLICE) $(CHECKS_SCAN_SLICE_NETLIST),$(CHECKS_SCAN_CHAINS_TOP) $(CHECKS_SCAN_TOP_NETLIST))

scan-chains-selftest: $(CHECKS_SCAN_BUILD)/cases/tdi_slice_scan_chain_broken.v \
		$(CHECKS_SCAN_BUILD)/cases/tdi_top_scan_lockup_missing.v $(CHECKS_SCAN_BUILD)/cases/tdi_top_scan_ends_on_synchronizer.v
	@$(call checks_scan_expect_fail,$(CHECKS_SCAN_CHAINS_SLICE) $(CHECKS_SCAN_BUILD)/cases/tdi_slice_scan_chain_broken.v,\
		$(CHECKS_SCAN_BUILD)/selftest/scan_chain_broken.log,dead end)
	@$(call checks_scan_expect_fail,$(CHECKS_SCAN_CHAINS_TOP) $(CHECKS_SCAN_BUILD)/cases/tdi_top_scan_lockup_missing.v,\
		$(CHECKS_SCAN_BUILD)/selftest/scan_lockup_missing.log,with no lockup latch)
	@$(call checks_scan_expect_fail,$(CHECKS_SCAN_CHAINS_TOP) $(CHECKS_SCAN_BUILD)/cases/tdi_top_scan_ends_on_synchronizer.v,\
		$(CHECKS_SCAN_BUILD)/selftest/scan_ends_on_synchronizer.log,ends on synchronizer first stage)
	@echo "scan-chains-selftest: every bad netlist failed the check"

# Shift simulation of every chain; the top runs with the slice netlists inside it.
CHECKS_SCAN_SHIFT_SLICE = $(CHECKS_SCAN_PYTHON) scripts/scan_shift.py --name tdi_slice --model $(CHECKS_SCAN_SLICE_SRAM) \
	--bench tb/scan/scan_shift_source.sv --bench tb/scan/tdi_slice_shift_tb.sv --bench-top tdi_slice_shift_tb
CHECKS_SCAN_SHIFT_TOP = $(CHECKS_SCAN_PYTHON) scripts/scan_shift.py --name tdi_top --model $(CHECKS_SCAN_TOP_SRAM) \
	--model $(CHECKS_SCAN_SLICE_SRAM) --bench tb/scan/scan_shift_source.sv --bench tb/scan/tdi_top_shift_tb.sv \
	--bench-top tdi_top_shift_tb

scan-shift:
	@$(call checks_scan_levels,$(CHECKS_SCAN_SHIFT_SLICE) --work $(CHECKS_SCAN_BUILD)/shift/tdi_slice --netlist $(CHECKS_SCAN_SLICE_NETLIST),\
		$(CHECKS_SCAN_SHIFT_TOP) --work $(CHECKS_SCAN_BUILD)/shift/tdi_top --netlist $(CHECKS_SCAN_TOP_NETLIST) --netlist $(CHECKS_SCAN_SLICE_NETLIST))

scan-shift-selftest: $(CHECKS_SCAN_BUILD)/cases/tdi_slice_scan_chain_broken.v
	@$(call checks_scan_expect_fail,$(CHECKS_SCAN_SHIFT_SLICE) --work $(CHECKS_SCAN_BUILD)/shift/selftest \
		--netlist $(CHECKS_SCAN_BUILD)/cases/tdi_slice_scan_chain_broken.v,\
		$(CHECKS_SCAN_BUILD)/selftest/scan_shift_chain_broken.log,never repeats)
	@echo "scan-shift-selftest: the broken chain failed the check"

# BIST muxes in front of the SRAM pins
CHECKS_SCAN_MUX_SLICE = $(CHECKS_SCAN_PYTHON) scripts/bist_mux.py --name tdi_slice --sram 'fakeram*' --srams 8 \
	--select '*u_collar?bist_select*' --macro-model $(CHECKS_SCAN_SLICE_SRAM)
CHECKS_SCAN_MUX_TOP = $(CHECKS_SCAN_PYTHON) scripts/bist_mux.py --name tdi_top --sram 'fakeram*' --srams 4 \
	--select '*u_collar?select_q*' --macro-model $(CHECKS_SCAN_TOP_SRAM) --macro-model $(CHECKS_SCAN_SLICE_NETLIST)

bist-mux:
	@$(call checks_scan_levels,$(CHECKS_SCAN_MUX_SLICE) $(CHECKS_SCAN_SLICE_NETLIST),$(CHECKS_SCAN_MUX_TOP) $(CHECKS_SCAN_TOP_NETLIST))

bist-mux-selftest: $(CHECKS_SCAN_BUILD)/cases/tdi_slice_bist_mux_twice.v
	@$(call checks_scan_expect_fail,$(CHECKS_SCAN_MUX_SLICE) $(CHECKS_SCAN_BUILD)/cases/tdi_slice_bist_mux_twice.v,\
		$(CHECKS_SCAN_BUILD)/selftest/bist_mux_twice.log,2 BIST muxes)
	@echo "bist-mux-selftest: the second mux failed the check"

# Four-state runs of both levels, RTL and final netlists
CHECKS_SCAN_XPROP_SLICE = $(CHECKS_SCAN_PYTHON) scripts/xprop.py --name tdi_slice --design designs/tdi_slice.json \
	--model $(CHECKS_SCAN_SLICE_SRAM) --bench tb/xprop/tdi_slice_xprop_tb.sv --bench-top tdi_slice_xprop_tb
CHECKS_SCAN_XPROP_TOP = $(CHECKS_SCAN_PYTHON) scripts/xprop.py --name tdi_top --design designs/tdi_top.json \
	--model $(CHECKS_SCAN_TOP_SRAM) --model $(CHECKS_SCAN_SLICE_SRAM) --bench tb/xprop/tdi_top_xprop_tb.sv \
	--bench-top tdi_top_xprop_tb

xprop: xprop-rtl xprop-netlist

xprop-rtl:
	@$(call checks_scan_levels,$(CHECKS_SCAN_XPROP_SLICE) --work $(CHECKS_SCAN_BUILD)/xprop/tdi_slice_rtl,\
		$(CHECKS_SCAN_XPROP_TOP) --work $(CHECKS_SCAN_BUILD)/xprop/tdi_top_rtl)

xprop-netlist:
	@$(call checks_scan_levels,$(CHECKS_SCAN_XPROP_SLICE) --work $(CHECKS_SCAN_BUILD)/xprop/tdi_slice_netlist --netlist $(CHECKS_SCAN_SLICE_NETLIST),\
		$(CHECKS_SCAN_XPROP_TOP) --work $(CHECKS_SCAN_BUILD)/xprop/tdi_top_netlist --netlist $(CHECKS_SCAN_TOP_NETLIST) --netlist $(CHECKS_SCAN_SLICE_NETLIST))

xprop-selftest:
	@$(call checks_scan_expect_fail,$(CHECKS_SCAN_XPROP_SLICE) --work $(CHECKS_SCAN_BUILD)/xprop/selftest_slice \
		--patch $(CHECKS_SCAN_CASES)/xprop_fail_flag_no_reset.patch,\
		$(CHECKS_SCAN_BUILD)/selftest/xprop_slice_fail_flag.log,unknown bist_fail)
	@$(call checks_scan_expect_fail,$(CHECKS_SCAN_XPROP_TOP) --work $(CHECKS_SCAN_BUILD)/xprop/selftest_top \
		--patch $(CHECKS_SCAN_CASES)/xprop_fail_flag_no_reset.patch,\
		$(CHECKS_SCAN_BUILD)/selftest/xprop_top_fail_flag.log,unknown apb_prdata)
	@echo "xprop-selftest: the fail flag without reset failed the check at both levels"
