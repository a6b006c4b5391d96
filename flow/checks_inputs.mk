# Inputs of the project's own checks: the final netlist, database and extraction of each
# level, copied from the level's own flow under the names that the checks read. The checks
# thus need no sign-off run and can run beside one. Each level's extraction uses the kit's
# one set of extraction rules, so one file serves every corner; the slice's flow writes it
# once a corner, the top's once.

CHECKS_INPUTS ?= build/checks/inputs
CHECKS_INPUT_FILES := $(foreach level,tdi_slice tdi_top,$(addprefix $(CHECKS_INPUTS)/$(level)/,final.v final.odb SS.spef TT.spef FF.spef))

.PHONY: checks-inputs
checks-inputs: $(CHECKS_INPUT_FILES)

$(CHECKS_INPUTS)/tdi_slice/final.v: build/tdi_slice/final.v
$(CHECKS_INPUTS)/tdi_slice/final.odb: build/tdi_slice/final.odb
$(CHECKS_INPUTS)/tdi_slice/SS.spef: build/tdi_slice/final_slow.spef
$(CHECKS_INPUTS)/tdi_slice/TT.spef: build/tdi_slice/final_typical.spef
$(CHECKS_INPUTS)/tdi_slice/FF.spef: build/tdi_slice/final_fast.spef
$(CHECKS_INPUTS)/tdi_top/final.v: build/tdi_top/final.v
$(CHECKS_INPUTS)/tdi_top/final.odb: build/tdi_top/final.odb
$(CHECKS_INPUTS)/tdi_top/SS.spef $(CHECKS_INPUTS)/tdi_top/TT.spef $(CHECKS_INPUTS)/tdi_top/FF.spef: build/tdi_top/final.spef

$(CHECKS_INPUT_FILES):
	@mkdir -p $(@D)
	cp $< $@

# Every check and self-test reads these files.
scan-chains scan-chains-selftest scan-shift scan-shift-selftest bist-mux bist-mux-selftest xprop-netlist xprop-selftest \
flat-timing flat-timing-selftest utilization utilization-selftest vt-share vt-share-selftest idle-power idle-power-selftest: checks-inputs
